=================
Integration notes
=================

The engine is a hard block in ASAP7, and the chip places 16 of them.
Each takes queries and index data from the west, sends list-fetch requests north, streams distance tables to
four product-quantization scan engines on the east edge, and is configured over AHB-Lite on the south edge.
Every signal, register, budget and transfer rule is given in "Interface", and the outline and pin positions in
"Floorplan".


Boundary
========

The budget of a port is the share of the period that the chip may use outside the engine, on inputs and outputs
alike.
It counts from the mean clock arrival at the engine's port registers, so the chip's clock tree must bring ``clk``
to the engine's clock pin with the insertion delay that its timing view gives.
Inputs are timed with a ``BUFx4`` driver and outputs with a 4 fF load, and hold with a minimum external delay of
zero.

Every ready and valid output comes from a register and no input reaches an output in the same cycle, so the engine
adds no combinational path between the blocks around it.
A scan engine may wait for ``tblN_valid`` before it raises ``tblN_ready``, and it must accept gaps between the
beats of a table.
The data outputs are not reset and must be read only with their valid.


Clocks and resets
=================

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
   * - ``rst_n``
     - active low, asserted asynchronously for at least its minimum length
   * - ``hresetn``
     - active low, the reset of the AHB-Lite bus, asserted for at least its minimum length

The minimum lengths are listed with the ports in "Interface" and derived in the specification (section "Resets").
Both clocks must run while either reset is asserted, because the engine's flops reset synchronously and each
domain must see the other's reset through its synchronizers.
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

The engine has 24 chains, four in each partition and four in the top.
Each chain keeps to one clock domain.
Chains are stitched after placement, and their lengths and order come with the final netlist.


Power
=====

The partitions carry their own grids up to M6.
The top carries a mesh on M8 and M9, which the chip feeds at the bump points above the engine.
The engine's share of the static IR-drop limit, and the macro power taken for it, are given in the specification
(section "Floorplan").
That share is measured from the feed points, so the chip grid above them must be budgeted on its own.

The engine routes signals on M1 to M7 and keeps M8 and M9 for power.


Hand-off views
==============

The Makefile builds every view of every level from a clean checkout, the partitions first because the top reads
their abstracts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - final layout of ``ivf_probe``, ``ivf_bank`` and ``ivf_engine``
   * - LEF
     - abstract of each level, with pins, obstructions and the power pins on its top layer
   * - Liberty
     - timing model of each level at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF)
   * - netlist
     - final Verilog netlist of each level, scan chains included
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level for the modes ``func`` and ``shift``

For now the Makefile runs to placement and writes the LEF and the two Liberty views of each partition.
GDS, the final netlists and SPEF follow from routing, which is not built yet.


Status
======

Nothing in the design is signed off yet, and the views above are not final:

* the RTL of every level has been through a first synthesis, whose cell counts are given in the specification
  (section "Planned sizes")
* no level has been routed, and timing, IR drop, DRC and LVS have not been run on a final layout at any level
* the SRAM macros are the kit's abstract models with typical-only timing, and every timing figure that rests on
  them, derate included, is an estimate

Figures measured so far, and what failed or was not run, are kept with the runs.
