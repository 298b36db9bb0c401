# Power split of the top by class

import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "power_split")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import power_split  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def split(instances="instances.tsv", clock_pins="clock_pins.tsv"):
    return power_split.classify(power_split.read_instances(case(instances)),
                                power_split.read_clock_pins(case(clock_pins)),
                                power_split.read_clock_nets(case("clock_nets.txt")))


def test_each_cell_lands_in_its_class():
    power, counts = split()
    expected = {
        "record": {"launch registers": 0.0012, "buffers and inverters to the tile pins": 0.002},
        "hold": {"hold cells": 0.0003},
        "clock": {"tree buffers and inverters": 0.006, "clock gates": 0.002, "launch register clock pins": 0.0004,
                  "other flop clock pins": 0.0003},
        "rest": {"flops": 0.00055, "port buffers": 0.00025, "buffers into the launch registers": 0.00015,
                 "other buffers and inverters": 0.0, "logic": 0.0004},
    }
    for key, parts in expected.items():
        for part, value in parts.items():
            assert power[key][part] == pytest.approx(value), (key, part)
    assert counts["clock"]["launch register clock pins"] == 1
    assert counts["record"]["buffers and inverters to the tile pins"] == 2


def test_tiles_stay_out_and_classes_add_up():
    power, _ = split()
    assert power_split.total(power) == pytest.approx(0.01355)


def test_record_search_stops_at_hold_cells_scan_inputs_and_tiles():
    instances = power_split.read_instances(case("instances.tsv"))
    found = power_split.record_buffers(instances, power_split.read_clock_nets(case("clock_nets.txt")))
    assert found == {"_100_", "record_repeater_west_1", "hold5"}
    power, counts = split()
    assert counts["hold"]["hold cells"] == 1
    assert counts["rest"]["flops"] == 1


def test_a_flop_without_clock_pin_power_fails():
    with pytest.raises(SystemExit):
        split(clock_pins="clock_pins_missing.tsv")


def test_a_flop_that_still_switches_fails():
    with pytest.raises(SystemExit):
        power_split.read_clock_pins(case("clock_pins_toggling.tsv"))


def test_a_dump_cut_short_fails():
    with pytest.raises(SystemExit):
        power_split.read_instances(case("instances_short.tsv"))


def test_classes_that_miss_the_power_table_fail(tmp_path):
    label = "old"
    folder = tmp_path / "work" / label
    folder.mkdir(parents=True)
    for name in ("instances.tsv", "clock_pins.tsv", "clock_nets.txt"):
        (folder / name).write_text(open(case(name)).read())
    table = tmp_path / "checkout" / "build" / "power_table"
    table.mkdir(parents=True)
    summary = {"runs": {"workload": {"top_own_mw": 0.01355}}, "checkout": {"commit": "0000000"}}
    (table / "power_ratio.top.json").write_text(json.dumps(summary))
    release = power_split.split_release(label, str(tmp_path / "checkout"), str(tmp_path / "work"), "openroad", True)
    assert release["table_mw"] == pytest.approx(0.01355)
    summary["runs"]["workload"]["top_own_mw"] = 0.01356
    (table / "power_ratio.top.json").write_text(json.dumps(summary))
    with pytest.raises(SystemExit):
        power_split.split_release(label, str(tmp_path / "checkout"), str(tmp_path / "work"), "openroad", True)


def test_table_gives_the_change_of_each_class():
    power, counts = split()
    later = json.loads(json.dumps(power))
    later["hold"]["hold cells"] += 0.5
    releases = [{"label": "1.1", "power_mw": power, "cells": counts},
                {"label": "1.2", "power_mw": later, "cells": counts}]
    text = power_split.table_text(releases)
    assert "   * - **hold**\n     - 0.000\n     - 0.500\n     - +0.500" in text
