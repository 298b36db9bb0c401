"""Frame of the ECO picture."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "eco_picture.py")
CASE = os.path.join(ROOT, "tests", "cases", "eco_picture", "patch.def")


def frame(source, out):
    return subprocess.run([sys.executable, SCRIPT, "frame", "--def", str(source), "--out", str(out)],
                          capture_output=True, text=True)


# Keep the macros and drop the patch's cells and nets
def test_frame_keeps_macros_alone(tmp_path):
    result = frame(CASE, tmp_path / "frame.def")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "frame.def").read_text()
    assert "g_tile[0].u_tile ecr_tile" in text
    assert "eco1_cell_0" not in text
    assert "NETS 0 ;" in text


# Refuse a DEF that holds no cell of the patch
def test_frame_without_patch_cells_fails(tmp_path):
    source = tmp_path / "empty.def"
    source.write_text(open(CASE).read().replace("- eco1_cell_0 AND2x2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;\n", ""))
    result = frame(source, tmp_path / "frame.def")
    assert result.returncode != 0
    assert "no cell of the patch" in result.stderr
