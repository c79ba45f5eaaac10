=================
Integration notes
=================

The engine is a hard block in ASAP7, and the chip places 16 of them.
Each takes queries and index data from the west, sends list-fetch requests north, streams distance tables to four
product-quantization scan engines on the east edge, and is configured over AHB-Lite on the south edge.
Every signal, register, budget and transfer rule is given in "Interface", and the floorplan inside the block in
"Floorplan".

The engine is not signed off.
The bank (run B7) and the probe (run P9) pass signoff at their fixed outlines.
The top of run T26 is routed with its ECO at the fixed outline against the views of B7 and P9, and it misses the
timing and electrical targets listed under "Open items".
The views behind these notes were written by ``make handoff RUN_NAMES="ivf_bank=B7 ivf_probe=P9 ivf_engine=T26"``
from those three routed databases, and ``build/handoff/manifest.csv`` names the run behind each file.
Release 1.0 (commit ``4c7bbc5``) was built by its release run R1 from an empty build folder, with the same DEF and
netlist at every level as runs B7, P9 and T26, so these figures are also those of release 1.0.
Unless a figure says otherwise, it is printed by ``scripts/integration_figures.py`` from these views and from each
run's scan chain list.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 14 36

   * - Level
     - Run
     - Outline (um)
     - Signal pins
     - Sides and layers
   * - ``ivf_engine``
     - T26
     - 520.614 x 450.090
     - 2,998
     - all four edges, M4 to M6
   * - ``ivf_bank``
     - B7
     - 178.038 x 170.100
     - 1,162
     - south, 705 on M3 and 457 on M5
   * - ``ivf_probe``
     - P9
     - 101.574 x 222.210
     - 1,137
     - 540 west and 597 east, all on M6

Every pin lies on one edge and one layer.
The engine's pins in run T26 are placed as follows, with the span of each group read from the same LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Side
     - Layer
     - Pins
     - Ports
   * - west
     - M6
     - 540
     - ``qry_*`` at y 191.0 to 225.0 um and ``idx_*`` at y 225.1 to 334.9 um, each pin at the height of the probe
       pin that it feeds
   * - east
     - M4
     - 1,302
     - ``tbl0`` to ``tbl3``, 563 pins a port, each in its own quarter of the edge: ``tbl0`` at y 337.1 to 371.9 um,
       ``tbl1`` at 225.1 to 259.8 um, ``tbl2`` at 189.9 to 225.0 um and ``tbl3`` at 77.9 to 113.1 um
   * - east
     - M6
     - 950
     - as on M4
   * - north
     - M5
     - 66
     - ``lf_*`` at x 98.0 to 104.2 um, over the north-west corner
   * - south
     - M5
     - 140
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*`` and ``test_mode`` at x 1.1 to 104.2 um,
       under the south-west corner

The split of the table pins between M4 and M6 is the pin placer's, and it can change with any top run.


Blockages
=========

The engine's LEF obstructs M1 to M9 over the whole outline, so no chip wire crosses the engine on any layer.
Signals to the engine end on its edge pins, and the chip's own routes run in the channels between engines.
The top routes signals on M2 to M7 and keeps M8 and M9 for its power mesh, whose M9 straps are the supply pins.
The partitions' LEFs obstruct M1 to M6, so the top crosses them only on M7, whose straps land on their M6 supply pins.


Power grid and bumps
====================

The top carries a mesh of 1.6 um straps on M8 and M9 at a 43.2 um pitch, and each partition carries its own grid
up to M6 under the top's M7 straps.
The supply pins are the twelve M9 straps of each net, which run the full height of the engine.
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
     - 3.87 mA
   * - VSS
     - 132
     - 12 x 11, 43.2 um pitch
     - 6.08, 6.08 um
     - 3.51 mA

The bump points are those of ``signoff/ivf_engine_bumps.toml``, which ``scripts/bump_sources.py`` writes from the
top's grid.
Read off the database of run T26, the script gives the same 252 points.

