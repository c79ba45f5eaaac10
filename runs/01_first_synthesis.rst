First synthesis and the bank's lane count
=========================================

We synthesized every level with ``make synth`` (Yosys with ``read_slang``, the SS libraries, Kogge-Stone carries and
Booth multipliers, clock gates inferred, macros and partitions as black boxes) with the flow and RTL of commit ``cf61f3b``.
The counts come from ``build/LEVEL/reports/1_synth_cells.txt`` and include the macros.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flops
     - cell area (um2)
   * - ``ivf_bank``, ``LANES`` = 32
     - 20,000
     - 8,132
     - 2,424
     - 15,319 (14,348 of it macros)
   * - ``ivf_bank``, ``LANES`` = 16
     - 20,000
     - 6,400
     - 1,644
     - not recorded
   * - ``ivf_probe``
     - 20,000
     - 30,748
     - 6,252
     - 10,752 (6,671 of it macros)
   * - ``ivf_engine``
     - 14,000 (about 20,000 in the plan's budget)
     - 32,184
     - 11,858
     - 5,422 (partitions excluded)

``LANES`` stays at 32, since 8,132 cells come nearer the planned 20,000 than 6,400 do.
The bank is far below its estimate because its lanes are plain 17-bit adders and its read path is registers, so the
macros set its outline (see "Floorplan").
The probe is half again its estimate.
Its 24 INT8 multipliers and the carry-save adder trees that carry the dot product through 909 ps take most of it
(dot phase about 11,000 cells, query terms 6,500, query buffers and their selects 4,200, ranking 4,000).
The first probe RTL used plain ``*`` and ``+``, which ABC mapped to ripple chains that missed 909 ps by 150 to
280 ps in every adding stage, so the trees now stay in carry-save form and every carry chain is cut at 13 bits.
The top's registers (port stages, stations, write bus, queue) come to 11,858 flops, above the plan's 10,000.
The planned sizes in the specification now carry these counts.
