#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
SKEW_SHARE = 0.05  # of the clk period, the port-register window of the specification

# Record name and field count of each line that a session writes.
RECORDS = {"session": 2, "library": 1, "netlist": 1, "parasitics": 2, "annotation": 3, "unannotated": 1,
           "constraints": 1,
           "registers": 2, "unclocked": 1, "period": 1, "setup": 3, "hold": 3, "path": 4, "interface": 7, "end": 0}


class Unreadable(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def parse_result(path):
    """The records of a session's result file; any line out of form is an error."""
    if not path.exists():
        raise Unreadable(f"{path} was not written")
    result = {"parasitics": [], "unannotated": [], "unclocked": [], "path": [], "interface": [], "end": False}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        name, values = fields[0], fields[1:]
        if RECORDS.get(name) != len(values):
            raise Unreadable(f"line {count} of {path} not understood: {line!r}")
        try:
            if name in ("annotation", "registers"):
                result[name] = [int(value) for value in values]
            elif name in ("setup", "hold"):
                result[name] = (number(values[0]), number(values[1]), int(values[2]))
            elif name == "period":
                result[name] = float(values[0])
            elif name == "path":
                result[name].append((values[0], number(values[1]), values[2], values[3]))
            elif name == "interface":
                result[name].append((*values[:4], number(values[4]), values[5], values[6]))
            elif name in ("parasitics", "unannotated", "unclocked"):
                result[name].append(values)
            elif name == "end":
                result["end"] = True
            else:
                result[name] = values
        except ValueError:
            raise Unreadable(f"line {count} of {path} not understood: {line!r}") from None
    if not result["end"]:
        raise Unreadable(f"{path} ends early, so the session stopped")
    return result


def parse_skew(path):
    """{(launch, capture): (launch level, capture level, launch arrival, capture arrival)}."""
    if not path.exists():
        raise Unreadable(f"{path} was not written")
    pairs = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} ends early, so the session stopped")
    for count, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if len(fields) != 8 or fields[0] != "pair":
                raise ValueError
            pairs[(fields[3], fields[4])] = (fields[1], fields[2], float(fields[5]), float(fields[6]))
        except ValueError:
            raise Unreadable(f"line {count} of {path} not understood: {line!r}") from None
    return pairs


def run_session(mode, corner, out, timeout):
    folder = out / f"{mode}_{corner}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    env = dict(os.environ, MODE=mode, CORNER=corner, CHECK_DIR=str(folder))
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], stdout=log,
                                    stderr=subprocess.STDOUT, env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {timeout} s"
        except OSError as error:
            status = str(error)
    return mode, corner, status


def inputs(top, partitions, modes):
    build = Path(os.environ.get("BUILD_DIR", "build"))
    constraints = Path(os.environ.get("CONSTRAINTS_DIR", "constraints"))
    files = [build / level / f"6_final.{kind}" for level in [top] + partitions for kind in ("v", "spef")]
    files += [constraints / f"{top}_{mode}.sdc" for mode in modes]
    return [str(path) for path in files if not path.is_file()]


