# Threshold share on small netlists

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "threshold_share.py")


def run_share(top, *names):
    """Run the share on netlists of the cases and return its exit code and output."""
    command = [sys.executable, SCRIPT, "--top", top] + [os.path.join(CASES, name) for name in names]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def row(output, name):
    """Return the fields of a level's row in the table."""
    for line in output.splitlines():
        fields = line.split()
        if fields[:3] == ["threshold", "share:", name]:
            return fields[3:]
    return None


def test_shares_under_limit_pass():
    status, output = run_share("threshold_top", "threshold_top.v", "threshold_block.v")
    assert status == 0
    assert row(output, "threshold_top") == ["1", "10", "2", "2", "6", "20.0%"]
    assert row(output, "threshold_block") == ["2", "10", "3", "3", "4", "30.0%"]
    assert row(output, "design") == ["1", "30", "8", "8", "14", "26.7%"]
    assert "threshold_block leaves out 3 taps, fill and decaps" in output
    assert "threshold_top leaves out 1 taps, fill and decaps, 1 macros and 2 hardened blocks" in output
    assert output.strip().endswith("threshold share: PASS")


def test_block_over_limit_fails_though_design_is_under():
    status, output = run_share("threshold_top", "threshold_top.v", "threshold_block_slvt.v")
    assert status == 1
    assert row(output, "threshold_block") == ["2", "10", "4", "2", "4", "40.0%", "over", "the", "limit"]
    assert row(output, "design") == ["1", "30", "10", "6", "14", "33.3%"]
    assert "FAIL (threshold_block)" in output


def test_block_alone_over_limit_fails():
    status, output = run_share("threshold_block", "threshold_block_slvt.v")
    assert status == 1
    assert "FAIL (threshold_block, design)" in output


def test_unknown_cell_fails():
    status, output = run_share("threshold_block", "threshold_unknown_cell.v")
    assert status == 1
    assert "OR2x2_ASAP7_75t_ULVT" in output


def test_unparsed_line_fails():
    status, output = run_share("gated_block", "gated_unparsed.v")
    assert status == 1
    assert "unparsed text" in output


def test_missing_netlist_fails():
    status, output = run_share("threshold_top", "threshold_top.v", "threshold_missing.v")
    assert status == 1
    assert "missing netlist" in output
