#!/usr/bin/env python3
import argparse
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, read_netlist, write_models  # noqa: E402

TOP = "ivf_engine"
BENCH_TOP = "ivf_latency_tb"
BENCH_FILES = ["tb/ivf_tb_pkg.sv", "tb/ivf_tb_ahb.sv", "tb/latency/ivf_latency_tb.sv"]
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
COMPILE_TIME_OUT_S = 600
RUN_TIME_OUT_S = 1200
PAIRS = 16


def top_rtl_files(root):
    """The top's RTL as its flow lists it, read from the level's config.mk by make itself."""
    config = root / "flow" / TOP / "config.mk"
    if not config.is_file():
        raise CheckError(f"{config} is missing")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(root), "-f", str(config),
                             "--eval", "latency_rtl_files: ; @echo $(RTL_FILES)", "latency_rtl_files"],
                            capture_output=True, text=True, timeout=60)
    files = [root / name for name in result.stdout.split()]
    if result.returncode != 0 or not files:
        raise CheckError(f"make could not list RTL_FILES from {config}: {result.stderr.strip()}")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"RTL files missing: {', '.join(missing)}")
    return files


def partition_cells(netlist, module):
    if not netlist.is_file():
        raise CheckError(f"{netlist} is missing")
    found, _, instances = read_netlist(netlist)
    if found != module:
        raise CheckError(f"{netlist} holds module {found}, not {module}")
    cells = {cell for cell, _ in instances.values()}
    connected = {cell for cell, connections in instances.values() if connections}
    return cells, cells - connected


def main():
    parser = argparse.ArgumentParser(description="Latency from list request to first table beat, on the top's RTL "
                                                 "with the partitions' netlists")
    parser.add_argument("--bank", type=Path, default=ROOT / "build" / "ivf_bank" / "6_final.v",
                        help="netlist of ivf_bank, placed as u_bank0 to u_bank3")
    parser.add_argument("--probe", type=Path, default=ROOT / "build" / "ivf_probe" / "6_final.v",
                        help="netlist of ivf_probe")
    parser.add_argument("--root", type=Path, default=ROOT, help="project root whose RTL, bench and case are read")
    parser.add_argument("--case", default="everyport", help="case folder under tests/cases")
    parser.add_argument("--work", type=Path, help="folder for models, image and logs")
    args = parser.parse_args()
    root = args.root.resolve()
    work = (args.work or ROOT / "build" / "checks" / "latency").absolute()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # INPUTS
    try:
        bank = args.bank.absolute()
        probe = args.probe.absolute()
        rtl = top_rtl_files(root)
        bench = [root / name for name in BENCH_FILES]
        missing = [str(path) for path in bench if not path.is_file()]
        case = root / "tests" / "cases" / args.case
        if not (case / "meta.hex").is_file():
            missing.append(str(case / "meta.hex"))
        if missing:
            raise CheckError(f"missing: {', '.join(missing)}")
        bank_cells, bank_physical = partition_cells(bank, "ivf_bank")
        probe_cells, probe_physical = partition_cells(probe, "ivf_probe")
        rtl_cells = {match for path in rtl for match in KIT_CELL.findall(path.read_text())}
        cells = bank_cells | probe_cells | rtl_cells
        models = write_models(cells, (bank_physical | probe_physical) - rtl_cells, root, work / "cells.v")
    except (OSError, CheckError, subprocess.TimeoutExpired) as error:
        print(f"FAIL latency: {error}")
        return 1
    print(f"note: {bank} as u_bank0 to u_bank3, {probe} as u_probe, {len(rtl)} RTL files, "
          f"{len(cells)} cell models from the kit's Liberty")

    # BUILD AND RUN
    # Icarus 13 returns 0 from the first $onehot0 call at each place, so the design's assertions are left out
    # here. The bench runs them under signoff.
    image = work / "latency.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", BENCH_TOP,
               *map(str, bench), *map(str, rtl), str(bank), str(probe), *map(str, models)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_TIME_OUT_S, cwd=root)
        (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0 or not image.is_file():
            errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
            print(f"FAIL latency: iverilog failed: {'; '.join(errors[:3]) or compiled.returncode}")
            return 1
        built = time.monotonic()
        simulated = subprocess.run(["vvp", "-n", str(image), f"+case={args.case}"], capture_output=True, text=True,
                                   timeout=RUN_TIME_OUT_S, cwd=root)
        (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    except subprocess.TimeoutExpired as error:
        print(f"FAIL latency: time-out after {error.timeout} s: {' '.join(error.cmd[:2])}")
        return 1
    except OSError as error:
        print(f"FAIL latency: Icarus did not run: {error}")
        return 1
    finished = time.monotonic()

    # RESULTS
    log = simulated.stdout.splitlines()
    for line in log:
        if line.startswith(("LATENCY", "FARTHEST", "FIGURE", "RESULT", "ERROR")):
            print(line)
    pairs = [line for line in log if re.fullmatch(r"LATENCY bank \d port \d list \d+: \d+ cycles", line)]
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024
    print(f"note: compile {built - started:.0f} s, simulation {finished - built:.0f} s, "
          f"peak memory {peak} MB; log {work}/simulation.log")
    if simulated.returncode != 0 or "LATENCY PASS" not in log or any("FAIL" in line for line in log):
        print(f"FAIL latency: the bench failed (exit {simulated.returncode}), see {work}/simulation.log")
        return 1
    if len(pairs) != PAIRS:
        print(f"FAIL latency: {len(pairs)} bank and port pairs measured, expected {PAIRS}")
        return 1
    print(f"PASS latency: {PAIRS} bank and port pairs within the limit and equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