The currents come from signoff's power figures at TT (0.7 V), each from its own run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 22 32

   * - Part
     - Run
     - Power
     - Current on each of VDD and VSS
   * - ``ivf_bank``, each of four
     - B7
     - 67.155 mW
     - 95.9 mA
   * - ``ivf_probe``
     - P9
     - 47.050 mW
     - 67.2 mA
   * - the top's own cells
     - T26
     - 9.06 mW
     - 12.9 mA
   * - whole engine
     - T26
     - 324.73 mW
     - 463.9 mA

The engine's figure is the power check of signoff's report on run T26, which counts the partitions at their own
runs' power (315.67 mW of the 324.73 mW).
``scripts/integration_figures.py`` reads the same figure from ``runs/signoff.csv``, which release run R1 recorded,
and prints these currents from the hand-off of run R1 as well.
Sixteen engines draw 5.20 W, 7.42 A on each rail.
These powers come from the workload run on typical-only SRAM models with the specification's macro powers, so they
are estimates.

The specification's static IR-drop limit of 3% per rail is shared between the levels, 1% in each partition and 2%
in the top, measured from the bumps.
Signoff reads 0.23% in the bank (B7), 0.46% in the probe (P9) and, in the top, 1.64% on VDD (11.5 mV, in the west
strip beside the probe) and 1.02% on VSS (T26).
The chip's grid and package above the bumps must be budgeted on their own.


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

The timing views carry the insertion delay of each clock port as its clock-tree paths.
The table gives the shortest and the longest of them in ps, with the mean clock arrival at the registers behind
the port in parentheses, which the abstract stage writes beside each level's views (``flow/insertion.tcl``).
Each corner's view is written in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock port
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``clk``, engine (T26)
     - 739.5 to 1,059.1 (987.2)
     - 557.3 to 857.0 (739.0)
     - 451.5 to 683.6 (594.9)
   * - ``hclk``, engine (T26)
     - 65.0 to 87.7
     - 48.6 to 61.9
     - 39.4 to 48.4
   * - ``clk``, bank (B7)
     - 156.7 to 299.8 (236.3)
     - 117.9 to 212.2 (175.8)
     - 95.9 to 164.8 (141.4)
   * - ``clk``, probe (P9)
     - 208.3 to 319.5 (265.9)
     - 157.8 to 232.2 (199.3)
     - 128.7 to 184.0 (160.8)

The partitions' means from this hand-off equal those of their own runs, against which the top's tree of run T26
clocks each partition pin early, so that the partitions' registers share the top's mean.
Signoff's clock check on run T26 reads a mean ``clk`` arrival of 995.8, 744.3 and 598.6 ps and a mean ``hclk``
arrival of 84.5, 61.9 and 49.5 ps at SS, TT and FF.

The port budgets count from the mean clock arrival at the engine's port registers, so the chip's tree must bring
``clk`` to the engine's clock pin with the insertion delay that its timing view gives.
In run T26, 51 of the 2,412 port registers lie outside the port-skew window of 45.5 ps at SS, all of them
``tbl3`` output registers in the south-east corner of the east strip, clocked up to 61.6 ps from the mean
("Open items").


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
Every table output is driven by a flop of its port's output register beside its pin.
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
     - 1,563, 1,564, 1,563, 1,564 (run P9)
   * - ``[7:4]`` to ``[19:16]``
     - ``u_bank0`` to ``u_bank3``
     - ``clk``
     - 736, 737, 737, 737 in every bank (run B7)
   * - ``[22:20]``
     - top
     - ``clk``
     - 4,022, 4,023, 4,023 (run T26)
   * - ``[23]``
     - top
     - ``hclk``
     - 56 (run T26)

The longest chain takes 40.2 us to load at 100 MHz.
The chains are stitched after placement, and each run lists its chains' order in ``build/LEVEL/scan_chains.txt``.


Placing 16 engines
==================

