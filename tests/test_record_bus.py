# Record bus report on a small top

import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "record_small")
SCRIPT = os.path.join(ROOT, "scripts", "record_bus.py")


def run_report(design, *extra):
    """Run the report on one DEF of the small top and return its exit code and output."""
    command = [sys.executable, SCRIPT, "--def", os.path.join(CASE, design),
               "--tile-lef", os.path.join(CASE, "tile.lef")] + list(extra)
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def summary(output, label):
    """Return the words after a summary label."""
    for line in output.splitlines():
        text = line.removeprefix("record bus: ")
        if text.startswith(label):
            return text[len(label):].split()
    return None


def test_counts_repeaters_and_parallel_run(tmp_path):
    table = tmp_path / "bits.csv"
    farthest = tmp_path / "farthest.txt"
    status, output = run_report("top.def", "--out", str(table), "--farthest-pins", str(farthest))
    assert status == 0

    # Four launch registers reach six tile pins through four repeaters
    assert summary(output, "bits") == ["4"]
    assert summary(output, "tile pins") == ["6"]
    assert summary(output, "repeaters per bit") == ["min", "0,", "mean", "1.00,", "max", "3"]
    assert summary(output, "spacing (um)") == ["mean", "21.7,", "max", "70.5", "over", "10", "steps"]
    for prefix, cause in (("synthesis", "synthesis"), ("load_slew", "design repair"),
                          ("rebuffer", "setup"), ("hold", "hold")):
        assert summary(output, f"{prefix:<16} {cause:<14}") == ["1", "1" if prefix == "synthesis" else "0", "25.0%"]

    # Lengths, longest run, side by side and overlaps of each layer
    assert summary(output, "M4  ") == ["169.0", "60.0%", "0.0", "0.048", "0.024", "0.024", "30.0", "59.0", "2"]
    assert summary(output, "M5  ") == ["38.3", "13.6%", "0.0", "0.048", "0.024", "0.024", "0.0", "0.0", "0"]
    assert summary(output, "M6  ") == ["74.0", "26.3%", "0.0", "0.064", "0.032", "0.032", "5.0", "7.0", "2"]
    assert summary(output, "all  ") == ["281.5"]
    assert "M4 longest run: a_1 and b_q, tracks at 30.048 and 30.096 um" in output
    assert "M6: 1 overlaps nearer than the pitch, 1.0 um side by side, longest 1.0 um" in output

    # One row a bit
    with open(table) as handle:
        rows = {row["register"]: row for row in csv.DictReader(handle)}
    assert rows["reg_a"]["repeaters"] == "3"
    assert rows["reg_a"]["repeater_names"] == "_5_ load_slew1 rebuffer2"
    assert rows["reg_a"]["largest_spacing_um"] == "30.00"
    assert rows["reg_a"]["mean_spacing_um"] == "17.72"
    assert rows["reg_a"]["farthest_pin"] == "u_tile1/rec_record[0]"
    assert rows["reg_b"]["repeaters"] == "0"
    assert rows["reg_b"]["tree_um"] == "93.02"
    assert rows["reg_v"]["repeater_names"] == "hold3"
    assert farthest.read_text().split() == ["u_tile1/rec_record[0]", "u_tile1/rec_record[1]",
                                            "u_tile0/rec_valid", "u_tile1/rec_valid"]


def test_undriven_tile_pin_fails():
    status, output = run_report("top_undriven.def")
    assert status == 1
    assert "FAIL, tile pin u_tile0/rec_valid has no driver: net v_1 is undriven" in output
    assert "repeaters per bit" not in output


def test_truncated_nets_fail():
    status, output = run_report("top_truncated.def")
    assert status == 1
    assert "top_truncated.def: section NETS has no END" in output


def test_no_record_nets_fail():
    status, output = run_report("top_no_tile.def")
    assert status == 1
    assert "top_no_tile.def: no tile instance" in output
