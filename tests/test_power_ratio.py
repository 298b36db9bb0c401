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


def record(counts, bank, half):
    return counts["record"][f"u_lists.u_record_store.g_bank[{bank}].{half}.u_macro"]


def table(counts, index):
    return counts["table"][f"u_lists.u_bin_table.g_table[{index}].u_table.u_macro"]


RATINGS = {"fakeram_256x128": 4.5, "fakeregfile_128x64": 2.5}


def test_quiet_window_counts_no_access():
    quiet = activity("power_quiet.vcd")
    counts = power_ratio.sram_activity(quiet)
    assert counts["cycles"] == 5
    assert all(item == {"accesses": 0, "reads": 0} for item in counts["record"].values())
    assert all(item["active"] == 0 for item in counts["table"].values())
    assert sum(counts["tile_edges"].values()) == 0
    assert power_ratio.sram_power(counts, RATINGS)["sram_mw"] == 0
    assert power_ratio.check_activity("idle", quiet) == []


def test_record_read_is_counted():
    counts = power_ratio.sram_activity(activity("power_binning_read.vcd"))
    assert record(counts, 2, "u_high") == {"accesses": 1, "reads": 1}
    assert sum(item["accesses"] for item in counts["record"].values()) == 1


def test_record_write_is_an_access_and_no_read():
    counts = power_ratio.sram_activity(activity("power_binning_write.vcd"))
    assert record(counts, 1, "u_low") == {"accesses": 1, "reads": 0}
    assert power_ratio.sram_power(counts, RATINGS)["record_store_mw"] == pytest.approx(4.5 / 5)


def test_table_write_is_an_active_cycle():
    counts = power_ratio.sram_activity(activity("power_idle_table_write.vcd"))
    assert table(counts, 2) == {"reads": 0, "writes": 1, "active": 1}
    assert power_ratio.sram_power(counts, RATINGS)["bin_table_mw"] == pytest.approx(2.5 / 5)


def test_running_tile_clock_is_counted():
    counts = power_ratio.sram_activity(activity("power_binning_tile_clock.vcd"))
    assert counts["tile_edges"][3] == 1


def test_reset_in_the_window_fails():
    misses = power_ratio.check_activity("idle", activity("power_reset_in_window.vcd"))
    assert misses == ["idle: core_rst_n is not released over the whole window"]


def test_dump_without_sram_pins_fails():
    with pytest.raises(SystemExit):
        power_ratio.sram_activity(activity("power_glitch.vcd"))


def monitor(name, test):
    with open(case(name)) as handle:
        return power_ratio.read_monitor(test, handle.read())


def test_monitor_lines_of_a_clean_idle_run_pass():
    counts = monitor("power_monitor_idle.log", "idle")
    assert counts["table_accesses"] == 0 and counts["passed"]
    assert power_ratio.check_monitor("idle", counts) == []


def test_monitor_lines_of_a_record_read_fail_binning():
    counts = monitor("power_monitor_binning_read.log", "binning")
    assert power_ratio.check_monitor("binning", counts) == ["binning: 2 record reads and 0 tile clock edges in the stretch"]


def test_run_without_monitor_lines_fails():
    counts = monitor("power_no_window.log", "idle")
    assert counts is None
    assert power_ratio.check_monitor("idle", counts) == ["idle: the monitor printed no counts for the stretch"]
    assert power_ratio.check_monitor("workload", counts) == []


def test_monitor_and_dump_that_disagree_fail():
    counts = power_ratio.sram_activity(activity("power_binning_read.vcd"))
    reported = {"record_accesses": 0, "record_reads": 0, "table_accesses": 0, "tile_clock_edges": 0, "passed": True}
    misses = power_ratio.compare_counts("binning", reported, counts)
    assert misses == ["binning: the monitor and the dump disagree: record_accesses 0 against 1, record_reads 0 against 1"]
    reported.update(record_accesses=1, record_reads=1)
    assert power_ratio.compare_counts("binning", reported, counts) == []


def run_monitor(tmp_path, test, event):
    """Run the power run's monitor on the case bench with one event in its stretch."""
    files = tmp_path / "files.f"
    files.write_text("\n".join([f"+test={test}", f"+event={event}", case("power_monitor_tb.sv"),
                                os.path.join(ROOT, "tb", "ecr_power_monitor.sv")]) + "\n")
    log = tmp_path / "monitor.log"
    status = subprocess.run(["bash", os.path.join(ROOT, "tools", "simulate.sh"), str(files), "power_monitor_tb",
                             str(log)]).returncode
    text = log.read_text()
    print(text)
    return status, text


@pytest.mark.parametrize("test, event", [("idle", "none"), ("binning", "none"), ("binning", "record_write"),
                                         ("binning", "table_write"), ("workload", "record_read")])
def test_monitor_passes_what_its_run_allows(tmp_path, test, event):
    status, text = run_monitor(tmp_path, test, event)
    assert status == 0
    if test != "workload":
        assert f"POWER {test} check passed" in text


@pytest.mark.parametrize("test, event, counts", [
    ("idle", "record_write", "record_accesses 1 record_reads 0 table_accesses 0 tile_clock_edges 0"),
    ("idle", "table_write", "record_accesses 0 record_reads 0 table_accesses 1 tile_clock_edges 0"),
    ("binning", "record_read", "record_accesses 1 record_reads 1 table_accesses 0 tile_clock_edges 0"),
    ("binning", "tile_clock", "record_accesses 0 record_reads 0 table_accesses 0 tile_clock_edges 1")])
def test_monitor_fails_the_run(tmp_path, test, event, counts):
    status, text = run_monitor(tmp_path, test, event)
    assert status != 0
    assert f"POWER {test} {counts}" in text
    assert "check passed" not in text


def test_layout_sources_name_their_commit(tmp_path):
    stage = tmp_path / "stage"
    stage.mkdir()
    path = os.path.join(ROOT, "design.json")
    digest = power_ratio.fingerprint([path])[path]
    (stage / "synth.inputs").write_text(f"{digest}  design.json\n{'0' * 64}  build/elsewhere.v\ntool 1.0\n")
    layout = power_ratio.layout_sources([str(stage)])
    assert layout["files"] == 1 and layout["differ"] == []
    assert layout["commit"]
    (stage / "place.inputs").write_text(f"{'1' * 64}  design.json\n")
    assert power_ratio.layout_sources([str(stage)])["differ"] == ["design.json"]


def test_stage_folder_without_inputs_fails(tmp_path):
    with pytest.raises(SystemExit):
        power_ratio.layout_sources([str(tmp_path)])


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


def test_netlists_replace_their_rtl_in_either_design(tmp_path):
    # Release design, then a patched copy whose files lie in another folder
    files = power_ratio.source_files("tile.v", "top.v", os.path.join(ROOT, "design.json"))
    assert "tile.v" in files and "top.v" in files
    assert os.path.join(ROOT, "rtl", "ecr_writer.sv") in files
    assert not any(path.endswith(("ecr_tile.sv", "ecr_top.sv")) for path in files)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join("copy", path) for path in design["files"]]
    patched = tmp_path / "design.json"
    patched.write_text(json.dumps(design))
    files = power_ratio.source_files("tile.v", "top.v", str(patched))
    assert "tile.v" in files and "top.v" in files
    assert os.path.join(ROOT, "copy", "rtl", "ecr_writer.sv") in files
    assert not any(path.endswith(("ecr_tile.sv", "ecr_top.sv")) for path in files)
