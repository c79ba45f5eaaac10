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

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0   # points either way, for scan flops, port buffers and repair
PIN_FRONT_UM = 5.0            # free space in front of a macro's pin edge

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


def reaches_port(net, port, depth=4):
    """Whether the net reaches the output port directly or through buffers."""
    if net is None:
        return False
    if any(b.getName() == port for b in net.getBTerms()):
        return True
    if depth == 0:
        return False
    for load in net.getITerms():
        cell = load.getInst()
        if not load.isOutputSignal() and cell.getMaster().getName().startswith("BUF"):
            if reaches_port(cell.findITerm("Y").getNet(), port, depth - 1):
                return True
    return False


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

    def zone_of(box):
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
    starts = {(row.getOrigin()[1], row.getSite().getWidth()) for row in rows}
    x_origin = min((row.getOrigin()[0] for row in rows), default=0)
    legal = bool(cells) and all(
        any(cell.getLocation()[1] == y and (cell.getLocation()[0] - x_origin) % width == 0 for y, width in starts)
        for cell in cells)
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
    for port in sorted(SCAN_PORTS[level]):
        head = block.findBTerm(f"scan_in[{port}]")
        if head is None or head.getNet() is None:
            problems.append(f"scan_in[{port}] is missing")
            continue
        net = head.getNet()
        members = []
        while True:
            loads = [i for i in net.getITerms() if not i.isOutputSignal()]
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
                net = loads[0].getInst().findITerm("Y").getNet()
                continue
            scan_loads = [i for i in loads if i.getMTerm().getName() == "SI"]
            if not scan_loads:
                break
            if len(scan_loads) > 1:
                problems.append(f"chain {port} forks after {len(members)} flops")
                break
            flop = scan_loads[0].getInst()
            if flop.getId() in seen:
                problems.append(f"chain {port} loops at {plain(flop.getName())}")
                break
            seen.add(flop.getId())
            members.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        tail = reaches_port(net, f"scan_out[{port}]")
        if not members:
            problems.append(f"chain {port} is empty")
        elif not tail:
            problems.append(f"chain {port} does not reach scan_out[{port}]")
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

    for port in sorted(PASSED_THROUGH.get(level, ())):
        for direction in ("scan_in", "scan_out"):
            bterm = block.findBTerm(f"{direction}[{port}]")
            net = bterm.getNet() if bterm else None
            reaches = False
            while net is not None and not reaches:
                block_pins = [i for i in net.getITerms() if i.getInst().getMaster().isBlock()]
                reaches = any(i.getMTerm().getName().startswith(direction) for i in block_pins)
                if reaches:
                    break
                if direction == "scan_in":
                    loads = [i for i in net.getITerms() if not i.isOutputSignal()]
                    buffer = loads[0].getInst() if len(loads) == 1 else None
                    net = buffer.findITerm("Y").getNet() if buffer and buffer.getMaster().getName().startswith("BUF") else None
                else:
                    driver = net_driver(net)
                    buffer = driver.getInst() if driver else None
                    net = buffer.findITerm("A").getNet() if buffer and buffer.getMaster().getName().startswith("BUF") else None
            if not reaches:
                problems.append(f"{direction}[{port}] does not reach a partition")

    lengths = ", ".join(f"{port}: {len(members)}" for port, members in sorted(chains.items()))
    detail = f"{len(chains)} chains ({lengths}), one clock each" if not problems else \
        f"{len(problems)} problems, first {'; '.join(problems[:3])}"
    report.item("scan chains", not problems, detail)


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
    detail = f"signals on {bottom} to {top}, pins at or below {expected}" if not problems else "; ".join(problems)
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
