import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "vt_share.py"


def netlist(slvt_cells):
    """Ten logic cells, two of them inside a module placed twice, plus a macro and SLVT tap cells."""
    lines = ["module half (a, y);", " input a;", " output y;",
             " INVx1_ASAP7_75t_R u_first (.A(a), .Y(y));", "endmodule", "",
             "module toy (a, y);", " input a;", " output y;", " wire [9:0] n;",
             " half u_left (.a(a), .y(n[0]));", " half u_right (.a(a), .y(n[1]));",
             " toy_ram u_ram (.clk(a));"]
    for index in range(8):
        flavour = "SL" if index < slvt_cells else ("L" if index % 2 else "R")
        lines.append(f" BUFx2_ASAP7_75t_{flavour} \\u_buffer[{index}]  (.A(a), .Y(n[{index + 2}]));")
    for index in range(4):
        lines.append(f" TAPCELL_ASAP7_75t_SL TAP_{index} ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    (tmp_path / "designs").mkdir(exist_ok=True)
    (tmp_path / "designs" / "toy.json").write_text(json.dumps({"top": "toy", "macros": ["toy_ram"]}))
    (tmp_path / "toy.v").write_text(text)
    return subprocess.run([sys.executable, str(CHECK), str(tmp_path / "toy.v"), "--root", str(tmp_path)],
                          capture_output=True, text=True, timeout=60)


def test_share_at_limit_passes(tmp_path):
    result = run_check(tmp_path, netlist(slvt_cells=2))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "10 standard cells counted" in result.stdout
    assert "not counted: TAPCELL_ASAP7_75t_SL 4, toy_ram 1" in result.stdout
    assert "PASS  slvt_share: 20.0% of 10 cells are SLVT" in result.stdout
    assert result.stdout.rstrip().endswith("1 passed, 0 failed")


def test_share_over_limit_fails(tmp_path):
    result = run_check(tmp_path, netlist(slvt_cells=3))
    assert result.returncode != 0
    assert "FAIL  slvt_share: 30.0% of 10 cells are SLVT, limit 25%" in result.stdout
    assert result.stdout.rstrip().endswith("0 passed, 1 failed")


def test_unknown_cell_fails(tmp_path):
    result = run_check(tmp_path, netlist(slvt_cells=0).replace("toy_ram u_ram", "other_ram u_ram"))
    assert result.returncode != 0
    assert "FAIL  netlist: cell other_ram is neither a kit cell" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "absent.v"), "--root", str(tmp_path)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "FAIL  netlist:" in result.stdout
