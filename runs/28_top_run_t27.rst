Top: run T27, the late subtrees and the ECO's wire model, routed and signed off
================================================================================

Run T27 is the top built by ``make`` at twelve threads with the flow of ``f6c69d9`` against the partitions of
release run R1 (the layouts of B7 and P9), from synthesis to GDS. It carries the two changes traced on run T26
(runs/25_top_causes_and_tree_target.rst): the tree stage hangs the late subtrees on a nearby node and leaves them
out of the balance's target, and the ECO's resizer takes the placement estimate for the nets that it makes.
``signoff run signoff/ivf_engine.toml`` ran in full on its layout (``scripts/run_signoff.sh top``, 1 h 19 min),
followed by the top's own checks and flat timing against the views of R1.

Stage figures
-------------

The detailed route took 2,180 s (T26: 2,757 s) and ended with 0 markers; the ECO took 2,400 s at 23.5 GB and its
route ended with 0 markers as well.

.. code-block:: text

   before: ss  setup -19.9 ps  TNS -48.5 ps   hold -71.4 ps;  ff  setup 117.1 ps  hold -64.8 ps
   after:  ss  setup -38.2 ps  TNS -140.3 ps  hold  14.7 ps;  ff  setup 151.4 ps  hold  -7.9 ps
   repair_design: 638 cells added; repair_hold: 1377 cells added; mend_hold: 106 cells added

Signoff, T26 (release run R1) against T27
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - T26 (R1)
     - T27
   * - setup at SS
     - -53.9 ps, 43 endpoints, TNS -601.6 ps
     - -15.5 ps, 21 endpoints, TNS -104.2 ps
   * - output setup at SS
     - -56.1 ps at 2 outputs
     - -36.1 ps at 1 (``scan_out[11]``)
   * - hold at SS / TT / FF
     - -23.0 / -21.3 / -20.3 ps (22 endpoints at FF)
     - +12.5 / -2.7 / -8.4 ps (13 endpoints at FF, TNS -41.8 ps)
   * - signal slew
     - 498.5 ps at 12 pins
     - 479.6 ps at 5 pins
   * - port skew at SS
     - 61.6 ps, 51 of 2,412 port registers
     - 64.0 ps, 3 of 2,412
   * - IR drop (VDD)
     - 1.64%
     - 1.61%
   * - DRC, LVS, routing rules
     - clean, clean, one M3 corner-spacing violation
     - clean, clean, clean
   * - own checks
     - shift-mode scan-input hold at FF -9.3 ps
     - every one passes but flat timing
   * - flat timing (func)
     - setup -55.9 ps; hold -18.6 ps at FF; 1,582 of 9,062 pairs over the port-skew window
     - setup -65.5 ps (76 endpoints); hold -16.2 ps at FF (52), -1.9 ps at SS (2); 2,199 of 9,062 pairs

Hold at SS is met, so signoff's slack check fails on two pending rows with nothing under them; the rows go.
Power is 324.8 mW, clock slew at TT 46.1 ps.

What is left, read from T27's reports
-------------------------------------

- **The scan output across the die** (``u_bank1/scan_out[3]`` to ``scan_out[11]``, -36.1 ps). Nine repeaters over
  566 um, two of them 6 um apart and then 142 um of bare wire (``wire32545`` to ``wire26569``, 65.6 ps of wire and
  198 ps of slew). With every net estimated from placement on T27's routed database, spacing the run evenly took
  its slack from +24.4 to +37.1 ps.
- **Signal slew at 5 pins.** ``wire32421`` and ``wire32393`` stand at x = 2.05 um, in the 1.6 um strip of rows
  between the die's west edge and the probe, and each drives 110 to 150 um. A trial of the ECO's edits on T27's
  routed database found 28 new or moved cells inside a bank or the probe before legalizing (repair buffers on
  Steiner trees that cross a partition); the legalizer takes such a cell to the nearest free site, which can lie
  on the partition's far side. Run T26's ``wire32424`` was the same case.
- **Hold at port 2's read select copies** (-4.1 ps at FF, 7 copies). The endpoint's own pin has no room for another
  buffer (setup -12.8 ps with one), but the hold path leaves the setup path one cell earlier: ``tbl2_ready`` enters
  the OA211 that drives nine copies on its own input, while the setup path comes through the AO21 on another.
- **idx_valid into the probe** (hold -8.4 ps at FF, -2.7 ps at TT). The top's side has no cell to delay: the port
  buffer drives the probe's pin. This is the probe's input budget (runs/27_probe_valid_budgets.rst).
- **Setup** at SS: the band's stall copy into ``u_bank0``'s stall pin (-15.5 ps), the probe's ``res_valid`` into the
  request queue's ``room_q`` (-9.0 ps), ``u_scheduler.rst_q`` into four gate copies (-8.9 ps) and the output gates'
  enables of ports 0 and 3 from the stations' freeze registers (-5.1 ps and less).
