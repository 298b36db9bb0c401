# Bump feed points

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(def_name, out):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "bump_sources.py"), "--def", str(CASES / def_name), "--out", str(out)],
        capture_output=True, text=True)


def test_points_lie_on_straps_under_each_bump(tmp_path):
    out = tmp_path / "bumps.toml"
    result = run("bump_sources_grid.def", out)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert 'sources.VDD = [["M9", 24.000, 18.000], ["M9", 24.000, 25.000], ["M9", 24.000, 32.000]]' in text
    assert 'sources.VSS = [["M9", 76.000, 18.000], ["M9", 76.000, 25.000], ["M9", 76.000, 32.000]]' in text


def test_bump_without_strap_fails(tmp_path):
    result = run("bump_sources_missing_strap.def", tmp_path / "bumps.toml")
    assert result.returncode != 0
    assert "no VSS strap under the bump at (75.0, 25.0)" in result.stdout + result.stderr
