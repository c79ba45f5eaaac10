import gzip
import os
import re
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBS = ["asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib", "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
            "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib"]

BUF = "BUFx2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
SCAN = "SDFHx1_ASAP7_75t_R"

# Output pins of the cells and of the partition, for the SPEF connections.
OUTPUTS = {"Y", "QN", "q", "scan_out"}


def kit_libraries(target):
    """Expand the few kit libraries that the toy design needs, once per test session."""
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    target.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "FF"):
        for pattern in KIT_LIBS:
            name = pattern.format(corner=corner)
            if (target / name).exists():
                continue
            if (source / name).exists():
                shutil.copy(source / name, target / name)
            else:
                with gzip.open(source / (name + ".gz"), "rb") as packed, open(target / name, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
    return target


def spef_name(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def write_spef(path, design, nets, skip=()):
    """A lumped SPEF: every pin of a net is a node of 0.2 fF, tied to the driver by 20 ohms."""
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "toy"', '*PROGRAM "toy"',
             '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for net, pins in nets.items():
        if net in skip:
            continue
        nodes = []
        lines += [f"*D_NET {spef_name(net)} {0.2 * len(pins):.3f}", "*CONN"]
        for instance, pin, cell in pins:
            if instance is None:
                direction = "I" if cell == "input" else "O"
                node = spef_name(pin)
                lines.append(f"*P {node} {direction}")
                drives = cell == "input"
            else:
                direction = "O" if pin in OUTPUTS else "I"
                node = f"{spef_name(instance)}:{pin}"
                lines.append(f"*I {node} {direction} *D {cell}")
                drives = direction == "O"
            nodes.append((drives, node))
        lines.append("*CAP")
        lines += [f"{index + 1} {node} 0.2" for index, (_, node) in enumerate(nodes)]
        drivers = [node for drives, node in nodes if drives] or [nodes[0][1]]
        lines.append("*RES")
        loads = [node for _, node in nodes if node != drivers[0]]
        lines += [f"{index + 1} {drivers[0]} {node} 0.02" for index, node in enumerate(loads)]
        lines += ["*END", ""]
    path.write_text("\n".join(lines))


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_module(path, module, ports, cells):
    """ports: [(direction, name)]; cells: [(cell, instance, {pin: net})]. Returns the nets and their pins."""
    nets = {}
    for direction, name in ports:
        nets.setdefault(name, []).append((None, name, direction))
    for cell, instance, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((instance, pin, cell))
    port_names = {name for _, name in ports}
    lines = [f"module {module} ({', '.join(name for _, name in ports)});"]
    lines += [f" {direction} {name};" for direction, name in ports]
    lines += [f" wire {verilog_name(net)};" for net in nets if net not in port_names]
    for cell, instance, pins in cells:
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f" {cell} {verilog_name(instance)} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return nets


PART_PORTS = [("input", "clk"), ("input", "d"), ("output", "q"), ("input", "scan_en"), ("input", "scan_in"),
              ("output", "scan_out")]
FIRST = "r_in[0]$_DFF_P_"


def build(tmp, clock_buffers=1, cut_clock=False, skip_top_net=None, chain_flop=FIRST, setup_period=909,
          hold_margin=10, partition_to_port=False):
    """A top with a register at each side and two copies of a partition of two scan registers.

    With partition_to_port, the second copy's output net is also a port of the top, as the probe's idx_ready
    is."""
    build_dir = tmp / "build"
    part = build_dir / "toy_part"
    top = build_dir / "toy_top"
    part.mkdir(parents=True)
    top.mkdir(parents=True)

    part_cells = [
        (BUF, "in_d", {"A": "d", "Y": "d_buf"}),
        (SCAN, FIRST, {"CLK": "clk", "D": "d_buf", "SE": "scan_en", "SI": "scan_in", "QN": "n1"}),
        (INV, "inv", {"A": "n1", "Y": "n2"}),
        (SCAN, "r_out", {"CLK": "clk", "D": "n2", "SE": "scan_en", "SI": "n1", "QN": "n3"}),
        (BUF, "out_q", {"A": "n3", "Y": "q"}),
        (BUF, "out_scan", {"A": "n3", "Y": "scan_out"}),
        (BUF, "clkload0", {"A": "clk"}),
    ]
    nets = write_module(part / "6_final.v", "toy_part", PART_PORTS, part_cells)
    write_spef(part / "6_final.spef", "toy_part", nets)
    (part / "scan_chains.txt").write_text(
        "# chain CHAIN clock CLOCK length FLOPS parity INVERSIONS_TO_SCAN_OUT\n"
        "# CHAIN POSITION FLOP INVERSIONS_FROM_SCAN_IN_TO_QN\n"
        f"chain 0 clock clk length 2 parity 0\n0 1 {chain_flop} 1\n0 2 r_out 0\n")

    clock_b = "clk_cut" if cut_clock else "clk"
    top_cells = [
        (BUF, "in_din", {"A": "din", "Y": "din_b"}),
        (SCAN, "t_launch", {"CLK": "clk", "D": "din_b", "SE": "scan_en", "SI": "a_scan", "QN": "l_q"}),
        (BUF, "clock_a", {"A": "clk", "Y": "clk_a"}),
    ]
    if not cut_clock:
        for index in range(clock_buffers):
            top_cells.append((BUF, f"clock_b{index}", {"A": clock_b, "Y": f"clk_b{index}"}))
            clock_b = f"clk_b{index}"
    top_cells += [
        ("toy_part", "u_a", {"clk": "clk_a", "d": "l_q", "q": "a_q", "scan_en": "scan_en", "scan_in": "scan_in",
                             "scan_out": "a_scan"}),
        ("toy_part", "u_b", {"clk": clock_b, "d": "a_q", "q": "b_q", "scan_en": "scan_en", "scan_in": "l_q",
                             "scan_out": "b_scan"}),
        (SCAN, "t_capture", {"CLK": "clk", "D": "b_q", "SE": "scan_en", "SI": "b_scan", "QN": "c_q"}),
        (BUF, "out_dout", {"A": "c_q", "Y": "dout"}),
        (BUF, "out_scan", {"A": "c_q", "Y": "scan_out"}),
    ]
    top_ports = [("input", "clk"), ("input", "din"), ("output", "dout"), ("input", "scan_en"),
                 ("input", "scan_in"), ("output", "scan_out")]
    if partition_to_port:
        for _, _, pins in top_cells:
            for pin, net in pins.items():
                if net == "b_q":
                    pins[pin] = "b_out"
        top_ports.append(("output", "b_out"))
    nets = write_module(top / "6_final.v", "toy_top", top_ports, top_cells)
    write_spef(top / "6_final.spef", "toy_top", nets, skip=[skip_top_net] if skip_top_net else [])
    (top / "scan_chains.txt").write_text("chain 3 clock clk length 2 parity 1\n3 1 t_launch 0\n3 2 t_capture 1\n")

    constraints = tmp / "constraints"
    constraints.mkdir()
    for level in ("toy_top", "toy_part"):
        inputs = "din scan_in" if level == "toy_top" else "d scan_in"
        outputs = "dout scan_out" if level == "toy_top" else "q scan_out"
        if level == "toy_top" and partition_to_port:
            outputs += " b_out"
        for mode, period, enable in (("func", setup_period, 0), ("shift", 10000, 1)):
            (constraints / f"{level}_{mode}.sdc").write_text(
                f"create_clock -name clk -period {period} [get_ports clk]\n"
                f"set_clock_uncertainty -setup 30 [get_clocks clk]\n"
                f"set_clock_uncertainty -hold {hold_margin} [get_clocks clk]\n"
                f"set_input_delay 60 -clock clk [get_ports {{{inputs}}}]\n"
                f"set_output_delay 0 -clock clk [get_ports {{{outputs}}}]\n"
                f"set_case_analysis {enable} [get_ports scan_en]\n")

    platform = tmp / "platform"
    (platform / "lib" / "NLDM").mkdir(parents=True)
    return build_dir, constraints, platform


def environment(tmp, libraries, constraints, platform, **settings):
    env = dict(os.environ)
    env.update({"BUILD_DIR": str(tmp / "build"), "CONSTRAINTS_DIR": str(constraints), "LIB_DIR": str(libraries),
                "PLATFORM_DIR": str(platform), "TOP": "toy_top", "PARTITIONS": "toy_part"})
    env.update({key: str(value) for key, value in settings.items()})
    return env
