# Reference model tests

import importlib.util
import json
import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL_PATH = ROOT / "model" / "ecr_model.py"
CASES_PATH = ROOT / "tests" / "cases" / "directed.json"

specification = importlib.util.spec_from_file_location("ecr_model", MODEL_PATH)
model = importlib.util.module_from_spec(specification)
sys.modules["ecr_model"] = model
specification.loader.exec_module(model)

DIRECTED = json.loads(CASES_PATH.read_text())["cases"]


def case_primitive(case):
    grid = model.Grid(*case["grid"])
    if "vertices" in case:
        vertices = [(model.pixel_centre(x), model.pixel_centre(y)) for x, y in case["vertices"]]
        return grid, model.triangle(vertices, 0x5A5A)
    bins = tuple(case["bins"])
    stamps = tuple(case["stamps"]) if "stamps" in case else None
    return grid, model.half_planes(case["edges"], 0x5A5A, bins, stamps)


# Check the word layouts

def test_primitive_fields_sit_at_their_bits():
    edges = (model.Edge(0, 0, 0),) * 3
    primitive = model.Primitive(edges, 0xFFFF, 0, 0, 0, 0, 0, 0, 0, 0)
    assert model.pack_primitive(primitive) == 0xFFFF << 237

    primitive = model.Primitive(edges, 0, 0, 0, 0, 0, 0, 0, 0, 0x1FF)
    assert model.pack_primitive(primitive) == 0x1FF << 308

    edges = (model.Edge(0, 0, 0), model.Edge(-1, 0, 0), model.Edge(0, 0, -1))
    primitive = model.Primitive(edges, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    assert model.pack_primitive(primitive) == (0xFFFFF << 79) | (((1 << 39) - 1) << 198)
    assert model.pack_primitive(primitive) >> model.PRIMITIVE_BITS == 0


def test_record_fields_sit_at_their_bits():
    record = model.Record(((0, 0, -1), (0, 0, 0), (0, 0, 0)), 0, 0, 0, 0, 0, 0)
    assert model.pack_record(record) == ((1 << 34) - 1) << 40

    record = model.Record(((0, 0, 0),) * 3, 0xBEEF, 1, 2, 3, 0, 0x3FF)
    word = model.pack_record(record)
    assert word == (0xBEEF << 222) | (1 << 238) | (2 << 240) | (3 << 242) | (0x3FF << 246)
    assert word >> model.RECORD_BITS == 0
    assert model.RECORD_BITS == 3 * (20 + 20 + 34) + 16 + 8 + 10


def test_words_round_trip():
    rng = random.Random(11)
    print("round trip of 2,000 primitives and records")
    for _ in range(2000):
        edges = tuple(model.Edge(rng.randint(-(1 << 19), (1 << 19) - 1), rng.randint(-(1 << 19), (1 << 19) - 1),
                                 rng.randint(-(1 << 38), (1 << 38) - 1)) for _ in range(3))
        fields = [rng.randrange(128) for _ in range(4)] + [rng.randrange(512) for _ in range(4)]
        primitive = model.Primitive(edges, rng.randrange(1 << 16), *fields)
        assert model.unpack_primitive(model.pack_primitive(primitive)) == primitive

        record_edges = tuple((edge.a, edge.b, rng.randint(-(1 << 32), 1 << 32)) for edge in edges)
        box = [rng.randrange(4) for _ in range(4)]
        record = model.Record(record_edges, primitive.tag, *box, rng.randrange(1024))
        assert model.unpack_record(model.pack_record(record)) == record


def test_primitive_that_does_not_fit_is_refused():
    edges = (model.Edge(0, 0, 1),) * 3
    primitive = model.Primitive(edges, 0, 0, 0, 0, 0, 0, 3, 0, -1)
    with pytest.raises(ValueError):
        model.check_primitive(model.Grid(), primitive)


# Check bin ownership and the local index

def test_reset_grid_holds_exactly_1024_bins():
    for phase_x in (0, 1):
        for phase_y in (0, 1):
            grid = model.Grid(64, 64, phase_x, phase_y)
            indices = [model.local_index(grid, x, y) for y in range(128) for x in range(128)]
            held = sorted(index for index in indices if index is not None)
            assert held == list(range(1024))


@pytest.mark.parametrize("grid, bin_x, bin_y, index", [
    (model.Grid(64, 64, 0, 0), 0, 0, 0),
    (model.Grid(64, 64, 0, 0), 62, 62, 1023),
    (model.Grid(64, 64, 0, 0), 64, 0, None),
    (model.Grid(64, 64, 1, 0), 1, 0, 0),
    (model.Grid(64, 64, 1, 0), 0, 0, None),
    (model.Grid(5, 7, 1, 0), 3, 6, 7),
    (model.Grid(5, 7, 0, 0), 4, 6, 11),
    (model.Grid(5, 7, 0, 0), 5, 6, None),
    (model.Grid(1, 8, 1, 0), 1, 0, None),
    (model.Grid(80, 60, 1, 1), 47, 51, 1023),
    (model.Grid(80, 60, 1, 1), 49, 51, None),
    (model.Grid(128, 16, 1, 0), 127, 0, 63),
    (model.Grid(128, 128, 1, 1), 127, 127, None),
])
def test_local_index(grid, bin_x, bin_y, index):
    assert model.local_index(grid, bin_x, bin_y) == index


def test_replay_targets_and_errors():
    grid = model.Grid(64, 64, 1, 0)
    assert model.replay_target(grid, model.replay_bin_word(3, 2)) == (32 + 1, 3, 2)
    assert model.replay_target(grid, model.replay_bin_word(2, 2)) is None
    assert model.replay_target(grid, model.replay_bin_word(3, 1)) is None
    assert model.replay_target(grid, model.replay_bin_word(65, 0)) is None
    assert model.replay_target(grid, (1 << 14) | model.replay_bin_word(3, 2)) is None
    assert model.replay_target(grid, (1 << 15) | model.replay_bin_word(3, 2)) is None


def test_visit_order_is_row_by_row():
    grid = model.Grid(64, 64, 1, 1)
    edges = ((0, 0, 1),) * 3
    primitive = model.half_planes(edges, 7, (0, 5, 1, 4))
    order = [(x, y) for x, y, _ in model.visit_order(grid, primitive)]
    assert order == [(1, 1), (3, 1), (5, 1), (1, 3), (3, 3), (5, 3)]


# Check hand-worked cases

@pytest.mark.parametrize("case", DIRECTED, ids=[case["name"] for case in DIRECTED])
def test_directed_case(case):
    grid, primitive = case_primitive(case)
    summary = model.check_primitive(grid, primitive, label=case["name"])
    expect = case["expect"]
    assert summary.failed() == 0, summary.failures
    assert summary.records == expect["records"]
    assert summary.bins_culled == expect["culled"]
    assert summary.primitives_dropped == expect["dropped"]
    assert summary.covered_pixels == expect["covered"]
    if "ties" in expect:
        assert summary.tie_pixels == expect["ties"]
    if "clamped" in expect:
        assert summary.clamped_edges == expect["clamped"]
    if "indices" in expect:
        appends = model.bin_primitive(grid, primitive).appends
        assert [index for index, _, _, _ in appends] == expect["indices"]


def test_coverage_outside_the_bin_range_is_reported():
    edges = ((0, 0, 1),) * 3
    primitive = model.half_planes(edges, 3, (0, 0, 0, 0), (0, 11, 0, 3))
    summary = model.check_primitive(model.Grid(), primitive)
    assert summary.failed() == 0
    assert summary.records == 1
    assert summary.covered_outside_range == 1024


def test_largest_offset_stays_below_the_clamp():
    largest = 128 * 31 * ((1 << 19) + (1 << 19))
    assert largest == 4_160_749_568
    assert largest < model.CLAMP
    assert model.fits(model.CLAMP + largest, model.REBASED_BITS)


@pytest.mark.parametrize("raw", [
    (1 << 32) - 1, 1 << 32, (1 << 32) + 1, -(1 << 32) - 1, -(1 << 32), 3 * (1 << 38), -3 * (1 << 38)])
def test_clamp_keeps_every_sign(raw):
    clamped = model.saturate(raw)
    assert -model.CLAMP <= clamped <= model.CLAMP
    for step in (-4_160_749_568, -1, 0, 1, 4_160_749_568):
        assert (raw + step >= 0) == (clamped + step >= 0)


def test_fill_rule_classes():
    assert model.is_top_left(1, 0) and model.is_top_left(1, -5) and model.is_top_left(0, 1)
    assert not model.is_top_left(0, 0) and not model.is_top_left(0, -1) and not model.is_top_left(-1, 7)
    assert model.fill_bias(0, 0) == -1 and model.fill_bias(3, 0) == 0


# Check both invariants on random and directed primitives

def test_edge_cases_pass_and_reach_their_targets():
    summary = model.run_check(0, 1, progress=print)
    assert summary.failed() == 0, summary.failures[:5]
    assert summary.primitives == len(model.edge_cases())
    assert summary.tie_pixels > 0
    assert summary.clamped_edges > 0
    assert summary.bins_culled > 0
    assert summary.primitives_dropped > 0


def test_random_primitives_keep_both_invariants():
    summary = model.run_check(6000, 2024, progress=print)
    print(model.report(summary, model.SPECIFIED, 0.0))
    assert summary.failed() == 0, summary.failures[:5]
    assert summary.primitives == 6000 + len(model.edge_cases())
    assert summary.records > 3000
    assert summary.bins_culled > 2000
    assert summary.covered_pixels > 500_000
    assert summary.tie_pixels > 1000
    assert summary.clamped_edges > 1000
    assert summary.empty_records > 0


def test_every_grid_phase_shares_the_screen():
    rng = random.Random(5)
    print("one primitive in four slices, 200 times")
    for _ in range(200):
        _, primitive = model.random_primitive(rng)
        total = 0
        for phase_x in (0, 1):
            for phase_y in (0, 1):
                grid = model.Grid(64, 64, phase_x, phase_y)
                summary = model.check_primitive(grid, primitive)
                assert summary.failed() == 0, summary.failures
                total += summary.bins_visited
        bins_x = max(0, min(primitive.bin_x_max, 63) - primitive.bin_x_min + 1)
        bins_y = max(0, min(primitive.bin_y_max, 63) - primitive.bin_y_min + 1)
        assert total == bins_x * bins_y


def test_half_stamp_size_keeps_both_invariants():
    summary = model.run_check(1500, 77, stamp_pixels=32, progress=print)
    assert summary.failed() == 0, summary.failures[:5]
    full = model.run_check(1500, 77)
    assert summary.stamps == 2 * full.stamps
    assert summary.covered_pixels == full.covered_pixels


# Show that the check fails on wrong designs

@pytest.mark.parametrize("variant", model.WRONG_VARIANTS, ids=[variant.name for variant in model.WRONG_VARIANTS])
def test_wrong_variant_is_caught(variant):
    summary = model.run_check(300, 3, variant)
    print(f"{variant.name}: {summary.coverage_mismatches} mismatched bins, "
          f"{summary.dropped_covered_bins} dropped covered bins, {summary.width_overflows} overflows")
    assert summary.failed() > 0


def test_early_cull_is_caught_as_a_dropped_bin():
    variant = next(item for item in model.WRONG_VARIANTS if item.name == "cull_at_first_centre")
    summary = model.run_check(300, 3, variant)
    assert summary.dropped_covered_bins > 0


# Check the slice's lists and replays

def test_replay_returns_records_once_in_append_order():
    grid = model.Grid()
    chip = model.Slice(grid)
    edges = ((0, 0, 1),) * 3
    for tag in range(3):
        assert chip.bin(model.half_planes(edges, tag, (0, 0, 0, 0))) == []
    error, coverage = chip.replay(model.replay_bin_word(0, 0))
    assert not error
    assert [tag for tag, _, _ in coverage] == [0] * 16 + [1] * 16 + [2] * 16
    assert all(mask == (1 << 64) - 1 for _, _, mask in coverage)
    assert [position & 0xF for _, position, _ in coverage[:16]] == [4 * row + column for row in range(4)
                                                                   for column in range(4)]

    error, coverage = chip.replay(model.replay_bin_word(0, 0))
    assert not error and coverage == []
    error, coverage = chip.replay(model.replay_bin_word(1, 0))
    assert error and coverage == []
    assert chip.counters["replays"] == 3
    assert chip.counters["records_read"] == 3


def test_snapshots_with_clear_add_up_to_every_event():
    edges = ((0, 0, 1),) * 3
    chip = model.Slice(model.Grid())
    readings = []
    for tag in range(6):
        chip.bin(model.half_planes(edges, tag, (0, 0, 0, 0)))
        readings.append(chip.snapshot(clear_on_snapshot=True))
    chip.replay(model.replay_bin_word(0, 0))
    readings.append(chip.snapshot(clear_on_snapshot=True))
    assert sum(reading["primitives"] for reading in readings) == 6
    assert sum(reading["records_written"] for reading in readings) == 6
    assert [reading["records_read"] for reading in readings] == [0] * 6 + [6]
    assert chip.snapshot(clear_on_snapshot=True)["replays"] == 0


def test_snapshots_without_clear_count_on():
    edges = ((0, 0, 1),) * 3
    chip = model.Slice(model.Grid())
    chip.bin(model.half_planes(edges, 0, (0, 0, 0, 0)))
    assert chip.snapshot()["primitives"] == 1
    chip.bin(model.half_planes(edges, 1, (0, 0, 0, 0)))
    assert chip.snapshot()["primitives"] == 2
    chip.counters["replays"] = 2**32 + 5
    assert chip.snapshot()["replays"] == 5


def test_store_capacity():
    edges = ((0, 0, 1),) * 3
    chip = model.Slice(model.Grid())
    record = model.bin_primitive(chip.grid, model.half_planes(edges, 1, (0, 0, 0, 0))).appends[0]
    appended = 0
    while chip.can_append():
        chip.append(record)
        appended += 1
    assert appended == 1022
    assert chip.free_slots() == 1

    chip = model.Slice(model.Grid())
    primitive = model.half_planes(edges, 1, (0, 63, 0, 63))
    waiting = chip.bin(primitive)
    assert len(chip.lists) == 512
    assert len(waiting) == 512
    assert chip.free_slots() == 0


# Check the command line

def test_command_line_passes_and_fails():
    result = subprocess.run([sys.executable, str(MODEL_PATH), "--check", "200", "--seed", "9"],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    assert result.returncode == 0
    assert f"PASS: 0 failures in {200 + len(model.edge_cases())} primitives" in result.stdout

    result = subprocess.run([sys.executable, str(MODEL_PATH), "--check", "200", "--seed", "9",
                             "--variant", "clamp_at_2_31"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL:" in result.stdout