The engine has pins on every edge and obstructs every layer over its outline, so engines do not abut.
Each edge needs a channel for the wires to its pins: the east edge faces its four scan engines and the west edge the
query and index source.
The chip's bump array continues across engines placed on a multiple of the 43.2 um bump pitch in both directions,
with the checkerboard of VDD and VSS kept.
For the outline of run T26 the smallest such pitches are 561.6 um in x (13 bump pitches) and 475.2 um in y (11),
which leave channels of 40.99 um and 25.11 um.
The channel beside the table ports may need more pitches than that.
The chip grid must land on the engine's M9 straps at the bump points given above, and it must carry 463.9 mA on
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

On runs B7, P9 and T26 the manifest lists 33 views, eleven a level, and every read-back passed.
The top's GDS holds 179 cells within its LEF outline, and its netlist links 43,333 instances and 2,998 ports
against the partitions' views (the bank's netlist 15,261 instances, the probe's 38,858).
The partitions' LEF and Liberty views from this hand-off are identical to those that run T26 was built and checked
against.
The whole hand-off took 16.5 minutes at two threads, and its largest session, the top's timing model at SS, peaked at
3.5 GB (``build/LEVEL/logs/stage_times.txt``).

The SRAM models are typical only, so every timing view that involves an SRAM carries a 10% derate and is an
estimate.
The kit's extraction rules hold one process corner, so the three SPEF files carry the same wire RC, and only the
cells change with the corner.
The project's SDC take each port budget from the routed tree's mean clock arrival, so the hand-off SDC are written
as resolved on the routed database, with the reference register of each budget named, and must be read with
propagated clocks.
The partitions' abstracts give their M6 supply straps in pieces of about 10.8 um, so that the top's IR analysis
feeds each partition along its straps.
The top's netlist instantiates ``ivf_bank`` and ``ivf_probe``, whose netlists and views are in their own folders.


Open items
==========

Each item below holds for the layouts behind these views and is listed with its figure in the README.

* The top is not signed off.
  Signoff's full run on it in release run R1 passes DRC (on its sample of 488 windows), LVS, IR drop, clock slew,
  power and the function checks, and fails its routing check on one M3 corner-spacing violation (``_09096_`` and
  ``net26143`` at 379.0, 233.1 um) besides the timing, clock and electrical misses below.
* Setup at SS misses by 53.9 ps over 43 endpoints (TNS -601.6 ps) in run T26, led by ``tbl1_ready`` into port 1's
  read select copies.
  Two scan outputs of ``u_bank1`` miss their 5% output budget by 56.1 ps in ``func`` mode.
  Scan data move only in ``shift``, where the worst setup at SS is +3.53 ns.
* Hold misses by 23.0 ps at SS, 21.3 ps at TT and 20.3 ps at FF (22 endpoints, TNS -132.9 ps) in run T26.
  The misses start at ``tbl2_ready`` (into port 2's read select copies) and at ``idx_valid`` (into the probe),
  both timed with a minimum external delay of zero, and three scan hops in the stream stations miss by 9.3 ps at
  FF in both modes.
* Port skew at the top is 61.6 ps at SS, 56.1 ps at TT and 53.7 ps at FF against 45.5 ps, at 50 to 51 of port 3's
  output registers (run T26), whose branch the tree builder took from the tree's west half.
  Flat timing across the levels reads setup -55.9 ps at SS and hold -18.6 ps at FF and -20.1 ps at SS, and 1,582 of
  9,062 register pairs across the partition boundaries lie outside the port-skew window (worst 183.5 ps, runs B7,
  P9 and T26).
* Signal slew is 498.5 ps against 320 ps at 12 pins at SS (run T26), each the input of a buffer that a BUFx2 of the
  ECO's electrical repair drives across 110 to 180 um.
* The top's IR drop is met with a small margin at the west strip beside the probe (1.64% against 2%, run T26).
* The probe's ``idx_valid`` pin asks for 195.6 ps of hold after its clock pin at SS, more than the top can give, so
  the probe's own input budget has to change, and with it the probe's views.
* The flow after release 1.0 changes the top's tree stage and ECO for these causes; a top built by it will move
  the top's figures above, and its views must replace these.
* The SRAM models are typical only and have no layout in the kit, so SRAM timing and power are estimates and the
  GDS holds the SRAMs as empty cells.
