# Power ratios of the idle and binning runs

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import power_ratio  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def activity(name, start=1000, end=2000):
    return power_ratio.read_vcd(case(name), start, end)


def test_clock_toggles_and_duty_over_the_window():
    quiet = activity("power_quiet.vcd")
    toggles, high_time, _, _ = quiet.bits["ecr_tb.dut.u_lists.u_record_store.g_bank[0].u_low.u_macro.clk"]
    assert toggles == 10
    assert high_time == 500


def test_same_step_changes_merge_and_unknowns_do_not_toggle():
    glitch = activity("power_glitch.vcd")
    assert glitch.bits["ecr_tb.dut.pulse"][:2] == (0, 0)
    assert glitch.bits["ecr_tb.dut.value[0]"][:2] == (2, 300)
    assert glitch.bits["ecr_tb.dut.value[1]"][:2] == (1, 300)
    assert glitch.bits["ecr_tb.dut.value[2]"][:2] == (1, 200)
    assert glitch.bits["ecr_tb.dut.value[3]"][:2] == (0, 0)


def test_table_names_bits_from_the_scope(tmp_path):
    glitch = activity("power_glitch.vcd")
    path = tmp_path / "table.tsv"
    count = power_ratio.write_table(glitch, "ecr_tb.dut.", str(path))
    rows = {line.split("\t")[0]: line.split("\t")[1:] for line in path.read_text().splitlines()}
    assert count == 5
    assert float(rows["value[0]"][0]) == pytest.approx(2 / 1.0)
    assert float(rows["value[0]"][1]) == pytest.approx(0.3)


@pytest.mark.parametrize("test", ["idle", "binning"])
def test_quiet_run_passes(test):
    assert power_ratio.check_activity(test, activity("power_quiet.vcd")) == []


def test_record_read_fails_binning():
    misses = power_ratio.check_activity("binning", activity("power_binning_read.vcd"))
    assert len(misses) == 1
    assert "1 reads of u_lists.u_record_store.g_bank[2].u_high.u_macro" in misses[0]


def test_record_write_passes_binning_and_fails_idle():
    write = activity("power_binning_write.vcd")
    assert power_ratio.check_activity("binning", write) == []
    misses = power_ratio.check_activity("idle", write)
    assert misses == ["idle: u_lists.u_record_store.g_bank[1].u_low.u_macro.ce_in is enabled in the window"]


def test_running_tile_clock_fails_binning():
    misses = power_ratio.check_activity("binning", activity("power_binning_tile_clock.vcd"))
    assert misses == ["binning: g_tile[3].u_tile.clk toggles 2 times in the window"]


def test_table_write_fails_idle():
    misses = power_ratio.check_activity("idle", activity("power_idle_table_write.vcd"))
    assert misses == ["idle: u_lists.u_bin_table.g_table[2].u_table.u_macro.wen_in is enabled in the window"]


def test_reset_in_the_window_fails():
    misses = power_ratio.check_activity("idle", activity("power_reset_in_window.vcd"))
    assert misses == ["idle: core_rst_n is not released over the whole window"]


def test_missing_window_fails():
    with pytest.raises(SystemExit):
        power_ratio.read_window("idle", case("power_no_window.log"))


def test_ratio_over_bound_fails():
    with open(case("power_over_bound.json")) as handle:
        runs = json.load(handle)
    assert power_ratio.judge(runs) == ["idle: 16.00% of full load, over 15%"]


def test_ratios_within_bounds_pass():
    with open(case("power_within_bounds.json")) as handle:
        runs = json.load(handle)
    assert power_ratio.judge(runs) == []
    assert runs["binning"]["ratio"] == pytest.approx(35.9 / 120)


def test_nets_without_activity_fail():
    with open(case("power_missing_nets.log")) as handle:
        figures = power_ratio.read_figures(handle.read())
    misses = power_ratio.check_annotation("workload.tile0", figures["workload.tile0"], "log")
    assert figures["workload.tile0"]["standard_cell_mw"] == pytest.approx(4.5)
    assert misses and "2 of 14505 driven nets" in misses[0]


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "power_ratio.py"), "--work", str(tmp_path),
         "--tile-netlist", case("absent_tile.v")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_period_is_read_from_the_limits():
    assert power_ratio.core_period(os.path.join(ROOT, "signoff", "ecr_top.limits.toml")) == pytest.approx(0.909)


def test_limits_without_a_functional_clock_fail():
    with pytest.raises(SystemExit):
        power_ratio.core_period(case("power_limits_no_clock.toml"))


def test_input_changed_during_a_run_is_found(tmp_path):
    path = tmp_path / "activity.vcd"
    path.write_text(open(case("power_quiet.vcd")).read())
    inputs = power_ratio.fingerprint([str(path)])
    assert power_ratio.changed_inputs(inputs) == []
    path.write_text(path.read_text() + "#2300\n")
    assert power_ratio.changed_inputs(inputs) == [str(path)]
