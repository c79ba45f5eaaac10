Top: the port-stage paths, the slot tracker and the ECO's hold repair (runs T21 to T25)
======================================================================================

Runs T21 to T25 are the top, built by ``make`` against the views of runs B7 and P9, each from a change of the top's
RTL that run T20's signoff paths called for. T21 ran at twelve threads to its signoff. T22 ran at twelve threads to
global route, T23 to T25 at four threads to the tree stage or to global route; they were judged there and not
routed. Figures marked "flow" are the flow's own reports (placement estimates at the tree stage, global-route
estimates at global route, extracted parasitics from the detailed route on); the others are signoff's.

Run T21 (RTL of commit 3e9fe82, ECO stage of commit 0331872)
------------------------------------------------------------

Run T20's signoff classes and what T21 changed against each:

- ``u_bank1/read_done`` into the slot tracker (-112.4 ps): the tracker decoded the number of reads in a cycle one-hot
  and selected the new counts with it; the term count no longer cleared on completion.
- The table readies into the ring entries' gate enables (270 endpoints, -104 ps): the entries' gates now open with
  every pushed beat, for the entry that the write select names, so the ready left them.
- Each station's ``rst_q`` into every ``output_n`` (-69 ps, 203 endpoints) and the write bus's ``rst_q`` into
  ``u_bank1``'s write gate (-90 ps): the targets and the bus enables clear on the reset input a cycle early, so no
  reset term stands after those registers; the port selects take data, tag and distance by the targets alone (one
  station targets a port at a time, asserted at every port), and the freeze reaches only the last flag and the push.

.. list-table::
   :header-rows: 1

   * - figure
     - run T20
     - run T21
   * - setup WNS / TNS, tree stage (flow)
     - -89.6 / -25,712 ps
     - -81.4 / -5,695 ps
   * - setup WNS / TNS, global route (flow)
     - -123.2 / -59,811 ps
     - -78.5 / -9,419 ps
   * - hold, global route (flow)
     - -31.5 ps
     - -77.3 ps
   * - detailed-route markers
     - 0 after eight passes
     - 0 after five passes (3,604 s)
   * - setup WNS / TNS at SS, routed (flow, extracted)
     - -112.4 / -26,968 ps
     - -85.3 / -8,002 ps
   * - hold at SS / FF, routed (flow, extracted)
     - -32.1 / -31.6 ps
     - -44.2 / -48.7 ps (TNS at FF -2,221 ps)

The tree stage's hold repair reached its cap in T21: 5,498 endpoints under the 15 ps margin, 5,104 buffers, then
``RSZ-0060`` (max buffer count reached). Its worst leftover was ``scan_in[20]`` into ``index_count[31]``/SI
(-77.6 ps at SS): a scan input's minimum delay counts from the registers' mean, and that register's leaf came 140 ps
after it.

