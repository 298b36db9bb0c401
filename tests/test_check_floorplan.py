"""The floorplan check passes a good tile and fails each kind of fault."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")


def run_check(def_name, settings=None):
    command = [sys.executable, SCRIPT, "--level", "ecr_tile", "--def", os.path.join(CASES, def_name)]
    if settings:
        command += ["--settings", os.path.join(CASES, settings)]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    return result


def failed_checks(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL ")}


def test_good_tile_passes():
    result = run_check("floorplan_tile_good.def")
    assert result.returncode == 0
    assert failed_checks(result.stdout) == set()
    assert "pass  chains" in result.stdout


def test_pin_on_wrong_edge_fails():
    result = run_check("floorplan_tile_pin_side.def")
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {"pins_north"}
    assert "rec_valid" in result.stdout


def test_sparse_core_fails():
    result = run_check("floorplan_tile_sparse.def")
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {"utilization"}


def test_signal_layer_over_m6_fails():
    result = run_check("floorplan_tile_good.def", settings="floorplan_tile_layers.tcl")
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {"flow_layers"}
