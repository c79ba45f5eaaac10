import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "scan_shift.py"

# A placed netlist in the form that openroad writes: two chains, one through a port buffer at each end and a
# flop behind a clock gate that only test_mode opens, one ending on the port itself. Names follow synthesis.
NETLIST = r"""module toy (clk,
    d,
    q,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in_0;
 wire a_0;
 wire a_1;
 wire a_2;
 wire b_0;
 wire zero;
 wire gated_clk;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(in_0));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .QN(a_0),
    .D(d),
    .SE(scan_en),
    .SI(in_0));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk),
    .QN(a_1),
    .D(a_0),
    .SE(scan_en),
    .SI(a_0));
 TIELOx1_ASAP7_75t_R tie (.L(zero));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(zero),
    .GCLK(gated_clk),
    .SE(test_mode));
 SDFHx1_ASAP7_75t_R \u_held.value$_DFF_P_  (.CLK(gated_clk),
    .QN(a_2),
    .D(a_1),
    .SE(scan_en),
    .SI(SOURCE_OF_THIRD));
 BUFx2_ASAP7_75t_L output1 (.A(a_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk),
    .QN(b_0),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk),
    .QN(scan_out[1]),
    .D(b_0),
    .SE(scan_en),
    .SI(b_0));
 INVx1_ASAP7_75t_SL inverter (.A(a_2),
    .Y(q));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
"""

CHAINS = """# chain CHAIN clock CLOCK length FLOPS parity INVERSIONS_TO_SCAN_OUT
# CHAIN POSITION FLOP INVERSIONS_FROM_SCAN_IN_TO_QN
chain 0 clock clk length 3 parity 1
0 1 a[0]$_DFF_P_ 1
0 2 a[1]$_DFF_P_ 0
0 3 u_held.value$_DFF_P_ 1
chain 1 clock clk length 2 parity 0
1 1 b0 1
1 2 b1 0
"""


def run_check(tmp_path, netlist=NETLIST, chains=CHAINS):
    (tmp_path / "toy.v").write_text(netlist.replace("SOURCE_OF_THIRD", "a_1"))
    (tmp_path / "chains.txt").write_text(chains)
    command = [sys.executable, str(CHECK), "toy", "--root", str(tmp_path), "--netlist", str(tmp_path / "toy.v"),
               "--chains", str(tmp_path / "chains.txt"), "--work", str(tmp_path / "work")]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


@pytest.fixture(scope="module", autouse=True)
def needs_icarus():
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog is not installed")


def test_chains_shift(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  chain 0: 3 flops on clk, parity 1" in result.stdout
    assert "PASS  chain 1: 2 flops on clk, parity 0" in result.stdout
    assert result.stdout.rstrip().endswith("2 passed, 0 failed")


def test_broken_chain_fails(tmp_path):
    result = run_check(tmp_path, netlist=NETLIST.replace("SOURCE_OF_THIRD", "a_0"))
    assert result.returncode != 0
    assert "FAIL  chain 0:" in result.stdout
    assert "it shows the pattern after 2 cycles with parity 0" in result.stdout
    assert "PASS  chain 1" in result.stdout
    assert result.stdout.rstrip().endswith("1 passed, 1 failed")


def test_swapped_flops_fail(tmp_path):
    swapped = CHAINS.replace("0 1 a[0]$_DFF_P_", "0 1 TEMPORARY").replace("0 2 a[1]$_DFF_P_", "0 2 a[0]$_DFF_P_")
    result = run_check(tmp_path, chains=swapped.replace("0 1 TEMPORARY", "0 1 a[1]$_DFF_P_"))
    assert result.returncode != 0
    assert "FAIL  chain 0: 2 flops hold the wrong bit after the shift, first a[1]$_DFF_P_ at position 1" \
        in result.stdout


def test_wrong_parity_fails(tmp_path):
    result = run_check(tmp_path, chains=CHAINS.replace("length 2 parity 0", "length 2 parity 1"))
    assert result.returncode != 0
    assert "FAIL  chain 1:" in result.stdout
    assert "it shows the pattern after 2 cycles with parity 0" in result.stdout


def test_chain_missing_in_netlist_fails(tmp_path):
    netlist = NETLIST.replace("b0 (.CLK", "c0 (.CLK")
    result = run_check(tmp_path, netlist=netlist)
    assert result.returncode != 0
    assert "FAIL  chain 1: 1 flops missing in the netlist, first b0" in result.stdout
    assert "PASS  chain 0" in result.stdout


def test_unreadable_chain_file_fails(tmp_path):
    result = run_check(tmp_path, chains=CHAINS.replace("0 3 u_held", "0 three u_held"))
    assert result.returncode != 0
    assert "FAIL  inputs:" in result.stdout
    assert result.stdout.rstrip().endswith("0 passed, 1 failed")
