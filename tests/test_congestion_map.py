"""Congestion map picture"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(report, out):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "congestion_map.py"), "--report", str(report),
                           "--def", str(CASES / "congestion_die.def"), "--out", str(out)],
                          capture_output=True, text=True)


# Draw one overflowing edge
def test_draws_overflow(tmp_path):
    result = run(CASES / "congestion_small.rpt", tmp_path / "map.png")
    assert result.returncode == 0, result.stderr
    assert "1 overflowing gcell edges on a 10.00 x 5.00 um die" in result.stdout
    assert "demand 150% of capacity" in result.stdout
    assert (tmp_path / "map.png").stat().st_size > 0


# Refuse an entry without its usage
def test_refuses_unparsed_entry(tmp_path):
    result = run(CASES / "congestion_unparsed.rpt", tmp_path / "map.png")
    assert result.returncode != 0
    assert "unparsed entry" in result.stderr
    assert not (tmp_path / "map.png").exists()
