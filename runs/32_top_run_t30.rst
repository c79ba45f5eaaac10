Top: run T30, the tree stage's late subtrees and partition taps mended, built by make
=====================================================================================

Run T30 is the top built by ``make LEVEL=ivf_engine gds image`` at twelve threads against B7's bank and P11d's
probe, with the flow of commit ``5f61746``. Synthesis to placement are run T29's (the same RTL, constraints and
place stages; ``make`` found their stamps unchanged and started at the tree stage). It answers run T29, whose ECO
route did not converge (runs/31_top_run_t28b.rst).

Cause read from run T29's tree
------------------------------

The tree stage's figures of T29 (registers 816.1 to 995.3 ps at SS, the probe's registers +34.7 ps from the mean)
were read register by register, grouped by clock net, on its ``4_cts`` database:

.. code-block:: text

   T29  clkfree_45_net  11 registers  -98.7 ps from the mean  (port 3's ring, stall and select registers)
   T29  clkfree_36_net   6 registers  -83.3 ps
   T29  clkfree_35_net   3 registers  -81.5 ps
   T29  clkfree_41_net  22 registers  -69.9 ps
   T29  _32206__clone1..18_gclk, _32202__clone1_gclk, _19386_, _19390_  about 170 registers  +38 to +78 ps
   T29  clkfree_1..8_net  about 150 registers (the south-west corner's counters)  +48 to +55 ps

- The balance hung 19 late subtrees (T28: 2) on nodes of the free clock, and six of them on leaf nets that also
  drive registers (``clkfree_35``, ``36``, ``41``, ``45``). The balance then raises a branch by its latest sink,
  which on those nets was the hung subtree's, so the leaves' own registers were never raised: 70 to 99 ps early.
  Port 3's registers on ``clkfree_45`` were the early end of T29's hold at the ECO (-154.8 ps at SS).
- Every hung subtree without port-stage registers landed 40 ps after the goal. The offset was written for the
  south-west corner's counters (``table_done`` into ``tables_q``, runs T27a and T27b), but in T29 it went to all
  19 subtrees, among them some 300 registers of the band's gate copies.
- The probe's pin took the best tap within 150 um and still came 34.7 ps late; a late tap was never corrected,
  since the next step only adds delay.

Fixes (commit ``ea253a3``, flow/ivf_engine/balance.tcl)
--------------------------------------------------------

- A late subtree hangs only on a net whose loads are all tree cells (buffers and gates).
- The 40 ps offset applies only to a subtree that holds the counters' registers (``u_counters``).
- Partition taps: a late miss costs four times an early one (delay buffers make up an early tap, nothing makes
  up a late one); the balance's BUFx4 delay buffers are no taps (the first trial of this change hung the probe on
  ``clkdelay_1626633`` 224 um away and landed 49.7 ps after its estimate); a pin whose best tap within 150 um
  lands over 10 ps late looks within 300 um; a pin that lands over 10 ps later than its estimate is hung once
  more with the observed error added to every candidate (``FLW-0088``; not needed in T30).

The ECO of ``5f61746`` also spreads the repeater runs of output paths under 70 ps along their wire (T28b's
``scan_out[10]``: +30.0 ps on the estimate, -36.3 ps routed, a gap of 164 um). Its trial on T28's routed
database to legalizing respaced six scan-output runs (gaps of 102 to 205 um) and left the worst setup and TNS on
the estimate as they were (-6.3 ps, -10.1 ps). The first version of the step crashed the timer (a second
``find_timing_paths`` ahead of the first's points); each query is now read before the next.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - T28 (ee41fa1, P11's views)
     - T29 (52338d6, P11d)
     - T30 (5f61746, P11d)
   * - registers at SS, tree stage
     - 904.1 to 977.3 ps, mean 936.7, 1% 917.5, 99% 975.1
     - 816.1 to 995.3 ps, mean 916.6, 1% 899.2, 99% 974.8
     - 885.6 to 966.5 ps, mean 927.5, 1% 913.9, 99% 945.5
   * - partition pins from the mean at SS / FF
     - probe +9.4 / +15.0, banks -14.5 to +27.9
     - probe +34.7 / +30.1, banks -22.6 to +28.6
     - probe -6.8 / +3.5, banks -17.9 to -8.4 / -4.4 to +4.0
   * - global route: setup, TNS, hold
     - -91.2, -801.2, -122.9 ps
     - -107.3, -1,625.4, -86.9 ps
     - -142.0, -814.7, -69.3 ps
   * - ECO before: SS setup, TNS, hold, hold TNS; FF hold, hold TNS
     - (T28b) -87.1, -834.1, -104.6, -600.0; -91.3, -2,755.9
     - -92.1, -2,580.7, -154.8, -1,939.0; -93.2, -6,577.0
     - -98.5, -582.7, -106.3, -1,651.5; -63.5, -2,569.8
   * - ECO: hold buffers (stock repair, ``mend_hold``), nets changed
     - (T28b) 1,084 and 89, 3,463
     - 219 in the last pass and 130, 4,925
     - 1,151 and 124, 3,732
   * - ECO route
     - (T28b) 0 markers
     - 78,393 violations after 8 iterations, stopped
     - 0 markers (2,471 s, 23.9 GB)
   * - flow's final report: setup, TNS at SS; hold at SS, FF
     - (T28b) -36.3, -52.4; +10.5, +5.0 ps
     - none
     - -67.7, -211.7; +4.5, -13.7 ps

Detailed route 2,282 s at 21.9 GB, 0 violations. The tree of T30 still hangs ``clkfree_1`` (counters) behind
29 delay buffers on ``clkfeed_channel``, 119 um away: no tree-only node nearer lands it, and so long a chain
scales differently from SS to FF than tree wire does (a weakness, not traced further).

What the flow reports on T30
----------------------------

- Setup, five endpoints: port 0's completion flop ``table_done`` behind ``tbl0_ready`` (-67.7 ps; the ECO moved it
  25 um and re-hung its clock 31.5 ps later, -97.0 to -59.4 ps on the estimate), port 3's (-53.1 ps; the ECO sized
  up two repeaters to reach +38.4 ps on the estimate, and the AND3x4 driving the BUFx24's input then gave a 74 ps
  slew), the band's stall copy into ``u_bank0``'s stall pin (-30.0 ps), ``tbl2_ready`` into port 2's ``stall``
  (-27.4 ps), ``u_probe``'s ``res_valid`` into ``room_q`` (-20.8 ps).
