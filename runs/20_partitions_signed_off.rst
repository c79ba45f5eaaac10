Partitions signed off
=====================

Runs B7 and P9 built the bank and the probe by ``make gds abstract image`` at commit 73881cd, from synthesis, side
by side on four threads each.
The flow there holds the write register inside the bank, the fixed outlines, the SPEF read back in the final
stage and the ECO (runs/16_flow_agreement.rst), the bank's own SRAM clock branch, and the 20% slew margin at the
probe's global route (runs/19_outline_runs.rst).
Both were then signed off in full, once to compare with the pending rows of run B5 and the figures recorded
for B5 and P7, and once with ``--record`` after those rows were taken out::

    SIGNOFF PASS ivf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ivf_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the first runs every check that judges the layout passed, and only the stale rows and the old figures
failed.

Bank
----

The SRAM branch put the upper macro row on the registers' mean and the lower row 45 ps early at FF, as in
run F1 of runs/16_flow_agreement.rst::

    SRAM upper row fed from clknet_0_clk through 2 stages, its pins against the registers' mean: ss {-2.1 to +3.4} ff {+2.3 to +8.0} ps
    SRAM lower row fed from clknet_1_1__leaf_clk through 0 stages, 45.0 ps ahead at FF: ss {-75.1 to -75.1} ff {-41.7 to -41.7} ps

The tree stage inserted 2,914 hold buffers, global route 68 and the ECO 8, and the ECO found no delay buffer to
trim.
The flow's last report and signoff agree to a picosecond: setup +51.3 ps and hold +10.0 ps in the final stage,
+51.2 ps and +10.0 ps in signoff.

Probe
-----

P9 differs from P8 in the slew margin at global route.
Its worst slew is now 284.7 ps against 320, and its slack moved by a tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - class
     - B6
     - B7
     - P8
     - P9
   * - setup at SS (ps)
     - +36.1
     - +51.2
     - +13.2
     - +13.1
   * - hold at FF (ps)
     - +2.6
     - +10.0
     - +9.2
     - +9.0
   * - slew over 320 ps
     - none
     - none
     - 19 pins
     - none
   * - port skew (ps)
     - 21.0
     - 24.9
     - 32.7
     - 31.5
   * - IR drop
     - 0.77%
     - 0.23%
     - 0.46%
     - 0.46%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean
   * - utilization (``scripts/check_floorplan.py``)
     - 56.5%
     - 55.9%
     - 55.1%
     - 55.1%

The project's own checks passed on both layouts: floorplan, chains, SLVT share (0.0% and 0.1%), the scan shift
through every chain, the shift-mode scan-input check at SS and FF, and the latency bench on both netlists, which
read 9 cycles on every bank and port.
The bank's worst IR drop moved from the leaf clock buffer ``clkbuf_leaf_0_clk`` (0.77%, B6) to
``clkbuf_sram_1`` of the SRAM branch (0.23%, B7); the difference was not traced further.

Stage times
-----------

From the files' times, both levels started at 15:01 and ran side by side.

.. list-table::
   :header-rows: 1

   * - stage
     - bank
     - probe
   * - synthesis to placement
     - 2 min
     - 3 min
   * - clock tree
     - 8 min
     - 2 min
   * - global route
     - 1 min
     - 6 min
   * - detailed route
     - 26 min (peak 11.5 GB)
     - 54 min (peak 15.2 GB)
   * - ECO
     - 25 min
     - left out
   * - final, GDS and views
     - 2 min
     - 3 min
   * - total
     - 64 min
     - 67 min

The signoff runs took about 15 minutes each at six jobs.
