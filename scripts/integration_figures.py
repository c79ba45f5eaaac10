#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import tomllib
except ModuleNotFoundError:
    import tomli as tomllib

LEVELS = ("ivf_engine", "ivf_bank", "ivf_probe")
CORNERS = ("ss", "tt", "ff")


def read_lef(path, level):
    """Outline, signal pins {name: (direction, [(layer, rect)])}, supply pins and obstructions of a level's LEF."""
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    in_macro = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == level
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions[layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] == level:
            break
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        sys.exit(f"error: {path} has no SIZE for {level}")
    return size, pins, obstructions


def side(rect, size):
    """The outline edge that a pin shape touches."""
    x0, y0, x1, y1 = rect
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.01 else "inside"


def insertion(lib_path, clock):
    """(min, max) clock-tree path of a clock pin in a timing model, rise and fall together, in ps."""
    text = lib_path.read_text()
    start = re.search(rf'pin\("{re.escape(clock)}"\)\s*{{', text)
    if not start:
        return None
    block = text[start.end():]
    end = re.search(r'\n    pin\(|\n    bus\(', block)
    block = block[:end.start()] if end else block
    found = {}
    for kind in ("min", "max"):
        arc = re.search(rf"timing_type : {kind}_clock_tree_path;(.*?)\n      }}", block, re.S)
        if not arc:
            return None
        values = [float(value) for value in re.findall(r'values\("([-0-9.]+)"\)', arc.group(1))]
        found[kind] = min(values) if kind == "min" else max(values)
    return found["min"], found["max"]


def nominal(lib_path):
    text = lib_path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    return float(voltage.group(1)), float(temperature.group(1))


def chains(path):
    found = []
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) parity [01]$", line)
        if match:
            found.append((int(match.group(1)), match.group(2), int(match.group(3))))
    if not found:
        sys.exit(f"error: no chain listed in {path}")
    return found


def pitch(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 0.01})
    return steps[0] if steps else None


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes, from the build and its hand-off.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--lib-dir", type=Path, default=Path("build/lib"))
    args = parser.parse_args()
    handoff = args.build / "handoff"

    manifest = handoff / "manifest.csv"
    if not manifest.is_file():
        sys.exit(f"error: {manifest} is missing: make handoff writes it")
    runs = {row["level"]: row["run"] for row in csv.DictReader(manifest.open())}
    print("Runs behind the hand-off views: " + ", ".join(f"{level} {runs[level]}" for level in LEVELS))

    # OUTLINE, PINS AND OBSTRUCTIONS
    lefs = {level: read_lef(handoff / level / f"{level}.lef", level) for level in LEVELS}
    for level in LEVELS:
        size, pins, obstructions = lefs[level]
        print(f"\n{level} ({runs[level]}): outline {size[0]:.3f} x {size[1]:.3f} um")
        count = Counter()
        for pin in pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edges = {(side(rect, size), layer) for layer, rect in pin["shapes"]}
            if len(edges) != 1:
                sys.exit(f"error: pin {pin['name']} of {level} has shapes on {sorted(edges)}")
            count[edges.pop()] += 1
        print("  signal pins by side and layer: " + ", ".join(
            f"{edge} {layer} {number}" for (edge, layer), number in sorted(count.items())))
        print(f"  signal pins in all: {sum(count.values())}")
        for name in ("VDD", "VSS"):
            shapes = Counter(layer for layer, _ in pins[name]["shapes"]) if name in pins else Counter()
            print(f"  {name} pin shapes: " + ", ".join(f"{layer} {number}" for layer, number in sorted(shapes.items())))
        routing = {layer: rects for layer, rects in obstructions.items() if re.fullmatch(r"M\d|V\d", layer)}
        whole = [layer for layer, rects in sorted(routing.items())
                 if any(r[0] <= 1.1 and r[1] <= 1.1 and r[2] >= size[0] - 1.1 and r[3] >= size[1] - 1.1 for r in rects)]
        print("  routing obstructions: " + ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(routing.items())))
        print(f"  layers obstructed over the whole outline (within 1.1 um of each edge): {' '.join(whole) or 'none'}")

    # POWER AND BUMPS
    bumps = tomllib.loads(Path("signoff/ivf_engine_bumps.toml").read_text())["power"]["sources"]
    figures = {(row["name"], row["figure"]): float(row["value"]) for row in csv.DictReader(open("runs/signoff.csv"))}
    tt_lib = sorted(args.lib_dir.glob("asap7sc7p5t_*_RVT_TT_nldm_*.lib"))
    if not tt_lib:
        sys.exit(f"error: no TT cell library in {args.lib_dir}")
    volts, _ = nominal(tt_lib[0])
    print(f"\nPower (signoff power figure at TT, {volts} V, runs/signoff.csv; bumps from signoff/ivf_engine_bumps.toml)")
    for level in LEVELS:
        power = figures.get((level, "power_mw"))
        if power is None:
            sys.exit(f"error: runs/signoff.csv has no power_mw for {level}")
        print(f"  {level}: {power:.1f} mW, {power / volts:.1f} mA on each of VDD and VSS")
    engine = figures[("ivf_engine", "power_mw")]
    for net, points in sorted(bumps.items()):
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        layers = sorted({point[0] for point in points})
        print(f"  {net}: {len(points)} bumps on {' '.join(layers)}, {len(xs)} x {len(ys)}, pitch {pitch(xs)} um,"
              f" first at ({xs[0]}, {ys[0]}) um, {engine / volts / len(points):.2f} mA a bump")
    print(f"  16 engines: {16 * engine / 1000:.2f} W, {16 * engine / volts / 1000:.2f} A on each rail")

    # PLACEMENT PITCH
    # A chip bump array on one pitch continues across engines placed on a multiple of it.
    size = lefs["ivf_engine"][0]
    bump_pitch = pitch(sorted({point[1] for point in bumps["VDD"]}))
    for axis, length in (("x", size[0]), ("y", size[1])):
        steps = int(length // bump_pitch) + 1
        print(f"  engine pitch in {axis} on the bump pitch: {steps} x {bump_pitch} = {steps * bump_pitch:.2f} um,"
              f" a channel of {steps * bump_pitch - length:.2f} um")

    # CLOCK INSERTION
    print("\nClock insertion delay in the timing views, min to max clock-tree path in ps")
    for level in LEVELS:
        for clock in (("clk", "hclk") if level == "ivf_engine" else ("clk",)):
            cells = []
            for corner in CORNERS:
                figure = insertion(handoff / level / f"{level}_{corner}.lib", clock)
                if figure is None:
                    sys.exit(f"error: no clock-tree path of {clock} in {level}_{corner}.lib")
                cells.append(f"{corner} {figure[0]:.1f} to {figure[1]:.1f}")
            print(f"  {level} ({runs[level]}) {clock}: " + ", ".join(cells))

    # SCAN
    shift = re.search(r"set clk_period (\d+)", Path("constraints/ivf_engine_shift.sdc").read_text())
    period = float(shift.group(1))
    print(f"\nScan chains (scan_chains.txt of each run), shift at {1e6 / period:.0f} MHz")
    longest = 0
    for level in LEVELS:
        listed = chains(args.build / level / "scan_chains.txt")
        lengths = ", ".join(f"{chain} ({clock}) {length}" for chain, clock, length in listed)
        print(f"  {level} ({runs[level]}): {len(listed)} chains: {lengths}")
        longest = max(longest, max(length for _, _, length in listed))
    print(f"  longest chain {longest} flops, one load {longest * period / 1e6:.1f} us at the shift clock")


if __name__ == "__main__":
    main()
