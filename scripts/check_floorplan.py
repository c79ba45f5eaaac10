#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# odb comes with openroad's own Python, so from any other the script starts itself again there.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_chains as chain_rules  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0   # points either way, for scan flops, port buffers and repair
PIN_FRONT_UM = 5.0            # free space in front of a macro's pin edge
CHANNEL_LIMIT_UM = 10.0
PARTITIONS = {"ivf_bank", "ivf_probe"}

SCAN_PORTS = {
    "ivf_bank": {0, 1, 2, 3},
    "ivf_probe": {0, 1, 2, 3},
    "ivf_engine": {20, 21, 22, 23},
}
PASSED_THROUGH = {"ivf_engine": set(range(20))}
TOP_LAYER = {"ivf_bank": "M6", "ivf_probe": "M6", "ivf_engine": "M7"}

# Pin sides: (pattern, direction or None for both, side)
SIDES = {
    "ivf_bank": [(r".*", None, "south")],
    "ivf_probe": [(r"(qry|idx)_.*", None, "west"), (r".*", "OUTPUT", "east")],
    "ivf_engine": [
        (r"(qry|idx)_.*", None, "west"),
        (r"tbl[0-3]_.*", None, "east"),
        (r"lf_.*", None, "north"),
        (r"h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)(\[\d+\])?", None, "south"),
        (r"(clk|rst_n|hclk|hresetn)", None, "south"),
        (r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])", None, "south"),
    ],
}

PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# SETTINGS
def tcl_value(text, name):
    found = re.search(rf"^\s*set\s+{name}\s+([-\d.]+)", text, re.M)
    if not found:
        raise ValueError(f"{name} is not set")
    return float(found.group(1))


def make_value(text, name):
    found = re.search(rf"^\s*{name}\s*[:?]?=\s*(\S+)", text, re.M)
    if not found:
        raise ValueError(f"{name} is not set")
    return found.group(1)


# DESIGN
def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.db:
        if not Path(arguments.db).is_file():
            raise FileNotFoundError(arguments.db)
        db = odb.read_db(db, arguments.db)
    else:
        if not Path(arguments.def_file).is_file():
            raise FileNotFoundError(arguments.def_file)
        for lef in arguments.lef:
            if not Path(lef).is_file():
                raise FileNotFoundError(lef)
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.def_file)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError("no block in the design")
    return db.getChip().getBlock()


