# Scan shift simulation on a small stitched netlist

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
NETLIST = os.path.join(CASES, "scan_shift_small.v")
CHAINS = os.path.join(CASES, "scan_shift_small.txt")


def run_shift(tmp_path, netlist_text=None, chains_text=None):
    """Run the shift script on the small case, optionally edited, and return its exit code and output."""
    netlist = tmp_path / "netlist.v"
    chains = tmp_path / "chains.txt"
    netlist.write_text(netlist_text if netlist_text is not None else open(NETLIST).read())
    chains.write_text(chains_text if chains_text is not None else open(CHAINS).read())
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "--netlist", str(netlist),
         "--top", "scan_small", "--chains", str(chains), "--work", str(tmp_path / "work")],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_good_chains_shift(tmp_path):
    status, output = run_shift(tmp_path)
    assert status == 0
    assert output.strip().endswith("scan shift: PASS")


def test_swapped_link_fails(tmp_path):
    # Swap the scan inputs of the second and third flops of chain 0
    text = open(NETLIST).read()
    text = text.replace(".SI(a0_q), .QN(a1_q)", ".SI(SWAP), .QN(a1_q)")
    text = text.replace(".SI(a1_q), .QN(a2_q)", ".SI(a0_q), .QN(a2_q)")
    text = text.replace(".SI(SWAP)", ".SI(a1_q)")
    status, output = run_shift(tmp_path, netlist_text=text)
    assert status != 0
    assert "scan_out[0] at cycle" in output


def test_crossed_chains_fail(tmp_path):
    # Feed chain 1 from the middle of chain 0
    text = open(NETLIST).read().replace(".SI(b0_q), .QN(b1_q)", ".SI(a0_q), .QN(b1_q)")
    status, output = run_shift(tmp_path, netlist_text=text)
    assert status != 0


def test_wrong_parity_fails(tmp_path):
    chains = open(CHAINS).read().replace("scan_out[1] clk 4 0", "scan_out[1] clk 4 1")
    status, output = run_shift(tmp_path, chains_text=chains)
    assert status != 0
    assert "scan_out[1] at cycle" in output


def test_wrong_order_fails(tmp_path):
    # List two flops of chain 1 in the wrong order; the outputs still pass
    chains = open(CHAINS).read().replace("  u_b.count[1]$_DFF_P_\n  u_b.count[2]$_DFF_P_",
                                         "  u_b.count[2]$_DFF_P_\n  u_b.count[1]$_DFF_P_")
    status, output = run_shift(tmp_path, chains_text=chains)
    assert status != 0
    assert "flop 2 u_b.count[2]" in output


def test_closed_clock_gate_fails(tmp_path):
    # Tie the clock gate's test pin low, so that chain 0 shifts only when its enable is set
    text = open(NETLIST).read().replace(".SE(scan_en), .GCLK", ".SE(1'b0), .GCLK")
    status, output = run_shift(tmp_path, netlist_text=text)
    assert status != 0


def test_chain_over_limit_fails(tmp_path):
    status, output = run_shift(tmp_path, chains_text=open(CHAINS).read())
    assert status == 0
    netlist = tmp_path / "netlist.v"
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "--netlist", str(netlist),
         "--top", "scan_small", "--chains", CHAINS, "--limit", "3", "--work", str(tmp_path / "limit")],
        capture_output=True, text=True)
    assert result.returncode != 0
    assert "scan_in[1] holds 4 flops, over 3" in result.stdout


TOP_NETLIST = os.path.join(CASES, "scan_shift_top_small.v")
TOP_CHAINS = os.path.join(CASES, "scan_shift_top_small.txt")


def run_top_shift(tmp_path, netlist=TOP_NETLIST, netlist_text=None, block_chains=CHAINS):
    """Run the shift script on the small top with two small blocks, and return its exit code and output."""
    if netlist_text is not None:
        netlist = tmp_path / "top.v"
        netlist.write_text(netlist_text)
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "--netlist", str(netlist),
         "--top", "scan_top_small", "--chains", TOP_CHAINS, "--block", f"scan_small={NETLIST}:{block_chains}",
         "--work", str(tmp_path / "work")],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_top_shifts_through_blocks(tmp_path):
    status, output = run_top_shift(tmp_path)
    assert status == 0
    assert "scan shift: 5 chains, 17 flops" in output
    assert output.strip().endswith("scan shift: PASS")
    log = (tmp_path / "work" / "scan_shift.log").read_text()
    # The second block's chain 1 enters and leaves through an inverter
    assert "chain scan_in[3] to scan_out[3] on u_block[1].clk from clk, 4 flops, parity 0" in log
    assert "chain scan_in[2] to scan_out[2] on u_block[1].clk from clk, 3 flops, parity 1" in log


def test_top_closed_block_gate_fails(tmp_path):
    status, output = run_top_shift(tmp_path, netlist=os.path.join(CASES, "scan_shift_top_closed_gate.v"))
    assert status != 0
    assert "flop 1 u_block[0].u_a.state[0]$_DFF_P_ at cycle 1 holds x" in output


def test_top_block_output_through_logic_fails(tmp_path):
    # Pass the second block's chain 1 output through a gate that is no buffer
    text = open(TOP_NETLIST).read().replace(
        "INVx1_ASAP7_75t_R u_out_inverter (.A(out_inverted), .Y(scan_out[3]));",
        "NAND2xp5_ASAP7_75t_R u_out_inverter (.A(out_inverted), .B(d), .Y(scan_out[3]));")
    status, output = run_top_shift(tmp_path, netlist_text=text)
    assert status != 0
    assert "u_block[1].scan_out[1] does not reach one scan output port through buffers" in output


def test_top_wrong_block_order_fails(tmp_path):
    # List two flops of the block's chain 1 in the wrong order
    chains = tmp_path / "block_chains.txt"
    chains.write_text(open(CHAINS).read().replace("  u_b.count[1]$_DFF_P_\n  u_b.count[2]$_DFF_P_",
                                                  "  u_b.count[2]$_DFF_P_\n  u_b.count[1]$_DFF_P_"))
    status, output = run_top_shift(tmp_path, block_chains=chains)
    assert status != 0
    assert "flop 2 u_block[0].u_b.count[2]" in output
