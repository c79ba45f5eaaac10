Top routed, and gatesim from random starts
==========================================

Gatesim from random starts (bank B4, probe P6)
----------------------------------------------

Every gatesim run had stopped at time zero on RTL assertions of the top and the probe (``ivf_probe_intake.sv``
and ``ivf_slot_tracker.sv``), which read registers that start from a random state before the reset reaches them.
The bench now holds the design's assertions off from time zero until ``start_up()`` has kept every unit in reset
for more than 20 cycles. ``signoff run --only gatesim`` on the unchanged netlists of runs B4 and P6 then gave::

    ivf_bank   FAIL  gatesim  24 of 25 items passed, 134 s
               fail pending/*: nothing fails under the pending row ivf_bank:gatesim:*: remove the row
    ivf_probe  FAIL  gatesim  24 of 25 items passed, 207 s
               fail pending/*: nothing fails under the pending row ivf_probe:gatesim:*: remove the row

so every bench run passed on the synthesized and the final netlist, from three random starts and from all ones,
and the two pending rows were removed.

A guard register in the RTL was tried first. Synthesis drops the register, but any edit of the bank's sources,
even an ``ifndef SYNTHESIS`` around an assertion block that synthesis already ignores, gives a different cell mix
(for example 794 against 786 AND2x2, 8,122 against 8,138 cells), so it would have rebuilt the bank and every
level above it. The probe's netlist came out identical. The RTL stays as it was.

The partitions' full ``signoff run`` was repeated on the same layouts with the new bench (commit ``fa178e8``), so
that the top's levels check reads a verdict on them::

    SIGNOFF OPEN ivf_bank (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=-0.085048 hold_slack_ns=0.009877 ... power_mw=67.385
    SIGNOFF OPEN ivf_probe (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=-0.079051 hold_slack_ns=0.004498 ... power_mw=47.253

Every open item is a row of ``signoff/pending`` with the figure that run B4 or P6 gave; gatesim passes at both.

Top routed (run T13)
--------------------

Run T13 is ``make LEVEL=ivf_engine route``, then ``gds image``, on the global route of run T10 (commit
``9edba11``; the top's flow files are unchanged since), against the partitions' views of runs B4 and P6. It ran
alone on the machine at eight threads, after the same stage had been ended twice by the out-of-memory killer when
other jobs ran beside it (run T10, and once more in this pass, 15 minutes into the first pass).

Detailed route, markers after each pass::

    pass 0  20,573     pass 4      33
    pass 1   5,221     pass 5       5   (guide tiles)
    pass 2   4,667     pass 6       5   (guide tiles)
    pass 3     347     pass 7       0   (stubborn tiles)

1 h 48 min, peak memory 17.5 GB, 1,271,384 um of wire (M2 284,195, M3 349,799, M4 315,649, M5 133,026,
M6 178,061, M7 about 10,300 um) and 634,596 vias. Fill, netlist, SPEF, GDS and picture followed in 3 minutes
(``runs/ivf_engine_final.png``). The routed top holds 47,089 cells (35,749 placed, then the tree, 8,348 hold
buffers and the repairs) and the five partitions; cells and partitions take 149,563 um2, 65% of the core.

The flow's own final report (``reports/6_final_summary.txt``) reads setup -399.0 ps, TNS -27,735.7 ps and
hold -275.7 ps. Its stage wrote the SPEF but never read it back, so the report timed the top without its routed
wires; signoff's figures below are the ones that count.

Top sign-off (run T13)
----------------------

``signoff run signoff/ivf_engine.toml -j 10 --record`` on the routed top. Before it, the top's configuration got
its ``[[allow]]`` entries (43 ``lf_data`` bits that the list-fetch request fixes at 0, ``htrans[0]`` and the 27
``hwdata`` bits that no register holds) and its ``[[crossing]]`` entries (the two reset synchronizers, the request
and acknowledge synchronizers, the reset states, and the held request and read data), each checked first on the
global-route netlist. The run reported 28 of its 34 checks, and then the out-of-memory killer ended its main
process (about 20 GB) 86 minutes in, when the CI check was started beside it. Its lines, shortened::

    PASS  lock, size, design, structure (43 constant outputs and 28 unread inputs listed), equiv, bench,
          coverage, gatesim (24 of 24), grid, mutants, crossings (8 of 8), placement, macros, lvs (7 of 7),
          parasitics, corners, power, drc (3 of 3; 479 of the die's 2,392 windows), exceptions, constrained, sdc
    N/A   frozen, rebuilt, antenna
    FAIL  rtl          4 of 6: 144 of 11884 registers' next states differ from the RTL
                       (u_request_queue.entry[1][0] and 143 more); 25 of 2922 macro inputs differ
                       (u_probe/rst, u_bank3/cmd_tag[0] and 23 more)
    FAIL  electrical   6 of 13: slew/func/SS 129 pins over, worst clkbuf_2_1_1_clk_regs/A 0.497 ns
                       (at most 0.32); TT 116, FF 156, and the same in shift; port_buffers: 540 ports meet
                       logic with no buffer or pad between
    FAIL  slack        28 of 36: setup/func/SS -0.16609 ns, u_request_queue.read_select[12] to _34108_/ENA,
                       1055 of 26844 endpoints, 48.01 ns in all; output_setup/func/SS -0.084425 ns, 135 of
                       2330; hold/func SS -0.13024, TT -0.17491, FF -0.20287 ns, bus_wr_data[201] to
                       command_list[0]/SI, 245, 575 and 1708 endpoints; the same in shift
    FAIL  clocks       13 of 16: port_skew/func SS 0.095995 ns, TT 0.13286, FF 0.15611 (at most 0.04545),
                       u_scheduler.rst_q

Each failed item is a row of ``signoff/pending``, with its cause as read from the paths and the netlist (the
README's open items give the same).

The project's own checks at the top (run T13)
---------------------------------------------

Run as ``scripts/run_signoff.sh`` runs them, on the routed top::

    check_floorplan.py  6 passed: keep-outs, 2998 pins on their sides, macro orientation, 4 top chains
                        (20 through partitions), signals on M2 to M7, channels at most 5.56 um (limit 10 um)
    check_chains.py     24 passed: every chain on one clock (23 on clk, one of 52 flops on hclk)
    vt_share.py         SLVT 1.9% of 47,089 cells (RVT 66.0%, LVT 32.0%), limit 25%
    fourstate.py        15 passed: no control output unknown after reset (Icarus, 300 clk cycles)
    scan_shift.py       24 passed: a pattern through every chain of the flat netlist (47,094 top cells, the
                        partitions' final netlists), every flop as listed
    check_shift.tcl     FAIL at SS and FF: every one of 27,890 scan registers has a clock and a hold check on
                        its scan input, but 123 scan inputs miss hold at SS (worst -130.24 ps) and 1,549 at FF
                        (worst -202.87 ps): the scan hops of the slack rows

Flat timing across the levels (``scripts/flat_timing.py``): each level's final netlist, the top's SPEF and each
partition instance's SPEF (6 reads, no net left unannotated), both corners, both modes. Its func sessions first
ended with signal 11 while pairing port registers through the probe's ``idx_ready``, whose net is a port of the
top; ports are now skipped there, and the run gave::

    FAIL  setup func ss: WNS -224.62 ps, TNS -259892.12 ps, 3597 failing endpoints
    PASS  setup func ff: WNS 96.71 ps
    FAIL  hold func ss: WNS -130.24 ps, 682 failing endpoints
    FAIL  hold func ff: WNS -202.87 ps, TNS -37051.93 ps, 2360 failing endpoints
    PASS  setup shift ss and ff (WNS 4047.38 and 4427.71 ps)
    FAIL  hold shift ss and ff: the same as in func
    FAIL  port_skew: 4477 of 12742 pairs over 45.5 ps at ss, ff, worst 234.6 ps,
          u_bank0/rst_q$_DFF_P_/CLK -> u_scheduler.bank_busy[0]$_SDFFE_PP0P_/CLK
    12 passed, 6 failed

The worst flat setup paths run from the top's write-bus registers into ``u_bank3``'s SRAM data inputs
(``bus_wr_data[350]`` to ``wd_in[94]``, -224.62 ps), 59 ps worse than the top's own figure, which times the bank
by its view. The worst hold paths are the top's scan hops above.

The six checks that the ended run had not reported ran in a second run,
``signoff run signoff/ivf_engine.toml --only routing,ir,levels,goals,faults,record -j 8``, on the same layout::

    PASS  routing      6 of 6 items passed, 2338 s
    FAIL  ir           0 of 2: drop/VDD 14.09 % (at most 2), 98.6 mV at u_bank2 (190.971, 87.393);
                       drop/VSS 9.7377 %, 68.2 mV at u_bank3 (373.707, 87.777)
    OPEN  levels       the bank's and the probe's own runs say OPEN (their misses are listed at their level)
    ERROR goals        this run measured no bench figure (the bench was not in it)
    N/A   faults       no [[fault]] is listed
    ERROR record       runs/signoff.csv has no row for ivf_engine

The ir check's voltage list (``ir/VDD.voltage.csv``, 0.7 V supply) puts each partition at one point: ``u_bank2``
0.6014 V, ``u_bank3`` 0.6019 V, ``u_bank0`` and ``u_bank1`` 0.624 V, ``u_probe`` 0.647 V. The top's own 2.5 million
cell terminals (fill included) read 0.6446 V at the lowest, 0.6542 V at the 1st percentile and 0.6718 V at the
median, so the top's mesh already drops about 4% in the band before the banks' current comes in. The drop has not
been traced further.

A third run, ``--only bench,goals,record --record``, measured the bench figures and passed the goals
(``bench_query_cycles`` 1025, ``bench_latency_cycles`` 9, ``bench_latency_spread_cycles`` 0), and wrote these
three figures to ``runs/signoff.csv``. The top's other figures (slack, power, area) are not recorded there yet,
since the full run that was to record them was ended; the next full run of the top records them.

So every check of the top has now run on the routed top of run T13, across three runs; the misses (rtl,
electrical, slack, clocks, ir) stand in ``signoff/pending``.