T21's global-route classes (flow): ``read_done`` into ``term_count`` and ``read_count`` (-78.5 and -74.9 ps, 29
endpoints), the table readies into the output register's gate copies (-63.9 ps, 139), the band's stall copy into
``u_bank0/stall`` (-60.3 ps, the copy clocked 70 ps late by the balance and 110 ps of wire from the bank's pin), the
request queue's ``read_select`` into the list fetch's gates (-47.7 ps), ``lf_data`` to its pin (-43.1 ps), the
readies into ``read_select`` (-43.1 ps, 40) and the stations' targets into ``output_n`` (-37.9 ps, 63; four weak
buffer levels, 402 ps, from each target to a port's 561 selects). The entry gates and the write gate were gone.

The ECO
~~~~~~~

The top's ECO stage (``flow/ivf_engine/eco.tcl``) ran whole for the first time: 3,691 s, of which the repairs took
about three minutes and the rest was the detailed route of the whole block again (0 markers after five passes,
23.7 GB peak).

- ``repair_design``: 97 slew misses, 166 buffers.
- The stock hold repair: 1,000 endpoints under the 10 ps margin, 1,418 buffers. The stage's own loop added none and
  left ``u_probe/idx_valid`` (hold -10.5 ps at FF, setup -4.7 ps).
- 3,031 nets changed.

.. list-table::
   :header-rows: 1

   * - corner (flow, extracted)
     - setup WNS / TNS before
     - setup WNS / TNS after
     - hold before
     - hold after
   * - SS
     - -85.3 / -8,002 ps
     - -119.9 / -13,527 ps
     - -44.2 ps
     - +14.2 ps
   * - FF
     - +120.3 ps
     - +102.9 ps
     - -48.7 ps (TNS -2,221 ps)
     - -10.3 ps (TNS -46.5 ps)

The setup loss is the hold repair's: it put two buffers (``hold37228``, ``hold37264``, 103 ps with their wire) on
``tbl0_ready``'s shared net ahead of every output gate enable of port 0, for the sake of late flops behind that net.
The stage now keeps the nets of every path under 10 ps of setup slack from the stock repair (commit 061e3b2). In a
trial on T21's routed database (the edits only, timed on the SPEF from before them) 940 nets were kept, the repair
inserted 1,417 buffers, setup stayed at -85.3 ps and hold came to +12.0 ps at SS and -10.5 ps at FF (the same
``u_probe/idx_valid``). That trial was not routed.

Run T21's signoff
~~~~~~~~~~~~~~~~~

``signoff run signoff/ivf_engine.toml --record -j 10`` on run T21 against runs B7 and P9 took 2 h 2 min (7,300 s), in a
checkout of its own where the lock check had nothing to compare (N/A; it passes in the project's checkout). Its verdict is SIGNOFF
FAIL. By class, against runs T18 and T20:

.. list-table::
   :header-rows: 1

   * - class
     - runs T18 and T20
     - run T21
   * - setup at SS
     - -112.4 ps over 696 endpoints, TNS -26.9 ns (T20)
     - -119.0 ps over 406, TNS -13.35 ns; the table readies into the output gate copies, behind the ECO's two hold
       buffers on ``tbl0_ready``
   * - output setup at SS
     - -13.1 ps, one scan output (T20)
     - -11.6 ps, one scan output (``u_bank1/scan_out[2]`` to ``scan_out[10]``)
   * - hold
     - -32.1 ps at SS, -31.6 ps at FF over 83 (T20, no ECO)
     - met at SS; -3.4 ps at TT and -10.4 ps at FF over 7, all ``idx_valid`` into the probe
   * - signal slew
     - 543.1 ps at 113 pins (T20, no ECO)
     - 417.3 ps at 59 pins at SS, 22 at TT, 25 at FF
   * - clock slew at TT
     - met (T20)
     - 67.1 ps against 60 ps at 72 of 11,972 pins (``u_request_queue.entry[27][19]``)
   * - port skew
     - 58.4 ps at SS (T20)
     - met at every corner
   * - IR drop
     - 1.10% (T18)
     - 3.35% on VDD and VSS at the ECO's hold buffers in the west strip (``hold37446`` at x = 2.4 um), whose M6
       straps the global-route stage removes
   * - DRC and LVS
     - 54 M6 markers and 1 short (T18)
     - clean (DRC on 488 of 2,438 windows, signoff's sample)

Passed as well: size, structure, equiv, design, bench, rtl, coverage, gatesim, placement, mutants, crossings, grid,
power, macros, parasitics, corners, exceptions, constrained and sdc.
Two more checks failed for reasons outside the layout: levels, because the partitions' own signoff runs (B7 and P9)
stand in another build folder than the one this run read; and record, whose only miss was a pending row left from
run T20 (the run wrote its 16 figures to ``runs/signoff.csv``). The recorded excepted endpoints rose from 444 (run
T13) to 2,002 with the same 13 exceptions; that figure was not looked into.

The project's own checks on T21: floorplan, scan chains, SLVT share (1.0%), the scan-shift simulation and the
shift-mode scan-input check at SS (+15.4 ps) pass. The shift check at FF fails at -9.8 ps (6 scan hops in the stream
stations), and the four-state check fails on T21's RTL, whose slot tracker Icarus rejects. Flat timing against B7
and P9: setup -116.1 ps at SS (457 endpoints), hold -15.7 ps at FF (9) and -4.8 ps at SS (1), and 1,918 of 8,756
register pairs over the port-skew window (T20: 2,784 of 8,976), the worst 224.9 ps from the band's stall copy of bank
0 to the bank's read gate.

Run T22 (commit d017fc6)
------------------------

T21's global-route classes led to three more changes: the slot tracker counts the reads of a cycle one cycle later
and compares them only as thresholds with the number still needed (commit c4fb927); each station keeps a copy of its
targets for each of the nine slices of the port selects; and the ready's candidate terms in the port stage are nets
that synthesis keeps (``ready_term``), so the ready is the last select. Global route, flow:

- setup -135.4 ps, TNS -13,455 ps; hold -130.2 ps;
- gone: ``read_done`` into the counts (the tracker's completion into ``free_q`` and ``slot_full`` at -39.1 ps), the
  targets into ``output_n``, the stall copy and the request queue;
- worse: the readies into the output gate copies (-135.2 ps, 127 endpoints), ``table_done`` (-93.7 ps),
  ``last_n`` (-80.3 ps), ``write_select`` (-71.1 ps) and ``read_select`` (-46.4 ps, 92). The ready's own logic is
  three gates (an inverter, NAND2, AND2), and 280 of the 330 ps from the pin to the furthest gate enable are wire
  and buffers between the pin, the port stage's control logic and its gate copies;
- the registers' mean clock moved from 1,007.4 to 1,069.8 ps at SS: the 144 target copies stood one by one across
  the east strip on their stations' gated clocks in the band, and two clock nets of 115 and 157 um set the balance's
  target at 1,160 ps (T21: 1,099 ps). Commit 1f7b990 puts the copies on the free clock with a hold term of their own;
- hold: scan hops between ``output_n`` flops (-130.2 ps, 42) and ``entry`` into ``output_n`` (-71.1 ps, 176).

Runs T23 and T24 (commits 69455f0 and 343a1cf)
----------------------------------------------

Both moved the ready off the output register's gate enables: the gates opened for every beat on offer, and the
ready chose the new or the held beat at each of the 2,240 output flops. T23 folded the choice into the select (tree
stage: gate enables +50.9 ps, setup -91.1 ps with TNS -155.7 ns over the output flops). T24 kept the select's result
as a net so the ready was its last gate, and added the target copies on the free clock and the registered queue head
(merged from commit b712805): tree stage -96.7 ps (``qry_valid`` into the probe), the readies into ``output_n`` at
-73 ps, TNS -107.5 ns; global route -131.4 ps, TNS -175.5 ns, hold -39.9 ps. Its registers' mean rose again, to
1,105.4 ps: after the balance, the latest sinks were the request queue's entries (256 of the 300 latest), the
command and list-fetch registers and the write bus's enables, at about 1,215 ps. The choice at the flops also cost
5,150 to 5,550 cells, and was reverted (commit ea9c356).

Run T25 (commit 53635ea)
------------------------

This commit's RTL after the revert: T22's changes with the target copies on the free clock and the registered queue
head, at four threads to global route. Tree stage: the balance's target 1,156.8 ps, the registers' mean 1,057.7 ps
at SS. Global route, flow: setup -100.0 ps, TNS -12,343 ps, hold -108.6 ps, no overflow. The readies are the only
setup class below -60 ps: into the output gate copies (-100.0 ps, 136 endpoints), ``write_select`` (-82.6 ps),
``last_n`` (-72.2 ps) and ``read_select`` (-65.3 ps, 56); then a bank's scan output to its pin (-57.2 ps) and the
readies into ``ring_read`` (-38.4 ps). The slot tracker, the targets, the stall copy and the request queue no
longer appear. Hold: ``scan_in`` into ``stall_count``/SI (-108.6 ps), scan hops between ``output_n`` flops
(-74.8 ps, 7) and in the stream stations (-44.7 ps), the queue's entries (-32.9 ps, 90) and the probe's query
inputs (-20.7 ps, 185), which the ECO repairs.

By class
--------

.. list-table::
   :header-rows: 1

   * - class (worst setup, ps)
     - T20 (signoff)
     - T21 (global route)
     - T22 (global route)
     - T25 (global route)
   * - ``read_done`` into the slot tracker
     - -112.4
     - -78.5
     - -39.1
     - gone
   * - readies into the ring entries' gates
     - -104
     - gone
     - gone
     - gone
   * - readies into the output gates
     - -85.5
     - -63.9
     - -135.2
     - -100.0
   * - readies into port-stage flops
     - -78.1
     - -43.1
     - -93.7
     - -82.6
   * - stations into ``output_n``
     - -69.3
     - -37.9
     - gone
     - gone
   * - write bus into a bank's write gate
     - -89.9
     - gone
     - gone
     - gone
   * - request queue into the list fetch's gates
     - -51.7
     - -47.7
     - gone
     - gone

Open
----

- The readies: the same RTL gave -63.9 ps in T21 and -135.2 ps in T22 at global route, so where the placer puts each
  port stage's control logic against its pin decides this class. Neither run placed it by the pin.
- The registers' mean clock: 1,007 ps in T21, 1,070 ps in T22 and 1,105 ps in T24 at SS. Every port path loses
  about a tenth of it between the late mean that its budget counts from and the early clock of its capturing flop,
  so each 100 ps of insertion costs about 10 ps on every port.
- T21's RTL fails the four-state check (Icarus rejects the slot tracker's two-index writes in a loop); commit 26df2c1
  mends it for the later runs.
- T22 to T25 were not routed or signed off; their figures are the flow's estimates.
