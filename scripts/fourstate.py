#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Outputs that must be known in every cycle after reset; the others carry data and may be unknown.
CONTROL_OUTPUTS = {
    "ivf_engine": [
        "qry_ready", "idx_ready",
        "tbl0_valid", "tbl0_last", "tbl1_valid", "tbl1_last",
        "tbl2_valid", "tbl2_last", "tbl3_valid", "tbl3_last",
        "lf_valid", "hreadyout", "hresp", "scan_out",
    ],
    "ivf_bank": ["cmd_taken", "read_done", "out_valid", "out_last", "scan_out"],
    "ivf_probe": ["qry_ready", "idx_ready", "res_valid", "busy", "wr_en", "scan_out"],
}

# Inputs held high; every other input is held low, test_mode and scan_en included.
HIGH_INPUTS = re.compile(r"^(tbl\d_ready|lf_ready|hready|enable|queue_room|slot_free)$")

CLOCK_PERIOD_PS = {"clk": 909, "hclk": 2500}

# Minimum reset lengths in cycles of the reset's own clock: (port, clock, active level, cycles)
RESETS = {
    "ivf_engine": [("rst_n", "clk", 0, 16), ("hresetn", "hclk", 0, 8)],
    "ivf_bank": [("rst", "clk", 1, 4)],
    "ivf_probe": [("rst", "clk", 1, 4)],
}

CYCLES_AFTER_RESET = 300
ICARUS_TIME_OUT_S = 600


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

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def module_ports(path, module):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, flags=re.S)
    if not header:
        raise ValueError(f"module {module} not found in {path}")
    ports = []
    pattern = r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)"
    for direction, width, name in re.findall(pattern, header.group(1)):
        ports.append((direction, width, name))
    if not ports:
        raise ValueError(f"no ports found in the header of {module}")
    return ports


