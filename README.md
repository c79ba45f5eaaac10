# Bugleweed-IVF engine

The coarse-probe and residual-table engine of an IVF-PQ vector-search accelerator, in ASAP7 at 1.1 GHz.
It takes INT8 queries of 128 dimensions, finds the 16 nearest of its 128 inverted lists, and builds for each of
them a 512-entry INT16 distance table for four product-quantization scan engines.
The engine is built as three levels: the top `ivf_engine`, one probe partition `ivf_probe` and four copies of the
bank partition `ivf_bank`, with 46 SRAM macros in all.
Release 1.0 is commit `4c7bbc5`. Its release run R1, one `make signoff` from a clean checkout and an empty build
folder, built every level again with the layouts of runs B7, P9 and T26 (the same DEF and netlist checksums) and
judged them (runs/26_release_run.rst). The bank and the probe are signed off at their fixed outlines (SIGNOFF PASS).
The top is not (SIGNOFF FAIL): setup -53.9 ps over 43 endpoints, output setup -56.1 ps on two scan outputs, hold
-23.0 ps at SS and -20.3 ps at FF, signal slew over the limit at 12 pins, port skew 61.6 ps at 51 port registers,
and one M3 corner-spacing violation in signoff's routing check; its DRC, LVS, IR drop, clock slew, power and
function checks pass. After the release, run T27 (the flow of `f6c69d9`: the tree stage's late subtrees hung near the rest and the ECO
on the placement estimate, from the causes traced on T26) was routed and signed off in full: SIGNOFF FAIL, with
setup -15.5 ps over 21 endpoints, output setup -36.1 ps at one scan output, hold met at SS and -8.4 ps at FF,
slew over the limit at 5 pins and port skew 64.0 ps at 3 port registers, and every other check passed, the
routing rules included. Run T27e, T27 with the ECO of commit `41683c6`, left hold only at `idx_valid` (-8.3 ps at FF) and
output setup at -1.2 ps, with setup -12.9 ps over 16 endpoints (runs/28_top_run_t27.rst). Run P11d (commit
`4181596`) closes the probe again with the engine's clock derates in its valid pins' budgets: SIGNOFF PASS, setup
+10.9 ps, hold +10.8 ps, port skew 33.0 ps (runs/29_probe_runs_p11.rst). Run T28, the top built against P11's views
with the ECO steps written from T27, closes the hold at `idx_valid` and port 2's read select copies and the signal
slew, but one flop that its ECO moved 150 um on its own clock leaf left setup at -102.5 ps, hold at -64.9 ps, one
clock pin at 309.6 ps of slew and port skew at 99.2 ps (runs/30_top_run_t28.rst). Run T28b, T28's routed
database with the ECO of `52338d6` against P11d's views, meets hold, clock slew, signal slew and port skew at every
corner in signoff's timing groups, and leaves setup at -7.1 ps over 3 endpoints and output setup at -36.3 ps at
`scan_out[10]`; signoff's full run on it passes every other check, DRC, LVS, IR (1.61%) and the routing rules
included (SIGNOFF OPEN, 27 passed, open: slack) (runs/31_top_run_t28b.rst). Run T29, the same flow built by
`make` against P11d, was stopped when its ECO's route did not converge. Run T30, `make` with the tree stage's
late subtrees kept off register leaves and its partition taps mended, routes clean and went through signoff in full:
SIGNOFF FAIL, 25 passed, with setup -68.0 ps over 8 endpoints, output setup -1.8 ps, hold -14.0 ps at one endpoint
at FF, signal slew at 2 pins, clock slew at 15 pins and port skew at 2 registers failing (runs/32_top_run_t30.rst). Run T31,
`make` with each port's completion flop placed halfway between its ready cone and its loads at the tree stage (commit
`a673975`), meets signal slew and port skew and its completion flops' inputs, and leaves setup -31.5 ps over 17
endpoints, output setup -11.4 ps, hold -23.6 ps at SS and -26.1 ps at FF at port 2's `ring_count[0]` and clock slew
73.7 ps at TT at 14 pins: SIGNOFF FAIL, 25 passed (runs/33_top_run_t31.rst). The top's remaining misses have each
outlasted three different attempts at their cause and stay open in `signoff/pending` with their best figures. The RTL was
frozen at commit `cab3391` and re-opened for the changes listed in the specification ("RTL freeze"), each with its
reason.

