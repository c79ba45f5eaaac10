Runs
====

Placement runs (P1 to P4, T1 to T7) were timed at SS with 5% OCV, 30 ps setup uncertainty and an ideal clock, with
no clock tree, routing or timing repair, from the reports in ``build/LEVEL/reports``.
From B0 on, runs have a propagated tree and are timed at SS (setup) and FF (hold); the figures of a run that
reached sign-off are signoff's own, the others the flow's reports on estimated or extracted parasitics, as noted
in its record. Area is the placed area of cells and macros (at the top, of cells and partitions). Overflow is
the global router's, DRC the detailed router's markers, and signoff's DRC deck where the run reached it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - P1
     - ivf_bank
     - cf61f3b
     - placement
     - +30.0
     - 0
     - not run
     - not run
     - not run
     - 16,119
   * - P2
     - ivf_probe
     - cf61f3b
     - placement
     - +77.4
     - 0
     - not run
     - not run
     - not run
     - 11,579
   * - T1
     - ivf_engine
     - ba7726b
     - placement
     - -1,258
     - -5,552,535
     - not run
     - not run
     - not run
     - 149,322
   * - T2
     - ivf_engine
     - 3f391fb
     - placement
     - -424
     - -203,846
     - not run
     - not run
     - not run
     - 149,007
   * - T3
     - ivf_engine
     - c859ced
     - placement
     - -432
     - -15,652
     - not run
     - not run
     - not run
     - 148,934
   * - T4
     - ivf_engine
     - cf61f3b
     - placement
     - -134
     - -11,186
     - not run
     - not run
     - not run
     - 148,962
   * - T5
     - ivf_engine
     - 4af15ab
     - placement
     - -48.4
     - -14,498
     - not run
     - not run
     - not run
     - not recorded
   * - T6
     - ivf_engine
     - not committed
     - placement
     - -394
     - -274,887
     - not run
     - not run
     - not run
     - not recorded
   * - T7
     - ivf_engine
     - cab3391
     - placement
     - -34.9
     - -87.2
     - not run
     - not run
     - not run
     - 148,489
   * - P3
     - ivf_bank
     - cab3391
     - placement
     - +30.0
     - 0
     - not run
     - not run
     - not run
     - 16,119
   * - P4
     - ivf_probe
     - cab3391
     - placement
     - +79.1
     - 0
     - not run
     - not run
     - not run
     - 11,590
   * - B0
     - ivf_bank
     - 30be29b and the new clock-tree stage
     - clock tree
     - -300.7
     - not recorded
     - -723.3 (FF)
     - not run
     - not run
     - not recorded
   * - B1
     - ivf_bank
     - ffe80c8 with the old pin placement
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 138
     - not run
     - 16,631
   * - B2
     - ivf_bank
     - ffe80c8
     - GDS, signoff without function checks
     - -37.3
     - not recorded
     - -1.3 (FF, shift)
     - 0
     - 0
     - 16,643
   * - P5
     - ivf_probe
     - 53183c1 with straps at the core edge
     - global route
     - +10.3 (estimate)
     - 0
     - +14.3 (estimate)
     - 2
     - not run
     - 12,195
   * - B3
     - ivf_bank
     - 44eaac0 with the one-round ECO
     - GDS, signoff in full
     - -85.0
     - -3,564
     - met
     - 0
     - 8,078 minimum-area markers (patches dropped)
     - 16,666
   * - B4
     - ivf_bank
     - 1346f27
     - GDS, signoff in full
     - -85.0
     - -3,564
     - met
     - 0
     - 0
     - 16,666
   * - B5
     - ivf_bank
     - 40e7f23 and the partition changes of 94f6e1c (runs/11_partition_trials.rst)
     - GDS, signoff in full
     - -95.3
     - -1,212
     - -17.9 at FF
     - 0
     - 0
     - 16,635
   * - P6
     - ivf_probe
     - 1346f27
     - GDS, signoff in full
     - -79.1
     - -832
     - met
     - 0
     - 4 (M4 spacing at stacked macros); DRC deck clean
     - 12,248
   * - P7
     - ivf_probe
     - 40e7f23 and the partition changes of 94f6e1c, ECO left out (runs/11_partition_trials.rst)
     - GDS, signoff in full: SIGNOFF PASS
     - +3.6
     - 0
     - +11.5 (met)
     - 0
     - 0
     - 12,160
   * - B6
     - ivf_bank
     - 9a06483, ECO left out, final stage of 9ac518a (runs/19_outline_runs.rst)
     - detailed route, then final and signoff in full
     - +36.1
     - 0
     - +2.6 (met)
     - 0
     - 0
     - 16,683
   * - P8
     - ivf_probe
     - 6470f51 (runs/19_outline_runs.rst)
     - GDS, signoff in full
     - +13.2
     - 0
     - +9.2 (met)
     - 0
     - 0
     - 12,058
   * - B7
     - ivf_bank
     - 73881cd, built by ``make`` from synthesis
     - GDS, signoff in full: SIGNOFF PASS
     - +51.2
     - 0
     - +10.0 (met)
     - 0
     - 0
     - 16,521
   * - P9
     - ivf_probe
     - 73881cd, built by ``make`` from synthesis, ECO left out
     - GDS, signoff in full: SIGNOFF PASS
     - +13.1
     - 0
     - +9.0 (met)
     - 0
     - 0
     - 12,059
   * - T8
     - ivf_engine
     - 1346f27, trial outside make
     - clock tree (stopped in hold repair)
     - -177.7 (estimate)
     - -185,209 (estimate)
     - -232.9 (estimate)
     - not run
     - not run
     - not recorded
   * - T9
     - ivf_engine
     - 5bfc483, stock tree outside make
     - clock tree (no repair)
     - -253.5 (estimate)
     - -261,867 (estimate)
     - -290.6 (estimate)
     - not run
     - not run
     - not recorded
   * - T10
     - ivf_engine
     - 9edba11
     - detailed route, pass 3 of 64 (ended by out-of-memory)
     - -199.5 (global-route estimate)
     - -120,156 (global-route estimate)
     - -205.5 (global-route estimate)
     - 0
     - 5,720 router markers after pass 2
     - 149,563
   * - T11
     - ivf_engine
     - 9edba11, global placement at density 0.45 outside make
     - global placement
     - -34.2 (ideal clock)
     - -112 (ideal clock)
     - not run
     - not run
     - not run
     - not recorded
   * - T12
     - ivf_engine
     - 9edba11, port-stage registers in strip regions, outside make
     - global placement
     - -624.2 (ideal clock)
     - -257,266 (ideal clock)
     - not run
     - not run
     - not run
     - not recorded
   * - T13
     - ivf_engine
     - 9edba11 (flow), route of run T10's global route
     - routed, GDS, signoff
     - -166 (signoff, SS; flat -224.6)
     - -48,010 (signoff)
     - -203 at FF (signoff; flat -202.9)
     - 0 (run T10)
     - 0 router markers; signoff DRC clean
     - 149,563
   * - T14
     - ivf_engine
     - T13's placement, tree stage of 29323e7 outside make (runs/18_top_clock_tree.rst)
     - clock tree
     - -87.7 (placement estimate)
     - -29,432 (placement estimate)
     - -34.7 at FF (placement estimate)
     - not run
     - not run
     - not recorded
   * - T15
     - ivf_engine
     - 73881cd with the tree stage of 6fd0d12, outside make, views of runs B6 and P8 (runs/18_top_clock_tree.rst)
     - clock tree (hold repair stopped at its cap of 5,086 buffers)
     - -130.4 (placement estimate)
     - -76,506 (placement estimate)
     - -127.2 (placement estimate)
     - not run
     - not run
     - 151,978
   * - T16d
     - ivf_engine
     - T15's placement, tree stage of 426e091 outside make (runs/18_top_clock_tree.rst)
     - clock tree (hold repair stopped at its cap of 5,054 buffers)
     - -125.0 (placement estimate)
     - -42,886 (placement estimate)
     - -96.7 (placement estimate)
     - not run
     - not run
     - not recorded
   * - T17
     - ivf_engine
     - 216469b, built by ``make`` against runs B7 and P9
     - detailed route, stopped after 51 passes with 73 markers (all M5 and M6, the west strip's straps)
     - -181.6 (global-route estimate; lf_data[23] to its port, then tbl3_ready into the port stage's gates)
     - -97,982 (global-route estimate)
     - -84.5 (global-route estimate)
     - 0
     - 73 (stopped)
     - 151,864
   * - T18
     - ivf_engine
     - ad13815, built by ``make`` (``ECO=0``) against runs B7 and P9 (runs/21_top_routed_at_fixed_outline.rst)
     - signoff, SIGNOFF FAIL (19 passed)
     - -125.2 (signoff; the table readies into their gate enables)
     - -35,620 (signoff)
     - -39.2 at SS, -35.8 at FF (signoff, no ECO)
     - 0
     - 48 router markers after 64 passes; signoff 54 DRC markers and 1 short, all the west strip's M6
     - 151,944
   * - T19
     - ivf_engine
     - 40b67da, run T18's tree stage, built by ``make`` from global route on; its route twice stopped by the
       out-of-memory killer beside run T18's signoff, then run alone
     - ECO, stopped by ``RSZ-0074`` in its setup repair
     - -138.1 (global-route estimate)
     - -91,310 (global-route estimate)
     - -32.3 (global-route estimate)
     - 0
     - 0 after nine passes (2,673 s)
     - 151,944

   * - T20
     - ivf_engine
     - 0d52b8f (ICGx4 gate copies, the strip's straps removed), run T18's placement, built by ``make``
       (``ECO=0``) from the tree stage on
     - signoff of clocks, slack, electrical and routing (partial)
     - -112.4 (signoff; ``u_bank1/read_done`` into the slot tracker)
     - -26,940 (signoff)
     - -32.1 at SS, -31.6 at FF (signoff, no ECO)
     - 0
     - 0 after eight passes (2,860 s); signoff's routing check clean
     - 151,958
   * - T21
     - ivf_engine
     - 3e9fe82 (the slot tracker's one-hot read count, ready-free ring gates, the port selects by target, reset-free
       band outputs) with the ECO stage of 0331872, built by ``make``
     - signoff
     - -119.0 (signoff; ``tbl0_ready`` into an output gate copy)
     - -13,350 (signoff)
     - met at SS, -10.4 at FF (signoff, ECO included)
     - 0
     - 0 after five passes, and after the ECO's route; signoff's DRC and LVS clean
     - 151,929
   * - T22
     - ivf_engine
     - d017fc6 (the slot tracker's late count, per-slice target copies, the ready's terms kept as nets)
     - global route
     - -135.4 (flow; the readies into the output gates)
     - -13,455 (flow)
     - -130.2 (flow)
     - 0
     - not run
     - not measured
   * - T23
     - ivf_engine
     - 69455f0 (the ready chooses the held beat at the output flops), four threads
     - tree stage
     - -91.1 (flow)
     - -155,693 (flow)
     - -5.9 (flow)
     - not run
     - not run
     - not measured
   * - T24
     - ivf_engine
     - 343a1cf (as T23 with the choice after a kept select, target copies on the free clock, the registered queue
       head), four threads
     - global route
     - -131.4 (flow)
     - -175,485 (flow)
     - -39.9 (flow)
     - 0
     - not run
     - not measured
   * - T25
     - ivf_engine
     - 53635ea (T22 with the target copies on the free clock and the registered queue head), four threads
     - global route
     - -100.0 (flow; the readies into the output gates)
     - -12,343 (flow)
     - -108.6 (flow)
     - 0
     - not run
     - not measured
   * - T26
     - ivf_engine
     - fae2a67 (RTL of T25; each port's gate enable at its ready pin, the ready cones kept from the hold repairs,
       late flops moved in the ECO, ICGx5 for large clusters, the west strip's straps kept away from the probe's
       pins), built by ``make``
     - signoff's timing, electrical, power and IR checks
     - -53.9 (signoff; ``tbl1_ready`` into a read select copy)
     - -601.6 (signoff)
     - -23.0 at SS, -20.3 at FF (signoff, ECO included)
     - 0
     - 0 after the detailed route (3,191 s) and after the ECO's route (eight passes); signoff's DRC and LVS not run
     - 151,740
   * - T27a
     - ivf_engine
     - 04357bf with late subtrees hung near the rest, landing before the 97th percentile (trial, T26's placement),
       four threads
     - global route
     - -50.0 (flow; ``table_done`` into the counters)
     - -175.7 (flow)
     - -69.7 (flow)
     - 0
     - not run
     - not measured
   * - T27b
     - ivf_engine
     - as T27a, landing at the other sinks' 99th percentile (trial), two threads
     - global route
     - -50.6 (flow)
     - -443.6 (flow)
     - -65.6 (flow)
     - 0
     - not run
     - not measured
   * - T27c
     - ivf_engine
     - as T27b, the south-west corner 40 ps later (trial), two threads
     - tree stage (stopped: the target followed the corner)
     - -32.9 (flow)
     - -32.9 (flow)
     - -90.6 (flow)
     - not run
     - not run
     - not measured
   * - T27d
     - ivf_engine
     - 9acefb2 (as T27c, the hung subtrees left out of the target; trial on T26's placement), two threads
     - global route
     - -29.3 (flow; a scan input into port 3's output chain)
     - -186.6 (flow)
     - -100.1 (flow)
     - 0
     - not run
     - 151,567
   * - T27
     - ivf_engine
     - f6c69d9 (the ECO on the placement estimate, late subtrees hung near the rest), built by ``make`` against
       the partitions of R1
     - signoff, full (SIGNOFF FAIL)
     - -36.1 (signoff; ``scan_out[11]``), -15.5 inside (21 endpoints)
     - -140.3 (signoff)
     - +12.5 at SS, -8.4 at FF (signoff)
     - 0
     - 0 after the detailed route (2,180 s) and the ECO's route; signoff's DRC sample, LVS and routing rules clean
     - 234,323 (die)
   * - T27e
     - ivf_engine
     - 41683c6 (the ECO's hold loop back along the hold path, repeater runs spread), ECO and later stages by
       ``make`` on T27's routed database
     - signoff, full (SIGNOFF FAIL)
     - -12.9 (signoff; port 2's read select copies), output -1.2
     - -141.5 (signoff)
     - +17.4 at SS, -8.3 at FF (signoff; ``idx_valid`` alone)
     - 0
     - 0 after the ECO's route; signoff's DRC sample, LVS and routing rules clean
     - 234,323 (die)
   * - R1
     - ivf_bank
     - 4c7bbc5 (release 1.0), ``make signoff`` from a clean checkout; the layout of B7
     - signoff, full
     - +51.2 (signoff)
     - 0
     - +10.0 at FF (signoff)
     - 0
     - 0 (signoff's DRC)
     - 30,284 (die)
   * - R1
     - ivf_probe
     - 4c7bbc5 (release 1.0); the layout of P9
     - signoff, full
     - +13.1 (signoff)
     - 0
     - +9.0 at FF (signoff)
     - 0
     - 0 (signoff's DRC)
     - 22,571 (die)
   * - R1
     - ivf_engine
     - 4c7bbc5 (release 1.0); the layout of T26
     - signoff, full (SIGNOFF FAIL)
     - -53.9 (signoff)
     - -601.6 (signoff)
     - -23.0 at SS, -20.3 at FF (signoff)
     - 0
     - 0 (signoff's DRC sample); one M3 corner-spacing violation in signoff's routing check
     - 234,323 (die)
   * - P10f
     - ivf_probe
     - 30b43f8 (branch ``p10``) with the trial's SDC, trial outside make on P9's placement
       (runs/27_probe_valid_budgets.rst)
     - global route
     - +9.9 (flow)
     - 0
     - +15.0 (flow)
     - 0
     - not run
     - 12,170
   * - P10
     - ivf_probe
     - 30b43f8 (branch ``p10``, not merged), built by ``make`` from synthesis, ECO left out; signoff with the SDC of
       eccf643
     - GDS, signoff in full: SIGNOFF FAIL (record; slack and clocks open)
     - -0.7 (signoff; valid pins +12.9 and +6.8 at 51% and 56%)
     - -0.7
     - +10.2 at FF (signoff)
     - 0
     - 0 (signoff's DRC)
     - 12,208
   * - P11
     - ivf_probe
     - 772c91c (the tree stage's balance to the plain registers, early port registers delayed), ``make`` from
       the placement
     - GDS; signoff not run
     - -4.5 (flow's final report; the term-unit operand fan-out)
     - -4.5
     - -0.7 at FF (flow's final report)
     - 0
     - 0
     - 12,194
   * - P11b
     - ivf_probe
     - e266347 (global-route repair margins 25 ps setup, 20 ps hold), ``make`` from the global route
     - GDS, signoff in full: SIGNOFF FAIL (slack alone)
     - -9.8 (signoff; the same term-unit path)
     - -9.8
     - +11.1 at FF (signoff)
     - 0
     - 0 (signoff's DRC)
     - 12,308
   * - P11c
     - ivf_probe
     - 94c8436 (nets of over 48 loads split at the global route), reverted
     - global route, stopped (``ODB-0372``)
     - -194.7 (global route, before the setup repair)
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
   * - P11d
     - ivf_probe
     - 4181596 (weak buffers on heavy nets sized up at the global route), ``make`` from the global route
     - GDS, signoff in full: SIGNOFF PASS
     - +10.9 (signoff; valid pins +22.6 and +26.0 at 51% and 56%)
     - 0
     - +10.8 at FF (signoff)
     - 0
     - 0 (signoff's DRC)
     - 12,308
   * - T28
     - ivf_engine
     - ee41fa1 (the ECO steps of T27's trials), ``make`` from the floorplan against B7 and P11's views; signoff
       against P11b's views
     - signoff, full (SIGNOFF FAIL; LVS not judged, the GDS held P11's probe)
     - -102.5 (signoff; the outputs of the completion flop that the ECO moved), output -15.4
     - -516.7 (signoff)
     - -64.8 at SS, -49.2 at FF (signoff; the same flop alone)
     - 0
     - 0 after the ECO's route; signoff's DRC windows and routing rules clean
     - 234,323 (die)
   * - T28b
     - ivf_engine
     - 52338d6 (ECO: nets kept from the electrical repair, gate copies re-hung or delayed, weak cells sized up) on
       T28's routed database, against B7 and P11d; run by a script, not ``make``
     - GDS; signoff, full (SIGNOFF OPEN, 27 passed, open: slack; the first full run was stopped by the
       out-of-memory killer, the second ran alone)
     - -7.1 (signoff), output -36.3 (``scan_out[10]``)
     - -16.0 (signoff)
     - +10.4 at SS, +5.0 at FF (signoff)
     - 0
     - 0 after the ECO's route; signoff's DRC windows and routing rules clean
     - 234,323 (die)
   * - T29
     - ivf_engine
     - 52338d6 with 548a79d (weak cells sized on paths under 25 ps), ``make`` from synthesis against B7 and P11d
     - ECO's detailed route, stopped (78,393 violations after eight iterations)
     - -107.3 (global route), -92.1 (before the ECO)
     - -2,580.7 (before the ECO)
     - -93.2 at FF (before the ECO)
     - congestion (``GRT-0115``) in the ECO's global route
     - not reached
     - 234,323 (die)
   * - T30
     - ivf_engine
     - 5f61746 (tree: late subtrees off register leaves, partition taps; ECO: output repeater runs respaced),
       ``make`` from the tree stage on T29's placement, against B7 and P11d
     - GDS; signoff, full (SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical)
     - -68.0 (signoff), output -1.8 (``scan_out[11]``)
     - -211.1 (signoff)
     - -7.3 at TT, -14.0 at FF (signoff, one endpoint)
     - 0
     - 0 after the ECO's route; signoff's DRC windows and routing rules clean
     - 234,323 (die)
   * - T31
     - ivf_engine
     - a673975 (tree: completion flops halfway between ready cone and loads; ECO: far repair repeaters taken out,
       far-flop moves held to 25 um without a near leaf), ``make`` from the tree stage on T30's placement, against B7
       and P11d
     - GDS; signoff, full (SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical (stale pending rows only))
     - -31.5 (signoff), output -11.4 (``scan_out[11]``)
     - -234.5 (signoff)
     - -23.6 at SS, -25.2 at TT, -26.1 at FF (signoff, port 2's ``ring_count[0]``)
     - 0
     - 0 after the ECO's route; signoff's DRC windows and routing rules clean
     - 234,323 (die)

Records
-------

- ``01_first_synthesis.rst``: cell counts at first synthesis and the bank's lane count
- ``02_partition_placement.rst``: the bank and the probe placed
- ``03_top_placement.rst``: the top placed, from -1,258 ps to its last figure
- ``04_function_signoff.rst``: testbench, coverage and mutants
- ``05_fourstate.rst``: the four-state reset check and the last flags
- ``06_probe_mutants.rst``: the probe's mutant survivors and the stronger ``onebank`` run
- ``07_first_full_pass.rst``: clock trees, routing, ECO, GDS and sign-off at every level
- ``08_top_first_route.rst``: the top's own tree and feed, its global route, routing and sign-off
- ``09_top_routed.rst``: gatesim from random starts, the top routed, its sign-off and flat timing
- ``10_make_signoff.rst``: one ``make signoff`` on runs B4, P6 and T13, and the IR drops of the bank and the top traced
- ``11_partition_trials.rst``: runs B5 and P7, with the clock wire set after each SDC read, slew margin, the
  bank's closer M5 straps and the probe's macro gap
- ``12_netlist_latency.rst``: the latency bench on the partitions' netlists, every bank on every port
- ``13_kept_registers.rst``: register names at the top's synthesis, kept duplicates and the state encoding
- ``14_termstall_positions.rst``: the ``termstall`` run counts the stall position of each term write
- ``15_handoff.rst``: ``make handoff`` on runs B5, P7 and T13, its read-back seen to fail, and flat timing by
  interface
- ``16_flow_agreement.rst``: the flow's timing against signoff's, the SPEF that was never read, and the bank's SRAM
  clock branch
- ``17_reset_release.rst``: a default slave on the bench's bus, transfers at the fabric reset release, and the
  response of each access against the core reset
- ``18_top_clock_tree.rst``: the top's tree rebuilt (run T14): gate copies by cluster, buffered branches, the
  partitions' insertion at each corner
- ``19_outline_runs.rst``: runs B6 and P8, the bank with its write register and the probe at the fixed outlines
- ``20_partitions_signed_off.rst``: runs B7 and P9, the bank and the probe built by ``make`` and signed off, with
  their stage times
- ``21_top_routed_at_fixed_outline.rst``: runs T17 to T19, the top's port cells at their pins, the west strip's M6
  straps against the probe's pins, and the first routed top at the fixed outline with its signoff
- ``22_top_eco_trials.rst``: the top's ECO stage on run T20's database, the hold repair's real buffer count, and the
  detailed route with the wires kept, dropped or fixed
- ``23_top_port_paths.rst``: runs T21 to T25, the slot tracker, the port-stage paths of the table readies, the
  target copies, the ECO run whole and its hold repair on the readies' nets
- ``24_top_ready_at_pin.rst``: run T26, the table readies' gate enables at their pins, the ready cones kept from
  the hold repairs, late flops moved in the ECO, the west strip's supply and ``make signoff``'s order
- ``25_top_causes_and_tree_target.rst``: run T26's misses traced (the ECO's repairs without a wire model, the read
  select copies, port 3's late output registers) and the tree's target set by two late subtrees (trials T27a to
  T27d)
- ``26_release_run.rst``: release run R1, ``make signoff`` from a clean checkout at commit ``4c7bbc5``, its stage
  times and verdicts, and its layouts against runs B7, P9 and T26
- ``27_probe_valid_budgets.rst``: the probe's valid pins given the engine's clock derates in their budgets, the
  intake's gate copies (trials P10a to P10f) and run P10 with its signoff, on branch ``p10``
- ``28_top_run_t27.rst``: run T27, the late subtrees and the ECO's wire model routed and signed off, what is left
  and the three ECO steps that follow from it
- ``29_probe_runs_p11.rst``: runs P11 to P11d, the probe with the valid budgets, its gate copies held to the plain
  registers, early port registers delayed and the term unit's weak buffers sized up, signed off
- ``30_top_run_t28.rst``: run T28, the ECO steps of T27's trials routed against P11's views, signed off, and the
  flop that its ECO moved too far
- ``31_top_run_t28b.rst``: run T28b, T28's routed database with an ECO that keeps met nets from the electrical
  repair, re-hangs or delays the gate copies of early port registers and sizes up weak cells, its trials and its
  signoff; run T29, the same built by ``make`` against P11d, stopped in its ECO's route
- ``32_top_run_t30.rst``: run T30, the tree stage's late subtrees and partition taps mended from T29's tree, built
  by ``make``, routed and run through signoff (FAIL), and the causes of its misses
- ``33_top_run_t31.rst``: run T31, the completion flops placed at the tree stage and the ECO's far repeaters and
  moves held in, built by ``make`` and run through signoff (FAIL), its trials, and the three attempts behind each
  miss left open