- Hold at FF: ``tbl2_ready`` into port 2's ``ring_count[0]`` (-13.7 ps), which ``mend_hold`` left because no pin
  on its hold path gains 1 ps and keeps the setup margin: the ready's input window is narrower there than the
  path's spread from SS to FF.
- The completion flops are the recurring misses (T28: port 3, -102.5 ps; T28b: port 3, -3.2 ps; T30: ports 0
  and 3). Each lies one clock leaf away from the ready logic that sets it, and the ECO's moves are held to 25 um
  on its own leaf. Placing each completion flop beside its ready cone at the tree stage, as the output gates'
  enables already are (flow/ivf_engine/ready_cells.tcl), is the next step; it is not written yet.

Signoff
-------

``signoff run signoff/ivf_engine.toml --record`` ran on T30 in full, alone at eight jobs (17:39 to 19:01,
1 h 22 min), with the pending rows of T28b:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   FAIL  slack        30 of 36 items passed
   FAIL  clocks       13 of 16 items passed
   PASS  lvs, placement, grid, macros, power, ir, drc, routing, levels, goals, corners, parasitics, sdc, ...
   SIGNOFF FAIL ivf_engine (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - class (signoff)
     - T28b (T28's routed database, script)
     - T30 (make)
   * - setup at SS
     - -7.1 ps, 3 endpoints, TNS -16.0 ps
     - -68.0 ps, 8 endpoints, TNS -211.1 ps
   * - output setup at SS
     - -36.3 ps at ``scan_out[10]``
     - -1.8 ps at ``scan_out[11]``
   * - hold at SS / TT / FF
     - +10.4 / +11.8 / +5.0 ps
     - met / -7.3 / -14.0 ps, one endpoint
   * - signal slew
     - met (319.9 ps)
     - 471.5 ps at 2 pins
   * - clock slew at TT
     - 48.9 ps
     - 109.2 ps at 15 pins
   * - port skew at SS
     - 40.5 ps
     - 55.1 ps at 2 of 2,412 port registers
   * - IR drop (VDD, VSS)
     - 1.61%, 1.02%
     - 1.69%, 1.12%
   * - DRC (488 windows), LVS, routing rules
     - pass
     - pass

The figures went to the run's own copy of ``runs/signoff.csv``; the repository's keeps T28b's, the best top.

Own checks and flat timing
--------------------------

The top's own checks pass on T30: floorplan, chains, SLVT share, four-state, scan shift, the shift-mode scan-input
check at SS and at FF. Flat timing against B7 and P11d fails:

.. code-block:: text

   FAIL  setup func ss: WNS -93.36 ps, TNS -2877.42 ps, 80 failing endpoints
   FAIL  hold func ff: WNS -12.27 ps, TNS -12.61 ps, 2 failing endpoints
   FAIL  hold shift ff: WNS -12.27 ps, TNS -12.61 ps, 2 failing endpoints
   FAIL  port_skew: 2829 of 9063 pairs over 45.5 ps at ss, ff, worst 253.7 ps,
         gen_band[0].u_stall_copy.stall$_SDFF_PP0_/CLK -> u_bank0/u_lanes.u_read_gate.u_icg/CLK

- Setup: the band's stall copy of bank 0 into ``u_bank0``'s SRAM addresses (-93.4 ps; T28b: -38.3 ps over 27).
  This is the flop that ``move_far_flops`` moved 100 um toward ``u_bank0``'s stall pin on its own leaf; the move
  was judged against the stall pin's budget at the top, and the path goes on inside the bank to the macros, which
  the top's timing does not see. Why the flat figure is worse than T28b's was not traced.
- Hold at FF: ``tbl2_ready`` into port 2's ``ring_count[0]`` (-12.3 ps, as in signoff) and ``idx_data[219]`` into
  the probe's ``cross_data[475]`` (-0.3 ps).
- Port skew across the levels: 2,829 of 9,063 pairs over the window (T28b: 3,844 of 9,065). By direction: the
  probe's registers into the top's, with the probe's register later, 1,614; ``u_bank2`` into the top, the top's
  register later, 593; ``u_bank0`` into the top, 269; the rest under 100 each.

Causes read on T30 after signoff
--------------------------------

- **Signal slew at two pins** (``wire26347/A`` 471.5 ps, ``wire26345/A`` 398.0 ps against 320 ps, the D inputs
  of the list-fetch data registers ``lf_data[20]`` to ``[22]``): the ECO's electrical repair put two BUFx12f
  repeaters (``wire32268``, ``wire32335``) at (104.2, 144.9) and (105.0, 143.6) um, in the 5 um channel between
  the probe and ``u_bank2``, halfway from ``place23121`` at (101.5, 112.0) to ``wire26347`` at (109.8, 220.1).
  The channel has no free site there, and the ECO's legalizing moved both 103.5 um west, across the probe, to the
  1.6 um strip at the die's west edge (a trial of T30's ECO on its routed database printed their places after each
  step: unmoved by every step, ``clear_partitions`` included, since they lie outside the outlines; at (1.6, 145.0)
  and (1.6, 143.6) after ``detailed_placement``). The repeater then drives some 180 um of wire back to the BUFx16f.
  A fix needs the repair's repeaters kept out of the full channel before legalizing; not written yet.
- **Clock slew at TT** (109.2 ps against 60 ps at 15 pins, at ``gen_band[0].u_stall_copy.stall``):
  ``move_far_flops`` moved the band's stall copy of bank 0 100 um toward ``u_bank0``'s stall pin (setup -6.6 ps on
  the estimate) and kept it on its leaf ``clkfree_37``, since no free-clock leaf lies within 30 um of the new place;
  the leaf's wire followed it. A trial that held such a move to 25 um, as ``move_late_flops`` does since
  ``225e68f``, cleared the long leaf but left ``u_bank0/stall`` at -114.5 ps on the estimate, -41.0 ps after
  ``size_up_late_cells`` (T30: -13.1 ps), so it was not kept. A second trial (branch ``run-t31``, not merged) gave
  the moved flop a leaf buffer of its leaf's kind at the new place, fed from the old leaf driver's input: on the
  estimate the flop's clock slew was 15.8 ps and ``u_bank0/stall`` -0.6 ps after sizing, but its clock came 44.9 ps
  later, which widens the cross-level skew of the stall copy's pairs into ``u_bank0`` (already the worst of flat
  timing's pairs), so it is not merged either; a tap nearer the clock's mean arrival is the next try.
- **Port skew at SS** (55.1 ps against 45.5 ps at 2 of 2,412 port registers, ``stall_count[31]`` at 911.2 ps
  against the mean 856.2 ps): the counters' port registers sit in the subtrees that land 40 ps after the goal
  (``late_offset``, kept for the counters by ``ea253a3``); the offset and the port-skew window pull against each
  other at these registers, which was not weighed when the offset was written.
- **Hold at TT and FF** (-7.3 and -14.0 ps, one endpoint): ``tbl2_ready`` into port 2's ``ring_count[0]``, where
  ``mend_hold`` found no pin that gains 1 ps and keeps the 10 ps setup margin (its neighbour ``ring_count[1]``
  took six buffers); the ready's input window at that register is narrower than its path's spread from SS to FF.
