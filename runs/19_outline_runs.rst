Partitions at the fixed outlines
================================

The outlines are now fixed at 178.1 x 170.2 um for the bank and 101.5 x 222.3 um for the probe.
Run B6 is the bank at its outline with the write register inside the bank (commit 9a06483).
Run P8 is the probe moved from its 94 um core to the 99.4 um core of its outline (commit 6470f51).
Both had a full ``signoff run``.

Bank, run B6
------------

B6 was routed by the flow of 9a06483 and stopped before its ECO, because that ECO still read no parasitics (the
cause is in runs/16_flow_agreement.rst).
Its final stage and GDS came from the flow of 9ac518a, which reads the SPEF it writes.
The write register ends the bus at the bank pins, and the paths into the SRAMs now start from it::

    PASS  electrical   13 of 13 items passed
    setup/func/SS  0.036059 ns (at least 0), stall to u_memory.g_group[0].g_macro[1].u_ram.u_macro/addr_in[2]
    hold/func/SS   0.029102 ns (at least 0), wr_en to u_memory.g_group[0].g_macro[0].u_ram.we$_SDFF_PP0_/D
    port_skew/func/SS/clk: 0.020978 ns (at most 0.04545)
    drop/VDD  0.77014 % (at most 1)

Every check passed except three kinds of bookkeeping: the pending rows of run B5, under which nothing fails any
more, and the figures recorded for B5 in runs/signoff.csv.
The bank then meets its limits at the fixed outline without an ECO, at 56.5% utilization
(``scripts/check_floorplan.py`` on the routed database).

Probe, run P8
-------------

P8 took P7's flow to the wider core.
Timing held (setup +13.2 ps, hold +9.2 ps at FF, port skew 32.7 ps), and utilization fell from 59.2% to 55.1%.
One select net failed the slew limit after extraction::

    fail slew/func/SS: 19 pins over; worst _28996_/B 0.3278 ns (at most 0.32)

The repair at global route keeps 10% under the limit, and the extracted slew came out 14% above that route's
estimate.
The margin is now 20%.

.. list-table::
   :header-rows: 1

   * - class
     - B5
     - B6
     - P7
     - P8
   * - setup at SS (ps)
     - -95.3 (64 endpoints)
     - +36.1
     - +3.6
     - +13.2
   * - hold at FF (ps)
     - -17.9 (7 endpoints)
     - +2.6
     - +11.5
     - +9.2
   * - slew over the limit
     - none
     - none
     - none
     - 19 pins, 327.8 ps
   * - port skew (ps)
     - 61.1
     - 21.0
     - met
     - 32.7
   * - IR drop
     - met
     - 0.77%
     - met
     - 0.46%
   * - DRC and LVS
     - clean
     - clean
     - clean
     - clean
   * - utilization
     - 56.6% (old outline)
     - 56.5%
     - 59.2% (old outline)
     - 55.1%

Neither layout is what ``make`` builds at the commit of this record, since the flow has changed since (the SRAM
clock branch, the slew margin, the ECO's parasitics), so both levels are built again from it.
