#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SLVT_LIMIT = 0.25
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(\w+)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "parameter"}


class CheckError(Exception):
    pass


def stage_order(path):
    numbers = [int(part) for part in re.findall(r"(?:^|_)(\d+)(?=_)", path.stem + "_")]
    return numbers + [99] * (2 - len(numbers))


def level_netlist(root, level, work):
    """The netlist of the level's most advanced database, else its synthesized netlist."""
    build = root / "build" / level
    databases = sorted(build.glob("[0-9]_*.odb"), key=stage_order)
    if databases:
        database = databases[-1]
        netlist = work / f"{database.stem}.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=600)
        (work / "write_netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not netlist.is_file():
            raise CheckError(f"openroad could not write a netlist from {database}")
        return netlist, database
    synthesized = build / "1_synth.v"
    if not synthesized.is_file():
        raise CheckError(f"no database and no 1_synth.v in {build}")
    return synthesized, synthesized


def known_macros(root):
    names = set()
    for design in (root / "designs").glob("*.json"):
        names.update(json.loads(design.read_text()).get("macros") or [])
    return names


def module_cells(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\(.*?\)\s*;",
                           flags=re.S)
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\(.*?\);(.*?)\bendmodule\b", text,
                                 flags=re.S):
        cells = Counter(cell for cell, _ in statement.findall(body) if cell not in KEYWORDS)
        modules[name] = cells
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def flat_count(modules, top):
    total = Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for inner, inner_count in flat_count(modules, cell).items():
                total[inner] += count * inner_count
        else:
            total[cell] += count
    return total


def main():
    parser = argparse.ArgumentParser(description="Share of cells by threshold flavour in a netlist")
    parser.add_argument("netlist_or_level", help="a Verilog netlist, or a level whose build folder is read")
    parser.add_argument("--root", type=Path, default=ROOT, help="project root to read")
    parser.add_argument("--work", type=Path, help="folder for a netlist written from a database")
    args = parser.parse_args()
    root = args.root.resolve()
    passed = failed = 0

    try:
        given = Path(args.netlist_or_level)
        if given.suffix == ".v" or given.is_file():
            if not given.is_file():
                raise CheckError(f"{given} is missing")
            netlist, source = given, given
        else:
            work = (args.work or root / "build" / "checks" / "vt_share" / args.netlist_or_level).absolute()
            work.mkdir(parents=True, exist_ok=True)
            netlist, source = level_netlist(root, args.netlist_or_level, work)
        modules = module_cells(netlist)
        tops = set(modules) - {cell for cells in modules.values() for cell in cells}
        if len(tops) != 1:
            raise CheckError(f"{netlist} has {len(tops)} top modules, expected one")
        cells = flat_count(modules, tops.pop())
        macros = known_macros(root)
        flavours = Counter()
        excluded = Counter()
        for cell, count in sorted(cells.items()):
            kit = KIT_CELL.fullmatch(cell)
            if PHYSICAL_ONLY.fullmatch(cell) or (not kit and cell in macros):
                excluded[cell] += count
            elif kit and kit.group(1) in FLAVOURS:
                flavours[FLAVOURS[kit.group(1)]] += count
            else:
                raise CheckError(f"cell {cell} is neither a kit cell of a known flavour nor a macro")
    except (OSError, ValueError, CheckError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  netlist: {error}")
        print("0 passed, 1 failed")
        return 1

    counted = sum(flavours.values())
    print(f"note: {netlist} (from {source}), {counted} standard cells counted")
    if excluded:
        print("note: macros, partitions and tap, fill or decap cells not counted: " + ", ".join(f"{cell} {count}" for cell, count in sorted(excluded.items())))
    for flavour in FLAVOURS.values():
        share = flavours[flavour] / counted if counted else 0.0
        print(f"{flavour:<5} {flavours[flavour]:>8} {100 * share:6.1f}%")

    if counted == 0:
        print("FAIL  slvt_share: no standard cells counted")
        failed += 1
    else:
        share = flavours["SLVT"] / counted
        ok = share <= SLVT_LIMIT
        print(f"{'PASS' if ok else 'FAIL'}  slvt_share: {100 * share:.1f}% of {counted} cells are SLVT, "
              f"limit {100 * SLVT_LIMIT:.0f}%")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
