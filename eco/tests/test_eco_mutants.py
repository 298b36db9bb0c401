"""Mutants of the lines that an RTL patch changes."""

import csv
import difflib
import importlib.util
import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_mutants.py"
CASE = ROOT / "tests" / "cases" / "eco_mutants"

spec = importlib.util.spec_from_file_location("eco_mutants", SCRIPT)
eco_mutants = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_mutants)

# Mutants that a bench with clear on snapshot always 0 can't catch
BLIND = {
    "tiny_counter.17.term_removed.snapshot",
    "tiny_counter.17.not_added.snapshot",
    "tiny_counter.17.stuck_0.condition",
    "tiny_counter.22.stuck_0.condition",
    "tiny_counter.23.constant_flip.1_b0_bit0",
    "tiny_counter.23.not_added.event_pulse",
    "tiny_counter.23.enable_lost.count",
}


# Lay out a patched copy of the tiny counter with both benches
def lay_case(folder):
    source = folder / "src"
    source.mkdir(parents=True)
    shutil.copytree(CASE / "rtl", source / "rtl")
    shutil.copytree(CASE / "tb", source / "tb")
    subprocess.run(["patch", "-s", "-p1", "-d", str(source)], input=(CASE / "tiny_counter.patch").read_text(),
                   text=True, check=True)
    shutil.copy(CASE / "design.json", source / "design.json")
    shutil.copy(CASE / "tiny.toml", folder / "tiny.toml")
    shutil.copy(CASE / "tiny_counter.patch", folder / "tiny_counter.patch")
    return folder


def run(folder, *extra, config="tiny.toml", patch="tiny_counter.patch"):
    command = [sys.executable, str(SCRIPT), "--patch", patch, "--source", "src", "--design", "src/design.json",
               "--config", config, "--out", "out", "--cores", "8", "--build-jobs", "1", *extra]
    return subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=120)


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


@pytest.fixture(scope="module")
def runtime_cache(tmp_path_factory):
    return str(tmp_path_factory.mktemp("runtime"))


# List the changed lines and draw every kind of mutant
def test_tiny_patch_lines_and_mutants(tmp_path):
    folder = lay_case(tmp_path)
    result = run(folder, "--list")
    assert result.returncode == 0, result.stderr
    lines = {int(row["line"]): row["class"] for row in read_rows(folder / "out" / "changed_lines.csv")}
    assert lines[8] == "declaration"
    assert lines[13] == "declaration"
    assert lines[17] == "statement"
    assert lines[22] == "statement"
    assert lines[23] == "statement"
    assert lines[16] == "comment"
    rows = read_rows(folder / "out" / "mutants.csv")
    identifiers = [row["id"] for row in rows]
    assert len(identifiers) == len(set(identifiers)) == 14
    assert BLIND <= set(identifiers)
    assert "tiny_counter.17.and_to_or.clear_on_snapshot" in identifiers
    assert "tiny_counter.22.not_added.restart" in identifiers
    mutated = {row["id"]: row["mutated"] for row in rows}
    assert mutated["tiny_counter.17.term_removed.snapshot"] == "(clear_on_snapshot)"
    assert mutated["tiny_counter.23.constant_flip.1_b0_bit0"] == "1'b1"


# Draw mutants only on the statements of the release patch, and only its added terms
def test_release_patch_mutants(tmp_path):
    source = tmp_path / "src"
    shutil.copytree(ROOT / "rtl", source / "rtl")
    subprocess.run(["patch", "-s", "-p1", "-d", str(source)], input=(ROOT / "eco" / "ecr_top_eco1.patch").read_text(),
                   text=True, check=True)
    listing, mutants, _ = eco_mutants.draw(ROOT / "eco" / "ecr_top_eco1.patch", str(source))
    assert not [row for row in listing if row["class"] == "unparsed"]
    statement_lines = {(row["file"], row["line"]) for row in listing if row["class"] == "statement"}
    mutant_lines = {(mutant.path, mutant.line) for mutant in mutants}
    assert statement_lines <= mutant_lines
    assert not {(row["file"], row["line"]) for row in listing if row["class"] != "statement"} & mutant_lines
    identifiers = {mutant.identifier for mutant in mutants}
    assert "ecr_apb_registers.130.term_removed.rst_n" in identifiers
    assert "ecr_apb_registers.130.term_removed.config_dirty" not in identifiers
    assert "ecr_apb_registers.206.term_removed.not_snapshot_merge" in identifiers
    assert "ecr_apb_registers.206.term_removed.snapshot_write" not in identifiers
    assert "ecr_config_core.60.reset_lost.cfg_clear_on_snapshot" in identifiers
    assert "ecr_counters.55.enable_lost.counter_i" in identifiers
    assert "ecr_counters.48.stuck_0.condition" in identifiers
    assert len(identifiers) == len(mutants)


