# Summed static drop of the tile and the top

import os
import struct
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "ir_summed.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ir_summed  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def run_script(tmp_path, *options):
    """Run the script on the case die, which no grid session is reached with."""
    arguments = [sys.executable, SCRIPT, "--work", str(tmp_path / "ir"), "--tile-def", case("ir_die.def"),
                 "--top-def", case("ir_die.def"), "--tile-lef", case("ir_die.def"), *options]
    result = subprocess.run(arguments, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def levels(name):
    """Return a voltage case as the script's names, drops, x and y on VDD at 0.7 V."""
    names, values = ir_summed.read_voltages(case(name))
    return names, ir_summed.drop_of("VDD", values[:, 2], 0.7), values[:, 0], values[:, 1]


SUM_TILES = {0: ("g_tile[0].u_tile", {"orient": "R0", "box": [0.0, 0.0, 20.0, 40.0]}),
             1: ("g_tile[1].u_tile", {"orient": "MY", "box": [30.0, 0.0, 50.0, 40.0]})}


def test_die_is_read_in_microns():
    assert ir_summed.die_area(case("ir_die.def")) == [0.0, 0.0, 650.0, 130.0]


def test_die_without_area_fails():
    with pytest.raises(SystemExit):
        ir_summed.die_area(case("ir_die_missing.def"))


def test_tile_terminals_are_found():
    names, values = ir_summed.read_voltages(case("ir_voltage_good.csv"))
    pins = [ir_summed.drop_of("VDD", volts, 0.7) for name, volts in zip(names, values[:, 2])
            if name.startswith("g_tile")]
    assert max(pins) == pytest.approx(0.0115)


def test_unexpected_voltage_file_fails():
    with pytest.raises(SystemExit):
        ir_summed.read_voltages(case("ir_voltage_bad_header.csv"))


def test_unparsed_voltage_line_fails(capsys):
    with pytest.raises(SystemExit):
        ir_summed.read_voltages(case("ir_voltage_unparsed.csv"))
    assert "ir_voltage_unparsed.csv:3: unparsed line" in capsys.readouterr().out


def test_tile_drop_adds_to_the_top_drop_at_its_copy():
    worst, copies = ir_summed.sum_levels(levels("ir_sum_top_voltage.csv"), levels("ir_sum_tile_voltage.csv"),
                                         SUM_TILES, {0: 1.0, 1: 1.6})
    assert [round(1e3 * copy["node_v"], 3) for copy in copies] == [8.0, 12.0]
    assert worst["at"] == "g_tile[1].u_tile/_12002_"
    assert worst["mv"] == pytest.approx(12.0 + 1.6 * 6.0)
    assert (worst["x"], worst["y"]) == pytest.approx((42.0, 30.0))


def test_top_cells_stand_alone_where_the_tiles_drop_less():
    worst, _ = ir_summed.sum_levels(levels("ir_sum_top_voltage.csv"), levels("ir_sum_tile_voltage.csv"),
                                    SUM_TILES, {0: 0.1, 1: 0.1})
    assert worst["at"] == "u_lists.u_bin_table.g_table[0].u_table.u_macro"
    assert worst["mv"] == pytest.approx(14.0)


def test_summed_drop_over_the_limit_fails():
    worst, _ = ir_summed.sum_levels(levels("ir_sum_top_voltage.csv"), levels("ir_sum_tile_voltage.csv"),
                                    SUM_TILES, {0: 1.0, 1: 1.6})
    pct = 100 * worst["mv"] * 1e-3 / 0.7
    assert ir_summed.judge("VDD", pct, 3.0) == ["VDD: the summed drop is 3.09%, over 3.0%"]
    assert ir_summed.judge("VDD", pct, 3.5) == []


def test_orientations_place_a_local_point():
    block = {"box": [10.0, 20.0, 30.0, 60.0]}
    expected = {"R0": (12.0, 25.0), "MY": (28.0, 25.0), "MX": (12.0, 55.0), "R180": (28.0, 55.0)}
    for orient, point in expected.items():
        assert ir_summed.place(dict(block, orient=orient), 2.0, 5.0) == point


def test_turned_block_fails():
    with pytest.raises(SystemExit):
        ir_summed.place({"box": [0.0, 0.0, 1.0, 1.0], "orient": "R90"}, 0.0, 0.0)


def test_session_log_gives_blocks_and_drops():
    with open(case("ir_session_good.log")) as handle:
        watts, blocks, worst = ir_summed.read_session(handle.read(), "top", "good.log")
    assert watts == pytest.approx(0.101)
    assert blocks["u_lists.u_record_store.g_bank[0].u_low.u_macro"]["orient"] == "MY"
    assert worst == {"VDD": 0.01, "VSS": 0.009}


def test_session_that_solved_less_power_fails(capsys):
    with open(case("ir_session_short.log")) as handle:
        text = handle.read()
    with pytest.raises(SystemExit):
        ir_summed.read_session(text, "top", "short.log")
    assert "VDD was solved at 8.000e-02 W" in capsys.readouterr().out


def test_map_is_a_png_of_the_die(tmp_path):
    path = tmp_path / "map.png"
    die = [0.0, 0.0, 4.0, 4.0]
    grid = ir_summed.bin_grid(die, 2.0, np.array([1.0, 3.0, 1.0]), np.array([1.0, 1.0, 3.0]),
                              np.array([1.0, 2.0, 4.0]))
    ir_summed.fill_box(grid, die, 2.0, [2.0, 2.0, 4.0, 4.0], 3.0)
    assert grid.tolist() == [[1.0, 2.0], [4.0, 3.0]]
    worst = ir_summed.draw_map(str(path), grid, die, 2.0, ["VDD", "top"], 10, (1.0, 3.0))
    data = path.read_bytes()
    width, height = struct.unpack(">II", data[16:24])
    assert worst == pytest.approx(4.0)
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    assert height == 126 and width > 20


def test_missing_power_run_fails(tmp_path):
    result = run_script(tmp_path, "--power-work", str(tmp_path / "absent"))
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_rail_without_feed_points_fails(tmp_path):
    result = run_script(tmp_path, "--power-work", case("ir_power_other_layout"),
                        "--config", case("ir_sources_no_ground.toml"))
    assert result.returncode == 1
    assert "no VSS feed point" in result.stdout


def test_unparsed_instance_power_fails(tmp_path):
    result = run_script(tmp_path, "--power-work", case("ir_power_unparsed"))
    assert result.returncode == 1
    assert "tile0.instances.tsv:2: unparsed line" in result.stdout


def test_power_run_of_another_layout_fails(tmp_path):
    result = run_script(tmp_path, "--power-work", case("ir_power_other_layout"))
    assert result.returncode == 1
    assert "priced another top layout" in result.stdout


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


def test_signoff_drops_are_read_per_rail():
    drops = ir_summed.signoff_drops(case("ir_signoff_report.json"))
    assert drops["VDD"]["pct"] == pytest.approx(1.7909)
    assert drops["VSS"]["at"] == "u_lists.u_bin_table.g_table[3].u_table.u_macro"


def test_unparsed_signoff_item_fails(capsys):
    with pytest.raises(SystemExit):
        ir_summed.signoff_drops(case("ir_signoff_unparsed.json"))
    assert "unparsed ir item" in capsys.readouterr().out


def test_table_puts_signoff_beside_each_level():
    worst = {"mv": 14.0, "at": "u_macro", "x": 1.0, "y": 2.0}
    results = {net: {level: worst for level in ir_summed.LEVELS} for net in ir_summed.NETS}
    drops = ir_summed.signoff_drops(case("ir_signoff_report.json"))
    lines = ir_summed.table(results, 1.25, 0.7, {"tile": drops, "top": drops})
    assert lines[2].split()[:4] == ["VDD", "top", "2.00%", "1.60%"]
    assert lines[2].endswith("1.79%")
    assert lines[3].endswith("3.58% (sum of both levels)")
