Floorplan
=========

The engine is built as three levels. The bank (``ivf_bank``, placed four
times) and the probe (``ivf_probe``) are hardened partitions, and the top
(``ivf_engine``) places them as blocks from their abstracts. Every outline is
derived from the macros that the level holds and from the cell area of its
first runs, and every macro, block and pin is placed by a script that
finds it by name or by the port that it serves (``flow/<level>/``).

Sizes
-----

The outlines are fixed. We count utilization as cells, taps and macros over the
core, and the partitions keep a 1.08 um margin (four rows) between core and die
on every side.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - macros (um2)
     - utilization
   * - ``ivf_bank``
     - 175.9 x 168.0
     - 178.1 x 170.2
     - 14,348
     - 56.5% (run B6)
   * - ``ivf_probe``
     - 99.4 x 220.0
     - 101.5 x 222.3
     - 6,671
     - 55.1% (run P8)
   * - ``ivf_engine``
     - 518.5 x 447.9
     - 520.7 x 450.1
     - the five partitions
     - not a target

The utilization figures are measured by ``scripts/check_floorplan.py`` on the
routed databases of runs B6 and P8. The flow rounds each core to the site
width (0.054 um) and the row height (0.27 um), so a built outline lies within
0.1 um of the figures in the table.

The bank's cells come to about 2,200 um2 with taps and repair at 32 lanes, so
the macros alone set its outline: a row of eight 84 um cross-term macros over
the two 46.8 um query-term macros, with a strip of rows between them. The
probe holds about 30,000 cells, half again the planned 20,000. At a 94 um core
it came to 59.2% (run P7), so its core was widened to 99.4 um at the same
220 um height, where it reads 55.1%.

The top's core is the sum of its columns: the west strip (1.62 um), the probe,
two bank columns with a 5.4 um channel after the probe and after the first bank
column, and the east strip (48.38 um). Its height is 450 um less the margins,
on the row grid.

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

- Two macro columns face a central channel of about 66 um. The west column holds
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

- A west strip of rows, 1.62 um wide (30 sites), runs between the west core
  edge and the probe. The probe is centred on its height beside the strip.
  ``u_bank0`` and ``u_bank1`` stand on the north core edge as drawn, and
  ``u_bank2`` and ``u_bank3`` on the south edge mirrored (MX), so all four
  banks present their pins to the band.
- The band between the bank rows is about 107.5 um high, and the east strip
  beyond the banks is 48.38 um wide. The corners above and below the probe,
  about 103 um wide and 113 um high, are meant for the list-fetch and command
  logic (north-west) and the AHB-Lite slave (south-west), whose pins lie on
  the edges beside them.
- The channels between the probe and the banks and between the two bank
  columns are plain: a 5.4 um keep-out beside each block removes their rows.
  Bank x positions are rounded down to the 0.432 um grid, so on these outlines
  the channels come to between 5.0 and 5.6 um, within the
  limit of 10 um, and the floorplan check measures them on every placed top.
  They are kept at about 5 um or more, so that the probe's outputs have room
  where its east edge faces the banks.
- Query and index pins are on the west edge on M6, each at the height of the
  probe pin that it feeds, so the connection is a straight stub across the
  strip. List fetch is on the north edge over the north-west corner, and
  AHB-Lite, clocks, resets and scan on the south edge under the south-west
  corner. The table ports are on the east edge on M4 and M6, and each takes a
  quarter of it: ``tbl0`` the northern quarter, then ``tbl1``, ``tbl2`` and
  ``tbl3`` the southern one.
- Bank x positions are multiples of 0.432 um (the M5 pitch and the site
  width), and the probe's y position is a multiple of the M6 pitch, so the
  blocks' pins sit on the top's tracks.

The west strip holds one buffer for each query and index port (540), at its
pin. The probe's keep-out cuts the rows west of it, so the flow puts them back
over the probe's height, each with a tap at both ends
(``flow/ivf_engine/rows.tcl``). Its 30 sites take the two taps and up to five
buffers, and a row has to take fewer than one port. Without the strip the port
buffers found rows only east of the probe, so each of these nets crossed the
probe twice where the top has no horizontal track, and the first global route
overflowed at 201,106 routing cells, 80% of them over the probe (run T10). The
global-route stage then removed the buffers, which left 540 ports without one
(run T13). It now cuts a buffer chain from such a port back to the one buffer
nearest the pin. The strip's width is taken from the east strip, so the die
keeps the width that the columns give it.

