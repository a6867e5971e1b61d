# ============================================================================
# test_release_figures.py
# Seed and hold figures of the release verdict
# ============================================================================

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HOLD_CASES = os.path.join(ROOT, "tests", "cases", "flow", "hold")
REPORT = os.path.join(ROOT, "flow", "report.py")
HOLD = os.path.join(ROOT, "flow", "hold.py")
CLOCK = "clk$TRELLIS_IO_IN"


@pytest.fixture(scope="module")
def hold_reports(tmp_path_factory):
    """Hold reports of the margin design (passes with the clock skew) and the clean one (fails with it)."""
    folder = tmp_path_factory.mktemp("hold")
    reports = {}
    for name in ("margin", "clean"):
        out = folder / f"{name}.txt"
        subprocess.run([sys.executable, HOLD, "--placed", os.path.join(HOLD_CASES, f"{name}-placed.json"),
                        "--sdf", os.path.join(HOLD_CASES, f"{name}.sdf"),
                        "--report", os.path.join(HOLD_CASES, f"{name}-report.json"),
                        "--work", str(folder / name), "--out", str(out)], capture_output=True, text=True)
        reports[name] = out.read_text()
    return reports


def make_run(tmp_path, run, hold, design="margin", done=True):
    directory = tmp_path / run
    directory.mkdir()
    shutil.copy(os.path.join(HOLD_CASES, f"{design}-report.json"), directory / "report.json")
    if hold is not None:
        (directory / "hold.txt").write_text(hold)
    if done:
        (directory / "done").write_text("")
    return directory


def report(*arguments):
    result = subprocess.run([sys.executable, REPORT, *map(str, arguments)], capture_output=True, text=True)
    return result, result.stdout.strip().splitlines()


def margin_of(design):
    """Frequency margin and setup slack of the one clock of a hold test design, from its nextpnr report."""
    with open(os.path.join(HOLD_CASES, f"{design}-report.json")) as handle:
        data = json.load(handle)
    entry = data["fmax"][CLOCK]
    path = [each for each in data["critical_paths"] if each["from"] == each["to"]][0]
    slack = 1000.0 / entry["constraint"] - sum(step["delay"] for step in path["path"])
    return 100.0 * (entry["achieved"] / entry["constraint"] - 1.0), slack


# ----------------------------------------------------------------------------
# Seed verdict
# ----------------------------------------------------------------------------

def test_seed_verdict_names_each_runs_margin_and_hold(tmp_path, hold_reports):
    runs = [make_run(tmp_path, "forward-s1", hold_reports["margin"]),
            make_run(tmp_path, "forward-s2", hold_reports["clean"]),
            make_run(tmp_path, "forward-s3", hold_reports["margin"])]
    result, lines = report("--release", *[f"--run={run}" for run in runs])
    assert result.returncode == 0, result.stdout + result.stderr
    margin, slack = margin_of("margin")
    expected = f"{CLOCK} {margin:+.1f} % (slack {slack:.3f} ns), hold 0.965 ns ({CLOCK})"
    missed = f"{CLOCK} misses hold with slack -0.267 ns and 2 violating endpoints"
    assert lines[-1] == (f"PASS: forward-s1 {expected}; forward-s2 {expected.replace('0.965', '-0.267')}, {missed}; "
                         f"forward-s3 {expected}; hold with 0.500 ns clock skew, assumed")
    assert "  forward    seed 2   FAIL  setup: every clock met, least margin" in result.stdout


def test_seed_verdict_fails_when_committed_seed_misses_hold(tmp_path, hold_reports):
    runs = [make_run(tmp_path, "forward-s1", hold_reports["clean"]),
            make_run(tmp_path, "forward-s2", hold_reports["margin"])]
    result, lines = report("--release", *[f"--run={run}" for run in runs])
    assert result.returncode == 1
    assert lines[-1].startswith(f"FAIL: forward-s1 {CLOCK}")
    assert "hold -0.267 ns" in lines[-1]
    assert "forward    misses the rule" in result.stdout


def test_seed_verdict_refuses_hold_report_without_clock_skew(tmp_path, hold_reports):
    old = "\n".join(line for line in hold_reports["margin"].splitlines()
                    if not line.startswith(("  Hold uncertainty", "  Source")))
    runs = [make_run(tmp_path, "forward-s1", old), make_run(tmp_path, "forward-s2", old)]
    result, lines = report("--release", *[f"--run={run}" for run in runs])
    assert result.returncode == 1
    assert "forward-s1" in lines[-1] and "hold report names no clock skew" in lines[-1]


def test_seed_verdict_takes_the_clock_with_least_margin(tmp_path, hold_reports):
    run = make_run(tmp_path, "forward-s1", hold_reports["margin"])
    shutil.copy(os.path.join(ROOT, "tests", "cases", "flow", "report.json"), run / "report.json")
    result, lines = report("--release", f"--run={run}", f"--run={make_run(tmp_path, 'forward-s2', None, done=False)}")
    # proc_clk 174.79 against 112.51 MHz is the least margin of the five clocks
    assert "forward-s1 proc_clk +55.4 % (slack " in lines[-1]

    data = json.loads((run / "report.json").read_text())
    data["fmax"]["$glbnet$ctrl_clk"]["achieved"] = 49.0
    (run / "report.json").write_text(json.dumps(data))
    result, lines = report("--release", f"--run={run}", f"--run={tmp_path / 'forward-s2'}")
    assert result.returncode == 1
    assert "setup: failed ctrl_clk, least margin ctrl_clk -2.0 % (49.00 against 50.00 MHz" in result.stdout
    assert "forward-s2 did not complete" in lines[-1]


