Placement of the partitions
===========================

``make place`` for ``ivf_bank`` and ``ivf_probe`` with the flow and RTL of commit ``cf61f3b`` (4 threads, global placement on one
thread so that runs repeat).
Timing is at SS with 5% OCV, 10% more on the typical-only SRAM views, 30 ps setup uncertainty and an ideal clock,
with scan flops swapped in, the chains stitched and clock gates inferred, and no timing repair.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT
   * - ``ivf_bank``
     - 175.0 x 167.1
     - 14,631 (3,936 taps)
     - +30.0
     - 0
     - 55%
     - 0%
   * - ``ivf_probe``
     - 94.0 x 220.1
     - 34,997 (2,466 taps)
     - +77.4
     - 0
     - 56%
     - 0%

The probe's core was widened from the plan's 75 um to 94 um at the same height to hold 56% with its 30,700 cells.
Both partitions pass the stage checks (no unconstrained endpoint, legal macros, every supply pin on the grid) and
``scripts/check_floorplan.py`` (6 of 6 each).
The bank's read registers sit at the mouths of the macro pairs' channels rather than inside them: a placement region
inside the channels left 240 cells that detailed placement could not legalize, so it was dropped.
Hold, clock tree and routing were not run.