# Fail on a changed line that is neither a statement nor a declaration
def test_unparsed_line_fails(tmp_path):
    folder = lay_case(tmp_path)
    patched = (folder / "src" / "rtl" / "tiny_counter.sv").read_text()
    changed = patched.replace("endmodule", "    initial held_seen = 1'b0;\n\nendmodule")
    (folder / "src" / "rtl" / "tiny_counter.sv").write_text(changed)
    diff = difflib.unified_diff(patched.splitlines(keepends=True), changed.splitlines(keepends=True),
                                "a/rtl/tiny_counter.sv", "b/rtl/tiny_counter.sv")
    (folder / "extra.patch").write_text("".join(diff))
    result = run(folder, "--list", patch="extra.patch")
    assert result.returncode == 2
    assert "unparsed changed lines" in result.stderr


# Fail when the copy no longer matches the patch
def test_stale_copy_fails(tmp_path):
    folder = lay_case(tmp_path)
    path = folder / "src" / "rtl" / "tiny_counter.sv"
    path.write_text(path.read_text().replace("snapshot & clear_on_snapshot", "clear_on_snapshot & snapshot"))
    result = run(folder, "--list")
    assert result.returncode == 2
    assert "differs from the patch" in result.stderr


# Fail when the bench of the new behaviour is missing
def test_missing_extra_bench_fails(tmp_path):
    folder = lay_case(tmp_path)
    (folder / "src" / "tb" / "tiny_clear_tb.sv").unlink()
    result = run(folder)
    assert result.returncode == 2
    assert "is missing" in result.stderr


# Judge a run by its last line of its own
def test_judge():
    assert eco_mutants.judge(["INFO x", "BENCH PASS", "- Verilator: $finish"], 0) == (True, "")
    assert not eco_mutants.judge(["BENCH PASS", "INFO late"], 0)[0]
    assert not eco_mutants.judge(["BENCH FAIL held", "BENCH PASS"], 0)[0]
    assert not eco_mutants.judge(["%Error: tb.sv:3: assertion", "BENCH PASS"], 0)[0]
    assert not eco_mutants.judge(["BENCH PASS"], 1)[0]
    assert not eco_mutants.judge([], 0)[0]


# With only the bench that keeps the bit at 0, mutants survive and the script fails
def test_release_bench_alone_leaves_survivors(tmp_path, runtime_cache):
    folder = lay_case(tmp_path)
    result = run(folder, "--benches", "release", "--runtime-cache", runtime_cache)
    assert result.returncode == 1, result.stdout + result.stderr
    summary = json.loads((folder / "out" / "summary.json").read_text())
    assert summary["mutants"] == 14
    assert {row["id"] for row in summary["survivors"]} == BLIND
    assert summary["caught"] == 7
    assert "SURVIVED rtl/tiny_counter.sv:23" in result.stdout
    rows = {row["id"]: row for row in read_rows(folder / "out" / "mutants.csv")}
    assert rows["tiny_counter.17.and_to_or.clear_on_snapshot"]["caught_by"] == "tiny_counter_tb:test=count"


# The bench of the new behaviour catches what the release bench misses
def test_extra_bench_catches_survivors(tmp_path, runtime_cache):
    folder = lay_case(tmp_path)
    select = "|".join(sorted(name.replace(".", r"\.") for name in BLIND))
    result = run(folder, "--select", f"^({select})$", "--runtime-cache", runtime_cache)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [row for row in read_rows(folder / "out" / "mutants.csv") if row["verdict"] != "not run"]
    assert len(rows) == len(BLIND)
    assert all(row["verdict"] == "caught" and row["caught_by"] == "tiny_clear_tb:test=clear" for row in rows)


# Refuse to draw verdicts when the unmutated copy fails a run
def test_failing_unmutated_copy_fails(tmp_path, runtime_cache):
    folder = lay_case(tmp_path)
    design = folder / "src" / "design.json"
    design.write_text(design.read_text().replace("+test=count", "+test=other"))
    result = run(folder, "--benches", "release", "--runtime-cache", runtime_cache)
    assert result.returncode == 2
    assert "unmutated copy fails" in result.stderr


# See a changed input file by its hash
def test_fingerprint_sees_a_change(tmp_path):
    path = tmp_path / "bench.sv"
    path.write_text("module bench; endmodule\n")
    before = eco_mutants.fingerprint([str(path)])
    path.write_text("module bench; initial $finish; endmodule\n")
    assert eco_mutants.fingerprint([str(path)]) != before


# Read the kept survivors, and refuse one without a reason
def test_kept_list_needs_reasons(tmp_path):
    kept = tmp_path / "kept"
    kept.write_text("# comment\nmodule.10.stuck_0.condition the term is implied by another\n")
    assert eco_mutants.read_kept(str(kept)) == {"module.10.stuck_0.condition": "the term is implied by another"}
    kept.write_text("module.10.stuck_0.condition\n")
    with pytest.raises(eco_mutants.MutantError):
        eco_mutants.read_kept(str(kept))