Every other port's own cells stand at its pin too: the top's tree stage
moves each input port's buffer and each output port's chain of buffers and
inverters there, and takes the chain's repair buffers out, so that the
repair buffers each long port wire from its register or gate
(``flow/ivf_engine/port_cells.tcl``). The registers stay where the placer put
them: moving the list fetch's and the AHB slave's output registers into the
corners beside their pins widened the register tree and delayed every
register's clock by 140 ps at SS (runs/21_top_routed_at_fixed_outline.rst).
The one exception is each port's completion flop (``table_done``), whose D
comes from the port's ready in half the period and whose output reaches the
counters and the scheduler in the south-west in a whole one. The placer put it
beside its loads, 250 um from the ready's logic (run T30), so the tree stage
moves it halfway between the last cell of the ready's cone and the middle of
its loads (``flow/ivf_engine/flop_places.tcl``, runs/33_top_run_t31.rst).

The table ports were first split into halves (``tbl0`` and ``tbl1`` north,
``tbl2`` and ``tbl3`` south), and the placer put every table pin within
140 um of the edge's middle, where the port stages crowded the band's east end
(run T13). With a quarter each, 563 pins over about 112 um, every port's output
registers spread along the strip beside their own pins. The output registers
drive the pins straight, so the budget of the table outputs holds only the
wire from the register to its pin.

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
     - straps 0.288 um wide, 5.4 um pitch, none in the west strip beside the probe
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

The top's M6 straps would cross the west strip and end 0.104 um short of the
probe, at the height of its M6 pins, and the stubs from the query and index
pins then reached those pins only through the straps' ends: run T18 kept 48
router markers and one short there. The global-route stage removes the strap
pieces in the strip beside the probe with their vias; the strip's rails keep
the two M5 straps that run its whole height and meet the M6 straps above and
below the probe (``flow/ivf_engine/global_route.tcl``).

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
30 um. The tree builder balances every branch to the slowest by delay buffers,
which leaves the small branches of ungated registers up to 80 ps late. After
the tree is built we therefore remove delay buffers, latest first, from any
branch whose sinks all stay no more than 10 ps below the registers' mean clock
arrival without them.

The probe keeps the builder's macro tree for its SRAM clock pins, on which
runs P7 and P8 met timing. The bank has an SRAM branch of its own
(``flow/ivf_bank/sram_branch.tcl``), fed from the ungated trunk ahead of the
clock gates, with one root for each macro row and a leaf buffer beside each
pair of facing clock pins. The upper row, the eight cross-term macros, is
clocked on the registers' mean. The lower row, the two query-term macros, is
clocked about 45 ps ahead of the mean at FF, because its write data come from
the write register through a single inverter and the SRAMs need 50 ps of hold.
The branch is built from the register tree's own buffer sizes, so it scales
like the registers' tree from SS to FF.

We first took the SRAM clock pins off before the tree was built, to hang each
on the nearest leaf of the register tree afterwards. In the bank every register
leaf sits behind a clock gate, so the nearest ungated net was the trunk that
feeds the gates, and ten SRAM loads on it gave 930 ps of wire delay (run B0).
That is why the branch has buffers of its own from the trunk to every pin.

The top builds its tree in its own stage (``flow/ivf_engine/cts.tcl``), rebuilt
in run T14:

- Every clock gate is copied once for each cluster of its registers, at most
  24 within 40 um, and each copy drives its registers directly. A tree below a
  gate would clock the gate early by its own delay, which the enable then has
  to meet. The registers on the clock net itself get one buffer per cluster.
- The builder's buffers are moved to the middle of their loads before they are
  legalized, and its roots hang on the nearest driver of the partition feed.
- The partitions are held off the register tree. Their feed runs from the clock
  port up the west channel into the band and along its middle, with drivers at
  most 60 um apart and one in front of each partition pin, and every clock wire
  is buffered every 60 um, so the tree's delay lies in its cells and scales
  alike at SS and FF.
- Each partition pin is clocked early by its partition's mean register clock
  arrival, which the partition's abstract stage writes for SS, TT and FF
  (``flow/insertion.tcl``), against the top registers' mean. Its delay chain
  splits the miss between SS and FF.

On the placement of run T13 this tree put the top's registers within 1,002 to
1,043 ps at SS and 581 to 621 ps at FF (1st to 99th percentile) and the
partitions within -12.9 to +11.2 ps of the registers' mean at both corners
(run T14, placement parasitics). The top has not been routed with it yet.
