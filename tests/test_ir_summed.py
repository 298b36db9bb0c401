# Summed static drop of the tile and the top

import json
import os
import struct
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ir_summed  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def test_die_is_read_in_microns():
    assert ir_summed.die_area(case("ir_die.def")) == [0.0, 0.0, 650.0, 130.0]


def test_die_without_area_fails():
    with pytest.raises(SystemExit):
        ir_summed.die_area(case("ir_die_missing.def"))


def test_bumps_alternate_between_rails(tmp_path):
    die = ir_summed.die_area(case("ir_die.def"))
    counts = {}
    for net in ir_summed.NETS:
        path = tmp_path / f"{net}.csv"
        counts[net] = ir_summed.write_bumps(str(path), die, net, 50.0, 25.0, 16.0, 0.7, 0)
        first = path.read_text().splitlines()[0]
        assert first == ("25.000, 25.000, 16.000, 0.7" if net == "VDD" else "25.000, 75.000, 16.000, 0.0")
    assert counts == {"VDD": 20, "VSS": 19}


def test_tile_terminals_are_found():
    rows = ir_summed.read_voltages(case("ir_voltage_good.csv"))
    pins = [ir_summed.drop_of("VDD", row[3], 0.7) for row in rows if row[0].startswith("g_tile")]
    assert max(pins) == pytest.approx(0.0115)


def test_unexpected_voltage_file_fails():
    with pytest.raises(SystemExit):
        ir_summed.read_voltages(case("ir_voltage_bad_header.csv"))


def test_sum_over_the_limit_fails():
    with open(case("ir_over_limit.json")) as handle:
        result = json.load(handle)
    misses = ir_summed.judge("VDD", result, 0.7, 3.0)
    assert misses == ["VDD: tile 2.10 mV and top 19.50 mV sum to 3.09%, over 3.0%"]


def test_sum_within_the_limit_passes():
    with open(case("ir_within_limit.json")) as handle:
        result = json.load(handle)
    assert ir_summed.judge("VSS", result, 0.7, 3.0) == []
    assert result["sum_pct"] == pytest.approx(2.0)


def test_map_is_a_png_of_the_die(tmp_path):
    path = tmp_path / "map.png"
    worst = ir_summed.draw_map(str(path), [ir_summed.read_map(case("ir_map_small.csv"))], [0, 0, 4, 4], "VDD", 10)
    data = path.read_bytes()
    width, height = struct.unpack(">II", data[16:24])
    assert worst == pytest.approx(4.0)
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    assert height == 84 and width > 20


def test_missing_power_run_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "ir_summed.py"), "--work", str(tmp_path / "ir"),
         "--power-work", str(tmp_path / "absent"), "--tile-def", case("ir_die.def"), "--top-def", case("ir_die.def"),
         "--tile-lef", case("ir_die.def")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_sram_powers_are_read_from_the_limits():
    powers = ir_summed.sram_power(os.path.join(ROOT, "signoff", "ecr_top.limits.toml"))
    assert powers == {"fakeram_256x128": 4.5, "fakeregfile_128x64": 2.5}


def test_limits_without_every_sram_power_fail():
    with pytest.raises(SystemExit):
        ir_summed.sram_power(case("ir_limits_no_power.toml"))


def test_feed_points_follow_includes():
    points = ir_summed.feed_points(case("ir_sources.toml"))
    assert points == {"VDD": [("M9", 23.0, 18.0), ("M9", 23.0, 25.0)], "VSS": [("M9", 17.0, 68.0)]}


def test_feed_point_without_layer_fails():
    with pytest.raises(SystemExit):
        ir_summed.feed_points(case("ir_sources_bad.toml"))


def test_power_run_of_another_layout_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "ir_summed.py"), "--work", str(tmp_path / "ir"),
         "--power-work", case("ir_power_other_layout"), "--tile-def", case("ir_die.def"),
         "--top-def", case("ir_die.def"), "--tile-lef", case("ir_die.def")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "priced another top layout" in result.stdout