def main():
    parser = argparse.ArgumentParser(description="Flat timing and port skew across the levels.")
    parser.add_argument("--top", default=os.environ.get("TOP", "ivf_engine"))
    parser.add_argument("--partitions", nargs="+", default=os.environ.get("PARTITIONS", "ivf_bank ivf_probe").split())
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--out", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.environ.update(TOP=args.top, PARTITIONS=" ".join(args.partitions))
    args.out.mkdir(parents=True, exist_ok=True)

    verdicts = []
    summary = [f"Flat timing of {args.top} with {', '.join(args.partitions)}", ""]

    def verdict(ok, name, message):
        verdicts.append(f"{'PASS' if ok else 'FAIL'}  {name}: {message}")

    # INPUTS
    missing = inputs(args.top, args.partitions, args.modes)
    verdict(not missing, "inputs", f"missing {', '.join(missing)}" if missing else "netlists, SPEF and SDC found")

    # SESSIONS
    results = {}
    if not missing:
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = list(pool.map(lambda key: run_session(*key, args.out, args.timeout), sessions))
        for mode, corner, status in runs:
            name = f"{mode}_{corner}"
            log = args.out / name / "session.log"
            try:
                if status != 0:
                    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
                    raise Unreadable(f"sta exited with {status}" + (f", {errors[-1]}" if errors else ""))
                results[(mode, corner)] = parse_result(args.out / name / "result.txt")
                if mode == "func":
                    results[(mode, corner)]["skew"] = parse_skew(args.out / name / "port_skew.txt")
            except Unreadable as error:
                results.pop((mode, corner), None)
                verdict(False, f"session {name}", f"{error} (log {log})")

    # SLACK TABLE
    summary += ["| mode | corner | setup WNS | setup TNS | setup fails | hold WNS | hold TNS | hold fails |"
                " unannotated | unclocked |", "|" + "---|" * 10]
    for (mode, corner), result in sorted(results.items()):
        setup, hold = result["setup"], result["hold"]
        cells = [mode, corner, *setup, *hold, sum(result["annotation"][:2]), result["registers"][1]]
        summary.append("| " + " | ".join("none" if cell is None else str(cell) for cell in cells) + " |")
        unannotated, partial, dangling = result["annotation"]
        names = ", ".join(name for (name,) in result["unannotated"][:3])
        verdict(unannotated == 0 and partial == 0, f"annotation {mode} {corner}",
                f"{unannotated} unannotated" + (f" ({names})" if names else "")
                + f" and {partial} partially annotated drivers, from {len(result['parasitics'])} SPEF reads, "
                f"{dangling} drivers without a load")
        registers, unclocked = result["registers"]
        names = ", ".join(pin for (pin,) in result["unclocked"][:3])
        verdict(registers > 0 and unclocked == 0, f"clocks {mode} {corner}",
                f"{unclocked} of {registers} register clock pins without a clock" + (f" ({names})" if names else ""))
        for check, (wns, tns, fails) in (("setup", setup), ("hold", hold)):
            verdict(wns is not None and wns >= 0, f"{check} {mode} {corner}",
                    f"WNS {wns} ps, TNS {tns} ps, {fails} failing endpoints" if wns is not None
                    else "no timed path")
    summary += ["", "Worst paths (slack in ps):", ""]
    for (mode, corner), result in sorted(results.items()):
        for check, slack, start, end in result["path"]:
            summary.append(f"  {mode} {corner} {check} {slack} {start} -> {end}")

    # MARGINS BY INTERFACE
    # Setup is read at the slow corner and hold at the fast one, each the worst over the instances of the level.
    checks = [(mode, check, corner) for mode in args.modes for check, corner in (("setup", "ss"), ("hold", "ff"))
              if (mode, corner) in results]
    margins = {}
    for mode, check, corner in checks:
        for instance, level, name, side, slack, start, end in results[(mode, corner)]["interface"]:
            if side != check:
                continue
            key = (level, name)
            entry = margins.setdefault(key, {})
            best = entry.get((mode, check))
            if best is None or (slack is not None and (best[0] is None or slack < best[0])):
                entry[(mode, check)] = (slack, instance, start, end)
    if margins:
        header = [f"{mode} {check} {corner}" for mode, check, corner in checks]
        margin_table = ["| level | interface | " + " | ".join(header) + " |", "|" + "---|" * (2 + len(checks))]
        details = []
        for (level, name), entry in margins.items():
            cells = [level, name]
            for mode, check, corner in checks:
                slack, instance, start, end = entry.get((mode, check), (None, "", "", ""))
                cells.append("none" if slack is None else f"{slack:.1f} ({instance})")
                if slack is not None:
                    details.append(f"  {level} {name} {mode} {check} {corner} {slack:.1f} {start} -> {end}")
            margin_table.append("| " + " | ".join(cells) + " |")
        text = ["Worst slack in ps through each partition interface, worst instance in parentheses", ""] + margin_table
        text += ["", "Worst path of each:", ""] + details
        (args.out / "interfaces.txt").write_text("\n".join(text) + "\n")
        summary += ["", "Margins by partition interface (ps, worst instance):", ""] + margin_table

    # PORT SKEW
    skews = {corner: results[("func", corner)]["skew"] for corner in args.corners if ("func", corner) in results}
    if "func" in args.modes and skews:
        period = min(results[("func", corner)]["period"] for corner in skews)
        limit = SKEW_SHARE * period
        pairs = sorted(set().union(*skews.values()))
        rows = []
        for pair in pairs:
            levels = next(skews[corner][pair][:2] for corner in skews if pair in skews[corner])
            figures = []
            for corner in skews:
                if pair in skews[corner]:
                    launch, capture = skews[corner][pair][2:]
                    figures.append((launch, capture, capture - launch))
                else:
                    figures.append(None)
            worst = max(abs(figure[2]) for figure in figures if figure)
            rows.append((worst, levels, pair, figures))
        rows.sort(key=lambda row: (-row[0], row[2]))
        table = ["| launch level | capture level | launch register | capture register | "
                 + " | ".join(f"{corner} launch | {corner} capture | {corner} skew" for corner in skews) + " |",
                 "|" + "---|" * (4 + 3 * len(skews))]
        for worst, levels, pair, figures in rows:
            cells = [*levels, *pair]
            for figure in figures:
                cells += [f"{value:.1f}" for value in figure] if figure else ["none"] * 3
            table.append("| " + " | ".join(cells) + " |")
        means = ["| level | " + " | ".join(f"{corner} mean arrival" for corner in skews) + " | port registers |",
                 "|" + "---|" * (len(skews) + 2)]
        for level in sorted({level for row in rows for level in row[1]}):
            cells = [level]
            count = 0
            for corner in skews:
                arrivals = {}
                for (launch, capture), entry in skews[corner].items():
                    launch_level, capture_level, launch_time, capture_time = entry
                    if launch_level == level:
                        arrivals[launch] = launch_time
                    if capture_level == level:
                        arrivals[capture] = capture_time
                cells.append(f"{sum(arrivals.values()) / len(arrivals):.1f}" if arrivals else "none")
                count = max(count, len(arrivals))
            cells.append(str(count))
            means.append("| " + " | ".join(cells) + " |")
        (args.out / "port_skew.txt").write_text(
            f"Clock arrival in ps at the registers of every path across a partition edge, skew = capture - launch, "
            f"limit {limit:.1f} ps\n\n" + "\n".join(table) + "\n\nMean arrival at each level's port registers\n\n"
            + "\n".join(means) + "\n")
        over = [row for row in rows if row[0] > limit]
        summary += ["", f"Port skew, {len(rows)} register pairs across partition edges (limit {limit:.1f} ps):", ""]
        summary += [table[0], table[1]] + table[2:12]
        summary += ["", "Mean clock arrival at the port registers:", ""] + means
        worst = f"worst {rows[0][0]:.1f} ps, {rows[0][2][0]} -> {rows[0][2][1]}" if rows else "no pair found"
        partial = [row for row in rows if None in row[3]]
        verdict(bool(rows) and not over and not partial and len(skews) == len(args.corners), "port_skew",
                f"{len(over)} of {len(rows)} pairs over {limit:.1f} ps at {', '.join(skews)}, {worst}"
                + (f", {len(partial)} pairs not found at every corner" if partial else ""))

    passed = sum(line.startswith("PASS") for line in verdicts)
    failed = len(verdicts) - passed
    closing = f"{passed} passed, {failed} failed"
    summary += [""] + verdicts + [closing]
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(verdicts))
    print(closing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
