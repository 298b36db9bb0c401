# Functional ECO patch on small netlists

import collections
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco_patch")
SCRIPT = os.path.join(ROOT, "scripts", "eco_patch.py")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = [os.path.join(LIBRARY, name) for name in (
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz")]


def run_patch(work, start, target):
    """Run the patch on two netlists and return its exit code, output and patch."""
    patch_path = os.path.join(work, "patch.json")
    netlist_path = os.path.join(work, "patched.v")
    command = [sys.executable, SCRIPT, "--start", start, "--target", target, "--lib", *LIBS,
               "--out", patch_path, "--netlist-out", netlist_path]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    patch = None
    if result.returncode == 0:
        with open(patch_path) as handle:
            patch = json.load(handle)
    return result.returncode, result.stdout + result.stderr, patch


def case(name):
    return os.path.join(CASES, name)


def test_counter_gains_a_clear(tmp_path):
    status, output, patch = run_patch(str(tmp_path), case("start.v"), case("target.v"))
    assert status == 0
    assert patch["changed_registers"] == ["count[0]$_DFFE_PP_", "count[1]$_DFFE_PP_"]
    assert patch["new_registers"] == ["flag$_DFFE_PP_", "r[1]$_DFFE_PP_", "seen$_DFF_P_"]
    assert patch["changed_clock_gates"] == ["cg"]
    masters = collections.Counter(cell["master"] for cell in patch["cells"])
    assert masters == {"INVx1_ASAP7_75t_R": 3, "NAND2x1_ASAP7_75t_R": 1, "AND2x2_ASAP7_75t_R": 2,
                       "AO22x1_ASAP7_75t_R": 1, "OR2x2_ASAP7_75t_R": 1, "DFFHQNx1_ASAP7_75t_R": 3}
    assert patch["remove"] == ["enable_inverter"]
    assert patch["summary"] == {"target_delta_cells": 5, "cells_added": 11, "cells_removed": 1,
                                "reconnected_pins": 3}
    assert "check on 4096 fresh patterns: 6 of 6 registers equal to the target" in output
    assert "exact check: 6 next states and 2 sinks equal to the target" in output


def test_clear_gates_the_old_data(tmp_path):
    _, _, patch = run_patch(str(tmp_path), case("start.v"), case("target.v"))
    cells = {cell["connections"].get("Y"): cell for cell in patch["cells"]}
    reconnect = {(change["instance"], change["pin"]): change["net"] for change in patch["reconnect"]}

    # Keep the start's data nets and gate each with the inverted clear
    inverted_clear = [cell["connections"]["Y"] for cell in patch["cells"]
                      if cell["master"].startswith("INV") and cell["connections"]["A"] == "clear"]
    assert len(inverted_clear) == 1
    for register, old in (("count[0]$_DFFE_PP_", "d0"), ("count[1]$_DFFE_PP_", "d1")):
        gate = cells[reconnect[(register, "D")]]
        assert gate["master"] == "AND2x2_ASAP7_75t_R"
        assert gate["connections"]["A"] == old
        assert gate["connections"]["B"] == inverted_clear[0]
    assert cells[reconnect[("cg", "ENA")]]["master"] == "NAND2x1_ASAP7_75t_R"


def test_new_registers_take_their_group_clock(tmp_path):
    _, _, patch = run_patch(str(tmp_path), case("start.v"), case("target.v"))
    registers = {cell["name"]: cell for cell in patch["cells"] if cell.get("register")}
    cells = {cell["connections"].get("Y"): cell for cell in patch["cells"]}
    assert registers["flag$_DFFE_PP_"]["connections"]["CLK"] == "gclk"
    assert registers["flag$_DFFE_PP_"]["connections"]["D"] == "clear"
    assert registers["seen$_DFF_P_"]["connections"]["CLK"] == "clk_leaf"

    # Hold the register whose start siblings are ungated with a multiplexer
    late = registers["r[1]$_DFFE_PP_"]
    assert late["connections"]["CLK"] == "clk_leaf"
    multiplexer = cells[late["connections"]["D"]]
    assert multiplexer["master"] == "AO22x1_ASAP7_75t_R"
    assert multiplexer["connections"]["A1"] == "wr" and multiplexer["connections"]["B1"] == "nwr"
    assert all(cell["clock"] == "clk" for cell in registers.values())


def test_patched_netlist_needs_no_patch(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    first.mkdir()
    second.mkdir()
    status, _, _ = run_patch(str(first), case("start.v"), case("target.v"))
    assert status == 0
    status, output, patch = run_patch(str(second), str(first / "patched.v"), case("target.v"))
    assert status == 0
    assert patch["changed_registers"] == [] and patch["new_registers"] == []
    assert patch["cells"] == [] and patch["reconnect"] == [] and patch["remove"] == []


def test_exact_check_finds_a_rare_difference(tmp_path):
    status, output, patch = run_patch(str(tmp_path), case("rare_start.v"), case("rare_target.v"))
    assert status == 0

    # Random patterns almost never decode all 15 inputs, so only the exact check sees the change
    assert "round 1, 4096 random patterns and 0 from counterexamples" in output
    assert "exact check: hit differs; its counterexample joins the next round" in output
    assert "round 2," in output and "round 3," not in output
    assert patch["changed_registers"] == ["hit$_DFF_P_"]
    assert [cell["master"] for cell in patch["cells"]] == ["AND3x1_ASAP7_75t_R", "AND3x1_ASAP7_75t_R"]
    assert patch["cells"][0]["connections"]["C"] == "b"
    assert sorted(patch["remove"]) == ["decode", "high_ones"]


def test_target_register_without_clock_fails(tmp_path):
    status, output, _ = run_patch(str(tmp_path), case("start.v"), case("target_no_clock.v"))
    assert status == 1
    assert "register r[1]$_DFFE_PP_ has no clock" in output


def test_unknown_cell_fails(tmp_path):
    status, output, _ = run_patch(str(tmp_path), case("start.v"), case("target_unknown_cell.v"))
    assert status == 1
    assert "no Liberty cell for NAND9x1_ASAP7_75t_R" in output