![Routed top, run T28b](runs/ivf_engine_t28b.png)

![Routed top, run T30 (make)](runs/ivf_engine_t30.png)

![Routed top, run T31 (make)](runs/ivf_engine_t31.png)

![Routed bank, run B7](runs/ivf_bank_final.png)

![Routed probe, run P11d](runs/ivf_probe_final.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| `query_cycles` (cycles per query, sustained) | at most 1,150 | 1,025 | bench `workload` run, signoff at every level, commit `73881cd` |
| `latency_cycles` (list request to first table beat) | at most 11 | 9; 9 on every bank and port with the partitions' final netlists, the farthest banks from the east edge (`u_bank0`, `u_bank2`) included | bench `latency` run; `make latency` in release run R1 (netlists of B7 and P9) |
| `latency_spread_cycles` over the four banks | 0 | 0; 0 with the final netlists | bench `latency` run; `make latency` in release run R1 |
| setup at SS and hold at FF, bank (909 ps, 5% OCV, extracted) | 0 ps or better | met: setup +51.2 ps, hold +10.0 ps (B5: -95.3 and -17.9) | release run R1 (layout of B7), signoff |
| setup at SS and hold at FF, probe | 0 ps or better | met: setup +10.9 ps, hold +10.8 ps, with the valid pins' budgets of 51% and 56% (R1, the layout of P9 at 46% and 51%: +13.1 and +9.0 ps) | run P11d, signoff |
| setup at SS and hold at FF, top (partitions by their views) | 0 ps or better | setup -7.1 ps (3 endpoints, TNS -16.0 ps: `u_probe`'s `res_valid` into `room_q`, an output gate copy of port 2, port 3's completion flop); output setup -36.3 ps (`u_bank1`'s scan output to `scan_out[10]`, a 164 um repeater gap); hold met at SS, TT and FF in both modes (+10.4, +11.8 and +5.0 ps) (T31, built by `make`: setup -31.5 ps over 17, output setup -11.4 ps, hold -23.6 ps at SS and -26.1 ps at FF; T30, `make`: -68.0, -1.8 and -14.0 ps at FF; T27e: -12.9, -1.2 and -8.3 ps at FF; T28: -102.5, -15.4 and -49.2 ps; R1, the layout of T26: -53.9, -56.1 and -20.3 ps) | runs T28b, T30 and T31, signoff (full) |
| flat timing across the levels (func) | 0 ps or better | setup -33.2 ps at SS (38 endpoints, `scan_in[11]` into `u_bank1`'s first scan register; T31, built by `make`, with hold -22.0 ps at FF and -23.5 ps at SS at port 2's `ring_count[0]` and 1,685 of 9,063 cross-level pairs over the port-skew window); T28b: setup -38.3 ps at SS (27 endpoints, the stall copy into `u_bank0`'s SRAM addresses), hold met at SS and FF in both modes, 3,844 pairs over (T30, built by `make`: -93.4 ps and -12.3 ps at FF; T27e: -62.6 and -13.5 ps; T28: -102.5 and -49.2 ps; R1: -55.9 and -18.6 ps; T13: -224.6 and -202.9 ps) | runs T31 and T28b against B7 and P11d, `scripts/flat_timing.py` |
| port skew at port registers (5% of the period) | at most 45.5 ps | bank 24.9 ps (R1), probe 33.0 ps (P11d; P10: 54.4 ps); top 40.5 ps at SS, 35.1 at TT, 35.0 at FF, 0 of 2,412 port registers over (T28b; met in T31, built by `make`; T30: 55.1 ps at 2; T27e: 62.6 ps at 3; R1: 61.6 ps at 51); across the levels 3,844 of 9,065 register pairs over in T28b, worst 233.4 ps (T30: 2,829 of 9,063, worst 253.7 ps; T27e: 2,217 of 9,062; R1: 1,582) | R1, runs P11d and T28b, signoff and `scripts/flat_timing.py` |
| static IR drop | bank and probe 1%, top 2% | bank 0.23%, probe 0.46% (R1); top 1.61% on VDD at the west strip beside the probe, 1.02% on VSS (T28b; R1: 1.64%, 1.02% on VSS; T21, with every M6 strap piece beside the probe removed: 3.35%; T13: 14.09%) | R1 and runs T27 and T28b, signoff |
| clock slew at the registers' clock pins, TT | at most 60 ps | bank met (R1), probe 55.1 ps (P11d); top 48.9 ps in T28b (T31, built by `make`: 73.7 ps at 14 pins behind one gate of 24 registers; T30: 109.2 ps at 15 pins on one moved flop's leaf; T28: 309.6 ps at one moved flop; T21: 67.1 ps at 72 of 11,972 pins) | R1, runs P11d and T28b, signoff |
| DRC and LVS | clean | DRC and LVS clean at every level (top: DRC on signoff's sample of 488 of 2,438 windows); signoff's routing rules clean at the top in runs T27 and T28b (R1, the layout of T26: one M3 corner-spacing violation at 379.0, 233.1 um that the detailed router's own check did not report) | R1 and runs T27 and T28b, signoff |
| die area (fixed outlines) | bank 30,160 to 30,465 um2, probe 22,450 to 22,676, top 233,195 to 235,539 | bank 30,284, probe 22,571, top 234,323 (T13: 231,115) | release run R1, signoff |
| utilization of each partition | 56% | bank 55.9% (R1), probe 55.9% (P11d) | release run R1 and run P11d, `scripts/check_floorplan.py` |
| plain channels between partitions | at most 10 um | 5.1 and 5.6 um | doc/floorplan.rst |
| SLVT share | at most 25% | bank 0.0% (R1), probe 0.2% (P11d), top 0.6% (R1, routed) | release run R1 and run P11d, `scripts/vt_share.py` |
| mutants caught (bars 26 of 30 and 14 of 20) | | top 29/30 and 19/20, bank 30/30 and 19/20, probe 28/30 and 19/20 | release run R1, signoff |
| line and branch coverage | at least 90% | top 99.3% and 99.5%, probe 99.5% and 99.4%, bank 100% and 100% | release run R1, signoff |
| cells (estimates) | bank 20,000, probe 20,000, top 14,000 | bank 9,166, probe 30,742, top 25,111 synthesized (run T21: 24,887) | release run R1; runs/13_kept_registers.rst |
| global route overflow at the top | 0 | 0 | runs T17, T18, T21 to T27 |
| detailed routing markers at the top | 0 | 0 after the detailed route and after the ECO's route (T18: 48 after all 64, the west strip's M6) | runs T21, T26, T27, release run R1 |

## Release 1.0

Release 1.0 is commit `4c7bbc5`. Its figures come from the release run R1: `make signoff SIGNOFF_RECORD=1` on a
fresh clone of that commit with an empty build folder, from 13:08 to 18:40 (5 h 31 min), which closed with
`24 passed, 3 failed (signoff_ivf_engine shift_ivf_engine_ff flat_timing)` (runs/26_release_run.rst).

- Signed off: `ivf_bank` and `ivf_probe`, SIGNOFF PASS with 27 checks each, every own check and the latency bench on
  their netlists (17 of 17).
- Not signed off: `ivf_engine`, SIGNOFF FAIL with 24 checks passed, its routing check failed (one M3
  corner-spacing violation) and its slack, clock and electrical checks open under `signoff/pending`. Its own
  checks `flat_timing` and `shift_ivf_engine_ff` failed (runs/26_release_run.rst).
- `make handoff` wrote and read back every view of every level.
- The layouts are those of runs B7, P9 and T26, so the figures of this section are those of run R1; they were
  compared line by line with the run's reports. The top's figures elsewhere in this README are those of run T27,
  which came after the release.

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
  `make` builds every level, the two partitions first and side by side (four threads each, `make partitions`,
  each level's output in `build/make_LEVEL.log`), since the top reads their routed views; the top then runs alone
  on twelve. The top's detailed route peaks at about 23 GB and its `signoff` run's main
  process at about 22 to 25 GB (runs T13, T18): run them alone.
- `make signoff` builds every level from a clean checkout to GDS and runs `signoff run` at each level, the
  project's own checks, the latency bench on the partitions' netlists and `make handoff` (`scripts/run_signoff.sh`),
  and closes with one line `N passed, N failed`. Once the partitions are built, their signoff, own checks and the
  latency bench (`scripts/run_signoff.sh partitions`, output in `build/checks/partitions.out`) run beside the top's
  build; the top's signoff, own checks, flat timing and hand-off views (`scripts/run_signoff.sh top`) follow alone.
  `SIGNOFF_RECORD=1` writes each level's figures to `runs/signoff.csv`; `SIGNOFF_JOBS` sets the top's signoff cores
  (default 8) and `SIGNOFF_PARTITION_JOBS` the partitions' (default 3).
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
  (`RUN_NAMES="ivf_bank=B7 ivf_probe=P9 ivf_engine=T26"`, else the commit, with "with changes" when the checkout differs from it). `make signoff` runs it last.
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

The partitions are closed at their fixed outlines: the bank by run B7 (built again in release run R1) and the probe
by run P11d, with the valid pins' budgets of doc/budgets.rst (runs/29_probe_runs_p11.rst). The top is routed at the
fixed outline with its ECO; the figures below are those of run T27 (the flow of `f6c69d9`, built by `make` against
the partitions of R1), signed off in full, unless a line names another run. Run T28b (the first item below) is the best top so far;
run T28 (runs/30_top_run_t28.rst) is the latest top signed off in full, built against P11's views with the ECO of `ee41fa1`, and signed off against P11b's (LVS not
judged there, since its GDS held P11's probe); its misses come from one flop that its ECO moved 150 um on its own
clock leaf and from its placement, and the ECO's fix for the move (`225e68f`) has not been routed.

- **Top, run T28b (signoff's timing groups, runs/31_top_run_t28b.rst):** T28's routed database with the ECO of
  `52338d6`: hold, clock slew, signal slew and port skew met at every corner; setup -7.1 ps over 3 endpoints
  (`room_q` behind `u_probe`'s `res_valid`, an output gate copy of port 2, port 3's completion flop) and output setup
  -36.3 ps at `scan_out[10]`, whose last repeater gap of 164 um the ECO's placement estimate read at +30.0 ps. The
  ECO's estimate was 3 to 66 ps optimistic on these paths. Signoff's full run on T28b, alone at eight jobs
  (1 h 22 min): SIGNOFF OPEN, 27 passed, open: slack (the two rows above); LVS, DRC (488 of 2,438 windows), the
  routing rules, IR (1.61% on VDD, 1.02% on VSS), placement, grid, macros, power, clocks, crossings and levels pass.
  T28b was run by a script on T28's database, not by `make`; run T29, `make` against P11d with the same
  ECO and a wider sizing margin (`548a79d`, since reverted), placed differently (setup -92.1 ps, hold TNS -6.6 ns at
  FF before its ECO), and its ECO's route did not converge (78,393 violations after eight iterations) and was
  stopped. So `make` does not yet give a top as good as T28b.
- **Top, run T31 (`make`, signoff in full, runs/33_top_run_t31.rst):** T30's placement with the completion flops
  placed halfway between their ready cones and their loads at the tree stage (`flow/ivf_engine/flop_places.tcl`),
  the ECO's far repair repeaters taken out and its far-flop moves held to 25 um without a near leaf (`a673975`).
  Tree stage -27.9 ps (T30: -94.9), detailed and ECO routes 0 markers. SIGNOFF FAIL, 25 passed (DRC, LVS, IR,
  routing rules pass; signal slew and port skew met): setup -31.5 ps over 17 endpoints (port 1's output gate copies
  behind port 0's `station_freeze[3]` through weak cells, not traced; port 0's completion flop into the counters
  after the ECO's `move_late_flops` moved it 114 um more onto a leaf 53.5 ps later; the list fetch's gate copies;
  `room_q`), output setup -11.4 ps at `scan_out[11]`, hold -23.6 ps at SS and -26.1 ps at FF at port 2's
  `ring_count[0]` (the ECO's hold loop stopped after one buffer, not traced), clock slew 73.7 ps at TT at 14
  registers behind one gate copy of 24 (no slew bound on the gate clusters). Two trials after it (the late-flop
  move held to what the D needs; repeaters on the moved D wires) were not kept; see the record. Its own checks pass
  but flat timing (setup -33.2 ps, hold -22.0 ps at FF, 1,685 of 9,063 cross-level pairs over the window). These misses
  have each outlasted three different attempts at their cause (T28b, T30, T31; flat timing's cross-level port
  skew T21 to T31), and `signoff/pending` keeps them with their best figures.
- **Top, run T30 (`make`, signoff in full, runs/32_top_run_t30.rst):** T29's placement with the tree stage of
  `ea253a3` (late subtrees hung only on nets that drive tree cells, the 40 ps offset only for the counters'
  subtree, partition taps that avoid a late landing) and the ECO of `5f61746` (output repeater runs respaced):
  registers at the tree stage 885.6 to 966.5 ps at SS (T29: 816.1 to 995.3), partition pins -17.9 to -6.8 ps from
  the mean (T29: up to +34.7), detailed and ECO routes 0 markers. SIGNOFF FAIL, 25 passed (DRC, LVS, IR 1.69%,
  routing rules pass): setup -68.0 ps over 8 endpoints (the completion flops of ports 0 and 3, -68.0 and -53.3
  ps), output setup -1.8 ps, hold -7.3/-14.0 ps at TT/FF at port 2's `ring_count[0]`; signal slew 471.5 ps at two
  repeaters that the ECO's legalizing moved 103.5 um across the probe out of the full channel beside it; clock slew
  109.2 ps at TT on the leaf of the band's stall copy, which `move_far_flops` moved 100 um on its own leaf (holding
  it to 25 um left `u_bank0`'s stall pin at -41.0 ps on the estimate, and a leaf buffer of its own clocked it 44.9 ps
  later; neither was kept); port skew 55.1 ps at
  the counters' `stall_count[31]`, in the subtree that lands 40 ps late. Each cause is traced in the record; none of
  their fixes is written yet. The completion flops' place beside their ready cones at the tree stage is the
  recurring step left (T28, T28b, T30).
- **Top setup (run T27e, signoff):** -12.9 ps at SS over 16 endpoints (TNS -140.3 ps; T27: -15.5 ps over 21; R1:
  -53.9 ps over 43). Port 2's read select copies lead (-9.4 to -12.9 ps at 12, met in T27): T27e's hold loop put a
  buffer between the AO21 and the OA211 that drives them, where the ready's hold and setup paths still run together,
  and the 10 ps of setup it kept there before the route did not last through it. The copies' window is narrower
  than the ECO's accuracy before the route. Then the band's stall copy into `u_bank0`'s stall pin (-12.5 ps), the
  probe's `res_valid` into the request queue's `room_q` (-9.2 ps) and output gate enables from the stations' freeze
  registers (-6.1 ps and less); none is traced to a fix yet. Output setup -1.2 ps at `scan_out[19]`; the repeater
  runs spread evenly took `scan_out[11]` from -36.1 ps (T27) to +24.3 ps.
- **Top hold (run T27e, signoff):** met at SS; only `idx_valid` into the probe misses, -2.3 ps at TT and -8.3 ps at
  FF (T27: -8.4 ps over 13, with port 2's read select copies). The probe's valid pins now carry the top's clock
  derates in their budgets (run P11d), and in run T28 `idx_valid` and the read select copies meet hold; T28's only
  hold misses are at port 3's completion flop that its ECO moved (-64.8 ps at SS, -49.2 ps at FF).
- **Top setup (run T28, signoff):** -102.5 ps over 29 endpoints, led by the moved completion flop's outputs; then
  `u_scheduler.rst_q` into four gate copies' enables (-46.1 ps), placed apart against P11's views, and
  `u_slot_tracker.free_q[0]` (-22.2 ps). The completion flop needs its place beside the ready's logic at the tree
  stage, as the output gates' enables have; not done yet.
- **Top clock tree:** the tree stage hangs late subtrees on a node beside them and leaves them out of the balance's
  target (commit `9acefb2`), which took the registers' mean clock at SS from 1,057 ps (T26) to 860.5 ps (T27,
  signoff) and met the port skew of port 3's output registers. Port skew still fails at 64.0 ps at SS (56.9 ps at
  TT, 52.3 ps at FF) at the completion flops of ports 0 to 2, which share a free-clock cluster in the band at the
  tail of the tree's spread (0.924 ns against the port registers' mean of 0.8605 ns); not traced further. Clock
  slew at TT 46.1 ps, met.
- **Top IR drop (run T27, signoff), met:** 1.61% on VDD (at the west strip beside the probe) against 2%, with the
  strip's M6 strap pieces removed only beside the probe's pins. The margin at the strip is small.
- **Top signal slew:** met in run T28. In T27 it was 479.6 ps against 320 ps at 5 pins at SS (R1: 498.5 ps at 12),
  repair buffers that the legalizer took from inside the probe's outline to the 1.6 um strip of rows at the die's
  west edge; the ECO now moves such cells to the nearest row first (`clear_partitions`, 25 cells in T28).
- **ECO:** the ECO destroys every signal wire and routes the whole top again (2,400 s in T27), because the router
  reports markers on the wires of a routed database that it reads back (runs/22_top_eco_trials.rst). Its stock hold
  repair ends with `RSZ-0064`, and its own loop mends the rest with the setup checked. Since commit `04357bf` its
  repairs time the nets that they make on the placement estimate (T26's `EST-0027`); nets that keep their routes
  keep their extracted parasitics, so a moved repeater is timed on its old wire until the route.
- **Met at the top (run T27, full signoff):** DRC (signoff's sample of 488 of 2,438 windows), LVS, routing rules
  (R1's M3 corner-spacing violation, on T26's layout, was not traced and does not recur), IR drop, clock slew,
  power, the equivalence, gate-level simulation, bench, coverage and mutant checks, a buffer at every port, the rtl
  pairing and the crossings check.
- **Top's own checks (run T27):** floorplan, scan chains, SLVT share, four-state, the scan-shift simulation and the
  shift-mode scan-input check at SS and FF pass. Flat timing fails with setup -65.5 ps at SS (the stall copy into an
  SRAM address inside `u_bank0`), hold -16.2 ps at FF and -1.9 ps at SS, and 2,199 of 9,062 register pairs across
  the boundaries outside the port-skew window (worst 222.8 ps, `gen_band[0].u_stall_copy.stall` to `u_bank0`'s read
  gate; R1: 1,582). doc/budgets.rst gives the margin of each partition interface in run R1.
- **Machine time:** release run R1's `make signoff` took 5 h 31 min from an empty build folder: the partitions side by
  side in 94 minutes (the probe's detailed route 4,473 s), the top's build in 118 minutes (detailed route 2,757 s
  at 21.7 GB, ECO 2,767 s at 23.5 GB) with the partitions' signoff beside it, the top's signoff in 86 minutes and
  its own checks, flat timing and hand-off views in 34 minutes (flat timing done at 18:26, the hand-off views in 14 minutes) (runs/26_release_run.rst). Each tool run adds its
  time and peak memory to `build/LEVEL/logs/stage_times.txt`.
- **Memory of the machine:** the top's detailed route and the ECO's peak at about 22 to 24 GB and the top's signoff
  run's main process at about 20 to 25 GB, with Yosys proofs of 12 to 17 GB beside it early in the run. A detailed
  route of the top beside the top's signoff was stopped twice by the out-of-memory killer (run T19). Run them alone.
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
  - `ivf_slot_tracker.sv:89`, slot 3's full flag inverted while its terms are written: the probe hands results over
    only after all 16 term beats of a slot, so no request of that slot exists then, and the scheduler's slot-full
    check is a redundant guard under the probe's ordering.
  - `ivf_request_queue.sv:58`, one entry's write enable stuck on: results enter in whole hand-overs of 16 from a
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
- **Own checks:** on the bank (release run R1) and the probe (run P11d) every check of the project's own passes. The top's own miss of run T27
  (`flat_timing`) stands in `signoff/pending` under a key without a colon. The slew at every pin of the clock trees, at every corner and mode, is measured by signoff's electrical
  check on the final layout; the SDC sets no separate limit on clock paths, so the project adds no check of its
  own there.
- **Sizes:** the bank is 9,166 cells against its planned 20,000 and the probe 30,742 against 20,000 (synthesis,
  runs B7 and P11d); the outlines are fixed, and utilization is 55.9% and 55.9%.
- **Coverage points left:** the `default` arm of the AHB slave's state machine and one line of the probe's dot unit.
- **Hand-off views:** release run R1's `make signoff` wrote and read back every view of every level (33 views,
  build/handoff/manifest.csv). The kit's extraction rules hold one corner, so the SPEF of SS, TT and FF carry the
  same wire RC.
- **Macro timing views** are typical only, so every timing figure that involves an SRAM is an estimate with a 10%
  derate.
