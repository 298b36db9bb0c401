"""Design description of the patched copy."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_design.py"


# Build a copy of the RTL and bench files in a scratch project
def make_copy(tmp_path):
    project = tmp_path / "project"
    source = project / "build" / "copy"
    design = json.loads((ROOT / "design.json").read_text())
    for path in design["files"] + design["bench"]["files"]:
        for base in (project, source):
            target = base / path
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / path, target)
    shutil.copy(ROOT / "design.json", project / "design.json")
    return project, source


def run(project, source):
    return subprocess.run([sys.executable, str(SCRIPT), "--design", "design.json", "--source",
                           str(source.relative_to(project)), "--out", "copy.json"],
                          cwd=project, capture_output=True, text=True)


# Point every file at the copy
def test_paths_point_at_the_copy(tmp_path):
    project, source = make_copy(tmp_path)
    result = run(project, source)
    assert result.returncode == 0, result.stderr
    copy = json.loads((project / "copy.json").read_text())
    assert all(path.startswith("build/copy/rtl/") for path in copy["files"])
    assert copy["bench"]["files"] == ["build/copy/tb/ecr_tb_pkg.sv", "build/copy/tb/ecr_tb.sv"]
    assert copy["bench"]["inc"] == ["build/copy/tb"]


# Refuse a copy whose release bench differs
def test_changed_release_bench_fails(tmp_path):
    project, source = make_copy(tmp_path)
    bench = source / "tb" / "ecr_tb.sv"
    bench.write_text(bench.read_text() + "\n// changed\n")
    result = run(project, source)
    assert result.returncode != 0
    assert "must run unchanged" in result.stderr


# Refuse a copy that lacks a file
def test_missing_file_fails(tmp_path):
    project, source = make_copy(tmp_path)
    (source / "rtl" / "ecr_counters.sv").unlink()
    result = run(project, source)
    assert result.returncode != 0
    assert "missing" in result.stderr
