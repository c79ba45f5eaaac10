# Bugleweed-IVF engine

The coarse-probe and residual-table engine of an IVF-PQ vector-search accelerator, in ASAP7 at 1.1 GHz.
It takes INT8 queries of 128 dimensions, finds the 16 nearest of its 128 inverted lists, and builds for each of
them a 512-entry INT16 distance table for four product-quantization scan engines.
The engine is built as three levels: the top `ivf_engine`, one probe partition `ivf_probe` and four copies of the
bank partition `ivf_bank`, with 46 SRAM macros in all.
The design is in its closure pass. The bank and the probe are signed off at their fixed outlines (SIGNOFF PASS,
runs B7 and P9, built by `make` at commit `73881cd`). The top is not: runs T18 and T20 (built by `make` at commits
`ad13815` and `0d52b8f` with the ECO left out) are routed at the fixed outline against the B7 and P9 views. T18's
full signoff reads SIGNOFF FAIL, with IR drop, port buffers and the rtl pairing now met; T20's signoff of its
timing, clock, electrical and routing checks reads setup -112.4 ps and hold -32.1 ps, with clock slew and routing
now met (runs/21_top_routed_at_fixed_outline.rst). The RTL was frozen at commit `cab3391` and re-opened for the
changes listed in the specification ("RTL freeze"), each with its reason.

![Routed top, run T18](runs/ivf_engine_final.png)

![Routed bank, run B7](runs/ivf_bank_final.png)

