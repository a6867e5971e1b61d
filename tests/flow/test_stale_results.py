# ============================================================================
# test_stale_results.py
# Stale result files removed on failed or broken runs
# ============================================================================

import json
import os
import shutil
import subprocess
import sys

import pytest

from test_cdc_check import case_spec
from test_check_constraints import BAD_CASES, apply_edit, run_check
from test_io_budget import MDC_PERIOD_MISS, set_taps
from test_release_figures import hold_reports, make_run  # noqa: F401
from test_shell_flow import PLANTED, cells_of, with_tables

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW = os.path.join(ROOT, "flow")
CASES = os.path.join(ROOT, "tests", "cases", "flow")
HOLD_CASES = os.path.join(CASES, "hold")

STALE = "PASS: 1 of 1 checks, result of an earlier run\n"


def stale(*outs):
    """Result files left by an earlier run that passed."""
    for out in outs:
        out.write_text(STALE)
    return list(outs)


def python(script, *arguments, cwd=None):
    return subprocess.run([sys.executable, os.path.join(FLOW, script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=cwd)


# ----------------------------------------------------------------------------
# One run per script: good, failing or with a broken input
# ----------------------------------------------------------------------------

def seed_verdict(tmp_path, mode, reports):
    first = reports["clean"] if mode == "failing" else reports["margin"]
    runs = [make_run(tmp_path, "forward-s1", first), make_run(tmp_path, "forward-s2", reports["margin"])]
    if mode == "broken":
        (runs[0] / "report.json").write_text('{"fmax": {')
    out = stale(tmp_path / "seeds.txt")[0]
    return python("report.py", "--release", *[f"--run={run}" for run in runs], "--out", out), [out]


def hold_summary(tmp_path, mode, reports):
    name = "forward-seed-one" if mode == "broken" else "forward-s1"
    run = make_run(tmp_path, name, reports["clean"] if mode == "failing" else reports["margin"])
    out = stale(tmp_path / "hold-summary.txt")[0]
    return python("report.py", "--hold-summary", f"--run={run}", "--out", out), [out]


def release(tmp_path, mode, reports):
    (tmp_path / "seeds.txt").write_text("FAIL: 1 of 3 runs met\n" if mode == "failing" else "PASS: 3 runs met\n")
    row = "Seeds" if mode == "broken" else f"Seeds={tmp_path}/seeds.txt"
    out = stale(tmp_path / "verdict.md")[0]
    return python("release.py", "--commit", "abc1234", "--out", out, f"--row={row}"), [out]


def cdc_check(tmp_path, mode, reports):
    design = "planted" if mode == "failing" else "clean"
    sdf = tmp_path / "absent.sdf" if mode == "broken" else os.path.join(CASES, "cdc", f"{design}.sdf")
    out = stale(tmp_path / "cdc.txt")[0]
    result = python("cdc_check.py", "--placed", os.path.join(CASES, "cdc", f"{design}-placed.json"), "--sdf", sdf,
                    "--report", os.path.join(CASES, "cdc", f"{design}-report.json"), "--spec", case_spec(tmp_path),
                    "--out", out, cwd=ROOT)
    return result, [out]


def check_constraints(tmp_path, mode, reports):
    for name in ("netlist.json", "report.json", "pnr.log"):
        shutil.copy(os.path.join(CASES, name), tmp_path / name)
    for name in ("pins.lpf", "clocks.lpf"):
        shutil.copy(os.path.join(ROOT, "constraints", name), tmp_path / name)
    if mode == "failing":
        apply_edit(tmp_path, BAD_CASES[0])
    if mode == "broken":
        (tmp_path / "netlist.json").write_text('{"modules": {"rdp_top": ')
    out = stale(tmp_path / "constraints.txt")[0]
    return run_check(tmp_path, "--out", str(out)), [out]


def shell_compare(tmp_path, mode, reports):
    placed = os.path.join(CASES, "placed-small.json")
    second = tmp_path / "absent.json" if mode == "broken" else tmp_path / "second.json"
    if mode != "broken":
        with open(placed) as handle:
            document = json.load(handle)
        if mode == "failing":
            PLANTED[0][1](cells_of(document))
        second.write_text(json.dumps(document))
    out = stale(tmp_path / "shell.txt")[0]
    return python("shell_compare.py", placed, second, "--out", out), [out]


def floorplan(tmp_path, mode, reports):
    placed = tmp_path / "placed.json"
    if mode != "broken":
        with open(os.path.join(CASES, "placed-small.json")) as handle:
            document = json.load(handle)
        placed.write_text(json.dumps(document if mode == "failing" else with_tables(document)))
    out = stale(tmp_path / "floorplan.txt")[0]
    return python("floorplan.py", "--placed", placed, "--out", out), [out]


def io_budget(tmp_path, mode, reports):
    run = tmp_path / "run"
    run.mkdir()
    for name in ("placed.json", "routed.sdf"):
        shutil.copy(os.path.join(CASES, "io_budget", name), run / name)
    if mode != "failing":
        set_taps(run, {"link_": 11, "eth_rx": 39})
    if mode == "broken":
        (run / "routed.sdf").write_text("(DELAYFILE\n")
    # The tables go to a committed document, so only the verdict is a result file
    out = stale(tmp_path / "io_budget.txt")[0]
    return python("io_budget.py", "--run", run, "--verdict", out), [out]


def hold(tmp_path, mode, reports):
    design = "clean" if mode == "failing" else "margin"
    sdf = os.path.join(HOLD_CASES, f"{design}.sdf")
    if mode == "broken":
        with open(sdf) as handle:
            text = handle.read()
        sdf = tmp_path / "routed.sdf"
        sdf.write_text(text[:len(text) // 2])
    out = stale(tmp_path / "hold.txt")[0]
    result = python("hold.py", "--placed", os.path.join(HOLD_CASES, f"{design}-placed.json"), "--sdf", sdf,
                    "--report", os.path.join(HOLD_CASES, f"{design}-report.json"), "--work", tmp_path / "sta",
                    "--out", out)
    return result, [out]


SCRIPTS = [seed_verdict, hold_summary, release, cdc_check, check_constraints, shell_compare, floorplan, io_budget,
           hold]


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# No run passes the interface budgets while the MDC period is short
GOOD_RUNS = [pytest.param(script, marks=pytest.mark.xfail(strict=True, reason=MDC_PERIOD_MISS))
             if script is io_budget else script for script in SCRIPTS]


@pytest.mark.parametrize("script", GOOD_RUNS, ids=[script.__name__ for script in SCRIPTS])
def test_good_run_replaces_stale_result(tmp_path, hold_reports, script):  # noqa: F811
    result, outs = script(tmp_path, "good", hold_reports)
    assert result.returncode == 0, result.stdout + result.stderr
    for out in outs:
        assert out.exists(), f"{out.name} was not written"
        assert out.read_text() != STALE, f"{out.name} still holds the earlier result"


@pytest.mark.parametrize("script", SCRIPTS, ids=[script.__name__ for script in SCRIPTS])
def test_failing_run_leaves_no_passing_result(tmp_path, hold_reports, script):  # noqa: F811
    result, outs = script(tmp_path, "failing", hold_reports)
    assert result.returncode == 1, result.stdout + result.stderr
    for out in outs:
        if out.exists():
            last = out.read_text().strip().splitlines()[-1]
            assert not last.startswith("PASS"), f"{out.name} ends in {last!r} after a failed run"


@pytest.mark.parametrize("script", SCRIPTS, ids=[script.__name__ for script in SCRIPTS])
def test_broken_input_leaves_no_result(tmp_path, hold_reports, script):  # noqa: F811
    result, outs = script(tmp_path, "broken", hold_reports)
    assert result.returncode != 0, result.stdout
    for out in outs:
        assert not out.exists(), f"{out.name} left in place: {out.read_text()[-200:]}"
