# ============================================================================
# test_check_constraints.py
# Constraint check and pin plan tests
# ============================================================================

import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
CHECK = os.path.join(ROOT, "flow", "check_constraints.py")
PINPLAN = os.path.join(ROOT, "flow", "pinplan.py")
REPORT = os.path.join(ROOT, "flow", "report.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import pinplan  # noqa: E402
from hold import CLOCK_SKEW_SOURCE  # noqa: E402

CASES_REPORT = pathlib.Path(CASES) / "report.json"

with open(os.path.join(CASES, "cases.json")) as handle:
    BAD_CASES = json.load(handle)["cases"]


@pytest.fixture
def inputs(tmp_path):
    """Good inputs: the committed constraints and the small netlist, report and log."""
    for name in ("netlist.json", "report.json", "pnr.log"):
        shutil.copy(os.path.join(CASES, name), tmp_path / name)
    for name in ("pins.lpf", "clocks.lpf"):
        shutil.copy(os.path.join(ROOT, "constraints", name), tmp_path / name)
    return tmp_path


def run_check(directory, *extra):
    command = [sys.executable, CHECK, "--netlist", str(directory / "netlist.json"),
               "--lpf", str(directory / "pins.lpf"), "--lpf", str(directory / "clocks.lpf"),
               "--report", str(directory / "report.json"), "--log", str(directory / "pnr.log"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def apply_edit(directory, edit):
    path = directory / edit["file"]
    if "replace" in edit:
        old, new = edit["replace"]
        text = path.read_text()
        assert text.count(old) == 1, f"edit text for {edit['file']} found {text.count(old)} times"
        path.write_text(text.replace(old, new))
    elif "json_set" in edit:
        keys, value = edit["json_set"]
        data = json.loads(path.read_text())
        node = data
        for key in keys[:-1]:
            node = node[key]
        node[keys[-1]] = value
        path.write_text(json.dumps(data))
    elif "json_delete" in edit:
        data = json.loads(path.read_text())
        node = data
        for key in edit["json_delete"][:-1]:
            node = node[key]
        del node[edit["json_delete"][-1]]
        path.write_text(json.dumps(data))
    else:
        raise AssertionError(f"edit without an action: {edit}")


def test_good_inputs_pass(inputs):
    result = run_check(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout
    assert "PASS  clock link_sclk: 120 MHz" in result.stdout
    passes = result.stdout.count("\nPASS  ") + result.stdout.startswith("PASS  ")
    assert result.stdout.strip().splitlines()[-1] == f"PASS: {passes} checks passed, 0 failure(s)"


@pytest.mark.parametrize("case", BAD_CASES, ids=[case["name"] for case in BAD_CASES])
def test_bad_input_fails(inputs, case):
    apply_edit(inputs, case)
    if "also" in case:
        apply_edit(inputs, case["also"])
    result = run_check(inputs)
    assert result.returncode == 1, result.stdout
    assert case["expect"] in result.stdout, result.stdout


def write_packed(directory, report_fmax=None):
    """Packed netlist whose I/O cells sit where the LPF puts them, and a report without timing."""
    package = pinplan.load_package(pinplan.DEFAULT_IODB)
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import check_constraints
    locate, iobuf, _ = check_constraints.read_lpf([str(directory / "pins.lpf"), str(directory / "clocks.lpf")])
    _, ports, _ = check_constraints.read_netlist(str(directory / "netlist.json"))
    table = {port.name: port for port in pinplan.PORTS}
    cells = {}
    for name in ports:
        pad = package.pads[locate[name]]
        direction = table[name].direction
        cells[f"{name}$tr_io"] = {"type": "TRELLIS_IO", "attributes": {
            "BEL": f"X{pad.col}/Y{pad.row}/PIO{pad.pio}", "IO_TYPE": iobuf[name]["IO_TYPE"]},
            "parameters": {"DIR": check_constraints.PACKED_DIRECTION[direction][0]},
            "connections": {"T": [900]} if direction in ("tristate", "inout") else {}}
    cells["u_logic"] = {"type": "TRELLIS_COMB", "attributes": {}}

    # Output enable flop and the packer's inverter in front of T
    cells["enable_reg"] = {"type": "TRELLIS_FF", "connections": {"Q": [901]}, "port_directions": {"Q": "output"}}
    cells["enable_invert"] = {"type": "TRELLIS_COMB", "connections": {"A": [901], "F": [900]},
                              "port_directions": {"A": "input", "F": "output"}}
    (directory / "packed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    report = json.loads((directory / "report.json").read_text())
    report["fmax"] = report_fmax or {}
    (directory / "report.json").write_text(json.dumps(report))


def packed_cells(directory):
    return json.loads((directory / "packed.json").read_text())["modules"]["top"]["cells"]


def set_packed_cells(directory, cells):
    (directory / "packed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))


def test_packed_mode_passes_without_timing(inputs):
    write_packed(inputs)
    result = run_check(inputs, "--packed", str(inputs / "packed.json"))
    assert result.returncode == 0, result.stdout
    assert "timing verdict skipped" in result.stdout
    assert "PASS  eth_rxc: packed at" in result.stdout
    assert "PASS  spi_miso: packed with DIR=OUTPUT, T from a flip-flop" in result.stdout
    assert "PASS  eth_mdio: packed with DIR=BIDIR, T from a flip-flop" in result.stdout


def test_packed_mode_still_needs_every_clock(inputs):
    write_packed(inputs)
    apply_edit(inputs, {"file": "clocks.lpf", "replace": ["FREQUENCY PORT \"eth_rxc\"  125 MHz;", ""]})
    result = run_check(inputs, "--packed", str(inputs / "packed.json"))
    assert result.returncode == 1


def test_packed_mode_rejects_timing_figures(inputs):
    write_packed(inputs, report_fmax=json.loads((CASES_REPORT).read_text())["fmax"])
    result = run_check(inputs, "--packed", str(inputs / "packed.json"))
    assert result.returncode == 1
    assert "timing figures in a packed-only report" in result.stdout


@pytest.mark.parametrize("fault", ["site", "standard", "missing", "extra", "unnamed", "direction", "no_enable",
                                   "inout_no_enable", "enable_logic", "enable_on_output"])
def test_packed_io_fault_fails(inputs, fault):
    write_packed(inputs)
    cells = packed_cells(inputs)
    if fault == "site":
        cells["eth_rxc$tr_io"]["attributes"]["BEL"] = "X126/Y2/PIOA"
        expect = "eth_rxc: packed at X126/Y2/PIOA"
    elif fault == "standard":
        cells["spi_miso$tr_io"]["attributes"]["IO_TYPE"] = "LVCMOS25"
        expect = "spi_miso: packed as LVCMOS25"
    elif fault == "missing":
        del cells["link_clk$tr_io"]
        expect = "link_clk: no I/O cell after packing"
    elif fault == "extra":
        cells["spare$tr_io"] = {"type": "TRELLIS_IO", "attributes": {}}
        expect = "packed I/O cell spare has no top-level port"
    elif fault == "unnamed":
        cells["io_cell"] = cells.pop("eth_mdc$tr_io")
        expect = "does not name its port"
    elif fault == "direction":
        cells["spi_cs_n$tr_io"]["parameters"]["DIR"] = "BIDIR"
        expect = "spi_cs_n: packed with DIR=BIDIR, expected INPUT for direction in"
    elif fault == "no_enable":
        cells["spi_miso$tr_io"]["connections"] = {}
        expect = "spi_miso: tristate port packed without an output enable on T"
    elif fault == "inout_no_enable":
        cells["eth_mdio$tr_io"]["connections"] = {}
        expect = "eth_mdio: inout port packed without an output enable on T"
    elif fault == "enable_logic":
        cells["enable_invert"]["connections"]["B"] = [902]
        expect = "spi_miso: output enable T is not driven by a flip-flop"
    else:
        cells["irq_n$tr_io"]["connections"] = {"T": [900]}
        expect = "irq_n: output enable T connected on a plain out port"
    set_packed_cells(inputs, cells)
    result = run_check(inputs, "--packed", str(inputs / "packed.json"))
    assert result.returncode == 1, result.stdout
    assert expect in result.stdout, result.stdout


def test_packed_needs_report_and_log(inputs):
    write_packed(inputs)
    command = [sys.executable, CHECK, "--netlist", str(inputs / "netlist.json"),
               "--lpf", str(inputs / "pins.lpf"), "--lpf", str(inputs / "clocks.lpf"),
               "--packed", str(inputs / "packed.json")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "--packed needs the report and log" in result.stdout


def test_missing_log_fails(inputs):
    os.remove(inputs / "pnr.log")
    result = run_check(inputs)
    assert result.returncode == 1
    assert "cannot read nextpnr log" in result.stdout


def test_out_file_written_only_on_pass(inputs):
    out = inputs / "check.txt"
    apply_edit(inputs, BAD_CASES[0])
    run_check(inputs, "--out", str(out))
    assert not out.exists()


# ---------------------------------------------------------------------------
# Pin plan
# ---------------------------------------------------------------------------

def test_committed_plan_is_current():
    result = subprocess.run([sys.executable, PINPLAN, "--check", "--lpf", os.path.join(ROOT, "constraints", "pins.lpf"),
                             "--rst", os.path.join(ROOT, "doc", "pins.rst")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_plan_fails_when_a_rule_cannot_be_met(tmp_path):
    with open(pinplan.DEFAULT_IODB) as handle:
        database = json.load(handle)
    package = database["packages"][pinplan.PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    for ball in [ball for ball, site in package.items()
                 if metadata[(site["row"], site["col"], site["pio"])]["bank"] == 8
                 and metadata[(site["row"], site["col"], site["pio"])].get("function") in ("CS1N", "WRITEN")]:
        del package[ball]
    iodb = tmp_path / "iodb.json"
    iodb.write_text(json.dumps(database))
    result = subprocess.run([sys.executable, PINPLAN, "--iodb", str(iodb), "--lpf", str(tmp_path / "pins.lpf"),
                             "--rst", str(tmp_path / "pins.rst")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "irq_n: no free ball in bank 8 meets the rule" in result.stderr
    assert not (tmp_path / "pins.lpf").exists()


def test_plan_is_deterministic(tmp_path):
    outputs = []
    for run in range(2):
        lpf = tmp_path / f"pins{run}.lpf"
        subprocess.run([sys.executable, PINPLAN, "--lpf", str(lpf), "--rst", str(tmp_path / f"pins{run}.rst")],
                       check=True)
        outputs.append(lpf.read_text())
    assert outputs[0] == outputs[1]


# ---------------------------------------------------------------------------
# Report excerpt
# ---------------------------------------------------------------------------

def test_report_excerpt(inputs):
    result = subprocess.run([sys.executable, REPORT, "--report", str(inputs / "report.json"),
                             "--log", str(inputs / "pnr.log")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "LUT4               208 /  83,640" in result.stdout
    assert "proc_clk                             112.51        174.79  met" in result.stdout
    assert result.stdout.count(" ns, delay ") == 3


def test_report_needs_the_lut_count(inputs):
    text = (inputs / "pnr.log").read_text()
    (inputs / "pnr.log").write_text(text.replace("Total LUT4s", "Total LUTs"))
    result = subprocess.run([sys.executable, REPORT, "--report", str(inputs / "report.json"),
                             "--log", str(inputs / "pnr.log")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no pre-packing LUT4 count" in result.stderr


@pytest.mark.parametrize("seconds, expected", [("2460\n", "Run time: 41.0 min"), ("unknown\n", None)])
def test_report_run_time(inputs, seconds, expected):
    (inputs / "seconds.txt").write_text(seconds)
    result = subprocess.run([sys.executable, REPORT, "--report", str(inputs / "report.json"),
                             "--log", str(inputs / "pnr.log"), "--seconds", str(inputs / "seconds.txt")],
                            capture_output=True, text=True)
    if expected:
        assert result.returncode == 0, result.stderr
        assert expected in result.stdout
    else:
        assert result.returncode == 1
        assert "not a number of seconds" in result.stderr


def release_run(root, name, achieved, complete=True, hold="PASS: proc_clk 0.320 ns", slack=0.320):
    directory = root / name
    directory.mkdir()
    (directory / "report.json").write_text(json.dumps(
        {"fmax": {"$glbnet$proc_clk": {"achieved": achieved, "constraint": 112.5}}}))
    if hold is not None:
        (directory / "hold.txt").write_text(
            "  Hold uncertainty   0.500 ns on every clock, primary clock skew\n"
            f"  Source             {CLOCK_SKEW_SOURCE}\n\n"
            "  clock                         worst hold slack ns  violations  endpoint\n"
            f"  proc_clk                      {slack:>20.3f}           0  a.M\n\n{hold}\n")
    if complete:
        (directory / "done").write_text("")
    return str(directory)


@pytest.mark.parametrize("results, verdict", [
    ({1: 150.0, 2: 100.0, 3: 100.0, 4: 120.0}, 0),
    ({1: 100.0, 2: 150.0, 3: 150.0, 4: 150.0}, 1),
    ({1: 150.0, 2: 100.0, 3: 100.0, 4: 100.0}, 1),
    ({1: 150.0, 2: 150.0, 3: None, 4: None}, 0),
    ({1: None, 2: 150.0, 3: 150.0, 4: 150.0}, 1),
], ids=["committed and one other", "committed fails", "no other seed passes", "two runs incomplete",
        "committed incomplete"])
def test_release_seed_rule(tmp_path, results, verdict):
    runs = [release_run(tmp_path, f"forward-s{seed}", achieved or 150.0, achieved is not None)
            for seed, achieved in results.items()]
    command = [sys.executable, REPORT, "--release", "--committed-seed", "1"]
    for run in runs:
        command += ["--run", run]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == verdict, result.stdout + result.stderr


@pytest.mark.parametrize("hold", ["FAIL: proc_clk -0.120 ns", None], ids=["hold fails", "hold missing"])
def test_release_seed_rule_needs_hold(tmp_path, hold):
    command = [sys.executable, REPORT, "--release", "--committed-seed", "1"]
    command += ["--run", release_run(tmp_path, "forward-s1", 150.0, hold=hold, slack=-0.120)]
    command += ["--run", release_run(tmp_path, "forward-s2", 150.0)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    hold_text = ("hold -0.120 ns (proc_clk) with 0.500 ns clock skew, assumed, proc_clk misses hold with slack "
                 "-0.120 ns and 0 violating endpoints") if hold else "no hold result"
    assert ("forward    seed 1   FAIL  setup: every clock met, least margin proc_clk +33.3 % (150.00 against "
            f"112.50 MHz, no path in the report); {hold_text} (committed)") in result.stdout


# ----------------------------------------------------------------------------
# Placement estimate against the routed figure
# ----------------------------------------------------------------------------

PROC_LINE = "Info: Max frequency for clock              '$glbnet$proc_clk': 174.79 MHz (PASS at 112.51 MHz)"


@pytest.mark.parametrize("estimate, final, verdict", [
    ("98.30 MHz (FAIL", "174.79 MHz (PASS", 0),
    ("174.79 MHz (PASS", "98.30 MHz (FAIL", 1),
], ids=["estimate fails, routed passes", "estimate passes, routed fails"])
def test_only_the_routed_figure_counts(inputs, estimate, final, verdict):
    text = (inputs / "pnr.log").read_text()
    assert text.count(PROC_LINE) == 1
    early = PROC_LINE.replace("174.79 MHz (PASS", estimate)
    late = PROC_LINE.replace("174.79 MHz (PASS", final)
    (inputs / "pnr.log").write_text(early + "\n" + text.replace(PROC_LINE, late))
    result = run_check(inputs)
    assert result.returncode == verdict, result.stdout + result.stderr
