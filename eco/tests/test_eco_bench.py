"""Snapshot bench runner of release 1.3."""

import importlib.util
import os

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SPEC = importlib.util.spec_from_file_location("eco_bench", os.path.join(ROOT, "scripts", "eco_bench.py"))
eco_bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(eco_bench)


# Read the extra bench of the configuration
def test_reads_the_extra_bench():
    bench = eco_bench.bench_runs(os.path.join(ROOT, "signoff", "ecr_top_eco1.toml"))
    assert bench["top"] == "ecr_snapshot_tb"
    assert "+test=join" in bench["plusargs"]
    assert any(path.endswith("ecr_snapshot_tb.sv") for path in bench["files"])


# Refuse a configuration without one
def test_missing_extra_bench_fails(tmp_path):
    config = tmp_path / "plain.toml"
    config.write_text('include = ["signoff/ecr_top.limits.toml"]\n[files]\nsynth = "x.v"\n')
    with pytest.raises(SystemExit):
        eco_bench.bench_runs(str(config))


# Put netlists in place of their RTL
def test_netlists_replace_their_rtl():
    design = {"files": ["rtl/ecr_top.sv", "rtl/ecr_tile.sv", "rtl/ecr_sync.sv"]}
    assert eco_bench.source_files(design, "top.v", "tile.v") == ["top.v", "tile.v", "rtl/ecr_sync.sv"]
    assert eco_bench.source_files(design, None, None) == design["files"]
