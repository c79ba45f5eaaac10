#!/usr/bin/env python3
"""Writes designs/LEVEL.json for the three levels from the modules that each level's top instantiates."""
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"}
KIT_CELL = re.compile(r"_ASAP7_75t_")

BENCH_RUNS = [
    "+test=workload +case=workload +seed=1",
    "+test=latency +case=latency +seed=2",
    "+test=backpressure +case=workload +seed=3",
    "+test=onebank +case=onebank +seed=4",
    "+test=arbitration +case=small +seed=5",
    "+test=saturation +case=saturation +seed=6",
    "+test=emptyport +case=small +seed=7",
    "+test=termstall +case=onebank +seed=8",
    "+test=ahb +case=small +seed=9",
    "+test=reset_core +case=small +seed=10",
    "+test=reset_fabric +case=small +seed=11",
    "+test=reset_both +case=small +seed=12",
]

LEVELS = {
    "ivf_engine": {"clocks": [("clk", 0.909), ("hclk", 2.5)], "reset": ("rst_n", "low", False),
                   "more_resets": [("hresetn", "low", False)], "instance": None},
    "ivf_probe": {"clocks": [("clk", 0.909)], "reset": ("rst", "high", True), "more_resets": [],
                  "instance": "dut.u_probe"},
    "ivf_bank": {"clocks": [("clk", 0.909)], "reset": ("rst", "high", True), "more_resets": [],
                 "instance": "dut.u_bank0"},
}


def module_files():
    files = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            files[name] = path
    return files


def used_modules(top, files):
    seen, order, waiting = set(), [], [top]
    while waiting:
        name = waiting.pop(0)
        if name in seen:
            continue
        seen.add(name)
        order.append(name)
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", files[name].read_text()), flags=re.S)
        for child in files:
            if child != name and re.search(rf"^\s*{child}\s*(#|\w+\s*\()", text, re.M):
                waiting.append(child)
    return order


def macros_of(modules, files):
    text = "\n".join(files[name].read_text() for name in modules)
    return sorted(name for name in MACROS if re.search(rf"\b{name}\b", text))


def design(level, files):
    setting = LEVELS[level]
    modules = used_modules(level, files)
    own = sorted({files[name].relative_to(ROOT).as_posix() for name in modules})
    everything = used_modules("ivf_engine", files)
    rest = sorted({files[name].relative_to(ROOT).as_posix() for name in everything} - set(own))
    bench_files = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "tb").glob("ivf_*.sv"))
    bench_files.sort(key=lambda path: (not path.endswith("_pkg.sv"), path != "tb/ivf_engine_tb.sv", path))
    bench = {"top": "ivf_engine_tb", "files": rest + bench_files, "inc": [], "data": ["tests/cases"],
             "seconds": 40, "plusargs": BENCH_RUNS}
    if setting["instance"]:
        bench["instance"] = setting["instance"]
    reset_port, active, sync = setting["reset"]
    return {
        "top": level,
        "files": own,
        "inc": [],
        "clocks": [{"port": port, "period_ns": period, "target_ns": period} for port, period in setting["clocks"]],
        "reset": {"port": reset_port, "active": active, "sync": sync},
        "more_resets": [{"port": port, "active": active, "sync": sync} for port, active, sync in setting["more_resets"]],
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/ivf_model.py",
        "macros": macros_of(modules, files) + (["ivf_bank", "ivf_probe"] if level == "ivf_engine" else []),
        "platform": "asap7",
        "flow": {"config": "flow/" + level + "/config.mk", "sdc": ["constraints/" + level + ".sdc"]},
        "goal": {"figure": "bench_query_cycles", "claimed": None} if level == "ivf_engine" else None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    files = module_files()
    for level in LEVELS:
        if level not in files:
            sys.exit(f"make_designs: no module {level} in rtl/")
        target = ROOT / "designs" / f"{level}.json"
        target.parent.mkdir(exist_ok=True)
        target.write_text(json.dumps(design(level, files), indent=2) + "\n")
        print(f"wrote {target.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
