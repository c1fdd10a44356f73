import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).parents[1]
spec = importlib.util.spec_from_file_location("own_check_verdict", ROOT / "scripts" / "own_check_verdict.py")
judge = importlib.util.module_from_spec(spec)
spec.loader.exec_module(judge)

ROW = "flat-ir  VDD_drop_pct<=3.95 VSS_drop_pct<=3.87  drop over 3% per rail\nother  A<=1  reason\n"


@pytest.fixture
def files(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(ROW)
    return pending, tmp_path / "flat-ir.txt"


def test_passed_check_passes_without_row(tmp_path):
    code, _ = judge.verdict("scan-flush", 0, tmp_path / "none", tmp_path / "none.txt")
    assert code == judge.PASSED


def test_listed_within_figures_is_open(files):
    pending, figures = files
    figures.write_text("VDD_drop_pct 3.95\nVSS_drop_pct 3.80\n")
    code, line = judge.verdict("flat-ir", 1, pending, figures)
    assert code == judge.OPEN, line


# BAD INPUTS, each of which must fail the run
def test_unlisted_failure_fails(files):
    pending, figures = files
    figures.write_text("X 0\n")
    assert judge.verdict("scan-flush", 1, pending, figures)[0] == judge.FAILED


def test_check_that_did_not_run_to_its_end_fails(files):
    pending, figures = files
    code, line = judge.verdict("flat-ir", 2, pending, figures)
    assert code == judge.FAILED and "did not run to its end" in line


@pytest.mark.parametrize("written, reason", [
    ("VDD_drop_pct 3.96\nVSS_drop_pct 3.87\n", "over the 3.95"),
    ("VDD_drop_pct none\nVSS_drop_pct 3.87\n", "not a number"),
    ("VDD_drop_pct 3.00\n", "wrote no figure VSS_drop_pct"),
    ("VDD_drop_pct 3.00\nVSS_drop_pct\n", "is not 'FIGURE VALUE'"),
])
def test_bad_figures_fail(files, written, reason):
    pending, figures = files
    figures.write_text(written)
    code, line = judge.verdict("flat-ir", 1, pending, figures)
    assert code == judge.FAILED and reason in line, line


@pytest.mark.parametrize("row", ["flat-ir  3.94% on VDD and 3.86% on VSS\n", "flat-ir  VDD_drop_pct<=high  x\n",
                                 "flat-ir  VDD_drop_pct<=nan  x\n", "flat-ir  A<=1\nflat-ir  A<=1\n", ""])
def test_row_without_usable_figures_fails(files, row):
    pending, figures = files
    pending.write_text(row)
    figures.write_text("VDD_drop_pct 1.00\nA 0\n")
    assert judge.verdict("flat-ir", 1, pending, figures)[0] == judge.FAILED


def test_flat_ir_that_cannot_start_fails(files, tmp_path):
    # The flat IR script with inputs missing ends before writing its figures, so the listed check fails.
    pending, figures = files
    missing = str(tmp_path / "missing")
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_ir.py"), "--top-def", missing, "--block-def",
                          missing, "--top-power", missing, "--block-power", missing, "--top-config", missing,
                          "--block-config", missing, "--tech-lef", missing, "--lefs", missing, "--rcx-rules", missing,
                          "--rc-tcl", missing, "--liberty", missing, "--out", str(tmp_path / "out"),
                          "--figures", str(figures)], capture_output=True, text=True)
    assert run.returncode != 0
    assert judge.verdict("flat-ir", run.returncode, pending, figures)[0] == judge.FAILED
