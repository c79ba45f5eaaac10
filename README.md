# Bugleweed-IVF engine

The coarse-probe and residual-table engine of an IVF-PQ vector-search accelerator, in ASAP7 at 1.1 GHz.
It takes INT8 queries of 128 dimensions, finds the 16 nearest of its 128 inverted lists, and builds for each of
them a 512-entry INT16 distance table for four product-quantization scan engines.
The engine is built as three levels: the top `ivf_engine`, one probe partition `ivf_probe` and four copies of the
bank partition `ivf_bank`, with 46 SRAM macros in all.
The design is in its first full pass: every level is routed to GDS from `make` and has had a full `signoff`
run, with every miss listed in `signoff/pending`, and flat timing across the levels has been reported
(`scripts/flat_timing.py`). The probe partition is signed off (SIGNOFF PASS, run P7); the bank and the top
are not.
The flow at this commit holds changes that the top has not yet been rebuilt with (its grid and bumps, and the
partitions' views of runs B5 and P7); the top's figures are run T13's, against the views of B4 and P6.
The RTL is frozen at commit `cab3391`.

![Routed top](runs/ivf_engine_final.png)

![Routed bank](runs/ivf_bank_final.png)

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| `query_cycles` (cycles per query, sustained) | at most 1,150 | 1,025 | bench `workload` run, commit `cab3391` |
| `latency_cycles` (list request to first table beat) | at most 11 | 9; 9 on every bank and port with the partitions' final netlists | bench `latency` run, `cab3391`; `make latency` on runs B5 and P7 |
| `latency_spread_cycles` over the four banks | 0 | 0; 0 with the final netlists | bench `latency` run, `cab3391`; `make latency` on runs B5 and P7 |
| setup slack at SS, 909 ps, 5% OCV, extracted, bank | 0 ps or better | -95 ps (64 endpoints, TNS -1,212 ps), write ports into the SRAMs | run B5, signoff |
| hold slack at FF, bank | 0 ps or better | -17.9 ps (7 endpoints, scan hops into the sequencer) | run B5, signoff |
| setup at SS and hold at FF, probe | 0 ps or better | met: setup +3.6 ps, hold +11.5 ps (-79 ps setup in run P6) | run P7, signoff |
| setup at SS and hold at FF, top (partitions by their views) | 0 ps or better | setup -166 ps (1,055 endpoints, TNS -48,010 ps), clock-gate enables and the write bus; output setup -84 ps; hold -203 ps (1,708 endpoints), scan hops | run T13, signoff |
| flat timing across the levels (func) | 0 ps or better | setup -224.6 ps at SS (3,597 endpoints), write bus into `u_bank3`'s SRAMs; hold -202.9 ps at FF (2,360 endpoints) | run T13, `scripts/flat_timing.py` |
| clock arrival spread at the top, 90% of sinks at SS (estimate) | | 22 ps (907 to 930 ps) | run T10 (tree stage) |
| port skew at port registers (5% of the period) | at most 45.5 ps | bank 61 ps (7 of 696 registers); probe met; top 96 ps at SS, 156 ps at FF (7 of 6,889, `u_scheduler.rst_q`); across the levels 4,477 of 12,742 register pairs over, worst 234.6 ps | runs B5, P7, T13, signoff and `scripts/flat_timing.py` |
| static IR drop | bank and probe 1%, top 2% | bank met (1.74% in run B4); probe met; top 14.09% (VDD, at `u_bank2`) and 9.74% (VSS) | runs B5, P7, T13, signoff |
| DRC and LVS | clean | bank clean; probe clean (4 router spacing markers at stacked macros in run P6); top DRC (479 of 2,392 windows, as signoff samples a large die) and LVS clean | runs B5, P7, T13, signoff |
| utilization of each partition | 56% | bank 56.6%, probe 59.2% | runs B4, P6, `scripts/check_floorplan.py` |
| plain channels between partitions | at most 10 um | 5.1 and 5.6 um | doc/floorplan.rst |
| SLVT share | at most 25% | bank 0.1%, probe 0.1%, top 1.9% (routed) | runs B4, P6, T13, `scripts/vt_share.py` |
| mutants caught (bars 26 of 30 and 14 of 20) | | top 29/30 and 18/20, probe 28/30 and 19/20, bank 30/30 and 19/20 | runs/04_function_signoff.rst, runs/06_probe_mutants.rst |
| line and branch coverage | at least 90% | top 99.2% and 99.5%, probe 99.5% and 99.4%, bank 100% and 100% | runs/04_function_signoff.rst |
| cells (estimates) | bank 20,000, probe 20,000, top 14,000 | bank 8,132, probe 30,748, top 32,184 synthesized | runs/01_first_synthesis.rst |
| global route overflow at the top | 0 | 0 | run T10 |
| detailed routing markers at the top | 0 | 0 after eight passes | run T13 |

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
  `make` builds every level, the partitions first, since the top reads their routed views. The top's detailed
  route peaks at about 18 GB and its `signoff` run's main process at about 20 GB (run T13): run them alone.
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
| `designs/` | each level's design description, written by `scripts/make_designs.py` |
| `doc/` | specification, interface, port budgets, floorplan, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Open items and known weaknesses

Only the probe is signed off (run P7). `make signoff` ran once on the layouts of runs B4, P6 and T13 (commit
`342ab4d`): every stage was up to date by content, so it rebuilt nothing, and it ran the full `signoff run` at
each level, every check of each in one run, and the project's own checks (runs/10_make_signoff.rst). There the
three levels ended in OPEN, every failed item on `signoff/pending` with its figure, and the top's figures went
into `runs/signoff.csv`. The partitions were then run again as B5 (OPEN) and P7 (PASS), each with a full
`signoff run` of its own (runs/11_partition_trials.rst). No layout has yet been built by `make signoff` from an
empty build folder (about eight hours on this machine).

- **Top timing (run T13):** the top is routed with no marker, DRC and LVS are clean, but it misses setup by
  166 ps at SS (1,055 endpoints) and hold by 203 ps at FF (1,708), and flat timing across the levels reads setup
  -224.6 ps and hold -202.9 ps. Three causes, each read from the paths:
  - the top's tree clocks its clock gates about 300 ps before the registers that feed their enables (the
    worst gate at 664 ps against its launching register at 981 ps at SS: the gated branch behind a gate takes
    that delay), so an enable has about 600 ps where a register-to-register path has 909, and the request
    queue's read selects reach the gates through six logic levels;
  - the write bus into the east banks (`u_bank3`) is too long for the bus's budget, on top of the bank's own
    -85 ps at its write-data inputs;
  - the tree is balanced at SS, and the branches with long wire segments (the NW corner's command registers)
    fall about 200 ps behind the others at FF, so scan hops into them miss hold. The top leaves its ECO out at
    this pass, and hold repair at the top's global route did not finish.
  The top's cells also crowd both ends of the band (runs/08_top_first_route.rst, runs T11 and T12).
- **Top IR drop:** 14.09% on VDD (98.6 mV at `u_bank2`) and 9.74% on VSS against 2%. Traced with
  `scripts/ir_experiment.py`, an experiment (not a check) on the T13 database that lets one partition alone draw
  its power: `u_bank2` at 67 mW drops 87.5 mV as built. Two causes, each shown by a variant:
  - the analysis feeds an instance through one node on each of its pin shapes, and the partitions' abstracts give
    each M6 strap as one pin shape across the partition, so the bank's current enters the top's grid along one
    column; with the bank's VDD pins taken in 10.8 um segments, as its own M5 straps draw the current along them,
    the drop is 36.9 mV;
  - the bumps stand a quarter pitch off the M8 straps, so their current runs along the M9 straps to the
    crossings; with the bumps on the M8 and M9 crossings as well, the drop is 6.4 mV (0.9%).
  Halving one layer's resistance (M7, M8, M9, V7) in the segmented case moved the drop by 3.9, 4.5, 11.7 and
  0.1 mV. The flow now puts the bumps on the crossings, with each net's M8 and M9 straps half a pitch from the
  other's so that VDD and VSS bumps stay apart, and writes the partitions' supply pins in pieces; on the grid
  stage of the T13 floorplan every partition at its own power then reads at most 6.9 mV (0.99%), but the top has
  not been placed, routed or signed off with them yet (runs/10_make_signoff.rst).
- **Top clock slew and ports:** 129 clock pins over the 320 ps slew limit at SS (the worst 497 ps), behind BUFx6f
  repeaters that drive 60 fF of the register tree's wire; 540 ports meet logic with no buffer, since the top's
  global-route stage removes the buffer chains from ports into the partitions' pins (they overflowed the first
  global route) and puts no single buffer back at the port; port skew 96 ps at SS and 156 ps at FF on
  `u_scheduler.rst_q`.
