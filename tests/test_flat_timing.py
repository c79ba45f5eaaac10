import subprocess
import sys
from pathlib import Path

import pytest

from flat_design import ROOT, build, environment, kit_libraries

sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402

CHECK = ROOT / "scripts" / "flat_timing.py"


@pytest.fixture(scope="session")
def libraries(tmp_path_factory):
    return kit_libraries(tmp_path_factory.mktemp("lib"))


def run_check(tmp_path, libraries, **options):
    _, constraints, platform = build(tmp_path, **options)
    return rerun(tmp_path, libraries, constraints, platform)


def rerun(tmp_path, libraries, constraints, platform):
    env = environment(tmp_path, libraries, constraints, platform)
    return subprocess.run([sys.executable, str(CHECK), "--out", str(tmp_path / "out")], capture_output=True,
                          text=True, env=env, timeout=300)


def test_clean_hierarchy_passes(tmp_path, libraries):
    result = run_check(tmp_path, libraries)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  annotation func ss: 0 unannotated and 0 partially annotated drivers, from 3 SPEF reads, " \
        "2 drivers without a load" in result.stdout
    assert "PASS  port_skew: 0 of 5 pairs over 45.5 ps at ss, ff" in result.stdout
    assert result.stdout.rstrip().endswith("18 passed, 0 failed")
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert "| func | ss |" in summary and "| shift | ff |" in summary
    skew = (tmp_path / "out" / "port_skew.txt").read_text()
    assert "| u_a | u_b | u_a/r_out/CLK | u_b/r_in[0]$_DFF_P_/CLK |" in skew
    assert "| top | 0.0 | 0.0 | 2 |" in skew


def test_partition_pin_to_top_port_passes(tmp_path, libraries):
    # A partition pin whose net is also a port of the top pairs no registers through the port. On the top of
    # run T13 such a pin (the probe's idx_ready) ended the session before ports were skipped; this small design
    # passes with and without the skip, so it guards the case but does not reproduce that crash.
    result = run_check(tmp_path, libraries, partition_to_port=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  port_skew: 0 of 5 pairs over 45.5 ps at ss, ff" in result.stdout


def test_missing_spef_fails(tmp_path, libraries):
    _, constraints, platform = build(tmp_path)
    (tmp_path / "build" / "toy_part" / "6_final.spef").unlink()
    result = rerun(tmp_path, libraries, constraints, platform)
    assert result.returncode != 0
    assert "FAIL  inputs: missing" in result.stdout and "toy_part/6_final.spef" in result.stdout


def test_unannotated_net_fails(tmp_path, libraries):
    result = run_check(tmp_path, libraries, skip_top_net="b_q")
    assert result.returncode != 0
    assert "FAIL  annotation func ss: 0 unannotated and 1 partially annotated drivers" in result.stdout


def test_net_without_parasitics_fails(tmp_path, libraries):
    result = run_check(tmp_path, libraries, skip_top_net="din_b")
    assert result.returncode != 0
    assert "FAIL  annotation func ss: 1 unannotated (in_din/Y) and 0 partially annotated drivers" in result.stdout


def test_cut_clock_fails(tmp_path, libraries):
    result = run_check(tmp_path, libraries, cut_clock=True)
    assert result.returncode != 0
    assert "FAIL  clocks func ss: 2 of 6 register clock pins without a clock (u_b/" in result.stdout


def test_negative_setup_fails(tmp_path, libraries):
    result = run_check(tmp_path, libraries, setup_period=60)
    assert result.returncode != 0
    assert "FAIL  setup func ss: WNS -" in result.stdout
    assert "PASS  setup shift ss" in result.stdout


def test_negative_hold_fails(tmp_path, libraries):
    result = run_check(tmp_path, libraries, hold_margin=100)
    assert result.returncode != 0
    assert "FAIL  hold func ff: WNS -" in result.stdout


def test_skew_over_limit_fails(tmp_path, libraries):
    result = run_check(tmp_path, libraries, clock_buffers=4)
    assert result.returncode != 0
    assert "FAIL  port_skew: 3 of 5 pairs over 45.5 ps" in result.stdout


def test_session_error_fails(tmp_path, libraries):
    _, constraints, platform = build(tmp_path)
    sdc = constraints / "toy_top_shift.sdc"
    sdc.write_text(sdc.read_text() + "set_false_path -to [get_ports no_such_port]\n")
    result = rerun(tmp_path, libraries, constraints, platform)
    assert result.returncode != 0
    assert "FAIL  session shift_ss: sta exited with 1" in result.stdout


def test_line_out_of_form_fails(tmp_path):
    result = tmp_path / "result.txt"
    result.write_text("session\tfunc\tss\nsetup\t12.5\tnone\n0\nend\n")
    with pytest.raises(flat_timing.Unreadable, match="line 2 of"):
        flat_timing.parse_result(result)
    result.write_text("session\tfunc\tss\nsetup\t12.5\t0.0\t0\n")
    with pytest.raises(flat_timing.Unreadable, match="ends early"):
        flat_timing.parse_result(result)


def test_interface_margins_listed(tmp_path, libraries):
    _, constraints, platform = build(tmp_path)
    env = environment(tmp_path, libraries, constraints, platform, INTERFACES="toy_part {data {d q} scan scan_*}")
    result = subprocess.run([sys.executable, str(CHECK), "--out", str(tmp_path / "out")], capture_output=True,
                            text=True, env=env, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    margins = (tmp_path / "out" / "interfaces.txt").read_text()
    assert "| level | interface | func setup ss | func hold ff | shift setup ss | shift hold ff |" in margins
    row = next(line for line in margins.splitlines() if line.startswith("| toy_part | data |"))
    assert row.count("(u_") == 4
    assert "| toy_part | scan |" in margins


def test_interface_without_pins_fails(tmp_path, libraries):
    _, constraints, platform = build(tmp_path)
    env = environment(tmp_path, libraries, constraints, platform, INTERFACES="toy_part {data no_such_pin*}")
    result = subprocess.run([sys.executable, str(CHECK), "--out", str(tmp_path / "out")], capture_output=True,
                            text=True, env=env, timeout=300)
    assert result.returncode != 0
    assert "FAIL  session func_ss: sta exited with 1" in result.stdout