- **Port skew** at the completion flops of ports 0 to 2 (``table_done``, 0.924 ns against the port registers' mean
  of 0.8605 ns at SS): they share a free-clock cluster in the band, at the tail of the tree's spread (the 99th
  percentile stands about 80 ps after the mean at the tree stage). Not traced further.
- **Flat timing.** The stall copy into an SRAM address inside ``u_bank0`` (-65.5 ps) leads setup; hold at FF is led
  by ``idx_valid`` and a bank's table output into the stream stations (-7.8 ps). The pairs over the port-skew window
  rose from 1,582 to 2,199 with the lower insertion at the top (registers' mean 0.8605 ns at SS, T26 about 1.0 ns).

Changes that follow
-------------------

Three ECO steps were written from these reads and tried on T27's routed database up to legalizing (placement
estimates for the new nets, four threads); none of the three has been through a route of its own yet.

- ``mend_hold`` puts a buffer back along the endpoint's worst hold path where the endpoint's own pin would take
  the setup slack under 10 ps (``b678600``, ``41683c6``): 21 endpoints left under the hold margin became 2
  (``idx_valid`` and one of port 3's slice 5 gate copies).
- ``respace_repeaters`` spreads each run of single-load repeaters on a path under 10 ps of setup evenly along
  its wire, after the electrical repair (``41683c6``).
- ``clear_partitions`` moves each cell that the repairs leave inside a partition's outline to the nearest row at
  least 10 um long before legalizing (``2110787``); in the trial none is left on the west strip.

Run T27e, the ECO of commit 41683c6 on T27's routed database
-------------------------------------------------------------

Run T27e is T27's build with its ECO and the stages after it run again by ``make`` at commit ``41683c6`` (the hold
loop back along the hold path with a 10 ps setup floor, and the repeater runs spread evenly), from T27's routed
database, and signed off in full the same way, with the top's own checks and flat timing (every own check passes but flat
timing; the hand-off views were not waited for). ``clear_partitions`` (``2110787``) came after it and is not in it.
The ECO took 2,746 s; its route ended with 0 markers.

.. code-block:: text

   after:  ss  setup -12.5 ps  TNS -134.4 ps  hold  17.5 ps;  ff  setup 149.6 ps  hold  -7.9 ps  TNS -7.9 ps
   repair_design: 638 cells added; repair_hold: 1377 cells added; mend_hold: 110 cells added

.. list-table::
   :header-rows: 1

   * - class (signoff)
     - T27
     - T27e
   * - setup at SS
     - -15.5 ps, 21 endpoints, TNS -104.2 ps
     - -12.9 ps, 16 endpoints, TNS -140.3 ps
   * - output setup at SS
     - -36.1 ps (``scan_out[11]``)
     - -1.2 ps (``scan_out[19]``); ``scan_out[11]`` +24.3 ps
   * - hold at SS / TT / FF
     - +12.5 / -2.7 / -8.4 ps (13 endpoints at FF)
     - +17.4 / -2.3 / -8.3 ps (``idx_valid`` alone at TT and FF)
   * - signal slew at SS
     - 479.6 ps at 5 pins
     - 486.2 ps at 5 pins (the same two repair buffers on the west strip)
   * - port skew at SS
     - 64.0 ps, 3 port registers
     - 62.6 ps, the same 3
   * - DRC, LVS, routing rules, IR, clock slew
     - clean, clean, clean, 1.61%, 46.1 ps
     - clean, clean, clean, 1.61%, 46.2 ps
   * - flat timing (func)
     - setup -65.5 ps (76); hold -16.2 ps at FF (52); 2,199 pairs over the window
     - setup -62.6 ps (74); hold -13.5 ps at FF (41), -1.0 ps at SS (2); 2,217 pairs

Signoff's routing and slack checks also flag pending rows with nothing under them (T27e's checkout predates the
rows' update for T27). The respaced scan run gained 60 ps. Hold is left only at ``idx_valid``. The price is setup
at port 2's read select copies (-9.4 to -12.9 ps at 12 copies, met in T27): the hold loop's buffer went between the
AO21 and the OA211 that drives the copies, where the ready's hold path and its setup path still run together, and
the 10 ps of setup that the loop kept there before the route became -12.9 ps after it. The copies' window
(the ready's input budget, launched from the reference register with no pessimism removal against the copies'
clock) is narrower than the ECO's accuracy before the route; the ECO alone does not close both sides there.
The other setup misses are T27's: the stall copy into ``u_bank0`` (-12.5 ps), ``res_valid`` into ``room_q``
(-9.2 ps) and output gate enables from the stations' freeze registers (-6.1 ps and less).