- **RTL against the top's netlist (signoff's rtl check):** 144 of 11,884 registers and 25 partition inputs are
  paired with the wrong RTL bits, because synthesis widened the request queue's 32 entries into memory words of
  16 entries and merged equal registers (the units' reset copies, command tag bits that copy list bits), so the
  names no longer follow the RTL. The final netlist equals the synthesized one (equiv) and passes gatesim.
  `memory -nowiden` ahead of synthesis gives names that follow the RTL (tried on the request queue alone); it
  changes the top's netlist, so it waits for the next top synthesis.
- **Memory of the machine:** the top's detailed route peaks at 17.5 GB and its signoff run's main process at
  about 25 GB, with Yosys proofs of 12 to 17 GB beside it early in the run; on the machine's 47 GB the
  out-of-memory killer ended the route twice and the sign-off run once when other jobs ran beside them, and in
  the run of runs/10_make_signoff.rst it ended one Yosys process of the mutants check (the check then passed, 2 of
  2 items) when a bank route had been started beside it. Run the top's route and sign-off alone.
- **Platform wire settings:** reading the SDC sources the platform's wire settings again, whose clock wire
  (51 ohm/um) is three times the M5 that the trees run on. Since run B5 every read sets M5 again; the top's
  layout (run T13) predates that in its shared stages, and its tree stage already did so.
- **Write-data inputs of the bank:** the write-data ports drive the SRAM data inputs directly, and the hold
  buffers that the SRAMs' 50 ps hold at FF needs push those paths past the bank's share of the period at SS
  (-85 ps in B4, -95 ps in B5). The same bus misses at the top. A register in the bank, SRAM clock branches that
  drift with the registers' between corners, or a new budget split is needed.
- **IR drop of the bank:** met in run B5, whose M5 straps are on a 2.7 um pitch; in B4 (5.4 um) the SRAMs' leaf
  clock buffer in one of the four 5.94 um channels between the macro columns dropped 1.74%, 4.6 um along the rails
  from the channel's one strap.
- **Bank after run B5:** setup -95 ps over 64 endpoints (TNS -1,212 ps, against -85 ps over 185 and -3,564 ps in
  B4), all from the write ports into the SRAMs: the SRAM branches' delay buffers put the SRAM clock before the
  registers' mean at SS and after it at FF, so these paths need hold buffers at FF and lose setup at SS. Hold
  -17.9 ps at FF on 7 scan hops into the sequencer, new in B5: the repair after the tree, now on the M5 clock
  wire, inserted 96 hold buffers against 400 in B4 and left them short. Port skew 61 ps on the same 7 registers
  (runs/11_partition_trials.rst).
- **Probe:** signed off in run P7 (SIGNOFF PASS, 27 checks passed) with its stacked macros a row apart, the
  clock wire set after each SDC read and slew margin at global route, and no ECO (`ECO := 0`, which it did not
  need); its setup margin is 3.6 ps. Its utilization is 59.2% against 56% within 3 points (the project's
  floorplan check fails on it). The outlines for 56% are in runs/07_first_full_pass.rst.
- **Clock trees:** the tree builder's latency balancing is judged on estimates that put gated branches up to
  180 ps late against the extraction; the ECO trims from extracted arrivals, and the bank still has 7 port
  registers 62 ps early. The SRAM clock pins stay on the builder's macro tree (the register-tree placement that
  was asked for failed in run B0, see doc/floorplan.rst).
