Top: port cells, probe pin access and the first routed top at the fixed outline (runs T17 to T19)
===============================================================================================

Runs T17, T18 and T19 are the top, built by ``make`` at twelve threads against the views of runs B7 and P9. Trials
T18a to T18d are the top's tree stage (``flow/ivf_engine/cts.tcl``) on run T17's placement, outside ``make``, with the
environment that ``make`` gives it and four threads; the stage repeats exactly at four and at twelve threads (T18c
reproduced T17's tree stage to the tenth of a picosecond). Figures marked "flow" are the flow's own reports
(``build/ivf_engine/reports``), on placement estimates at the tree stage, global-route estimates at global route and
extracted parasitics at the final stage; figures marked "signoff" are signoff's.

Run T17 (commit 216469b)
------------------------

Global route without overflow, setup -181.6 ps, TNS -97,982 ps, hold -84.5 ps (flow, global route). Its worst paths,
read from the database:

- ``lf_data[23]`` to its pin: the output register stood in the band at (110, 218) um and its pin is on the north
  edge at (102, 450); the repair strung the wire through the west strip (``wire28300`` at x = 1.6 um) with weak
  buffers, 500 ps of the 545 ps output budget.
- ``tbl3_ready`` into the port stage's gate enables (-161 ps): the port's buffer stood 163 um from its pin, so the
  outside driver of the budget took 107 ps with a 268 ps slew before the ready reached any logic.
- 1,221 select endpoints (``station_freeze`` and the stations' ``rst_q`` into ``output_n``, up to -114 ps): each
  bank's hit for each port is formed in the band and its buffer tree carries it 250 um east with loads all along,
  345 ps from the gate to the last buffer.
- Hold: 434 probe query and index pins (-25.9 ps before the tree stage's repair), scan inputs (-94 ps).

Its detailed route had 73 markers after 51 passes, all M5 and M6, and was stopped: run T18 showed the cause (below).

Trials T18a to T18d (tree stage only)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change against T17
     - registers' mean at SS
     - setup WNS / TNS (ps)
     - hold (ps)
   * - T18c
     - none (T17's flow at four threads)
     - 996.0 ps
     - -134.5 / -50,261
     - -85.1
   * - T18a
     - port cells at their pins, output registers within 150 um of their pins moved there, LVT gate copies
     - 1,136.7 ps
     - -107.9 / -36,551
     - -56.6
   * - T18b
     - as T18a, and the gates behind each table ready moved between their pins' cells
     - 1,136.7 ps
     - gate enables -504.2 ps worst
     - not read
   * - T18d
     - as T18a, with every register left where the placer put it
     - 998.7 ps
     - -107.5 / -36,562
     - -34.1

T18a moved 71 output registers (the list fetch's and the AHB slave's) into the north-west and south-west corners
beside their pins. The builder's tree then covered the corners, and every register's clock arrived 140 ps later at
SS, so registers stay where the placer puts them. Gathering the ready logic (T18b) pulled it towards its many other
inputs in the band and left the gate enables 150 ps worse. T18d is what the flow now does
(``flow/ivf_engine/port_cells.tcl``): the input buffers and the output driver chains move to their pins and the
chains' repair buffers go (588 cells moved, 241 buffers removed), and the gate copies are LVT.

Two further ideas were tried on the placement alone (ideal clock, electrical repair only) and left out: moving all
994 output registers onto their pins together with the ready logic (TNS from -1,060 to -11,802 ps, the table
readies' gate enables from -17.5 to -136.4 ps), and moving each gate that drives 48 or more loads to their middle
after taking out its buffer tree (TNS -73,514 ps, since the electrical repair rebuilds the trees without timing).

Run T18 (commit ad13815)
------------------------

Tree stage 577 s, global route 318 s (no overflow), detailed route 4,197 s (22.7 GB peak), final 131 s; the ECO was
left out (``make ECO=0``) to leave time for signoff, so the final layout is the routed one.

.. list-table::
   :header-rows: 1

   * - figure
     - run T17
     - run T18
   * - setup WNS / TNS, tree stage (flow)
     - -134.5 / -50,261 ps
     - -107.5 / -36,562 ps
   * - hold, tree stage (flow)
     - -85.1 ps
     - -34.1 ps
   * - setup WNS / TNS, global route (flow)
     - -181.6 / -97,982 ps
     - -138.1 / -91,310 ps
   * - hold, global route (flow)
     - -84.5 ps
     - -32.3 ps
   * - detailed-route markers
     - 73 after 51 passes (stopped)
     - 48 after 64 passes
   * - setup WNS / TNS, final (flow, extracted)
     - not reached
     - -125.1 / -35,643 ps
   * - hold, final (flow, extracted)
     - not reached
     - -39.2 ps

Every one of run T18's 48 markers is an M6 short or end-of-line keep-out against VDD or VSS at x = 2.5 to 2.6 um:
the top's M6 straps cross the 1.62 um west strip and end 0.104 um short of the probe, at the height of the probe's
M6 pins, so the stubs from the query and index pins can reach those pins only through the straps' ends. The
router's later passes moved the markers about without clearing them (55 to 138 from pass 8 on), which is why both
runs took all 64 passes. The top's global-route stage now removes the 246 strap pieces and vias in the strip beside
the probe (``flow/ivf_engine/global_route.tcl``); the strip's rails keep their M5 straps, which run the strip's whole
height, and ``check_power_grid`` finds both nets connected.

The rest of run T18's final misses, by class (flow, extracted):

- the table readies into their port stages' gate enables, read-select flops and ``table_done``;
- the hit of each bank into each port's select (``station_freeze``, the stations' ``rst_q`` and ``target_q`` into
  ``output_n`` and ``read_select``);
- ``u_bank1/read_done`` into the slot tracker, and ``u_request_queue.read_select`` into the list fetch's gate;
- hold within the stream stations (``out_data`` scan hops, -39.2 ps) and at the ports, which the ECO repairs;
- slew on 40 signal pins up to 446.5 ps against 320 ps (``place21837/A``), which the ECO's electrical repair
  handles and run T18 did not take.

Run T18's signoff
~~~~~~~~~~~~~~~~~

``signoff run signoff/ivf_engine.toml -j 8`` on run T18 against runs B7 and P9 took 6,161 s (1 h 43 min), with its
main process at up to 21.7 GB; its verdict is SIGNOFF FAIL, 19 checks passed. Against run T13 (the last top signed
off), by class:

.. list-table::
   :header-rows: 1

   * - class
     - run T13
     - run T18
   * - setup at SS
     - -166 ps, 1,055 endpoints
     - -125.2 ps, 775 endpoints (TNS -35.6 ns); TT -27.5 ps over 16
   * - output setup at SS
     - -84 ps, 135 endpoints
     - -66.6 ps, 1 endpoint (``u_bank1/scan_out[3]`` to ``scan_out[11]``)
   * - hold at FF
     - -203 ps, 1,708 endpoints
     - -35.8 ps, 98 endpoints (SS -39.2 ps over 10); no ECO
   * - signal slew
     - 497 ps, 129 pins (clock repeaters)
     - 446.5 ps, 78 signal pins, no clock pin; no ECO
   * - clock slew at TT (60 ps)
     - not judged by that signoff
     - 90.8 ps, 2,131 of 11,980 clock pins
   * - port skew
     - 96 ps at SS, 156 ps at FF
     - 58.5 ps at SS (8 of 2,411 port registers); TT and FF met
   * - IR drop
     - 14.09% VDD, 9.74% VSS
     - met (2%)
   * - port buffers
     - 540 ports without one
     - met
   * - rtl pairing
     - 144 registers, 25 macro inputs
     - met
   * - DRC, routing, LVS
     - clean
     - 54 DRC markers, 48 routing markers, 1 short: all the west strip's M6 (above)
   * - crossings
     - met
     - 1 unlisted: ``hresetn`` into ``u_ahb_slave.held_valid``, the synchronous clear of design review C1, now
       listed in ``signoff/ivf_engine.toml`` with the specification's reason

The record check failed as well, because ``runs/signoff.csv`` holds run T13's figures for the top and run T18 ran
without ``--record``.

Clock slew at TT: trials T18e and T18f
--------------------------------------

Run T18's signoff read up to 90.8 ps at the registers' clock pins at TT against 60 ps (2,131 of 11,980 pins; median
46.6 ps, and 0.70 times the SS figure throughout). Most sit behind gate copies, each an ICGx2 for up to 24
registers within 40 um. Two tree-stage trials on run T18's placement, four threads, flow figures on placement
estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - gate copies
     - worst clock slew at SS
     - setup WNS / TNS (ps)
     - hold (ps)
     - gate enables below zero
   * - T18d (run T18's tree)
     - 879, ICGx2, up to 24 within 40 um
     - 114.5 ps
     - -107.5 / -36,562
     - -34.1
     - 437
   * - T18e
     - 1,674, ICGx2, up to 12 within 24 um
     - 81.2 ps
     - -135.4 / -73,652
     - -32.3
     - 861 (before repair)
   * - T18f
     - 879, ICGx4, up to 24 within 40 um
     - 62.6 ps (at a gate's clock pin)
     - -89.6 / -25,712
     - -33.1
     - 431

Twice the copies meant twice the early gates whose enables miss, so T18e is left out. T18f's stronger copies lower
both the slew and each gate's lead over its registers, and the flow now uses them (commit 0d52b8f). On T18's ratio
of signoff to estimate (127.5 against 114.5 ps at SS) and of TT to SS (0.70), T18f would read about 49 ps at TT;
no signoff has measured it yet.

Run T20 (commit 0d52b8f)
------------------------

Run T18's placement with ICGx4 copies and the strip's straps removed, built by ``make`` from the tree stage on,
with its ECO left out (``make ECO=0``) to leave time for a signoff run of the timing, clock, electrical and routing
checks alone (``signoff run ... --only clocks,slack,electrical,routing``, 3,574 s). The ECO stage that the top now
has (commit 75737f9) came after its start.

- Tree stage 629 s (the T18f trial's figures: setup -89.6 ps, TNS -25,712 ps, hold -33.1 ps), global route 339 s
  with no overflow (-123.2 ps, TNS -59,811 ps, hold -31.5 ps), detailed route 2,860 s: 25,944 markers after the
  first pass and 0 after the eighth, 22.7 GB peak. Final (flow, extracted): -112.4 ps, TNS -26,968 ps, hold
  -32.1 ps.
- Signoff (partial, SIGNOFF FAIL as a partial run): clock slew at TT met (run T18: 90.8 ps at 2,131 pins); routing
  clean; setup -112.4 ps at SS over 696 endpoints (TNS -26.9 ns), now led by ``u_bank1/read_done`` into the slot
  tracker, and met at TT (T18: -27.5 ps); output setup -13.1 ps at one scan output; hold -32.1 ps at SS over 5 and
  -31.6 ps at FF over 83 endpoints; port skew 58.4 ps at SS (9 of 2,411 port registers), met at TT and FF; signal
  slew 543.1 ps at 113 pins, the repair before routing's long wires, which the ECO's electrical repair is for.
- The project's own checks on T20: floorplan, scan chains and SLVT share (0.9%) pass. Flat timing against B7 and
  P9: setup -106.0 ps at SS (704 endpoints), hold -31.6 ps at FF (328), 2,784 of 8,976 register pairs over the
  port-skew window (worst 159.4 ps); by interface it moves the bank's write row to -89.9 ps (a reset copy into
  ``u_bank1``'s write gate, -13.9 ps in T18) and the ``read_done`` row to -106.0 ps (-121.9 ps).
- Not run on T20: DRC, LVS, IR, crossings and the rest of signoff, and the shift-mode and scan-shift checks.
- The top's ECO stage (commit 75737f9) on T20's routed database, outside ``make`` at twelve threads: the
  electrical repair found 19 slew misses and inserted 20 buffers, and the hold repair found 390 endpoints and
  inserted 7 buffers before it gave up (``RSZ-0064``); the run was still in its detailed route when this was
  written.

Run T19 (commit 40b67da)
------------------------

Run T18's placement and tree with the strip's straps removed, from global route on, ECO included. Its detailed
route was stopped twice by the out-of-memory killer while run T18's signoff ran beside it (each time the route,
marked as the one to go, was at about 20 GB and the signoff's main process at about 22 GB), and was started again
once the signoff had ended.

- Global route 318 s, no overflow, the same figures as T18's (the strap pieces change no signal route's timing):
  246 strap pieces and vias removed.
- Detailed route: 25,472 markers after the first pass, then 5,506, 4,951, 420, 56, 16, 5, 5 and 0 after the ninth
  pass (T18: 48 after all 64). 2,673 s at twelve threads, with the trials below sharing the machine; 22.5 GB peak.
- ECO: stopped in its first repair with ``RSZ-0074`` (``Failed to build tree from global routes for pin
  '_33069_/Y' and net '_19740_' ... found route to 1 pins, expected 2``), in the incremental global route that
  the ECO builds from the guides stored with the routed database. The top's ECO had never run before (T13 left it
  out, T17 did not reach it, T18 skipped it). A trial of the same ECO on T19's routed database with its round
  starting from a fresh global route (outside ``make``, three threads) stopped at the same pin after the same
  warnings (``RSZ-0075 makeBufferedNet failed for driver _33400_/Y``), so the stored guides are not the cause: the
  setup repair's buffering on the table ready's gates (``_33069_``, ``_33070_``, ``_33400_``) meets a net whose
  pins lie within two routing cells. Two more trials on the same database: without the incremental router the
  repair crashed in ``Resizer::makeBufferedNetGroute``, and with ``-skip_buffering`` it crashed as well (signal
  11 both times). The top now has its own ECO stage (``flow/ivf_engine/eco.tcl``, commit 75737f9): the common
  ECO with the electrical repair in place of the setup repair. In its trial on T19's database the repairs ran to
  their end: 21 slew misses and 19 buffers, then the hold repair found 424 endpoints and inserted one buffer
  (``RSZ-0064``, unable to repair all hold checks within margin). The trial was stopped before its detailed route
  to leave the memory to run T20, so the stage has not run whole, and the hold repair's single buffer is open.
