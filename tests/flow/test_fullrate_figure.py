# ============================================================================
# test_fullrate_figure.py
# Release figure of the full-length runs
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "flow", "release")
FULLRATE = os.path.join(ROOT, "flow", "fullrate_figure.py")


def fullrate(tmp_path, text=None):
    source = os.path.join(CASES, "fullrate-output.txt")
    if text is not None:
        source = tmp_path / "output.txt"
        source.write_text(text)
    out = tmp_path / "figure.txt"
    result = subprocess.run([sys.executable, FULLRATE, str(source), "--out", str(out)], capture_output=True, text=True)
    return result, out


def case_text():
    with open(os.path.join(CASES, "fullrate-output.txt")) as handle:
        return handle.read()


def test_fullrate_figure_from_check_output(tmp_path):
    result, out = fullrate(tmp_path)
    assert result.returncode == 0, result.stderr
    # the planted late output of the self-test (3,260.9 us) is not a run's figure
    assert out.read_text() == ("2 runs (forward-fast, proximity-slow), 152 of 152 Ethernet frames equal to the "
                               "model, 0 failed checks, pass at most 63.36 µs (proximity-slow), last datagram at "
                               "most 260.9 µs after the frame's chirps (forward-fast)\n")


def test_fullrate_figure_counts_differing_frames_and_failed_checks(tmp_path):
    text = case_text().replace("sent=73 expected=73 undecoded=0 first_difference=none result=ok",
                               "sent=72 expected=73 undecoded=0 first_difference=40 result=FAIL")
    text = text.replace("proximity-slow: 21 passed, 0 failed", "proximity-slow: 20 passed, 1 failed")
    result, out = fullrate(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert "79 of 152 Ethernet frames equal to the model, 1 failed checks" in out.read_text()


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("forward-fast: 21 passed, 0 failed\n", "").replace(
        "proximity-slow: 21 passed, 0 failed\n", ""), "no run closed"),
    (lambda text: "\n".join(line for line in text.splitlines()
                            if not line.startswith("check=datagrams variant=forward-fast")),
     "forward-fast has 0 datagram records"),
    (lambda text: "\n".join(line for line in text.splitlines()
                            if not line.startswith("check=pass variant=proximity-slow")),
     "proximity-slow has no pass time"),
    (lambda text: text.replace("time_us=61.663", "time_us=none"), "has no figure time_us"),
    (lambda text: text.replace('crc_error="frame 3 chirp 40"', 'crc_error="frame 3'), "not understood"),
])
def test_fullrate_figure_fails_without_its_records(tmp_path, edit, message):
    out = tmp_path / "figure.txt"
    out.write_text("stale figure 1\n")
    result, out = fullrate(tmp_path, edit(case_text()))
    assert result.returncode == 1
    assert message in result.stderr
    assert not out.exists()


# ----------------------------------------------------------------------------
# Pass time with the largest detection windows, one verdict file a variant
# ----------------------------------------------------------------------------

DETECTION = ("check=detection variant={run} control=eeb scale=00200020 largest_windows={largest} words_ok=True "
             "commit_in_pass_us=4.100 detected_frames=2 changed_datagrams=28 mismatched=none unchanged=none "
             "pass_us={time} limit_us=80.000 margin_us=1.000 result=ok")


def with_detection(text, forward="64.520", proximity="71.030", largest="True"):
    """The fixture with a detection record before each run's closing count."""
    for run, time in (("forward-fast", forward), ("proximity-slow", proximity)):
        closing = f"{run}: 21 passed, 0 failed"
        record = DETECTION.format(run=run, largest=largest, time=time)
        text = text.replace(closing, record + "\n" + closing) if time else text
    return text


def detection_pass(tmp_path, text):
    source = tmp_path / "output.txt"
    source.write_text(text)
    files = {variant: tmp_path / f"detection-{variant}.txt" for variant in ("forward", "proximity")}
    for path in files.values():
        path.write_text("PASS: stale figure 1\n")
    options = [f"--detection-pass={variant}={path}" for variant, path in files.items()]
    result = subprocess.run([sys.executable, FULLRATE, str(source), "--out", str(tmp_path / "figure.txt"),
                             *options], capture_output=True, text=True)
    return result, {variant: path.read_text() if path.exists() else None for variant, path in files.items()}


def test_detection_pass_per_variant(tmp_path):
    result, lines = detection_pass(tmp_path, with_detection(case_text()))
    assert result.returncode == 0, result.stderr
    assert lines["forward"] == ("PASS: forward pass with every test and T 8, G 3 at most 64.52 µs (forward-fast, "
                                "longest of 1 runs), limit 80 µs\n")
    assert lines["proximity"].startswith("PASS: proximity pass with every test and T 8, G 3 at most 71.03 µs")


@pytest.mark.parametrize("edit, variant, message", [
    (lambda text: with_detection(text, proximity="80.004"), "proximity", "FAIL: proximity pass .* 80.00 µs"),
    (lambda text: with_detection(text, forward=None), "forward", "FAIL: forward-fast has no detection record"),
    (lambda text: with_detection(text, largest="False"), "forward", "FAIL: forward-fast has no detection record"),
    (lambda text: with_detection(text, forward="none"), "forward", "FAIL: .*has no figure pass_us"),
    (lambda text: with_detection(text).replace("forward-fast: 21 passed, 0 failed\n", ""), "forward",
     "FAIL: no forward run closed"),
])
def test_detection_pass_fails(tmp_path, edit, variant, message):
    result, lines = detection_pass(tmp_path, edit(case_text()))
    assert result.returncode == 1
    assert re.match(message, lines[variant]), lines[variant]
