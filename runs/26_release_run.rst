Release run R1: ``make signoff`` from a clean checkout
======================================================

Run R1 is one ``make signoff SIGNOFF_RECORD=1`` on a fresh clone of commit ``4c7bbc5`` with an empty build folder,
the release run of release 1.0. It started at 13:08 and ended at 18:40 (5 h 31 min), with nothing built before it.
Other work shared the machine: analysis sessions and the trials of runs/25_top_causes_and_tree_target.rst (two to
four threads) during the partitions' detailed routes and the top's tree stage, and the first stages of run T27
(twelve threads) during the top's ECO, so the stage times below are somewhat longer than on an idle machine.

The same layouts
----------------

Every level came out as the run it repeats, at the same thread counts: the final DEF and netlist of each level
have the checksums of runs B7, P9 and T26 (the GDS files differ only in their time stamps).

.. list-table::
   :header-rows: 1

   * - level
     - run repeated
     - ``6_final.def`` (md5)
     - ``6_final.v`` (md5)
   * - ``ivf_bank``
     - B7
     - ``d7dea4a7e6be0b575eed1196706dbdca``
     - ``296cde5910cfd7a859f01d50b6470846``
   * - ``ivf_probe``
     - P9
     - ``cfb6d2d5607376c2511705aa163265aa``
     - ``ebcce5ac587edba5e7670df911abe5e3``
   * - ``ivf_engine``
     - T26
     - ``442dc1b752ca0d105b5f42ddcd67126e``
     - ``5dd9d9350680cb3a588f896dd21538a6``

Stage times
-----------

From each level's ``logs/stage_times.txt`` and the files' times. The bank and the probe ran side by side at four
threads each, and the top at twelve once both had written their views.

.. list-table::
   :header-rows: 1

   * - stage
     - bank
     - probe
     - top
   * - synthesis to placement
     - 2 min
     - 4 min
     - 11 min
   * - clock tree
     - 727 s
     - 151 s
     - 355 s
   * - global route
     - 62 s
     - 536 s
     - 289 s
   * - detailed route
     - 2,245 s (11.4 GB)
     - 4,473 s (15.8 GB)
     - 2,757 s (21.7 GB)
   * - ECO
     - 2,055 s (12.2 GB)
     - left out
     - 2,767 s (23.5 GB)
   * - final, GDS, views and picture
     - 2 min
     - 4 min
     - 4 min (final 149 s)
   * - level done
     - 14:37
     - 14:42
     - 16:40

The partitions' signoff, own checks and the latency bench ran beside the top's build and ended at 15:32
(``build/checks/partitions.out``: 17 passed, 0 failed). The top's signoff took 86 minutes (5,162 s), and its own checks,
flat timing and ``make handoff`` 34 minutes (flat timing done at 18:26, the hand-off views in 14 minutes).

Verdicts
--------

``make signoff`` closed with ``24 passed, 3 failed (signoff_ivf_engine shift_ivf_engine_ff flat_timing)``.

.. list-table::
   :header-rows: 1

   * - level
     - signoff
     - own checks
   * - ``ivf_bank``
     - SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable)
     - floorplan, chains, SLVT share, four-state, scan shift, shift-mode scan inputs at SS and FF: pass
   * - ``ivf_probe``
     - SIGNOFF PASS, 27 checks passed
     - as the bank: pass; the latency bench on both netlists passes (9 cycles on every bank and port)
   * - ``ivf_engine``
     - SIGNOFF FAIL: 24 checks passed; routing failed; slack, clocks and electrical open under their pending rows
     - floorplan, chains, SLVT share, four-state, scan shift, shift-mode scan inputs at SS: pass; at FF: fail
       (-9.26 ps, three scan hops); ``flat_timing``: fail

The top's lines from signoff::

    OPEN  electrical   7 of 13 items passed, 2527 s
    OPEN  slack        28 of 36 items passed, 2528 s
    PASS  ir           2 of 2 items passed, 3855 s
    OPEN  clocks       13 of 16 items passed, 4377 s
    PASS  drc          3 of 3 items passed, 4526 s
    FAIL  routing      5 of 6 items passed, 5162 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _09096_ and net26143 at 379.035 233.076 um
    SIGNOFF FAIL ivf_engine (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical; ...

Every timing, clock, electrical and IR figure of the top equals the one that signoff's partial run on T26 read
(setup -53.9 ps over 43 endpoints, output setup -56.1 ps, hold -23.0 ps at SS and -20.3 ps at FF, slew 498.5 ps at
12 pins, port skew 61.6 ps at 51 port registers, IR 1.64% and 1.02%), and the flat timing's summary and interface
tables equal those of T26's own checks. The checks that T26 had not run pass, except routing: DRC (on signoff's
sample of 488 of 2,438 windows), LVS, routing opens and shorts, equivalence, gate-level simulation, bench, coverage
(top 99.3% of lines, 99.5% of branches) and mutants (top 29 of 30 and 19 of 20). The routing check's one M3
corner-spacing violation was not reported by the detailed router's own check after the ECO's route; not traced.
``SIGNOFF_RECORD=1`` wrote each level's figures to ``runs/signoff.csv``: the partitions' rows are unchanged, the top's
replace run T21's.

``make handoff`` wrote 33 views, eleven a level, and read each back once (PASS). Its manifest names each level's run
as "commit 4c7bbc5 with changes", since the run's own ``--record`` had rewritten ``runs/signoff.csv`` in the clone
before it. ``scripts/integration_figures.py`` on these views prints the figures of the integration notes, the same
as on a hand-off of runs B7, P9 and T26 (the engine's power now from the figure that R1 recorded).

Compared with the README
------------------------

Each figure of the README's status paragraph, targets table and open items was read against the run's reports
(``build/checks``, each level's ``signoff`` report, ``build/checks/flat_timing``, ``build/checks/latency.log``). The
top's rows had named run T26 and still held figures of older runs in three places (DRC and LVS from T21, die area
from T18, cells synthesized at the commit before); they now name run R1 with its own figures. The mutant row had
held a CI draw (top 18 of 20 on control mutants), where R1's draw caught 19 of 20.
