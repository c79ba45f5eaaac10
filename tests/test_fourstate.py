import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "fourstate.py"

# A bank-shaped toy with the bank's control outputs: a counter behind a stall clock gate raises out_valid every
# fourth cycle. The fault leaves the out_last register without reset, as a data register would be.
TOY_BANK = """module ivf_bank (
  input  logic       clk,
  input  logic       rst,
  input  logic       cmd_valid,
  input  logic       stall,
  output logic       cmd_taken,
  output logic       read_done,
  output logic       out_valid,
  output logic       out_last,
  output logic [7:0] out_data,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic       rst_q;
  logic       gated_clk;
  logic [1:0] count;
  logic [7:0] data_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  ivf_clock_gate u_gate (
    .clk       (clk),
    .enable    (~stall | rst_q),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      count <= '0;
      cmd_taken <= 1'b0;
      read_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count + 2'd1;
      cmd_taken <= cmd_valid;
      read_done <= 1'b0;
      out_valid <= count == 2'd3;
    end
  end

  always_ff @(posedge gated_clk)
    if (RESET_LAST)
      out_last <= 1'b0;

  always_ff @(posedge gated_clk)
    data_q <= data_q + 8'd1;

  assign out_data = data_q;
  assign scan_out = '0;

endmodule
"""

CLOCK_GATE = """module ivf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
"""


def make_project(root, reset_last):
    (root / "rtl").mkdir()
    (root / "designs").mkdir()
    (root / "tb" / "fourstate").mkdir(parents=True)
    (root / "rtl" / "ivf_bank.sv").write_text(TOY_BANK.replace("RESET_LAST", "rst_q" if reset_last else "1'b0"))
    (root / "rtl" / "ivf_clock_gate.sv").write_text(CLOCK_GATE)
    shutil.copy(ROOT / "tb" / "fourstate" / "ICGx1_ASAP7_75t_R.sv", root / "tb" / "fourstate")
    design = {"top": "ivf_bank", "files": ["rtl/ivf_bank.sv", "rtl/ivf_clock_gate.sv"], "macros": []}
    (root / "designs" / "ivf_bank.json").write_text(json.dumps(design))


def run_check(root):
    return subprocess.run([sys.executable, str(CHECK), "ivf_bank", "--root", str(root), "--work", str(root / "work")],
                          capture_output=True, text=True, timeout=60)


@pytest.fixture(scope="module", autouse=True)
def needs_icarus():
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog is not installed")


def test_reset_outputs_known(tmp_path):
    make_project(tmp_path, reset_last=True)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  out_last" in result.stdout
    assert result.stdout.rstrip().endswith("6 passed, 0 failed")


def test_unreset_control_output_fails(tmp_path):
    make_project(tmp_path, reset_last=False)
    result = run_check(tmp_path)
    assert result.returncode != 0
    assert "FAIL  out_last: x at" in result.stdout
    assert "PASS  out_valid" in result.stdout
    assert result.stdout.rstrip().endswith("5 passed, 1 failed")


def test_rtl_that_does_not_compile_fails(tmp_path):
    make_project(tmp_path, reset_last=True)
    broken = tmp_path / "rtl" / "ivf_bank.sv"
    broken.write_text(broken.read_text().replace("endmodule", "", 1))
    result = run_check(tmp_path)
    assert result.returncode != 0
    assert "FAIL  simulation: iverilog failed" in result.stdout
    assert result.stdout.rstrip().endswith("0 passed, 1 failed")


def test_missing_model_fails(tmp_path):
    make_project(tmp_path, reset_last=True)
    (tmp_path / "tb" / "fourstate" / "ICGx1_ASAP7_75t_R.sv").unlink()
    result = run_check(tmp_path)
    assert result.returncode != 0
    assert "FAIL  design: missing" in result.stdout
