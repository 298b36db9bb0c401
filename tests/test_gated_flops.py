# Gated flop count on small netlists

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "gated_flops.py")


def run_count(top, *names):
    """Run the count on netlists of the cases and return its exit code and output."""
    command = [sys.executable, SCRIPT, "--top", top] + [os.path.join(CASES, name) for name in names]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def row(output, name):
    """Return the fields of a level's row in the table."""
    for line in output.splitlines():
        fields = line.split()
        if fields[:3] == ["gated", "flops:", name]:
            return fields[3:]
    return None


def test_top_gate_covers_block_flops():
    status, output = run_count("gated_top", "gated_top.v", "gated_block.v")
    assert status == 0
    assert row(output, "gated_block") == ["2", "10", "9", "90.0%", "under", "the", "target", "at", "this", "level"]
    assert row(output, "gated_top") == ["1", "3", "2", "66.7%", "under", "the", "target", "at", "this", "level"]
    assert "design with gates inside each level only: 20 of 23" in output
    assert "design: 22 of 23 flops behind clock gates (95.7%)" in output
    assert output.strip().endswith("gated flops: PASS")


def test_block_alone_under_target_fails():
    status, output = run_count("gated_block", "gated_block.v")
    assert status == 1
    assert "design: 9 of 10 flops behind clock gates (90.0%)" in output
    assert "1 flops: straight from port clk" in output


def test_gate_with_enable_tied_high_fails():
    status, output = run_count("gated_top", "gated_top_tied_enable.v", "gated_block.v")
    assert status == 1
    assert "2 flops: gated_block pin clk: clock gate with ENA tied high" in output
    assert "design: 20 of 23 flops" in output


def test_unparsed_line_fails():
    status, output = run_count("gated_block", "gated_unparsed.v")
    assert status == 1
    assert "gated_unparsed.v:30: unparsed text" in output


def test_unknown_cell_fails():
    status, output = run_count("gated_block", "gated_unknown_cell.v")
    assert status == 1
    assert "DFFHQNx9_ASAP7_75t_R" in output


def test_missing_block_netlist_fails():
    status, output = run_count("gated_top", "gated_top.v", "gated_missing.v")
    assert status == 1
    assert "missing netlist" in output


def test_missing_block_module_fails():
    status, output = run_count("gated_top", "gated_top.v")
    assert status == 1
    assert "gated_block" in output
