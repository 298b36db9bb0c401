# Flat timing on a small top with two block copies

import importlib.util
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_flat(tmp_path, mode="func", top_netlist=None, top_spef=None, block_spef="flat_block.spef", extra=()):
    """Run the driver on the small case in one mode at the slow corner; return exit code, output, figures."""
    top_netlist = top_netlist or os.path.join(CASES, "flat_top.v")
    top_spef = top_spef or os.path.join(CASES, "flat_top.spef")
    out = tmp_path / "flat"
    command = [sys.executable, os.path.join(ROOT, "scripts", "flat_timing.py"),
               "--top", "flat_top", "--top-netlist", top_netlist, "--top-spef", top_spef,
               "--block", "flat_block", os.path.join(CASES, "flat_block.v"), os.path.join(CASES, block_spef),
               "--sdc", os.path.join(CASES, "flat_{mode}.sdc"), "--modes", mode, "--corners", "SS",
               "--jobs", "1", "--threads", "1", "--paths", "3", "--out", str(out), *extra]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    figures = {}
    log = out / f"{mode}_SS" / "sta.log"
    if log.exists():
        for line in log.read_text().splitlines():
            fields = line.split()
            if line.startswith("flat: figure ") and len(fields) == 6:
                figures[fields[4]] = fields[5]
    return result.returncode, result.stdout, figures


def test_good_case_passes(tmp_path):
    status, output, figures = run_flat(tmp_path)
    assert status == 0
    assert output.strip().endswith("flat timing: PASS")
    assert float(figures["setup_slack_ps"]) > 0
    assert float(figures["hold_slack_ps"]) > 0
    assert figures["registers"] == "4"
    assert figures["unannotated"] == "0"
    assert figures["floating_drivers"] == "0"


def test_shift_times_gated_registers(tmp_path):
    # scan_en at 1 holds every gate open, which the kit's arcs alone would not pass
    status, output, figures = run_flat(tmp_path, mode="shift")
    assert status == 0
    assert figures["untimed_registers"] == "0"


def test_block_parasitics_reach_across_the_boundary(tmp_path):
    # A long wire inside each block's input must slow the paths that enter it
    status, output, figures = run_flat(tmp_path)
    short_slack = float(figures["setup_slack_ps"])
    status, output, figures = run_flat(tmp_path, block_spef="flat_block_long_input.spef")
    assert status != 0
    assert float(figures["setup_slack_ps"]) < short_slack - 100


def test_fast_clock_fails_setup(tmp_path):
    status, output, figures = run_flat(tmp_path, mode="fast")
    assert status != 0
    assert "setup slack -" in output
    assert int(figures["setup_violations"]) > 0


def test_hold_margin_fails_hold(tmp_path):
    status, output, figures = run_flat(tmp_path, mode="hold")
    assert status != 0
    assert "hold slack -" in output


def test_closed_gates_leave_untimed_registers(tmp_path):
    status, output, figures = run_flat(tmp_path, mode="closed")
    assert status != 0
    assert "untimed registers" in output
    assert int(figures["untimed_registers"]) >= 2


def test_unannotated_block_net_fails(tmp_path):
    status, output, figures = run_flat(tmp_path, block_spef="flat_block_partial.spef")
    assert status != 0
    assert figures["unannotated"] == "2"
    assert figures["unannotated_in_blocks"] == "2"
    assert "unannotated drivers" in output


def test_missing_spef_fails(tmp_path):
    status, output, figures = run_flat(tmp_path, top_spef=os.path.join(CASES, "flat_top_absent.spef"))
    assert status != 0
    assert "missing file" in output


def test_unrouted_top_never_passes(tmp_path):
    status, output, figures = run_flat(tmp_path, extra=["--unrouted-top"])
    assert status != 0
    assert int(figures["unannotated"]) > 0
    assert "the top's own nets have no parasitics" in output


def test_unknown_cell_fails(tmp_path):
    # A cell without a timing view is linked as a black box and cuts its paths
    netlist = tmp_path / "flat_top.v"
    netlist.write_text(open(os.path.join(CASES, "flat_top.v")).read().replace(
        "BUFx2_ASAP7_75t_R out_buf", "BUFx2_UNKNOWN out_buf"))
    status, output, figures = run_flat(tmp_path, top_netlist=str(netlist))
    assert status != 0
    assert "BUFx2_UNKNOWN" in output


def test_unreadable_spef_fails(tmp_path):
    # A SPEF without its header stops the reader, and the session has no verdict
    spef = tmp_path / "flat_top.spef"
    spef.write_text("\n".join(line for line in open(os.path.join(CASES, "flat_top.spef")).read().splitlines()
                              if not line.startswith(("*DATE", "*VENDOR"))))
    status, output, figures = run_flat(tmp_path, top_spef=str(spef))
    assert status != 0
    assert "FAIL" in output


def load_driver():
    """Import the driver as a module."""
    spec = importlib.util.spec_from_file_location("flat_timing", os.path.join(ROOT, "scripts", "flat_timing.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def fake_kit(tmp_path, case):
    """Build a kit folder whose only sequential view is the named case."""
    folder = tmp_path / "home" / "platforms" / "asap7" / "lib" / "NLDM"
    folder.mkdir(parents=True)
    shutil.copy(os.path.join(CASES, case), folder / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    (folder / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz").write_bytes(b"")
    return tmp_path / "home"


def test_open_gate_arc_loses_its_condition(tmp_path):
    home = fake_kit(tmp_path, "flat_seq_gated.lib")
    load_driver().mirror_kit(str(home), str(tmp_path / "kit"))
    folder = tmp_path / "kit" / "platforms" / "asap7" / "lib" / "NLDM"
    text = (folder / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib").read_text()
    # Only the timing arc changes; power and pulse width keep their condition
    assert text.count('when : "(ENA) + (!ENA * SE)";') == 2
    assert 'when : "(!ENA * !SE)";' in text
    assert (folder / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz").is_symlink()


def test_kit_without_gate_condition_fails(tmp_path):
    home = fake_kit(tmp_path, "flat_seq_ungated.lib")
    with pytest.raises(SystemExit) as stop:
        load_driver().mirror_kit(str(home), str(tmp_path / "kit"))
    assert "no clock gate arc" in str(stop.value)