# ----------------------------------------------------------------------------
# Hold over every run
# ----------------------------------------------------------------------------

def test_hold_summary_gives_worst_slack_with_clock_skew(tmp_path, hold_reports):
    runs = [make_run(tmp_path, "forward-s1", hold_reports["margin"]),
            make_run(tmp_path, "proximity-s1", hold_reports["margin"])]
    result, lines = report("--hold-summary", *[f"--run={run}" for run in runs])
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines[-1] == (f"PASS: worst hold slack 0.965 ns (forward-s1 {CLOCK}) over 2 runs, "
                         f"with 0.500 ns clock skew, assumed")


def test_hold_summary_fails_on_a_failing_or_missing_report(tmp_path, hold_reports):
    runs = [make_run(tmp_path, "forward-s1", hold_reports["margin"]),
            make_run(tmp_path, "forward-s2", None),
            make_run(tmp_path, "proximity-s1", hold_reports["clean"])]
    result, lines = report("--hold-summary", *[f"--run={run}" for run in runs])
    assert result.returncode == 1
    assert lines[-1] == (f"FAIL: 2 of 3 runs miss hold (forward-s2: no hold result; proximity-s1: {CLOCK} misses "
                         f"hold with slack -0.267 ns and 2 violating endpoints); worst hold slack -0.267 ns "
                         f"(proximity-s1 {CLOCK}) over 2 runs, with 0.500 ns clock skew, assumed")


def test_hold_summary_without_any_figure_fails(tmp_path):
    result, lines = report("--hold-summary", f"--run={make_run(tmp_path, 'forward-s1', None)}")
    assert result.returncode == 1
    assert lines[-1] == "FAIL: none of 1 runs gave a hold figure (forward-s1: no hold result)"


# ----------------------------------------------------------------------------
# Hold report content
# ----------------------------------------------------------------------------

def hold_summary_of(tmp_path, text):
    result, lines = report("--hold-summary", f"--run={make_run(tmp_path, 'forward-s1', text)}")
    return result.returncode, lines[-1]


@pytest.mark.parametrize("old, new, cause", [
    ("Hold uncertainty   0.500 ns", "Hold uncertainty   0.000 ns",
     "hold report applies 0.000 ns clock skew, not 0.500 ns"),
    ("(tSKEW_PRI), assumed", "(tSKEW_PRI), measured", "hold report names another skew source"),
], ids=["skew", "source"])
def test_hold_report_with_another_clock_skew_fails(tmp_path, hold_reports, old, new, cause):
    text = hold_reports["margin"].replace(old, new)
    assert text != hold_reports["margin"]
    status, last = hold_summary_of(tmp_path, text)
    assert status == 1
    assert cause in last


def test_hold_row_below_zero_fails_under_a_pass_line(tmp_path, hold_reports):
    row = [line for line in hold_reports["margin"].splitlines() if line.split()[:1] == [CLOCK]][0]
    text = hold_reports["margin"].replace(row, row.replace("0.965", "-0.010"))
    status, last = hold_summary_of(tmp_path, text)
    assert status == 1
    assert f"{CLOCK} misses hold with slack -0.010 ns and 0 violating endpoints" in last
    text = hold_reports["margin"].replace(row, row.replace("    0  ", "    4  "))
    assert text != hold_reports["margin"]
    (tmp_path / "count").mkdir()
    status, last = hold_summary_of(tmp_path / "count", text)
    assert status == 1
    assert f"{CLOCK} misses hold with slack 0.965 ns and 4 violating endpoints" in last


def test_hold_report_needs_a_pass_line(tmp_path, hold_reports):
    text = hold_reports["margin"].replace("\nPASS: worst", "\nPASSED: worst")
    assert text != hold_reports["margin"]
    status, last = hold_summary_of(tmp_path, text)
    assert status == 1
    assert "hold report does not end in a PASS line" in last


def test_stale_summary_is_removed_on_an_error(tmp_path):
    out = tmp_path / "hold.txt"
    out.write_text("PASS: worst hold slack 0.970 ns (forward-s1 clk) over 8 runs\n")
    result, _ = report("--hold-summary", f"--run={tmp_path / 'forward'}", "--out", out)
    assert result.returncode == 1
    assert "is not named <variant>-s<seed>" in result.stderr
    assert not out.exists()


def test_hold_report_without_a_clock_of_the_run_fails(tmp_path, hold_reports):
    run = make_run(tmp_path, "forward-s1", hold_reports["margin"])
    data = json.loads((run / "report.json").read_text())
    data["fmax"]["$glbnet$ctrl_clk"] = {"achieved": 80.0, "constraint": 50.0}
    (run / "report.json").write_text(json.dumps(data))
    result, lines = report("--hold-summary", f"--run={run}")
    assert result.returncode == 1
    assert "forward-s1: hold report has no row for clock ctrl_clk" in lines[-1]
