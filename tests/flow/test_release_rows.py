# ============================================================================
# test_release_rows.py
# Release verdict rows: PASS lines, figures and names
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RELEASE = os.path.join(ROOT, "flow", "release.py")


def run(tmp_path, *arguments):
    out = tmp_path / "verdict.md"
    result = subprocess.run([sys.executable, RELEASE, "--commit", "abc1234", "--out", str(out), *arguments],
                            capture_output=True, text=True)
    return result, out


def row(text, name):
    for line in text.splitlines():
        if line.startswith(f"| {name} "):
            return line
    raise AssertionError(f"no row {name} in\n{text}")


# ----------------------------------------------------------------------------
# Last line of a result file
# ----------------------------------------------------------------------------

LAST_LINES = [
    ("PASS: 3 runs met", None),
    ("PASS: forward-s1 clk +5.1 % (slack 0.412 ns)", None),
    ("PASSED 0", r"neither PASS nor FAIL"),
    ("PASS: forward-s1 done", r"passed without a figure"),
    ("PASS: see build/release/x2.log", r"passed without a figure"),
    ("PASS: 0 of 0 checks", r"(?i)nothing|0 of 0|no check"),
]


@pytest.mark.parametrize("last, cause", LAST_LINES, ids=[line for line, _ in LAST_LINES])
def test_pass_line_needs_a_figure(tmp_path, last, cause):
    (tmp_path / "result.txt").write_text(f"detail\n{last}\n")
    result, out = run(tmp_path, f"--row=Seeds={tmp_path}/result.txt")
    line = row(out.read_text(), "Seeds")
    if cause is None:
        assert result.returncode == 0, result.stdout + result.stderr
        assert "| pass   |" in line, line
        return
    assert result.returncode == 1, result.stdout + result.stderr
    assert "| FAIL   |" in line, line
    assert re.search(cause, line.split("|")[3]), line


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def test_repeated_row_name_is_an_error(tmp_path):
    (tmp_path / "a.txt").write_text("PASS: 3 runs met\n")
    (tmp_path / "b.txt").write_text("PASS: 2 runs met\n")
    result, out = run(tmp_path, f"--row=Seeds={tmp_path}/a.txt", f"--row=Hold={tmp_path}/a.txt",
                      f"--row=Seeds={tmp_path}/b.txt")
    assert result.returncode != 0, result.stdout
    assert "Seeds" in result.stderr, result.stderr
    assert not out.exists()


def test_repeated_figure_name_is_an_error(tmp_path):
    (tmp_path / "step.txt").write_text("PASS:\n")
    (tmp_path / "one.txt").write_text("SNR 61.2 dB\n")
    (tmp_path / "two.txt").write_text("SNR 58.0 dB\n")
    result, out = run(tmp_path, f"--row=Calibration={tmp_path}/step.txt",
                      f"--figure=Calibration={tmp_path}/one.txt", f"--figure=Calibration={tmp_path}/two.txt")
    assert result.returncode != 0, result.stdout
    assert "Calibration" in result.stderr, result.stderr
    assert not out.exists()


# ----------------------------------------------------------------------------
# Rows of several files
# ----------------------------------------------------------------------------

def test_row_of_several_runs_names_the_run_of_its_figure(tmp_path):
    figures = {"forward-s1": "worst hold slack 0.970 ns (clk)", "proximity-s1": "worst hold slack 0.412 ns (clk)"}
    for run_name, figure in figures.items():
        (tmp_path / run_name).mkdir()
        (tmp_path / run_name / "hold.txt").write_text(f"PASS: {figure}\n")
    paths = ",".join(f"{tmp_path}/{run_name}/hold.txt" for run_name in figures)
    result, out = run(tmp_path, f"--row=Hold={paths}")
    assert result.returncode == 0, result.stdout + result.stderr
    text = row(out.read_text(), "Hold").split("|")[3]
    shown = [run_name for run_name, figure in figures.items() if figure in text]
    assert len(shown) == 1, text
    assert shown[0] in text, f"figure of {shown[0]} without its run name: {text}"


# ----------------------------------------------------------------------------
# PHY reset and wait at the default counts, as make release wires it
# ----------------------------------------------------------------------------

PHY_ROW = "PHY reset and wait at the default counts"


def release_commands(build):
    """Commands of make release as make -n prints them, continuation lines joined.

    Make runs a recipe line that names $(MAKE) even under -n, so the release
    folder must not exist yet: the step's redirections then fail and nothing
    is written there.
    """
    assert not (build / "release").exists()
    result = subprocess.run(["make", "-n", "--no-print-directory", "release", f"BUILD={build}"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout.replace("\\\n", " ").splitlines()


PHY_RESULTS = [
    (None, False, r"no result: the check did not run"),
    ("Built test in 15 s\nFAIL: exit status 2, see build/release/phy-defaults.log\n", False, r"exit status 2"),
    ("FAIL  phy_defaults, exit 1, see build/tb/phy-defaults/run.log\nPASS: bash tests/top/run_phy_defaults.sh\n",
     False, r"passed without a figure"),
    ("pass  phy_defaults  300 s  60 passed, 0 failed\n"
     "PASS: phy_defaults: eth_rst_n low 500000 and wait 2500000 ctrl cycles, 60.512 ms simulated in 300 s\n",
     True, r"eth_rst_n low 500000 and wait 2500000 ctrl cycles"),
]


@pytest.mark.parametrize("planted, passed, cause", PHY_RESULTS, ids=["missing", "failed", "no figure", "passed"])
def test_phy_defaults_row(tmp_path, planted, passed, cause):
    build = tmp_path / "build"
    commands = release_commands(build)
    result = build / "release" / "phy-defaults.txt"

    # The step runs the make target, and a stale result is removed first
    assert any(line.startswith("make --no-print-directory phy-defaults > ") and str(result) in line
               for line in commands), "no phy-defaults step in make release"
    assert any(line.startswith("rm -f ") and str(result) in line.split() for line in commands)
    verdict = [line for line in commands if "flow/release.py" in line]
    assert len(verdict) == 1 and f'--row "{PHY_ROW}={result}"' in verdict[0], verdict

    result.parent.mkdir(parents=True)
    if planted is not None:
        result.write_text(planted)
    run_verdict = subprocess.run(["bash", "-c", verdict[0]], cwd=ROOT, capture_output=True, text=True)
    assert run_verdict.returncode == 1, "the other rows have no result, so the verdict must fail"
    line = row(run_verdict.stdout, PHY_ROW)
    assert ("| pass   |" if passed else "| FAIL   |") in line, line
    assert re.search(cause, line.split("|")[3]), line