- **ECO repair:** `repair_timing` made no edit on extracted parasitics in the ECO, so the ECO only trims the
  tree; the last hold misses were met in the bank by the repair before routing.
- **Flow's own timing against signoff's:** on the bank's write-data paths the flow's final report reads +75 ps
  where signoff reads -85 ps at SS (B4), and +71.8 ps against -95.3 ps in B5; the cause is not found yet.
- **Random start state:** gatesim failed every run at time zero on RTL assertions judged before reset reached
  them. The bench now holds the design's assertions off (`$assertoff`) until every unit has been in reset for 20
  cycles, and gatesim passes at the bank and the probe on their synthesized and final netlists of runs B4 and P6 (every run, from
  three random starts and from all ones). The RTL is unchanged: a guard register in the RTL would have changed the
  bank's synthesized cell mix.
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
- **Mutant survivors,** each with the reason no short run can show it. All are reasoned, none proved:
  - `ivf_slot_tracker.sv:63`, slot 3's full flag inverted while its terms are written: the probe hands results over
    only after all 16 term beats of a slot, so no request of that slot exists then, and the scheduler's slot-full
    check is a redundant guard under the probe's ordering.
  - `ivf_request_queue.sv:54`, one entry's write enable stuck on: results enter in whole hand-overs of 16 from a
    reset pointer, so only entries 0 and 16 can stand under a full queue (the run that fills the queue catches the
    same fault there), and any other entry is written only while it is empty. Equivalent at the ports.
  - `ivf_command_station.sv:41`, the station's data enable stuck on: the bank reads the command fields only with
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
  - At the bank's level, `ivf_bank.sv:185`, the reset qualifier of `out_valid` stuck off: the valid flag behind it
    is high at most in the first cycle of a reset, and the bank and its stream station take their reset from the
    same stage of the reset tree, so the station is in reset then. Its valid flag clears, and its data registers
    are reloaded with the next beat before they are used. Equivalent at the ports, where the bank is tested.
  - At the probe's level (28 of 30 and 19 of 20, runs/06_probe_mutants.rst): `ivf_probe.sv:273`
    (`~term_finished[term_sel]` stuck at 1) and `ivf_probe_dot.sv:100` (`operand_valid` stuck at 1) are
    equivalent. `ivf_probe_terms.sv:241` (part of the term unit's busy flag) is not: it moves every term write
    three cycles later, which changes the stream at the ports, but the specification gives the start of the term
    phase by dot word and no cycle count from a port, so the bench has no figure to hold it to.
- **Coverage points left:** the `default` arm of the AHB slave's state machine, the low clamp of the coarse distance
  (unreachable, since the norm is unsigned and `d` never falls below -2^22) and one line of the query intake.
- **Architecture changes made in the RTL** without a design review of their own: `read_done` follows the last word
  into the read data registers, the bank's extra freeze follows any write in a frozen cycle, the port stage is a
  ring with one-hot read selects, the probe hands the counters its handshake events, and the AHB crossing takes a
  request only after seeing it low since its own reset.
- **Sizes:** the bank is 8,132 cells against its planned 20,000 and the probe 30,748 against 20,000; the probe's
  core was widened to 94 um and the die to 513 x 450 um (doc/floorplan.rst).
- **Hand-off views:** `make handoff` has been run on the layouts of runs B5, P7 and T13 (runs/15_handoff.rst), not
  yet inside `make signoff`. The kit's extraction rules hold one corner, so the SPEF of SS, TT and FF carry the same
  wire RC. The top's timing views were written with the partitions' views of B5 and P7, while T13 was routed against
  B4 and P6, and the partitions' outlines at this commit differ from those of B5 and P7.
- **Macro timing views** are typical only, so every timing figure that involves an SRAM is an estimate with a 10%
  derate.