def side_of(box, die):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def pin_box(bterm):
    boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not boxes:
        return None, []
    box = odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                   max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    return box, [b.getTechLayer().getName() for b in boxes]


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers_back(net):
    """The net ahead of any chain of buffers that drives this one."""
    while net is not None:
        driver = net_driver(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        port = input_port(net)
        if port:
            return port
        driver = net_driver(net)
        if driver is None:
            return None
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


# CHECKS
def check_utilization(report, block, level, settings):
    if level not in ("ivf_bank", "ivf_probe"):
        return
    floorplan = (settings / "floorplan.tcl").read_text()
    scale = block.getDbUnitsPerMicron()
    width = round(tcl_value(floorplan, "core_width") / 0.054) * 0.054
    height = round(tcl_value(floorplan, "core_height") / 0.270) * 0.270
    core_area = width * height * scale * scale
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area
    ok = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report.item("utilization", ok,
                f"{percent:.1f}% of the {width:.1f} x {height:.1f} um core in cells and macros "
                f"(target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f} points)")


def check_keepouts(report, block, settings):
    floorplan = (settings / "floorplan.tcl").read_text()
    scale = block.getDbUnitsPerMicron()
    halo_x = round(tcl_value(floorplan, "macro_halo_x") * scale)
    halo_y = round(tcl_value(floorplan, "macro_halo_y") * scale)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((macro, box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))

    # A level may keep a strip of rows along the west core edge for port buffers (west_strip).
    west_strip = re.search(r"^\s*set\s+west_strip\s+([-\d.]+)", floorplan, re.M)
    strip_x1 = block.getCoreArea().xMin() + round(float(west_strip.group(1)) * scale) if west_strip else None

    def zone_of(box):
        if strip_x1 is not None and box.xMax() <= strip_x1:
            return None
        for macro, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                return macro
        return None

    inside = []
    rows = list(block.getRows())
    for row in rows:
        macro = zone_of(row.getBBox())
        if macro is not None:
            inside.append(f"row {row.getName()} at {plain(macro.getName())}")

    # Cells are held to the keep-outs only once they sit on rows; global placement leaves them between sites.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    site_widths = {}
    for row in rows:
        site_widths.setdefault(row.getOrigin()[1], set()).add(row.getSite().getWidth())
    x_origin = min((row.getOrigin()[0] for row in rows), default=0)

    def on_site(cell):
        x, y = cell.getLocation()
        return any((x - x_origin) % width == 0 for width in site_widths.get(y, ()))

    legal = bool(cells) and all(on_site(cell) for cell in cells)
    if legal:
        for cell in cells:
            macro = zone_of(cell.getBBox())
            if macro is not None:
                inside.append(f"{plain(cell.getName())} at {plain(macro.getName())}")

    keepout = f"{microns(block, halo_x):.2f} x {microns(block, halo_y):.2f} um around {len(macros)} macros"
    if inside:
        detail = f"{len(inside)} rows or cells inside the keep-out of {keepout}, first {', '.join(inside[:3])}"
    elif legal:
        detail = f"no row or cell inside {keepout}"
    else:
        detail = f"no row inside {keepout} (cells not legalized yet)"
    report.item("keep-outs", not inside, detail)


def check_pin_sides(report, block, level):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        box, layers = pin_box(bterm)
        if box is None:
            unplaced.append(name)
            continue
        for pattern, direction, side in SIDES[level]:
            if re.fullmatch(pattern, name) and direction in (None, bterm.getIoType()):
                found = side_of(box, die)
                if found != side:
                    wrong.append(f"{name} on {found}, not {side}")
                break
    ok = not wrong and not unplaced
    if ok:
        detail = f"{len(signal_bterms(block))} pins on their sides"
    else:
        detail = "; ".join(wrong[:3] + [f"{name} not placed" for name in unplaced[:3]])
        detail += f" ({len(wrong)} misplaced, {len(unplaced)} unplaced)"
    report.item("pin sides", ok, detail)


def pin_edge(macro):
    """The macro edge that holds most of its signal pins."""
    box = macro.getBBox()
    counts = {}
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        shape = iterm.getBBox()
        x = (shape.xMin() + shape.xMax()) / 2
        y = (shape.yMin() + shape.yMax()) / 2
        gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        edge = min(gaps, key=gaps.get)
        counts[edge] = counts.get(edge, 0) + 1
    return max(counts, key=counts.get) if counts else None


def front_space(block, macro, edge, macros):
    core = block.getCoreArea()
    box = macro.getBBox()
    if edge == "west":
        space = box.xMin() - core.xMin()
        for other in macros:
            o = other.getBBox()
            if other != macro and o.xMax() <= box.xMin() and o.yMin() < box.yMax() and o.yMax() > box.yMin():
                space = min(space, box.xMin() - o.xMax())
    elif edge == "east":
        space = core.xMax() - box.xMax()
        for other in macros:
            o = other.getBBox()
            if other != macro and o.xMin() >= box.xMax() and o.yMin() < box.yMax() and o.yMax() > box.yMin():
                space = min(space, o.xMin() - box.xMax())
    elif edge == "south":
        space = box.yMin() - core.yMin()
        for other in macros:
            o = other.getBBox()
            if other != macro and o.yMax() <= box.yMin() and o.xMin() < box.xMax() and o.xMax() > box.xMin():
                space = min(space, box.yMin() - o.yMax())
    else:
        space = core.yMax() - box.yMax()
        for other in macros:
            o = other.getBBox()
            if other != macro and o.yMin() >= box.yMax() and o.xMin() < box.xMax() and o.xMax() > box.xMin():
                space = min(space, o.yMin() - box.yMax())
    return microns(block, space)


def check_macro_orientation(report, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.item("macro orientation", False, "no macros found")
        return
    blocked = []
    for macro in macros:
        edge = pin_edge(macro)
        if edge is None:
            blocked.append(f"{plain(macro.getName())} has no signal pins")
            continue
        space = front_space(block, macro, edge, macros)
        if space < PIN_FRONT_UM:
            blocked.append(f"{plain(macro.getName())} ({macro.getOrient()}) faces {edge} into {space:.1f} um")
    detail = (f"{len(macros)} macros with at least {PIN_FRONT_UM:.0f} um free in front of their pins"
              if not blocked else f"{len(blocked)} macros face no logic, first {'; '.join(blocked[:3])}")
    report.item("macro orientation", not blocked, detail)


def check_chains(report, block, level):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    problems = []
    scan_enable = block.findBTerm("scan_en")
    for flop in flops:
        net = flop.findITerm("SE").getNet()
        if net is None or scan_enable is None or input_port(through_buffers_back(net)) != "scan_en":
            problems.append(f"{plain(flop.getName())} SE is not on scan_en")
            break

    chains = {}
    seen = set()
    passed_through = PASSED_THROUGH.get(level, set())
    for port in sorted(SCAN_PORTS[level] | passed_through):
        try:
            elements = chain_rules.trace_chain(block, port)
        except chain_rules.CheckError as error:
            problems.append(f"chain {port}: {error}")
            continue
        members = [element[1] for element in elements if element[0] == "flop"]
        if port in passed_through:
            if len(elements) != 1 or elements[0][0] != "partition":
                problems.append(f"chain {port} does not run straight through one partition")
            continue
        if not members or len(members) != len(elements):
            problems.append(f"chain {port} holds {len(members)} flops and {len(elements) - len(members)} partitions")
        seen |= {flop.getId() for flop in members}
        chains[port] = members

    domains = {}
    for port, members in chains.items():
        roots = {clock_root(flop.findITerm("CLK")) for flop in members}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {port} spans clocks {sorted(str(r) for r in roots)}")
        elif members:
            domains.setdefault(roots.pop(), []).append(len(members))
    for root, lengths in domains.items():
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains on {root} are unbalanced ({min(lengths)} to {max(lengths)} flops)")

    loose = len(flops) - len(seen)
    if loose:
        problems.append(f"{loose} scan flops are in no chain")

    lengths = ", ".join(f"{port}: {len(members)}" for port, members in sorted(chains.items()))
    through = f", {len(passed_through)} through partitions" if passed_through else ""
    detail = f"{len(chains)} chains ({lengths}), one clock each{through}" if not problems else \
        f"{len(problems)} problems, first {'; '.join(problems[:3])}"
    report.item("scan chains", not problems, detail)


def check_channels(report, block):
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS]
    boxes = [(plain(inst.getName()), inst.getBBox()) for inst in partitions]

    def between(low, high, axis, span):
        """Whether a third partition stands in the gap from low to high within the common span."""
        for name, box in boxes:
            start, end = (box.xMin(), box.xMax()) if axis == "x" else (box.yMin(), box.yMax())
            across = (box.yMin(), box.yMax()) if axis == "x" else (box.xMin(), box.xMax())
            if start >= low and end <= high and across[0] < span[1] and across[1] > span[0]:
                return True
        return False

    # Side-by-side partitions leave plain channels. The gap between the bank rows is the band, which holds
    # the top's logic, so it is reported but not held to the channel limit.
    channels = []
    bands = []
    for name, box in boxes:
        for other, neighbour in boxes:
            span = (max(box.yMin(), neighbour.yMin()), min(box.yMax(), neighbour.yMax()))
            if box.xMax() <= neighbour.xMin() and span[0] < span[1] and \
                    not between(box.xMax(), neighbour.xMin(), "x", span):
                channels.append((microns(block, neighbour.xMin() - box.xMax()), name, other))
            span = (max(box.xMin(), neighbour.xMin()), min(box.xMax(), neighbour.xMax()))
            if box.yMax() <= neighbour.yMin() and span[0] < span[1] and \
                    not between(box.yMax(), neighbour.yMin(), "y", span):
                bands.append((microns(block, neighbour.yMin() - box.yMax()), name, other))
    if not channels:
        report.item("channels", False, f"no side-by-side partitions among {len(partitions)}")
        return
    channels.sort(key=lambda channel: (-channel[0], channel[1], channel[2]))
    width, west, east = channels[0]
    wide = [f"{a} to {b} {gap:.2f} um" for gap, a, b in channels if gap > CHANNEL_LIMIT_UM]
    heights = sorted({f"{gap:.2f}" for gap, _, _ in bands})
    band = f", band between the bank rows {' and '.join(heights)} um" if bands else ""
    if wide:
        detail = f"{len(wide)} of {len(channels)} channels wider than {CHANNEL_LIMIT_UM:.0f} um: {'; '.join(wide[:3])}"
    else:
        detail = (f"{len(channels)} channels, widest {width:.2f} um ({west} to {east}), "
                  f"limit {CHANNEL_LIMIT_UM:.0f} um{band}")
    report.item("channels", not wide, detail)


def wire_layers(net):
    """Every layer that a net's detailed wiring touches, vias by their upper layer."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in segments:
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())


def check_layers(report, block, level, settings):
    config = (settings / "config.mk").read_text()
    top = make_value(config, "MAX_ROUTING_LAYER")
    bottom = make_value(config, "MIN_ROUTING_LAYER")
    limits = (ROOT / "signoff" / f"{level}.limits.toml").read_text()
    locked = re.search(r'^\s*top_layer\s*=\s*"(\w+)"', limits, re.M)
    expected = TOP_LAYER[level]
    problems = []
    if top != expected:
        problems.append(f"MAX_ROUTING_LAYER is {top}, not {expected}")
    if locked is None or locked.group(1) != expected:
        problems.append(f"the limits' top_layer is {locked.group(1) if locked else 'missing'}, not {expected}")
    if bottom not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {bottom}")
    tech = block.getDataBase().getTech()
    ceiling = tech.findLayer(expected).getRoutingLevel()
    high = []
    for bterm in signal_bterms(block):
        _, layers = pin_box(bterm)
        high += [f"{bterm.getName()} on {layer}" for layer in layers
                 if tech.findLayer(layer).getRoutingLevel() > ceiling]
    if high:
        problems.append(f"{len(high)} pins above {expected}, first {high[0]}")

    # Detailed wiring exists only from routing on.
    routed = 0
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net)
        routed += bool(layers)
        above += [f"{plain(net.getName())} on {layer.getName()}" for layer in layers
                  if layer.getRoutingLevel() > ceiling]
    if above:
        problems.append(f"{len(above)} signal wires above {expected}, first {above[0]}")
    wiring = f", {routed} routed signal nets at or below {expected}" if routed else ", no detailed wiring"
    detail = "; ".join(problems) or f"signals on {bottom} to {top}, pins at or below {expected}{wiring}"
    report.item("routing layers", not problems, detail)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed level.")
    parser.add_argument("level", choices=sorted(SCAN_PORTS))
    parser.add_argument("--db", help="placed database (default build/LEVEL/3_1_global_place.odb)")
    parser.add_argument("--def", dest="def_file", help="placed DEF, read with --lef files")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL)")
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.db:
        arguments.db = str(ROOT / "build" / arguments.level / "3_1_global_place.odb")
    settings = Path(arguments.settings) if arguments.settings else ROOT / "flow" / arguments.level

    report = Report()
    checks = [
        ("utilization", lambda block: check_utilization(report, block, arguments.level, settings)),
        ("keep-outs", lambda block: check_keepouts(report, block, settings)),
        ("pin sides", lambda block: check_pin_sides(report, block, arguments.level)),
        ("macro orientation", lambda block: check_macro_orientation(report, block)),
        ("scan chains", lambda block: check_chains(report, block, arguments.level)),
        ("routing layers", lambda block: check_layers(report, block, arguments.level, settings)),
    ]
    if arguments.level not in PARTITIONS:
        checks.append(("channels", lambda block: check_channels(report, block)))
    try:
        block = load(arguments)
    except Exception as error:
        for name, _ in checks:
            report.item(name, False, f"cannot run, the design is unreadable ({error})")
        block = None
    if block is not None:
        for name, check in checks:
            try:
                check(block)
            except Exception as error:
                report.item(name, False, f"cannot run ({type(error).__name__}: {error})")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
