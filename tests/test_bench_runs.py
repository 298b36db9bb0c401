"""Bench runner of the project benches."""

import importlib.util
import os

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SPEC = importlib.util.spec_from_file_location("bench_runs", os.path.join(ROOT, "scripts", "bench_runs.py"))
bench_runs = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bench_runs)


# Read the snapshot bench of the top's configuration
def test_reads_the_snapshot_bench():
    bench = bench_runs.bench_runs(os.path.join(ROOT, "signoff", "ecr_top.toml"), "ecr_snapshot_tb")
    assert bench["top"] == "ecr_snapshot_tb"
    assert "+test=join" in bench["plusargs"]
    assert any(path.endswith("ecr_snapshot_tb.sv") for path in bench["files"])


# Refuse a configuration without the named bench
def test_missing_extra_bench_fails(tmp_path):
    config = tmp_path / "plain.toml"
    config.write_text('include = ["signoff/ecr_top.limits.toml"]\n[files]\nsynth = "x.v"\n')
    with pytest.raises(SystemExit):
        bench_runs.bench_runs(str(config), "ecr_snapshot_tb")


# Refuse a bench of another name
def test_other_bench_fails():
    with pytest.raises(SystemExit):
        bench_runs.bench_runs(os.path.join(ROOT, "signoff", "ecr_top.toml"), "no_such_tb")


# Put netlists in place of their RTL
def test_netlists_replace_their_rtl():
    design = {"files": ["rtl/ecr_top.sv", "rtl/ecr_tile.sv", "rtl/ecr_sync.sv"]}
    assert bench_runs.source_files(design, "top.v", "tile.v") == ["top.v", "tile.v", "rtl/ecr_sync.sv"]
    assert bench_runs.source_files(design, None, None) == design["files"]


# Take the RTL from a copy of rtl/
def test_rtl_copy_replaces_the_design_files(tmp_path):
    design = {"top": "ecr_top", "files": ["rtl/ecr_top.sv", "rtl/ecr_sync.sv"]}
    for name in ("ecr_top.sv", "ecr_sync.sv"):
        (tmp_path / name).write_text("module m; endmodule\n")
    moved = bench_runs.moved_design(design, str(tmp_path))
    assert moved["files"] == [str(tmp_path / "ecr_top.sv"), str(tmp_path / "ecr_sync.sv")]
    assert design["files"] == ["rtl/ecr_top.sv", "rtl/ecr_sync.sv"]


# Refuse a copy that lacks one of the design's files
def test_rtl_copy_missing_a_file_fails(tmp_path):
    design = {"top": "ecr_top", "files": ["rtl/ecr_top.sv", "rtl/ecr_sync.sv"]}
    (tmp_path / "ecr_top.sv").write_text("module m; endmodule\n")
    with pytest.raises(SystemExit):
        bench_runs.moved_design(design, str(tmp_path))
