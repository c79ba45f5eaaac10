=================
Integration notes
=================

The engine is a hard block in ASAP7, and the chip places 16 of them.
Each takes queries and index data from the west, sends list-fetch requests north, streams distance tables to four
product-quantization scan engines on the east edge, and is configured over AHB-Lite on the south edge.
Every signal, register, budget and transfer rule is given in "Interface", and the floorplan inside the block in
"Floorplan".

The engine is not signed off.
The figures below come from the hand-off views of runs B5 (bank), P7 (probe) and T13 (top), as
``build/handoff/manifest.csv`` names them, and are printed by ``scripts/integration_figures.py``, which the
release run refreshes.
Run T13 was routed against the views of runs B4 and P6, and the flow at this commit holds changes to the top's grid
and bumps that T13 was not built with (see "Open items").

The top at this commit differs from run T13 in ways that move these figures:

* its outline is 520.7 x 450.1 um, with the partitions at their fixed outlines and a west strip of rows (1.62 um)
  between the west edge and the probe, which holds one buffer for each query and index port at its pin
* each table port takes a quarter of the east edge, ``tbl0`` at the top, in place of the halves of run T13
* every table output leaves from a flop of its port's output register beside its pin
* its clock tree is rebuilt (run T14, on T13's placement, not routed)

The pin map by side and layer, the clock insertion, the top's scan chains and the bumps will change with the next
top run, and every figure below names the run that it comes from.


Outline and pins
================

The engine's outline is 520.7 x 450.1 um at this commit, and 513.486 x 450.090 um in run T13.
Its signal pins lie on all four edges, on M4 to M6, and its supply pins are M9 straps across the whole outline.
The table gives the pins of run T13.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Side
     - Layer
     - Pins
     - Ports
   * - west
     - M6
     - 540
     - ``qry_*``, ``idx_*``, each at the height of the probe pin that it feeds
   * - east
     - M4
     - 1,176
     - ``tbl0`` to ``tbl3``, ``tbl0`` and ``tbl1`` in the north half, ``tbl2`` and ``tbl3`` in the south half
       (each port in its own quarter, ``tbl0`` at the top, at this commit)
   * - east
     - M6
     - 1,076
     - as on M4
   * - north
     - M5
     - 66
     - ``lf_*``, over the north-west corner
   * - south
     - M5
     - 140
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``, ``test_mode``, under the south-west corner
   * - all
     -
     - 2,998
     -

The counts are read from the abstract LEF of run T13, in which every pin lies on one side and one layer.
The split of the table pins between M4 and M6 is the pin placer's, and it will differ at the next top run.


Blockages
=========

The abstract LEF obstructs M1 to M9 over the whole outline, so no chip wire crosses the engine on any layer.
Signals to the engine end on its edge pins, and the chip's own routes run in the channels between engines.
The top routes signals on M2 to M7 and keeps M8 and M9 for its power mesh, whose M9 straps are the supply pins.


Power grid and bumps
====================

The top carries a mesh of 1.6 um straps on M8 and M9 at a 43.2 um pitch, fed from bumps on the M9 straps, and each
partition carries its own grid up to M6 under the top's M7 straps.
Each net's M8 and M9 straps lie half a pitch from the other net's, so every bump stands on a crossing of its own
net's straps, and the VDD and VSS bumps form a checkerboard 30.5 um apart.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 25 25

   * - Net
     - Bumps
     - Array
     - First bump (x, y)
     - Current per bump
   * - VDD
     - 120
     - 12 x 10, 43.2 um pitch
     - 27.68, 27.68 um
     - 3.84 mA
   * - VSS
     - 132
     - 12 x 11, 43.2 um pitch
     - 6.08, 6.08 um
     - 3.49 mA

The bump points are those of ``signoff/ivf_engine_bumps.toml``, which the flow's grid stage wrote on the floorplan
of run T13 with the grid of the flow at this commit.
Run T13 itself was built before that grid, with its bumps a quarter pitch off the M8 straps.
The file is written again from the grid at the next top run, on the outline of this commit.
The currents take signoff's power figure of the engine at TT (0.7 V) in run T13, 322.8 mW for the whole engine with
each partition at its own run's power, so each rail carries 461 mA.
The partitions draw 67.4 mW each (bank, run B5) and 47.1 mW (probe, run P7), and the top's own cells about 6 mW
(run T13).
Sixteen engines draw 5.16 W, 7.38 A on each rail.
These powers come from the workload run on typical-only SRAM models with the specification's macro powers, so they
are estimates.

The specification's static IR-drop limit of 3% per rail is shared between the levels, 1% in each partition and 2%
in the top, measured from the bumps.
The chip's grid and package above the bumps must therefore be budgeted on their own.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - What the chip must provide
   * - ``clk``
     - 1.1 GHz (909 ps) in functional use, 100 MHz in scan shift
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``, the clock of the AHB-Lite bus that reaches the engine, 100 MHz in scan
       shift

The engine's timing views carry the insertion delay of each clock port as its clock-tree paths.
The table gives the earliest and the latest register of each clock in ps, read from the Liberty views of run T13,
one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``clk``
     - 497 to 1,034
     - 376 to 869
     - 305 to 774
   * - ``hclk``
     - 71 to 134
     - 53 to 93
     - 43 to 71

The port budgets count from the mean clock arrival at the engine's port registers, so the chip's tree must bring
``clk`` to the engine's clock pin with the insertion delay that its timing view gives.
The spread between the earliest and the latest register of ``clk`` is wide in run T13, whose tree misses its
port-skew window ("Open items").
The tree at this commit copies each clock gate for every cluster of its registers and clocks each partition pin
early by its partition's mean register arrival at every corner.
On T13's placement it put 98% of the top's registers within 41 ps of each other at SS and 40 ps at FF (run T14,
placement parasitics), so the insertion and its spread in the views change with the next top run.


Boundary
========

The budget of a port is the share of the period that the chip may use outside the engine, on inputs and outputs
alike.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Clock
   * - ``qry_*``
     - 40%
     - ``clk``
   * - ``idx_*``
     - 45%
     - ``clk``
   * - ``tbl*``
     - 50%
     - ``clk``
   * - ``lf_*``
     - 40%
     - ``clk``
   * - AHB-Lite
     - 50%
     - ``hclk``
   * - ``scan_in``, ``scan_out``
     - 5%
     - ``clk``, chain 23 ``hclk``

Inputs are timed with a ``BUFx4`` driver and outputs with a 4 fF load, and hold with a minimum external delay of
zero.
Every ready and valid output comes from a register and no input reaches an output in the same cycle, so the engine
adds no combinational path between the blocks around it.
At this commit every table output is driven by a flop beside its pin (in run T13 through the port stage's select).
A scan engine may wait for ``tblN_valid`` before it raises ``tblN_ready``, and it must accept gaps between the beats
of a table.
The data outputs are not reset and must be read only with their valid.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - What the chip must provide
   * - ``rst_n``
     - active low, asserted asynchronously for at least 16 ``clk`` cycles
   * - ``hresetn``
     - active low, the reset of the AHB-Lite bus, asserted for at least 8 ``hclk`` cycles

The minimum lengths are derived in the specification (section "Resets").
Both clocks must run while either reset is asserted, because the engine's flops reset synchronously and each domain
must see the other's reset through its synchronizers.
The resets may be asserted and released in any order.

After a core reset ``CTRL.ENABLE`` is 0, and software must write ``CTRL`` (``ENABLE`` and ``ENGINE_ID``) before any
query or index beat is taken.
``ENGINE_ID`` gives each of the 16 engines its number, which every list-fetch request carries.
Software should expect ERROR from the core registers for a few cycles after a core reset and retry, as bounded in
"Interface" (section "Resets at the ports").
An access in the last two ``clk`` cycles before a core reset can also end with ERROR although the core took it.
It leaves no lasting effect, because the reset returns ``CTRL`` to zero.
The index memories keep their contents through a reset, but a load that the reset cut must be repeated.
A table cut by a core reset does not show its last beat, and the scan engine must drop it.

``hresetn`` must be the reset of the AHB-Lite bus that reaches the engine, with every master driving IDLE while it
is low.
A master may address the engine at once after the reset, also on a bus with several slaves and a default slave.
The slave keeps an address phase that completes while it is still in reset, and serves it after a few wait states
(``hreadyout`` is low in reset).


Scan
====

``scan_en`` and ``test_mode`` must be low in functional use.
For scan shift both are high, ``test_mode`` opens every clock gate, and ``clk`` and ``hclk`` run at 100 MHz.
The engine times both pins to settle within half a shift period, so the chip must change them only between shift
and capture, at least that long before the next clock edge.

The engine has 24 chains, each on its own ``scan_in`` and ``scan_out`` pin and each in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - Ports
     - Level
     - Clock
     - Flops in each chain
   * - ``[3:0]``
     - ``u_probe``
     - ``clk``
     - 1,563, 1,564, 1,563, 1,564 (run P7)
   * - ``[7:4]`` to ``[19:16]``
     - ``u_bank0`` to ``u_bank3``
     - ``clk``
     - 606 each (run B5)
   * - ``[22:20]``
     - top
     - ``clk``
     - 3,962, 3,963, 3,963 (run T13)
   * - ``[23]``
     - top
     - ``hclk``
     - 52 (run T13)

The longest chain takes 39.6 us to load at 100 MHz.
The chains are stitched after placement, and each run lists its chains' order in ``build/LEVEL/scan_chains.txt``.


Placing 16 engines
==================

The engine has pins on every edge and obstructs every layer over its outline, so engines do not abut.
Each edge needs a channel for the wires to its pins: the east edge faces its four scan engines and the west edge the
query and index source.
The chip's bump array continues across engines placed on a multiple of the 43.2 um bump pitch in both directions,
with the checkerboard of VDD and VSS kept.
For the outline of run T13 the smallest such pitches are 518.4 um in x and 475.2 um in y, which leave channels of
4.9 um and 25.1 um.
For the outline at this commit (520.7 x 450.1 um) they are 561.6 um and 475.2 um, which leave 40.9 um and 25.1 um.
The channel beside the table ports may need more pitches than that.
The chip grid must land on the engine's M9 straps, whose bump points are given above, and it must carry 461 mA on
each rail for each engine.
Each engine gets its own ``ENGINE_ID`` from software.


Views
=====

``make handoff`` writes every view of every level into ``build/handoff/LEVEL/`` from the level's routed database, and
reads each back once by the tool that takes it.
``make signoff`` runs it after the layouts and the checks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - Corners, modes
     - Contents
   * - GDS
     -
     - final layout, the partitions' layouts included at the top (the SRAMs stay black boxes, since the kit ships no
       layout for them)
   * - LEF
     -
     - abstract with the signal pins, M1 to M9 obstructed (M1 to M6 in a partition), and the supply pins
   * - Liberty
     - SS, TT, FF
     - timing model with the clock insertion delay, each corner written in a session of its own from the flow's SDC
       without a driving cell
   * - netlist
     -
     - final Verilog netlist, scan chains included, without fill and tap cells
   * - SPEF
     - SS, TT, FF
     - parasitics extracted from the final database at each corner
   * - SDC
     - ``func``, ``shift``
     - constraints of each mode, written out as resolved on the routed database

The SRAM models are typical only, so every timing view that involves an SRAM carries a 10% derate and is an
estimate.
The kit's extraction rules hold one process corner, so the three SPEF files carry the same wire RC, and only the
cells change with the corner.
The project's SDC take each port budget from the routed tree's mean clock arrival, so the hand-off SDC are written
as resolved on the routed database, with the reference register of each budget named, and must be read with
propagated clocks.
The top's netlist instantiates ``ivf_bank`` and ``ivf_probe``, whose netlists and views are in their own folders.


Open items
==========

Every item below is open in the layouts behind these views, and each is listed with its figure in the README.

* Only the probe is signed off (run P7).
  The bank of the views misses setup at SS by 95 ps on its write ports into the SRAMs and hold at FF by 17.9 ps on
  seven scan hops, and its port skew is 61 ps against 45.5 ps (run B5).
* At the fixed outlines, with the write register in the bank, run B6 met setup (+36.1 ps), hold (+2.6 ps) and port
  skew (21.0 ps) without an ECO, and run P8 met timing with 19 pins of one net over the slew limit (327.8 ps against
  320 ps).
  Neither is what the flow at this commit builds (the bank's SRAM branch, the slew margin, the ECO's parasitics),
  and the views above are still those of runs B5 and P7.
* The top (run T13) misses setup at SS by 166 ps (clock-gate enables and the write bus), its ``tbl2_data`` output
  budget by 84 ps and hold at FF by 203 ps (scan hops into the NW corner), and flat timing across the levels reads
  setup -224.6 ps and hold -202.9 ps.
  Its ``clk`` port skew is 96 ps at SS and 156 ps at FF against 45.5 ps.
  At this commit the table outputs leave from registers at the pins, the bank registers its write inputs and the
  tree is rebuilt, whose stage alone reads setup -87.7 ps and hold -34.7 ps on T13's placement (run T14, placement
  estimates).
  The top has not been placed, routed or signed off at this commit.
