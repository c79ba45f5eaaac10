Top: clock tree, global route and first routing
===============================================

These runs take the top through ``make`` against the partitions' routed views of runs B4 and P6. Figures are the
flow's own reports (placement or global-route estimates, SS for setup, FF for hold) unless a line says signoff.

Stock tree (run T9)
-------------------

Run T9 built the top's tree with the stock builder on the placement of ``make`` (35,749 cells), the partitions'
clock pins included. The builder balances the 61 clock gates and the five partition pins as one macro tree
against the views' insertion delay, and then the register trees against that, with 149 delay buffers. The
registers' arrivals at SS spread from 930 to 1,180 ps, grouped by branch::

    _34102_ n=  561 min=  929.3 mean=  944.9 max=  971.1
    _34060_ n=   49 min= 1053.4 mean= 1055.3 max= 1057.1
    _34097_ n=   32 min= 1136.2 mean= 1136.6 max= 1137.1
    BLOCK u_bank2 clk arrival 611.104370

Hold before repair was -291 ps on a scan input and setup -253 ps on the write bus into ``u_bank3``, where the
bank's pin sat 230 ps before the launching register's branch.

Own feed and branch balance (run T10)
-------------------------------------

The top now has its own tree stage (``flow/ivf_engine/cts.tcl`` and ``balance.tcl``):

- the partitions' clock pins are held off while the builder makes the register tree, and then get a feed of
  their own from the port, through the west channel into the band and along its middle, with a driver in front
  of each pin;
- every clock wire is buffered every 60 um;
- the builder's delay chains are removed, and every branch whose latest sink is early gets a chain of BUFx4 in
  front of its driver, five passes against a fixed target (the 99th percentile of the arrivals). A partition
  counts with its registers' mean arrival behind the pin (bank 311.5 ps, probe 308.6 ps at SS, read from their
  final netlists and SPEF). The views' own insertion figures (365 ps for the bank, 228 ps for the probe) are
  not used, since they differ by 137 ps while the registers behind them differ by 3 ps.

Two faults of the first attempts were found on the way. Reading the SDC again after the tree sources the
platform's wire settings, whose clock wire has 51 ohm/um against the 19 of M5; on the top's long clock wires
that put FF arrivals 300 ps late and showed -535 ps of hold that was not there. The stage now sets the M5 clock
wire again after each read. And a wire-bound segment keeps most of its delay at FF while a buffer chain loses
half, so branches balanced at SS drifted 190 ps apart at FF; the 60 um buffering came from that.

::

    [INFO FLW-0071] pass 5: target 932.0 ps, 14 delay buffers added, sinks from 817.8 to 995.9 ps
    [INFO FLW-0072] balanced: 12031 sinks from 817.8 to 995.9 ps, 5% at 907.5, 95% at 929.7
    [INFO FLW-0073] u_bank0 clock pin at 594.7 ps
    [INFO FLW-0073] u_probe clock pin at 614.7 ps

After the tree's repair (setup at SS, hold at FF with a 15 ps margin, 8,348 hold buffers), the stage reported
setup -98.8 ps (TNS -52,389 ps), mostly the write bus into the east banks, and hold -148.3 ps. Of the 1,544 hold
misses left, the median is -5 ps and 1,238 are in the port stages; the worst are scan hops from the band's gated
write-bus registers into the NW corner's command registers, whose free branch still has wire-bound segments
(186 ps on one BUFx8 at FF), so the balance at SS leaves them 190 ps apart at FF.

Global route
------------

The first global route of the top overflowed at 201,106 routing cells, 80% of them over the probe, on the
query and index nets::

    M2             2491679        538109           21.60%            33 /  0 / 27813
    Total         13455475       2338153           17.38%            82 / 129 / 201106

Those ports lead straight into the probe's west pins, but their port buffers found rows only east of the probe,
so each net crossed it twice, and the top has no horizontal track over a partition. The top's global-route stage
(``flow/ivf_engine/global_route.tcl``) now removes a buffer chain from a port that ends only on partition pins
within 20 um of it (540 buffers). The next global route had no overflow.

After the global route the top's estimate read setup -199.5 ps (TNS -120,156 ps), with the write bus into the east
banks as the worst group, and hold -205.5 ps at FF. The repair in the global-route stage was left out at the top:
with the incremental router behind every move, the setup repair did not finish its first block of moves on 1,485
endpoints in 30 minutes, nor the hold repair on 7,301 endpoints in 12.

Detailed route
--------------

The detailed router (8 threads, seed 7) took about 24 minutes for its first pass and 26 for its second::

    [INFO DRT-0199]   Number of violations = 27365.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 5720.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 50% with 5244 violations.
    Killed

The third pass was ended by the machine's out-of-memory killer at half way. The router held 14.6 GB, and a second
router run of 4 threads on a copy of the same database (to get the first pass's marker report early) and the CI
check ran beside it on the 47 GB machine. That was our error: a top's router run needs the machine's memory to
itself, or a second run must be counted against it. It was not run again in this pass, so the top has no routed
database, GDS, layout sign-off or flat timing from this pass, and no marker report by place or rule.

The placement picture suggests why the router is slow, though no marker report confirms it: the top's cells
crowd the band's west end, in front of the probe's outputs, and its east end, where the four streams meet the
port stages, while the middle of the band, the strip beside the east banks and the NW and SW corners stay nearly
empty. Spreading those two clusters is the next step, judged at global route by its congestion map before the
router runs again.

Run T11 tried a global placement of the top at a target density of 0.45 in place of 0.60, outside ``make``
(``ivf_engine_global_place_d45.png``). The east cluster spread about 30 um further west, but the band's middle
and the strip beside ``u_bank1`` and ``u_bank3`` stayed empty, so density alone does not spread the top's logic;
the port stages need regions in the strip beside their ports. Its global placement read -34.2 ps (ideal clock)
against -41.4 ps in run T10's.

Run T12, also outside ``make``, kept the density at 0.60 and put each port stage's 1,717 named cells (its registers) into a
region of its own in the strip (the north half for ``tbl0`` and ``tbl1``, the south half for ``tbl2`` and
``tbl3``; ``ivf_engine_global_place_regions.png``). Most registers went to the regions' edges next to the band,
while the selects and skid multiplexers, which synthesis names only by number and so joined no region, stayed at
the band's east end; the global placement read -624.2 ps against -41.4 ps in run T10's. Regions need every cell of a port
stage, for which the port stage must keep its name through synthesis (a kept hierarchy), and a shape that
follows the stream from the band to the port.

Not run in this pass at the top: detailed routing to the end, fill, GDS, ``signoff`` on the layout, the flat
timing and port skew across the levels, and the own layout checks.
