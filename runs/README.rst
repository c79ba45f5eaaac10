Runs
====

Every figure comes from the reports in ``build/LEVEL/reports`` of the run named, at SS with 5% OCV, 30 ps setup
uncertainty and an ideal clock, after placement (no clock tree, no routing, no timing repair).
Area is the placed area of cells and macros (at the top, of cells and partitions).
Overflow and DRC counts need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - P1
     - ivf_bank
     - cf61f3b
     - placement
     - +30.0
     - 0
     - not run
     - not run
     - not run
     - 16,119
   * - P2
     - ivf_probe
     - cf61f3b
     - placement
     - +77.4
     - 0
     - not run
     - not run
     - not run
     - 11,579
   * - T1
     - ivf_engine
     - ba7726b
     - placement
     - -1,258
     - -5,552,535
     - not run
     - not run
     - not run
     - 149,322
   * - T2
     - ivf_engine
     - 3f391fb
     - placement
     - -424
     - -203,846
     - not run
     - not run
     - not run
     - 149,007
   * - T3
     - ivf_engine
     - c859ced
     - placement
     - -432
     - -15,652
     - not run
     - not run
     - not run
     - 148,934
   * - T4
     - ivf_engine
     - cf61f3b
     - placement
     - -134
     - -11,186
     - not run
     - not run
     - not run
     - 148,962
   * - T5
     - ivf_engine
     - 4af15ab
     - placement
     - -48.4
     - -14,498
     - not run
     - not run
     - not run
     - not recorded
   * - T6
     - ivf_engine
     - not committed
     - placement
     - -394
     - -274,887
     - not run
     - not run
     - not run
     - not recorded
   * - T7
     - ivf_engine
     - cab3391
     - placement
     - -34.9
     - -87.2
     - not run
     - not run
     - not run
     - 148,489
   * - P3
     - ivf_bank
     - cab3391
     - placement
     - +30.0
     - 0
     - not run
     - not run
     - not run
     - 16,119
   * - P4
     - ivf_probe
     - cab3391
     - placement
     - +79.1
     - 0
     - not run
     - not run
     - not run
     - 11,590

Records
-------

- ``01_first_synthesis.rst``: cell counts at first synthesis and the bank's lane count
- ``02_partition_placement.rst``: the bank and the probe placed
- ``03_top_placement.rst``: the top placed, from -1,258 ps to its last figure
- ``04_function_signoff.rst``: testbench, coverage and mutants
- ``05_fourstate.rst``: the four-state reset check and the last flags
