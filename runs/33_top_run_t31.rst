Top: run T31, the completion flops placed at the tree stage, built by make
=========================================================================

Run T31 is the top built by ``make LEVEL=ivf_engine gds image`` at twelve threads against B7's bank and P11d's
probe, with the flow of commit ``a673975``. Synthesis to placement are run T30's (the same RTL, constraints and
place stages; ``make`` found their stamps unchanged and started at the tree stage, 20:22 to 21:56). It answers
the causes read on run T30 (runs/32_top_run_t30.rst). After the run only the comment of
flow/ivf_engine/flop_places.tcl changed (its figures now T31's); ``make`` stamps by content, so it redoes the
tree stage and what follows on the next build.

Causes read on T30 and the fixes of ``a673975``
-----------------------------------------------

- **The completion flops** (``table_done``, setup -68.0 and -53.3 ps at ports 0 and 3 at signoff, -94.9 and
  -81.8 ps at T30's tree stage): the placer put each beside its loads, the counters and the scheduler at about
  (128, 200) um, 250 um from the ready cone's last gate (port 0: flop at (199.7, 214.1), its AND3 at
  (453.0, 254.3)), so the D wire, which half the period carries after the ready, crossed 250 um through four
  repeaters while the output, which has the whole period, had 166.8 ps to spare at the tree stage. In signoff the
  ready's external delay counts from a register at the mean clock arrival, with no clock reconvergence credit
  against the capturing flop: the ±5% derate on some 900 ps of shared tree costs such an input path about 85 ps
  more than a register-to-register path (T30, port 0: the reference register's clock 911.3 ps late, the flop's
  794.4 ps early, on the same branch to ``wire26594``).
  Fix: flow/ivf_engine/flop_places.tcl, run by the tree stage before the gate copies and the free-register
  clusters, puts each completion flop halfway between the last cell of its D cone and the middle of its
  functional loads, unless that shortens its D wire by less than 20 um (port 2, whose loads lie west and south).
- **Signal slew at two pins** (471.5 ps, T30): the ECO's electrical repair put two repeaters in the full 5 um
  channel between the probe and ``u_bank2``, and the legalizing moved them 103.5 um across the probe. On T30's
  routed database the nets they were put on read 208.8 and 181.9 ps before the ECO (extracted parasitics, limit
  320 ps), so the repair added them for its 30% margin. Fix: ``drop_far_repeaters`` in the ECO takes out a
  repeater of the electrical repair that the legalizing moves over 20 um from where the repair put it, and its
  loads go back to its input net; a trial on T30's routed database took out exactly those two (``FLW-0144``).
- **Clock slew at TT** (109.2 ps at 15 pins, T30): ``move_far_flops`` moved the band's stall copy of bank 0
  100 um on its own leaf. Fix: as ``move_late_flops``, a flop with no register leaf of its kind within 30 um of
  the new place moves 25 um at most. T30's trial of this rule left ``u_bank0``'s stall pin at -41.0 ps on the
  estimate (runs/32_top_run_t30.rst), so the rule trades that path's setup for the clock-slew limit; in T31 the
  ECO found no such path under zero (``FLW-0136``: 0 flops moved) and the rule was not exercised.

Trials on T30's placement, tree stage only (four threads)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - completion flops' D (ports 0 to 3)
     - their outputs
     - bands' stall copies into the bank stall pins (0 to 3)
   * - T30's tree stage
     - -94.9, +11.6, +11.6, -81.8 ps
     - +166.8, +202.0, +315.6, +279.9 ps
     - +21.9, +76.4, +22.6, +60.1 ps
   * - completion flops halfway, and stall copies 100 um toward their bank pins
     - +13.7, +16.7, +13.4, +28.4 ps
     - +102.5, +88.2, +322.6, +121.9 ps
     - -107.2, +97.6, -100.0, +72.7 ps
   * - T31 (completion flops only, ``make`` at twelve threads)
     - -8.6, +13.6, +15.0, +19.3 ps
     - +108.8, +94.6, +310.8, +128.2 ps
     - +10.6, +90.1, +10.4, +64.6 ps

The stall copies' move was left out: the copy's output inverter stays with the copy's own logic, so the wire to
the bank ran back east through it (``u_bank0/stall`` -107.2 ps). The tree stage of T31 read worst setup -27.9 ps
(TNS -41.3 ps; T30: -94.9, -176.7 ps) at ``scan_out[22]``, port 0's completion flop and ``lf_valid``.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - T30 (5f61746)
     - T31 (a673975)
   * - registers at SS, tree stage
     - 885.6 to 966.5 ps, mean 927.5, 1% 913.9, 99% 945.5
     - 868.8 to 965.5 ps, mean 916.7, 1% 903.5, 99% 942.1
   * - partition pins from the mean at SS / FF
     - probe -6.8 / +3.5, banks -17.9 to -8.4 / -4.4 to +4.0
     - probe -5.1 / +4.4, banks -17.1 to -6.5 / -4.2 to +5.9
   * - tree stage: setup, TNS, hold
     - -94.9, -176.7, -66.8 ps
     - -27.9, -41.3, -80.4 ps
   * - global route: setup, TNS, hold (0 overflow)
     - -142.0, -814.7, -69.3 ps
     - -52.8, -1,232.2, -77.5 ps
   * - detailed route
     - 2,282 s, 21.9 GB, 0 violations
     - 2,359 s, 21.8 GB, 0 violations
   * - ECO before: SS setup, TNS, hold, hold TNS; FF hold, hold TNS
     - -98.5, -582.7, -106.3, -1,651.5; -63.5, -2,569.8
     - -57.7, -833.0, -66.0, -719.6; -50.1, -2,271.8
   * - ECO: cells added (electrical repair, moved flops' repair, stock hold repair, ``mend_hold``)
     - 1,151 hold and 124 ``mend_hold`` buffers
     - 605, 35, 1,048, 112; one repair repeater taken out (``wire32287``, legalized 103.3 um away)
   * - ECO: nets changed, route
     - 3,732; 0 markers (2,471 s, 23.9 GB)
     - 3,513; 0 markers (2,429 s, 23.7 GB)
   * - flow's final report: setup, TNS at SS; hold at SS, FF
     - -67.7, -211.7; +4.5, -13.7 ps
     - -31.5, -245.9; -23.4, -27.2 ps

At global route the completion flop of port 0 read -52.8 ps again: the tree stage's repairs left the new 150 um
D wire on one BUFx12f (``wire26394``), whose routed wire gave 95.9 ps and a slew of 288.6 ps at the flop (under
the 320 ps limit, so no repair buffered it). The ECO then read the four D pins at -57.7 (port 3), -35.9, -28.7
and -19.9 ps and ``move_late_flops`` moved all four 99 to 150 um further toward their cones, each to a free-clock
leaf 46.7 to 54.1 ps later. Its check asks only that the outputs' spare (160.4 to 263.8 ps) exceed the D miss by
20 ps; the move and the later clock together took port 0's output into the counters to -19.9 ps in the flow's
final report.

Signoff
-------

``signoff run signoff/ivf_engine.toml --record`` ran on T31 in full, alone at eight jobs (21:57 to 23:28,
1 h 31 min), with T30's pending rows:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed   (only the six pending slew rows, which nothing fails under any more)
   FAIL  slack        28 of 36 items passed
   FAIL  clocks       14 of 17 items passed   (clock slew at TT in both modes; the pending port-skew row is stale)
   PASS  lvs, drc, routing, ir, placement, grid, macros, power, crossings, equiv, gatesim, bench, mutants, ...
   SIGNOFF FAIL ivf_engine (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - class (signoff)
     - T28b (T28's routed database, script)
     - T30 (make)
     - T31 (make)
   * - setup at SS
     - -7.1 ps, 3 endpoints, TNS -16.0 ps
     - -68.0 ps, 8 endpoints, TNS -211.1 ps
     - -31.5 ps, 17 endpoints, TNS -234.5 ps
   * - output setup at SS
     - -36.3 ps at ``scan_out[10]``
     - -1.8 ps at ``scan_out[11]``
     - -11.4 ps at ``scan_out[11]``
   * - hold at SS / TT / FF
     - +10.4 / +11.8 / +5.0 ps
     - met / -7.3 / -14.0 ps, one endpoint
     - -23.6 / -25.2 / -26.1 ps, one or two endpoints
   * - signal slew
     - met (319.9 ps)
     - 471.5 ps at 2 pins
     - met
   * - clock slew at TT
     - 48.9 ps
     - 109.2 ps at 15 pins
     - 73.7 ps at 14 pins
   * - port skew at SS
     - 40.5 ps
     - 55.1 ps at 2 of 2,412 port registers
     - met
   * - IR drop, DRC (488 windows), LVS, routing rules
     - pass
     - pass
     - pass

The figures went to the run's own copy of ``runs/signoff.csv``; the repository's keeps T28b's, whose setup is
still the best.

- **Setup** (17 endpoints): port 1's output gate copies of slice 5 behind port 0's ``station_freeze[3]``
  (-31.5 ps): the path runs through an AND4x1 (125 ps of slew), a NAND2x1 with 216.7 ps of slew and an AND2x2
  driving 23.4 fF toward port 1's gate enable at the pin (``ready_enable_1``); it was not under the margin when the
  ECO sized its weak cells, and why the route took it there was not traced. Then port 0's completion flop into
  ``u_counters.tables_q[1]`` (-19.9 ps, the ECO's move above), four gate copies of the list fetch from
  ``head_slot[1]`` (-18.6 ps), ``u_probe``'s ``res_valid`` into ``room_q`` (-9.1 ps) and ``u_bank3``'s
  ``read_done`` into ``slot_full[2]`` (-3.4 ps). The completion flops' D pins, the worst endpoints of T28, T28b and
  T30, meet.
- **Output setup**: ``u_bank1``'s ``scan_out[3]`` to ``scan_out[11]`` (-11.4 ps), a run of repeaters that the
  ECO's sizing read at +113.6 ps on its placement estimate.
- **Hold**: ``tbl2_ready`` into port 2's ``ring_count[0]`` (-23.6 ps at SS, -26.1 ps at FF) and ``ring_read``
  (-14.4 ps at FF). The ECO's hold loop took ``ring_count[0]`` from -47.8 to -25.5 ps with one buffer at its D and
  then stopped with no pin that gains 1 ps and keeps the setup margin (``FLW-0115``), although its D read
  172.7 ps of setup after that buffer; why the next buffer there gained under 1 ps was not traced.
- **Clock slew at TT** (73.7 ps against 60 ps at 14 pins): the request queue's ``entry[23]`` registers on net
  ``_19379_``, 24 registers over about 18 by 20 um behind one ICGx5 (``_32195_``). The gate copies' clusters are
  cut at 24 registers within 40 um, and nothing bounds their slew at TT; the tree stage's own figure checks 320 and
  250 ps only, and read 73.9 ps at these registers, the worst of SS and FF (73.2 ps in T30, where the stall copy's 109.2 ps led
  the list).
- **Signal slew and port skew** are met: the ECO took out one repair repeater that its legalizing had moved
  103.3 um, and the counters' port registers came within the window at this tree.

Own checks and flat timing
--------------------------

The top's own checks pass on T31: floorplan, chains, SLVT share, four-state, scan shift, the shift-mode scan-input
check at SS and at FF (23:28 to 23:51). Flat timing against B7 and P11d fails:

.. code-block:: text

   FAIL  setup func ss: WNS -33.16 ps, TNS -479.98 ps, 38 failing endpoints
   FAIL  hold func ff: WNS -22.02 ps, TNS -32.72 ps, 3 failing endpoints
   FAIL  hold func ss: WNS -23.54 ps, TNS -23.54 ps, 1 failing endpoints
   FAIL  hold shift ff / ss: as in func
   FAIL  port_skew: 1685 of 9063 pairs over 45.5 ps at ss, ff, worst 223.6 ps,
         gen_band[2].u_stall_copy.stall$_SDFF_PP0_/CLK -> u_bank2/u_lanes.u_read_gate.u_icg/CLK

- Setup: ``scan_in[11]`` into ``u_bank1``'s first scan register ``u_lanes.read_query[256]`` in the func mode
  (-33.2 ps): 142.3 ps from the top's port buffer ``input569`` to the bank's first hold buffer, then five of the
  bank's own hold buffers; not traced. Then port 1's output gate copies as in signoff. The band's stall copies into
  the banks' SRAM addresses, the worst flat paths of T28b (-38.3 ps) and T30 (-93.4 ps), meet.
- Hold: port 2's ``ring_count[0]`` and ``ring_read`` as in signoff, and ``u_bank3``'s ``out_data[108]`` into its
  station (-0.3 ps at FF).
- Port skew across the levels: 1,685 of 9,063 pairs over the window (T30: 2,829; T28b: 3,844), worst at the
  stall copies into the banks' clock-gate pins, which stand ahead of the banks' registers.

Trials after T31 (not routed)
-----------------------------

- **The ECO's late-flop move held to what the D pin needs** (a copy of T31's ECO on its routed database, to the
  moves): candidates of 25 um on the flop's own leaf and of a quarter to all of the full move, each on the nearest
  register leaf within 30 um, scored at 0.8 ps per um plus the leaf's clock shift against the D miss and the
  outputs' spare. The shorter moves landed on leaves 68.8 to 107.1 ps later than the flops' own (the nearest leaves
  there are late), a shift that the hold at the D pin cannot take. Not kept; a bound on the shift leaves port 3
  (-57.7 ps) with no move that mends it.
- **Repeaters on the moved completion flops' D wires at the tree stage** (one BUFx12f every 60 um, T30's
  placement, four threads): the tree stage read -4.7 ps (TNS -4.7 ps; T31: -27.9, -41.3 ps), global route -52.1 ps
  (TNS -708.6 ps; T31: -52.8, -1,232.2 ps) at a list-fetch gate copy's enable, with port 3's completion flop at
  -39.7 ps (T31: -37.8 ps): the tree stage's repairs removed the repeater next to the flop, and the ready itself
  crosses 100 um from its pin's buffer to the cone's AND2 (46.1 ps of wire at global route). Not kept.

Three attempts
--------------

The top's remaining misses have each been met by no run that ``make`` builds after three different attempts
at their cause: the setup at the completion flops and the ready paths (T28b: the ECO's steps on T28's routed
database; T30: the tree stage's taps and late subtrees; T31: the completion flops placed at the tree stage), the
hold at port 2's ring registers (T28b met it without ``make``; T30 and T31 miss it with the same loop), the
output setup of the long scan-output repeater runs (T27e's, T28b's and T30's respacing and sizing), and the
cross-level port skew of flat timing (T21 to T31). ``signoff/pending`` lists each with its best figure and cause.
