Floorplan
=========

The engine is built as three levels. The bank (``ivf_bank``, placed four
times) and the probe (``ivf_probe``) are hardened partitions, and the top
(``ivf_engine``) places them as blocks from their abstracts. Every outline is
derived from the macros that the level holds and from the cell area of its
first synthesis, and every macro, block and pin is placed by a script that
finds it by name or by the port that it serves (``flow/<level>/``).

Sizes
-----

We count utilization as cells, taps and macros over the core. The partitions
keep a 1.08 um margin (four rows) between core and die on every side.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - macros (um2)
     - cells after placement (um2)
     - utilization
   * - ``ivf_bank``
     - 175.01 x 167.13
     - 177.17 x 169.29
     - 14,348
     - 1,771
     - 55%
   * - ``ivf_probe``
     - 94.01 x 220.05
     - 96.17 x 222.21
     - 6,671
     - 4,908
     - 56%
   * - ``ivf_engine``
     - 511.33 x 447.93
     - 513.49 x 450.09
     - 141,346 (blocks)
     - 7,616
     - not a target

The bank's cells come to about 1,800 um2 at 32 lanes, so the macros alone set
its outline: a row of eight 84 um cross-term macros over the two 46.8 um
query-term macros, with a 36 um strip of rows between them. It lands at 55%
after placement, before the clock tree and timing repair. The probe holds
about 30,000 cells, half again the planned 20,000, so its core was widened
from 75 um to 94 um at the same 220 um height to stay at 56%. The top die
grows by the same 19 um, and by 2 um of wider channels, to 513 um.

Bank
----

- The eight ``fakeram_256x128`` macros stand flush with the north core edge
  in four pairs. Pair m holds slice m (bits 128m to 128m+127) of both groups:
  group 0 on the west, mirrored (MY) so that its pins face east, and group 1 on
  the east as drawn, with its pins facing west. Both macros of a pair drive
  their read data into the 10.3 um channel between them, and the group select,
  read registers and lanes of entries 8m to 8m+7 are placed in that channel
  and in the strip below its mouth. Neighbouring pairs stand back to back, so
  the pin edges are the only channels.
- The two ``fakeram7_64x256`` macros stand in the south-west (half 0, MY) and
  south-east (half 1) corners, below the slices that they feed, with their
  pins facing the middle.
- Every pin is on the south edge, on M3 and M5, within the span between the
  two query-term macros. Write data and table data of slice m take the m-th
  quarter of that span, and command, control and scan pins lie in its middle
  24 um. Pins under the query-term macros sent their wires into the corners in
  front of those macros' pin edges, which overflowed at the first global
  route (run B1 in the run table).

Probe
-----

- Two macro columns face a central channel of 60.6 um. The west column holds
  centroid macros 0 and 1 and the codebook (``fakeram_256x64``), mirrored so
  that their pins face east. The east column holds centroid macros 2 and 3
  and the norms (``fakeram7_256x32``) as drawn. Both columns stand on the
  south core edge and are 210 um tall, which leaves a full-width strip of rows
  along the north edge.
- Query pins are on the west edge in the south half and index pins in the
  north half. Results, the bank write bus, clock, reset, scan and the top's
  status inputs leave on the east edge within the middle 100 um, which faces
  the band at the top. All pins are on M6, which crosses the macro columns.

Top
---

- The probe is centred on the west edge. ``u_bank0`` and ``u_bank1`` stand
  on the north core edge as drawn, and ``u_bank2`` and ``u_bank3`` on the
  south edge mirrored (MX), so all four banks present their pins to the band.
- The band between the bank rows is 109 um high, and the east strip beyond the
  banks is 50 um wide. The corners above and below the probe, 96 um wide and
  113 um high, are meant for the list-fetch and command logic (north-west) and
  the AHB-Lite slave (south-west), whose pins lie on the edges beside them.
  No region holds the top's cells yet, and at placement most of that logic
  sits in the band.
- The channels between the probe and the banks (5.1 um) and between the two
  bank columns (5.6 um) are plain: a 5.4 um keep-out beside each block removes
  their rows. They are kept above 5 um, so that the probe's outputs have room
  where its east edge faces the banks.
