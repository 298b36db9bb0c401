# Repair buffer census on a small top

import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "repair_small")
SCRIPT = os.path.join(ROOT, "scripts", "repair_buffers.py")


def run_census(stages, *extra):
    """Run the census on the small top and return its exit code and output."""
    command = [sys.executable, SCRIPT, "--build", CASE, "--tile-lef", os.path.join(CASE, "tile.lef"),
               "--stages", stages] + list(extra)
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def table_row(output, stage, cause):
    """Return the counts of one stage and cause, by group, then total, inverters and kept."""
    for line in output.splitlines():
        text = line.removeprefix("repair buffers: ")
        if text.startswith(f"{stage:<7} {cause:<13} "):
            return [int(field) for field in text[22:].split()]
    return None


def test_classes_by_stage_cause_and_group(tmp_path):
    table = tmp_path / "small.csv"
    status, output = run_census("placed,clock", "--out", str(table))
    assert status == 0

    # Columns: record, returns, cov/scan, SRAM, ports, enables, clock, logic, total, inverters, kept
    assert table_row(output, "placed", "port buffers") == [0, 0, 0, 0, 2, 0, 0, 0, 2, 0, 2]
    assert table_row(output, "placed", "design repair") == [0, 1, 1, 0, 0, 0, 0, 0, 2, 0, 1]
    assert table_row(output, "placed", "setup") == [1, 0, 0, 1, 0, 0, 0, 0, 2, 1, 2]
    assert table_row(output, "clock", "setup") == [0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 1]
    assert table_row(output, "clock", "hold") == [0, 0, 0, 1, 0, 1, 0, 0, 2, 0, 2]
    assert table_row(output, "clock", "clock tree") == [0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1]
    assert table_row(output, "clock", "other") == [0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1]
    assert "other: 1 named mybuf#" in output

    # Dropped cells, hold endpoints and the repaired net
    assert "placed           10  synthesis 1" in output
    assert "clock            14  design repair 1" in output
    assert "1         1  reg_b/D" in output
    assert "1         1  gate/ENA" in output
    assert "design repair buffers in clock.def: 1 on 1 nets" in output
    assert "cov  u_tile/cov_mask[0] (ecr_tile)" in output

    # Table file
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    assert {"stage": "placed", "cause": "setup", "group": "SRAM pins", "kind": "inverter",
            "added": "1", "kept": "1"} in rows
    assert sum(int(row["added"]) for row in rows) == 11


def test_missing_nets_section_fails():
    status, output = run_census("placed,clock_no_nets")
    assert status == 1
    assert "clock_no_nets.def: no NETS section" in output
    assert "buffers and inverters added by each stage" not in output


def test_unknown_master_fails():
    status, output = run_census("placed,clock_unknown_master")
    assert status == 1
    assert "clock_unknown_master.def:21: instance hold8: unknown master BUFx9_ASAP7_75t_R" in output


def test_missing_stage_fails():
    status, output = run_census("placed,eco")
    assert status == 1
    assert "missing DEF" in output


def test_stage_from_another_folder(tmp_path):
    # Copy the clock stage elsewhere and name it, as a later level's stage
    moved = tmp_path / "late" / "final.def"
    moved.parent.mkdir()
    moved.write_text(open(os.path.join(CASE, "clock.def")).read())
    status, output = run_census(f"placed,late={moved}")
    assert status == 0
    assert table_row(output, "late", "hold") == [0, 0, 0, 1, 0, 1, 0, 0, 2, 0, 2]
    assert f"design repair buffers in {moved}: 1 on 1 nets" in output


def test_patch_cells_count_as_their_own_cause():
    status, output = run_census("placed,clock", "--patch-prefix", "mybuf")
    assert status == 0
    assert table_row(output, "clock", "ECO patch") == [0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1]
    assert table_row(output, "clock", "other") is None
    assert "named mybuf#" not in output


def test_repeated_stage_name_fails():
    status, output = run_census(f"placed,placed={os.path.join(CASE, 'clock.def')}")
    assert status == 1
    assert "repeats one" in output
