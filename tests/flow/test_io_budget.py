# ============================================================================
# test_io_budget.py
# Interface timing budget script tests
# ============================================================================

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

from test_check_constraints import apply_edit

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "flow" / "io_budget"
SCRIPT = ROOT / "flow" / "io_budget.py"

BAD_CASES = json.loads((CASE / "cases.json").read_text())["cases"]

# Listed miss: MDC is 20 ctrl periods, 400 ns at 50 MHz, so with the board
# oscillator 50 ppm fast it is 20 ps short of the clause 22 minimum, and no
# run can pass the MDIO budget
MDC_PERIOD_MISS = "MDC period 399.980 ns against the clause 22 minimum of 400 ns (known issue)"


@pytest.fixture
def run_folder(tmp_path):
    for name in ("placed.json", "routed.sdf"):
        shutil.copy(CASE / name, tmp_path / name)
    return tmp_path


def budget(folder, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--run", str(folder), *extra], capture_output=True, text=True)


def test_good_run_prints_every_table(run_folder, tmp_path):
    out = tmp_path / "io_budget.rst"
    result = budget(run_folder, "--label", "the test run", "--rst", str(out))
    assert result.returncode == 0, result.stderr
    assert out.read_text() == result.stdout
    text = result.stdout
    assert "u_pll_a  EHXPLL_LR  CLKI   clk_ref           general routing, 19 of 27 wires" in text
    assert "u_pll_b  EHXPLL_UR  CLKI   clk_ref           dedicated" in text
    assert "``link_clk`` pin to the ``link_data[3]`` IDDRX2F edge clock" in text
    for title in ("LVDS link", "RGMII transmit", "RGMII receive", "SPI at the pins", "MDIO at the pins",
                  "``rst_n`` release"):
        assert f"The budget of the {title}" in text
    assert text.count("**margin**") == 4


@pytest.mark.parametrize("case", BAD_CASES, ids=[case["name"] for case in BAD_CASES])
def test_bad_input_fails(run_folder, case):
    apply_edit(run_folder, case)
    result = budget(run_folder)
    assert result.returncode == 1, f"{case['name']} passed:\n{result.stdout[-400:]}"
    assert case["expect"] in result.stderr, result.stderr


def test_missing_file_fails(run_folder):
    os.remove(run_folder / "routed.sdf")
    result = budget(run_folder)
    assert result.returncode == 1
    assert "cannot read SDF" in result.stderr


def set_taps(folder, taps):
    placed = json.loads((folder / "placed.json").read_text())
    cells = next(iter(placed["modules"].values()))["cells"]
    for prefix, value in taps.items():
        for name, cell in cells.items():
            if name.startswith(prefix) and name.endswith("$tr_io$IOL"):
                cell["parameters"]["DELAY.DEL_VALUE"] = format(value, "032b")
    (folder / "placed.json").write_text(json.dumps(placed))


def test_verdict_fails_without_the_receive_delay(run_folder, tmp_path):
    verdict = tmp_path / "verdict.txt"
    result = budget(run_folder, "--verdict", str(verdict))
    assert result.returncode == 1
    assert verdict.read_text().strip().splitlines()[-1] == ("FAIL: negative margin in RGMII receive at the IDDRX1F "
                                                            "cells, MDIO at the pins, MDC 2.5 MHz")


@pytest.mark.xfail(strict=True, reason=MDC_PERIOD_MISS)
def test_verdict_passes_with_the_centred_delays(run_folder, tmp_path):
    set_taps(run_folder, {"link_": 11, "eth_rx": 39})
    verdict = tmp_path / "verdict.txt"
    result = budget(run_folder, "--verdict", str(verdict))
    assert result.returncode == 0, result.stderr + verdict.read_text()
    assert "vendor's centred setting (39 taps)" in result.stdout
    assert verdict.read_text().strip().splitlines()[-1].startswith("PASS: every interface margin positive")


def test_missing_delay_setting_fails(run_folder):
    placed = json.loads((run_folder / "placed.json").read_text())
    cells = next(iter(placed["modules"].values()))["cells"]
    del cells["eth_rxd[2]$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"]
    (run_folder / "placed.json").write_text(json.dumps(placed))
    result = budget(run_folder)
    assert result.returncode == 1
    assert "eth_rxd[2]: I/O register has no delay setting" in result.stderr


def mdio_margins(text):
    """Margin of each row of the MDIO budget table, by its term."""
    lines = text.split("The budget of the MDIO at the pins")[1].strip().splitlines()[2:]
    border = lines[0]
    starts = [match.start() for match in re.finditer(r"=+", border)] + [None]
    body = lines[3:lines.index(border, 3)]
    rows = [[line[start:end].strip() for start, end in zip(starts, starts[1:])] for line in body]
    return {row[0]: float(row[3]) for row in rows}


def test_mdio_budget_misses_only_the_mdc_period(run_folder):
    set_taps(run_folder, {"link_": 11, "eth_rx": 39})
    result = budget(run_folder)
    assert result.returncode == 0, result.stderr
    margins = mdio_margins(result.stdout)
    assert len(margins) == 7
    assert margins.pop("MDC period at the PHY, ctrl clock 50 ppm fast") == -0.020
    assert min(margins.values()) > 20.0, margins


@pytest.mark.parametrize("route, term", [
    ("eth_mdio\\$tr_io/O u_ctrl.u_mdio.mdio_sample_TRELLIS_FF_Q/DI (1210:1302:1394) (1210:1302:1394)",
     "PHY clock-to-output that the input register allows"),
    ("u_ctrl.u_mdio.eth_mdio_out_TRELLIS_FF_Q/Q eth_mdio\\$tr_io/I (1187:1274:1361) (1187:1274:1361)",
     "MDIO setup at the PHY before the MDC rise"),
])
def test_mdio_budget_fails_on_a_late_route(run_folder, tmp_path, route, term):
    slow = route.rsplit(" (", 2)[0] + " (190000:190000:190000) (190000:190000:190000)"
    apply_edit(run_folder, {"file": "routed.sdf", "replace": [f"        (INTERCONNECT {route})\n",
                                                               f"        (INTERCONNECT {slow})\n"]})
    set_taps(run_folder, {"link_": 11, "eth_rx": 39})
    verdict = tmp_path / "verdict.txt"
    result = budget(run_folder, "--verdict", str(verdict))
    assert result.returncode == 1
    assert mdio_margins(result.stdout)[term] < 0
    assert verdict.read_text().strip().splitlines()[-1] == "FAIL: negative margin in MDIO at the pins, MDC 2.5 MHz"