* The top's IR drop is 14.09% on VDD and 9.74% on VSS against 2% (run T13).
  The flow at this commit moves the bumps onto the strap crossings and writes the partitions' supply pins in pieces,
  which on the grid stage reads at most 0.99% for each partition, but the top has not been routed with them, so
  the bumps above and the layout of T13 differ.
* 129 clock pins of the top are over the 320 ps slew limit at SS (497 ps the worst, run T13), and 540 ports meet
  logic with no buffer at the port.
  The tree of run T14 has no clock pin over 250 ps at SS on its placement, and at this commit the west strip holds
  one buffer for each query and index port at its pin.
* The bank's and the probe's views (runs B5 and P7) have the outlines of the first pass, not the fixed outlines of
  this commit (cores of 175.9 x 168.0 um and 99.4 x 220.0 um), and the top's die at this commit follows the fixed
  ones.
* The top's timing views were written from run T13 with the partitions' views of runs B5 and P7 loaded, while T13
  was routed against B4 and P6.
* The SRAM models are typical only and have no layout in the kit, so SRAM timing is an estimate and the GDS holds
  them as empty cells.
* 144 of 11,884 top registers of run T13 carry names that differ from the RTL (synthesis merged and widened them),
  which a flow that maps registers by name must allow for.
  At this commit synthesis maps the request queue one entry at a time and keeps the intended duplicate registers,
  and the command tag no longer holds copies of the list and bank bits, so every flop of the synthesized top is
  named after an RTL register, but signoff's rtl check has not yet been run on a top at this commit.