def write_bench(path, top, ports, resets):
    inputs = {name: width for direction, width, name in ports if direction == "input"}
    outputs = [name for direction, width, name in ports if direction == "output"]
    clocks = [name for name in CLOCK_PERIOD_PS if name in inputs]
    reset_ports = {port for port, _, _, _ in resets}

    lines = ["`timescale 1ns/100fs", "module fourstate_tb;"]
    for _, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines.append("  logic checking = 1'b0;")
    lines.append("  integer released = 0;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # CLOCKS
    for clock in clocks:
        half = CLOCK_PERIOD_PS[clock] / 2000.0
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{half:.4f} {clock} = ~{clock};")
    lines.append("")

    # INPUTS AND RESETS
    lines.append("  initial begin")
    for name in inputs:
        if name in clocks or name in reset_ports:
            continue
        value = "'1" if HIGH_INPUTS.match(name) else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")

    # Each reset is held for exactly its minimum length, and all of them end together near the end of the
    # longest, so that every domain leaves reset before checking starts and no reset is held longer.
    longest = max(cycles * CLOCK_PERIOD_PS[clock] for _, clock, _, cycles in resets)
    for port, clock, level, cycles in resets:
        period = CLOCK_PERIOD_PS[clock]
        release = -(-longest // period) * period
        start = release - cycles * period
        lines.append("  initial begin")
        lines.append(f"    {port} = 1'b{1 - level};")
        lines.append(f"    #{start / 1000:.4f} {port} = 1'b{level};")
        lines.append(f"    #{cycles * period / 1000:.4f} {port} = 1'b{1 - level};")
        lines.append(f"    $display(\"RELEASE {port} %0d\", $realtime * 1000);")
        lines.append("    released = released + 1;")
        lines.append("  end")
    lines.append("")

    # CHECK WINDOW
    # Checking starts at the first falling edge of clk after every reset has been released.
    lines.append("  initial begin")
    lines.append(f"    wait (released == {len(resets)});")
    lines.append("    @(negedge clk);")
    lines.append("    #0.001;")
    lines.append("    checking = 1'b1;")
    lines.append("    $display(\"CHECKING\");")
    lines.append(f"    repeat ({CYCLES_AFTER_RESET}) @(negedge clk);")
    lines.append("    $display(\"FOURSTATE DONE %0d\", $realtime * 1000);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # SAMPLES
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for name in CONTROL_OUTPUTS[top]:
            lines.append(f"      if ($isunknown({name}))")
            lines.append(f"        $display(\"UNKNOWN {name} %0d %b\", $realtime * 1000, {name});")
        lines.append("    end")
        lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a level's RTL after reset")
    parser.add_argument("level", choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--root", type=Path, default=ROOT, help="project root to read")
    parser.add_argument("--work", type=Path, help="folder for the bench and logs")
    args = parser.parse_args()
    root = args.root.resolve()
    work = (args.work or root / "build" / "checks" / "fourstate" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Report()

    # DESIGN FILES
    try:
        design = json.loads((root / "designs" / f"{args.level}.json").read_text())
        top = design["top"]
        files = [root / name for name in design["files"]]
        missing = [str(name) for name in files if not name.is_file()]
        if missing:
            raise ValueError(f"missing RTL files: {', '.join(missing)}")
        rtl_modules = {name.stem for name in files}
        models = []
        for macro in design.get("macros") or []:
            model = root / "tb" / "macros" / f"{macro}.sv"
            if model.is_file():
                models.append(model)
            elif macro not in rtl_modules:
                raise ValueError(f"no model for macro {macro} in tb/macros")
        clock_gate = root / "tb" / "fourstate" / "ICGx1_ASAP7_75t_R.sv"
        if not clock_gate.is_file():
            raise ValueError(f"missing {clock_gate}")
        models.append(clock_gate)
        top_file = next((name for name in files if name.stem == top), None)
        if top_file is None:
            raise ValueError(f"no file {top}.sv among the design files")
        ports = module_ports(top_file, top)
    except (OSError, ValueError, KeyError) as error:
        report.item("design", False, str(error))
        return report.close()

    port_names = {name for _, _, name in ports}
    absent = [name for name in CONTROL_OUTPUTS[top] if name not in port_names]
    absent += [port for port, _, _, _ in RESETS[top] if port not in port_names]
    if absent:
        report.item("design", False, f"{top} has no port {', '.join(absent)}")
        return report.close()

    bench = work / "fourstate_tb.sv"
    outputs = write_bench(bench, top, ports, RESETS[top])

    # SIMULATION
    # Icarus parses immediate assertions but not concurrent ones, so those are left out of this run.
    image = work / "fourstate.vvp"
    image.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "fourstate_tb",
                       *map(str, files), *map(str, models), str(bench)]
    try:
        compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=ICARUS_TIME_OUT_S)
        (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0 or not image.is_file():
            errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
            report.item("simulation", False, f"iverilog failed: {'; '.join(errors[:3]) or compiled.returncode}")
            return report.close()
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                   timeout=ICARUS_TIME_OUT_S, cwd=work)
        (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.item("simulation", False, f"Icarus did not run: {error}")
        return report.close()

    log = simulated.stdout.splitlines()
    finished = any(line.startswith("FOURSTATE DONE") for line in log)
    releases = [line.split()[1:] for line in log if line.startswith("RELEASE ")]
    if simulated.returncode != 0 or not finished or len(releases) != len(RESETS[top]):
        report.item("simulation", False, f"vvp stopped early (exit {simulated.returncode}), see {work}/simulation.log")
        return report.close()
    release_text = ", ".join(f"{port} at {time} ps" for port, time in releases)
    report.item("simulation", True, f"Icarus, concurrent assertions left out, released {release_text}, "
                                    f"{CYCLES_AFTER_RESET} clk cycles checked")

    # CONTROL OUTPUTS
    unknown = {}
    for line in log:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "UNKNOWN":
            unknown.setdefault(fields[1], (fields[2], fields[3]))
        elif line.startswith("UNKNOWN"):
            report.item("log", False, f"line not understood: {line}")
    for name in CONTROL_OUTPUTS[top]:
        if name in unknown:
            time, value = unknown[name]
            report.item(name, False, f"{value} at {time} ps")
        else:
            report.item(name, True, "known in every cycle after reset")

    after_reset = log[log.index("CHECKING"):] if "CHECKING" in log else []
    errors = [line for line in after_reset if line.startswith("ERROR:")]
    if errors:
        print(f"note: {len(errors)} assertion messages after reset, first at {errors[0].split()[1].rstrip(':')}")
    data_outputs = [name for name in outputs if name not in CONTROL_OUTPUTS[top]]
    print(f"note: data outputs not checked, they may be unknown: {', '.join(data_outputs)}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