- Query and index pins are on the west edge on M6, each at the height of the
  probe pin that it feeds, so the connection is a straight stub across the
  margin. Table ports are on the east edge on M4 and M6 (``tbl0`` and
  ``tbl1`` in the north half, ``tbl2`` and ``tbl3`` in the south half), list
  fetch on the north edge over the north-west corner, and AHB-Lite, clocks,
  resets and scan on the south edge under the south-west corner, both on M5.
- Bank x positions are multiples of 0.432 um (the M5 pitch and the site
  width), and the probe's y position is a multiple of the M6 pitch, so the
  blocks' pins sit on the top's tracks.

Keep-outs and taps
------------------

Rows are cut 2.16 um beside each macro edge and 1.08 um above and below it
(5.4 um beside each block at the top). Every row segment then gets a tap
cell at both ends and every 25 um, so no cell is farther than 30 um from a tap,
including the 5.9 um rows inside the bank's pair channels. Macros stand flush
with core edges, so no row shorter than a macro edge is left beside one.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1

   * - layer
     - partitions
     - top
   * - M1, M2
     - rails, 0.54 um pitch
     - rails, 0.54 um pitch
   * - M5
     - straps 0.12 um wide, 5.4 um pitch
     - straps 0.12 um wide, 5.4 um pitch, over the top's own rows
   * - M6
     - straps 0.288 um wide, 5.4 um pitch, which are the supply pins
     - straps 0.288 um wide, 5.4 um pitch
   * - M7
     - not used
     - straps 0.544 um wide, 10.8 um pitch, landing on the blocks' M6 pins
   * - M8, M9
     - not used
     - mesh of 1.6 um straps, 43.2 um pitch, with the supply pins on M9

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top, as
set in each level's ``config.mk``. The SRAM supply bars on M4 are tied to the
M5 straps that cross them. The vias between M6 and
M7 use a cut pitch of 0.34 by 0.08 um, and those between M8 and M9 a pitch of
0.114 um, because the default via arrays break the V6 and V8 spacing rules.

In the partitions the M5 straps start half a pitch inside the core, and the
core straps run up to the macro edges, so every pair channel of the bank has
its own strap pair.

Bumps
-----

The top's M8 and M9 mesh is fed from bumps on the M9 straps. Each strap gets a
bump every 43.2 um along its length, and the VDD and VSS bumps are offset by
half that pitch, so each rail has a bump about every 43 um in both directions.
``scripts/bump_sources.py`` reads the bump points off the top's grid and writes
them into ``signoff/ivf_engine_bumps.toml`` as the feed points for the IR-drop
analysis.

Clock trees
-----------

Each level builds its own tree with BUFx12 at the root and BUFx4 and BUFx8
below, on M4 to M6 (M7 at the top), with clusters of at most 12 sinks within
30 um. The tree builder puts the clock gates and the SRAMs on a macro tree and
balances every branch to the slowest by delay buffers, which leaves the small
branches of ungated registers up to 80 ps late. After the tree is built we
therefore remove delay buffers, latest first, from any branch whose sinks all
stay no more than 10 ps below the registers' mean clock arrival without them.

We first took the SRAM clock pins off before the tree was built, to hang each
on the nearest leaf of the register tree afterwards. In the bank every register
leaf sits behind a clock gate, so the nearest ungated net was the trunk that
feeds the gates, and ten SRAM loads on it gave 930 ps of wire delay (run B0).
The SRAMs therefore stay on the builder's macro tree.

The top builds its tree in its own stage (``flow/ivf_engine/cts.tcl``). The
builder's balance of the top's 61 clock gates against the partitions' insertion
delay spread the top's registers over 240 ps (run T9), so the partitions are
held off while the builder makes the register tree. They then get a feed of
their own from the clock port, up the west channel into the band and along its
middle, with one driver in front of each partition pin. Every clock wire is
buffered every 60 um, so that the tree's delay lies in its cells and scales
alike at SS and FF.

The builder's delay chains are then removed, and each branch whose latest sink
arrives early gets a chain of BUFx4 in front of its driver, in five passes
against a fixed target, the 99th percentile of the arrivals at SS. A partition
counts with the mean clock arrival of its registers behind its pin, which we
read from its final netlist and SPEF (bank 311.5 ps, probe 308.6 ps at SS). The
insertion figures in the partitions' views are not used for this, since they
differ by 137 ps between bank and probe while the registers behind them differ
by 3 ps. In run T10, 90% of the 12,031 sinks ended within 22 ps of each other
at SS (907 to 930 ps).