![Routed probe, run P9](runs/ivf_probe_final.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| `query_cycles` (cycles per query, sustained) | at most 1,150 | 1,025 | bench `workload` run, signoff at every level, commit `73881cd` |
| `latency_cycles` (list request to first table beat) | at most 11 | 9; 9 on every bank and port with the partitions' final netlists | bench `latency` run; `make latency` on runs B7 and P9 |
| `latency_spread_cycles` over the four banks | 0 | 0; 0 with the final netlists | bench `latency` run; `make latency` on runs B7 and P9 |
| setup at SS and hold at FF, bank (909 ps, 5% OCV, extracted) | 0 ps or better | met: setup +51.2 ps, hold +10.0 ps (B5: -95.3 and -17.9) | run B7, signoff |
| setup at SS and hold at FF, probe | 0 ps or better | met: setup +13.1 ps, hold +9.0 ps | run P9, signoff |
| setup at SS and hold at FF, top (partitions by their views) | 0 ps or better | setup -112.4 ps (696 endpoints, TNS -26,940 ps), met at TT; output setup -13.1 ps (1 endpoint); hold -31.6 ps at FF (83 endpoints), -32.1 ps at SS, with the ECO left out (T18: setup -125.2 ps; T13: -166 ps and hold -203 ps) | run T20, signoff (timing, clock, electrical and routing checks) |
| flat timing across the levels (func) | 0 ps or better | setup -106.0 ps at SS (704 endpoints); hold -31.6 ps at FF (328 endpoints), ECO left out (T18: -123.6 and -35.8 ps; T13: -224.6 and -202.9 ps) | runs B7, P9, T20, `scripts/flat_timing.py` |
| port skew at port registers (5% of the period) | at most 45.5 ps | bank 24.9 ps, probe 31.5 ps; top 58.4 ps at SS (9 of 2,411 port registers), met at TT and FF; across the levels 2,862 of 8,976 register pairs over, the worst 137.7 ps (run T18) | runs B7, P9, T20, signoff; run T18, `scripts/flat_timing.py` |
| static IR drop | bank and probe 1%, top 2% | met at every level: bank 0.23%, probe 0.46%, top 1.10% on VDD and VSS, 7.7 mV (T13: 14.09% and 9.74%) | runs B7, P9, T18, signoff |
| clock slew at the registers' clock pins, TT | at most 60 ps | met at every level (top: T18 read 90.8 ps at 2,131 pins before the ICGx4 gate copies) | runs B7, P9, T20, signoff |
| DRC and LVS | clean | bank and probe clean; top: run T18 had 54 DRC markers and 1 short, all where the west strip's M6 straps met the probe's pins; run T20, with those straps removed, routes clean in signoff's routing check, and DRC and LVS were not run on it | runs B7, P9, T18, T20, signoff |
| die area (fixed outlines) | bank 30,160 to 30,465 um2, probe 22,450 to 22,676, top 233,195 to 235,539 | bank 30,284, probe 22,571, top 234,320 (T13: 231,115) | runs B7, P9, T18, signoff |
| utilization of each partition | 56% | bank 55.9%, probe 55.1% | runs B7, P9, `scripts/check_floorplan.py` |
| plain channels between partitions | at most 10 um | 5.1 and 5.6 um | doc/floorplan.rst |
| SLVT share | at most 25% | bank 0.0%, probe 0.1%, top 0.9% (routed) | runs B7, P9, T20, `scripts/vt_share.py` |
| mutants caught (bars 26 of 30 and 14 of 20) | | top 29/30 and 18/20, bank 30/30 and 19/20, probe 28/30 and 19/20 | `make test` at commit `80f1bd2` (CI run) |
| line and branch coverage | at least 90% | top 99.3% and 99.5%, probe 99.5% and 99.4%, bank 100% and 100% | `make test` at commit `80f1bd2` (CI run) |
| cells (estimates) | bank 20,000, probe 20,000, top 14,000 | bank 9,166, probe 30,742, top 25,733 synthesized | runs B7, P9; runs/13_kept_registers.rst |
| global route overflow at the top | 0 | 0 | runs T17, T18 |
| detailed routing markers at the top | 0 | 0 after eight passes (T18: 48 after all 64, the west strip's M6) | run T20 |

## Using it

The project needs the machine's sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts
as signed off.
It also uses OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout's Python module and the ASAP7
platform of OpenROAD-flow-scripts where `$FLOW_HOME` points, and Python 3 with the packages in `requirements.txt`.

- Test command: `make test`. It runs the model's and the scripts' unit tests, `signoff run --only
  lock,design,bench,coverage,mutants` at every level, the bank's flow through global placement, the probe's through
  placement, the top's synthesis, `signoff run --early` at every level, the four-state reset check, the SLVT share
  and the floorplan check, and closes with one line `N passed, N failed`.
- `make gds LEVEL=ivf_bank` (or `ivf_probe`, `ivf_engine`) builds one level in `build/LEVEL/` through clock tree,
  routing, ECO, fill and GDS; `make abstract LEVEL=...` writes a partition's LEF and its Liberty at SS, TT and FF.
  `make` builds every level, the partitions first (four threads each), since the top reads their routed views;
  the top then runs alone on twelve. The top's detailed route peaks at about 23 GB and its `signoff` run's main
  process at about 22 to 25 GB (runs T13, T18): run them alone.
- `make signoff` builds every level from a clean checkout to GDS, then runs `signoff run` at each level, the
  project's own checks and `make handoff` (`scripts/run_signoff.sh`), and closes with one line `N passed, N failed`.
  `SIGNOFF_RECORD=1` writes each level's figures to `runs/signoff.csv`, `SIGNOFF_JOBS` sets signoff's cores
  (default 8).
- `make latency` runs the top's RTL with `u_bank0` to `u_bank3` and `u_probe` taken from
  `build/ivf_bank/6_final.v` and `build/ivf_probe/6_final.v` (Icarus, no delays, scan held off), and measures the
  cycles from each accepted list request to its first table beat for every bank on every port
  (`scripts/latency_netlist.py`, bench `tb/latency/`). It fails on a count over 11, a count other than the
  model's 9, counts that differ, or a beat that differs from the model. `make signoff` runs it as one of its checks.
- `make handoff` writes the hand-off views of every level into `build/handoff/LEVEL/` from the level's routed
  database as it stands (it starts no layout run): GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at
  each corner and the SDC of both modes as resolved on the routed database. Each view is read back once by the tool that
  takes it (KLayout for the GDS, OpenROAD for the rest, a reader's warning counting as a failure), and
  `build/handoff/manifest.csv` names each file's level, kind, corner or mode and run
  (`RUN_NAMES="ivf_bank=B5 ivf_probe=P7 ivf_engine=T13"`, else the commit). `make signoff` runs it last.
- `python3 scripts/integration_figures.py` prints the figures of doc/integration.rst from the build and its
  hand-off views.
- `python3 model/make_cases.py` writes the test cases in `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the macro models, the four-state harness's clock-gate model and the latency bench for the partitions' netlists |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated test cases and the unit tests of the project's scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's floorplan |
| `scripts/` | scan insertion and stitching, the project's own checks, the test driver and an IR experiment |
| `signoff/` | sign-off configurations and the locked limits |
| `formal/` | the proofs that the request queue, alone and with the scheduler, gives the outputs of its version before the registered head fields |
| `designs/` | each level's design description, written by `scripts/make_designs.py` |
| `doc/` | specification, interface, port budgets, floorplan, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Open items and known weaknesses

The partitions are closed at their fixed outlines by the flow of this commit (runs B7 and P9, each
with a full `signoff run`). The top is routed at the fixed outline (runs T18 and T20, built by `make` with the ECO
left out) and its signoff reads SIGNOFF FAIL. Run T19 routed T18's tree with no marker and then stopped in its ECO
(`RSZ-0074` in the setup repair on the table ready's gates; the repair also crashed in two variants), so the top's
ECO stage now runs the electrical repair in place of the setup repair; it has not yet run whole, and in its trial
the hold repair inserted one buffer for 424 endpoints (runs/21_top_routed_at_fixed_outline.rst). No layout has yet
been built by `make signoff` from an empty build folder, and release 1.0 is not declared.

- **Top setup (run T20, signoff):** -112.4 ps at SS over 696 endpoints (TNS -26,940 ps), met at TT (T18: -125.2 ps
  over 775, and -27.5 ps at TT). The worst now starts at `u_bank1/read_done` into the slot tracker; then come the
  table readies' gate enables in their port stages (a ready arrives at half the period after its pin, and each
  gate is clocked ahead of its registers by its own delay) and the hits of each bank into each port's select
  (`station_freeze`, the stations' `rst_q` and `target_q` into `output_n`): each hit is formed in the band and its
  buffer tree carries it 250 um east with loads all along (345 ps in run T17). Moving the ready logic between its
  pins' cells and moving each high-fanout gate to the middle of its loads were tried and made things worse
  (runs/21_top_routed_at_fixed_outline.rst); a ready-free gate enable with a ready-steered hold mux, and strip
  copies of the hit's registers as for the stall, are the next ideas and are not yet tried.
- **Top hold and slew (run T20, signoff):** hold -31.6 ps at FF over 83 endpoints and -32.1 ps at SS over 5 (scan
  hops inside the stream stations), and 113 signal pins over the 320 ps slew limit, the worst 543.1 ps. Runs T18 and
  T20 left out the ECO to leave time for their signoff. The top's ECO stage now runs the electrical repair and the
  hold repair; in a trial on run T19's database the electrical repair mended 21 slew misses with 19 buffers, and
  the hold repair inserted one buffer for 424 endpoints and gave up (`RSZ-0064`), so hold at the top has no working
  repair yet.
- **Top clock slew at TT:** met in run T20 (signoff), whose gate copies are ICGx4s; run T18's ICGx2 copies read
  90.8 ps against 60 ps at 2,131 of 11,980 clock pins.
- **Top port skew (run T20):** 58.4 ps at SS against 45.5 ps at 9 of 2,411 port registers (the worst
  `gen_port[1].u_port_stage.table_done`, 58 ps before the mean); met at TT and FF.
- **West strip against the probe's pins:** in run T18 the detailed router left 48 markers after all 64 passes, and
  signoff found 54 DRC markers and 1 short, all M6 at x = 2.54 to 2.60 um: the top's M6 straps crossed the strip and
  ended 0.104 um short of the probe's M6 pins. The top's global-route stage now removes those strap pieces (246
  shapes with their vias; both supply nets stay connected); runs T19 and T20 then routed with no marker after nine
  and eight passes, and T20 passes signoff's routing check. DRC and LVS have not been run on T20.
- **Met at the top since run T13:** IR drop (1.10% against 2%, from 14.09%), a buffer at every port, and the rtl
  pairing of registers and macro inputs (run T18, signoff). The crossings check found one unlisted crossing, the
  synchronous clear of `u_ahb_slave.held_valid` from `hresetn` (design review C1), now listed with its reason.
- **Top's own checks on runs T18 and T20:** floorplan, scan chains and SLVT share pass on both (0.9% SLVT in
  T20). Flat timing fails with the top's own misses: on T20 setup -106.0 ps at SS and hold -31.6 ps at FF, with
  2,784 of 8,976 register pairs across the boundaries outside the port-skew window (worst 159.4 ps); on T18
  -123.6 ps, -35.8 ps and 2,862 pairs (worst 137.7 ps, from 234.6 ps in T13). On T18 the shift-mode scan-input check
  fails on the same scan hops (-39.2 ps at SS, -35.8 ps at FF), and the scan-shift simulation passes (every chain,
  24 checks); neither has run on T20. doc/budgets.rst gives the margin of each partition interface on T18.
- **Machine time:** on run T20, the tree stage took 629 s, global route 339 s, detailed route 2,860 s at twelve
  threads (22.7 GB peak; 4,197 s in run T18, whose strip markers kept the router to all 64 passes) and the final
  stage 159 s; run T18's full signoff took 1 h 43 min. Each tool run adds its time and peak memory to
  `build/LEVEL/logs/stage_times.txt`.
- **Memory of the machine:** the top's detailed route peaks at about 23 GB (run T18) and its signoff run's main
  process at about 22 to 25 GB, with Yosys proofs of 12 to 17 GB beside it early in the run. A detailed route of the
  top beside the top's signoff was stopped twice by the out-of-memory killer (run T19). Run them alone.
- **Term write in each stall cycle:** the `termstall` run (onebank case) sends each query to an idle probe, so its
  16 term writes fall at a fixed offset from its last beat, and streams the held tables of the query before through
  bank 0 across them. The first and last queries run with ready high and measure that offset from the gaps in the
  stream (793 cycles at the macros); the eight queries between run a 17-cycle ready pattern with stalls of 3 to 12
  cycles. The bench takes a bank's stall from the beats refused at the ports two cycles before (the two stall
  copies), scores each stall of which it is sure in every cycle, and fails the run unless a term write fell in the
  first cycle, a middle cycle and the last cycle of a scored stall and in the first cycle after one (160 stalls
  scored, 6, 27, 6 and 5 writes at seed 8). The positions are counted at the macros, so they hold whether or not
  the bank registers its write inputs. They rest on two timings of the specification: a refused beat stalls its bank
  two cycles later, and a write shows at the port six cycles after it takes the macros. The bank's pins themselves
  are out of reach, because signoff's design check fails a bench that reaches inside the design (`bench/inside`,
  also for a `bind`). A local run with every stall two cycles long failed with one error per position
  (runs/14_termstall_positions.rst).
- **Mutant survivors,** each with the reason no short run can show it. All are reasoned, none proved. The CI draw
  at `216469b` also left `ivf_reset_tree.sv:29` (`u_bank1`'s reset copy stuck at 0): no run reset the core while
  a bank held a table and a waiting command, and `reset_core` now does so for every bank and fails on that mutant
  (a scratch copy of the RTL, run by hand), so it is no longer listed below:
  - `ivf_slot_tracker.sv:63`, slot 3's full flag inverted while its terms are written: the probe hands results over
    only after all 16 term beats of a slot, so no request of that slot exists then, and the scheduler's slot-full
    check is a redundant guard under the probe's ordering.
  - `ivf_request_queue.sv:54`, one entry's write enable stuck on: results enter in whole hand-overs of 16 from a
    reset pointer, so only entries 0 and 16 can stand under a full queue (the run that fills the queue catches the
    same fault there), and any other entry is written only while it is empty. Equivalent at the ports.
  - `ivf_command_station.sv:42`, the station's data enable stuck on: the bank reads the command fields only with
    `cmd_valid`, or in reset, where they reach only data registers that its stream station takes with a valid beat,
    and each of those is reloaded before it is used. Equivalent at the ports.
  - `ivf_counters.sv:44`, bit 23 of TABLE_COUNT stuck at 0 (an earlier draw): not equivalent, but it needs over 8
    million tables, some 33 million cycles with all four ports busy, far beyond the bench's time.
  - `ivf_counters.sv:47`, `stall_q` without its reset (the last top draw): the port stages' stall flags that feed it
    are low from the second reset cycle, and the counter is held at zero through a reset of at least 16 cycles, so
    `stall_q` is low again when counting resumes. Equivalent at the ports.
  - `ivf_probe.sv:425`, bit 7 of the write address inverted on its hold path (the last top draw): the address is
    used only with the write enable, which is high only in the cycle after the address is loaded, and the band
    loads it only then. Equivalent at the ports.
  - `ivf_probe_csa.sv:14`, bit 1 of `u_level2b.sum` stuck at 0 in lane 7 of the term unit (the last top draw):
    that bit is 0 for every input, since rows 3 to 7 of the multiplier start at bit 3 or higher and the carry row of
    rows 3 to 5 at bit 4. Equivalent.
  - At the bank's level, `ivf_bank.sv:215`, the reset qualifier of `out_valid` stuck off: the valid flag behind it
    is high at most in the first cycle of a reset, and the bank and its stream station take their reset from the
    same stage of the reset tree, so the station is in reset then. Its valid flag clears, and its data registers
    are reloaded with the next beat before they are used. Equivalent at the ports, where the bank is tested.
  - At the probe's level (28 of 30 and 19 of 20, runs/06_probe_mutants.rst): `ivf_probe.sv:273`
    (`~term_finished[term_sel]` stuck at 1) and `ivf_probe_dot.sv:100` (`operand_valid` stuck at 1) are
    equivalent. `ivf_probe_terms.sv:241` (part of the term unit's busy flag) is not: it moves every term write
    three cycles later, which changes the stream at the ports, but the specification gives the start of the term
    phase by dot word and no cycle count from a port, so the bench has no figure to hold it to.
- **Own checks:** on runs B7 and P9 every check of the project's own passes. The top's own misses of run T13
  (`flat_timing`, `shift_ivf_engine_ss`, `shift_ivf_engine_ff`) stand in `signoff/pending` under keys without a
  colon. The slew at every pin of the clock trees, at every corner and mode, is measured by signoff's electrical
  check on the final layout; the SDC sets no separate limit on clock paths, so the project adds no check of its
  own there.
- **Sizes:** the bank is 9,166 cells against its planned 20,000 and the probe 30,742 against 20,000 (synthesis,
  runs B7 and P9); the outlines are fixed, and utilization is 55.9% and 55.1%.
- **Coverage points left:** the `default` arm of the AHB slave's state machine and one line of the probe's dot unit.
- **Hand-off views:** `make handoff` has been run on the layouts of runs B5, P7 and T13 (runs/15_handoff.rst) and
  on B6 for its resolved SDC, not yet inside `make signoff`. The kit's extraction rules hold one corner, so the
  SPEF of SS, TT and FF carry the same wire RC.
- **Macro timing views** are typical only, so every timing figure that involves an SRAM is an estimate with a 10%
  derate.
