# ============================================================================
# test_ebr_output_register.py
# Block RAM output registers of flow/ebr_output_register.py
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "ebr_output_register.py")
CASES = os.path.join(ROOT, "tests", "cases", "flow", "ebr_output_register")
TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")


def run(path, tmp_path, *options):
    out, report = tmp_path / "out.json", tmp_path / "report.txt"
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--out", str(out), "--report", str(report),
                             *options], capture_output=True, text=True)
    return result, out, report


def case(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


def changed(netlist, tmp_path, change):
    module = netlist["modules"]["rdp_engine"]
    change(module)
    path = tmp_path / "case.json"
    path.write_text(json.dumps(netlist))
    return path


def converted(path, tmp_path, registers, ports):
    result, out, report = run(path, tmp_path)
    assert result.returncode == 0, result.stderr
    assert f"PASS: {registers} registers moved into {ports} EBR read ports" in report.read_text()
    with open(out) as handle:
        return json.load(handle)["modules"]["rdp_engine"], report.read_text()


def flops(module):
    return sorted(name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF")


# ----------------------------------------------------------------------------
# Registers moved
# ----------------------------------------------------------------------------

def test_register_on_each_port(tmp_path):
    after, report = converted(os.path.join(CASES, "true_dual_port.json"), tmp_path, 4, 2)
    ram = after["cells"]["ram"]
    assert ram["parameters"]["REGMODE_A"] == "OUTREG" and ram["parameters"]["REGMODE_B"] == "OUTREG"
    pins = ram["connections"]
    assert [pins[pin] for pin in ("DOA0", "DOA1", "DOB0", "DOB1", "DOB2")] == [[20], [21], [22], [23], [14]]
    assert flops(after) == ["out_q"]
    assert after["cells"]["logic"]["connections"]["A"] == [20]
    assert after["netnames"]["ram_doa"]["bits"] == ["x", "x"]
    assert after["netnames"]["ram_dob"]["bits"] == ["x", "x", 14]
    assert after["ports"] == case("true_dual_port.json")["modules"]["rdp_engine"]["ports"]
    assert re.search(r"^  ram +A +2$", report, re.M) and re.search(r"^  ram +B +2$", report, re.M)


def test_wide_port_moves_both_halves(tmp_path):
    after, report = converted(os.path.join(CASES, "wide.json"), tmp_path, 3, 1)
    ram = after["cells"]["ram"]
    assert (ram["parameters"]["REGMODE_A"], ram["parameters"]["REGMODE_B"]) == ("OUTREG", "OUTREG")
    assert [ram["connections"][pin] for pin in ("DOA0", "DOB0", "DOB1")] == [[20], [21], [22]]
    assert ram["connections"]["OCEA"] == ["1"] and ram["connections"]["OCEB"] == ["1"]
    # port A of the ROM has no clock, and the DOA half might follow it
    rom = after["cells"]["rom"]
    assert (rom["parameters"]["REGMODE_A"], rom["parameters"]["REGMODE_B"]) == ("NOREG", "NOREG")
    assert rom["connections"]["OCEA"] == ["0"]
    assert flops(after) == ["out_q", "rom_high_q", "rom_low_q"]
    assert re.search(r"ports left, 36-bit ports on two clocks +1$", report, re.M)
    assert re.search(r"OCEA tied to 1 at 36 bits +1$", report, re.M)


def test_wide_port_with_one_half_refused_stays_whole(tmp_path):
    def change(module):
        module["cells"]["high1_q"]["parameters"]["CEMUX"] = "CE"
        module["cells"]["high1_q"]["connections"]["CE"] = [4]
    after, report = converted(changed(case("wide.json"), tmp_path, change), tmp_path, 0, 0)
    assert after["cells"]["ram"]["parameters"]["REGMODE_A"] == "NOREG"
    assert after["cells"]["ram"]["connections"]["OCEA"] == ["0"]
    assert "low_q" in after["cells"]
    assert re.search(r"ports left, flip-flop with a clock enable +1$", report, re.M)


def test_yosys_reads_the_result(tmp_path):
    assert shutil.which("yosys"), "yosys is not installed"
    result, out, _ = run(os.path.join(CASES, "true_dual_port.json"), tmp_path)
    assert result.returncode == 0, result.stderr
    script = (f"read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_json {out}; "
              "hierarchy -top rdp_engine -check; select -assert-count 1 t:TRELLIS_FF; "
              "select -assert-count 1 r:REGMODE_B=OUTREG")
    yosys = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert yosys.returncode == 0, yosys.stdout + yosys.stderr


# ----------------------------------------------------------------------------
# Ports left alone
# ----------------------------------------------------------------------------

def lut_on_dob0(module):
    module["cells"]["tap"] = {"type": "LUT4", "parameters": {"INIT": "1010101010101010"}, "attributes": {},
                              "connections": {"A": [12], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [40]}}
    module["ports"]["tap"] = {"direction": "output", "bits": [40]}


def enable(module):
    module["cells"]["b1_q"]["parameters"]["CEMUX"] = "CE"
    module["cells"]["b1_q"]["connections"]["CE"] = [4]


def reset(module):
    module["cells"]["b1_q"]["connections"]["LSR"] = [4]


def other_clock(module):
    module["cells"]["b1_q"]["connections"]["CLK"] = [3]


def set_value(module):
    module["cells"]["b1_q"]["parameters"]["REGSET"] = "SET"


def gsr(module):
    module["cells"]["b1_q"]["parameters"]["GSR"] = "ENABLED"


def kept(module):
    module["cells"]["b1_q"]["attributes"]["keep"] = "00000000000000000000000000000001"


def output_port(module):
    module["ports"]["qb"]["bits"] = [23]
    del module["cells"]["out_q"]


def do_output_port(module):
    module["ports"]["qb"]["bits"] = [13]
    del module["cells"]["out_q"]


def inverted_clock(module):
    module["cells"]["b1_q"]["parameters"]["CLKMUX"] = "INV"


def port_enable(module):
    module["cells"]["ram"]["connections"]["OCEB"] = [4]


def port_reset(module):
    module["cells"]["ram"]["connections"]["RSTB"] = ["1"]


def port_clock_inverted(module):
    module["cells"]["ram"]["parameters"]["CLKBMUX"] = "INV"


def already(module):
    module["cells"]["ram"]["parameters"]["REGMODE_B"] = "OUTREG"


@pytest.mark.parametrize("change, reason", [
    (lut_on_dob0, "DO bit with more than one load"),
    (enable, "flip-flop with a clock enable"),
    (reset, "flip-flop with a set or reset"),
    (other_clock, "flip-flop on another clock"),
    (inverted_clock, "flip-flop on another clock"),
    (set_value, "flip-flop with an initial value or GSR"),
    (gsr, "flip-flop with an initial value or GSR"),
    (kept, "flip-flop kept"),
    (output_port, "flip-flop on an engine output port"),
    (do_output_port, "DO bit on an engine output port"),
    (port_enable, "output clock enable not tied to 1"),
    (port_reset, "port reset not tied inactive"),
    (port_clock_inverted, "inverted port clock"),
    (already, "output register in use"),
])
def test_port_b_left_alone(tmp_path, change, reason):
    before = case("true_dual_port.json")
    after, report = converted(changed(before, tmp_path, change), tmp_path, 2, 1)
    ram = after["cells"]["ram"]
    assert ram["parameters"]["REGMODE_A"] == "OUTREG"
    assert ram["connections"]["DOB0"] == [12] and ram["connections"]["DOB1"] == [13]
    assert {"b0_q", "b1_q"} <= set(after["cells"])
    assert re.search(rf"ports left, {re.escape(reason)} +1$", report, re.M), report


def test_do_bit_into_logic(tmp_path):
    def change(module):
        module["cells"]["b0_q"] = {"type": "LUT4", "parameters": {"INIT": "1010101010101010"}, "attributes": {},
                                   "connections": {"A": [12], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [22]}}
    after, report = converted(changed(case("true_dual_port.json"), tmp_path, change), tmp_path, 2, 1)
    assert after["cells"]["ram"]["parameters"]["REGMODE_B"] == "NOREG"
    assert re.search(r"ports left, DO bit into logic +1$", report, re.M)


def test_nothing_to_move_writes_the_netlist_unchanged(tmp_path):
    netlist = case("true_dual_port.json")

    def change(module):
        for name in ("a0_q", "b0_q"):
            module["cells"][name]["parameters"]["CEMUX"] = "CE"
            module["cells"][name]["connections"]["CE"] = [4]
    path = changed(netlist, tmp_path, change)
    after, _ = converted(path, tmp_path, 0, 0)
    assert after == json.loads(path.read_text())["modules"]["rdp_engine"]


# ----------------------------------------------------------------------------
# Input that the step does not understand
# ----------------------------------------------------------------------------

def two_modules(netlist):
    netlist["modules"]["rdp_shell"] = {"ports": {}, "cells": {}}


def two_drivers(netlist):
    netlist["modules"]["rdp_engine"]["cells"]["a1_q"]["connections"]["Q"] = [20]


def bad_width(netlist):
    netlist["modules"]["rdp_engine"]["cells"]["ram"]["parameters"]["DATA_WIDTH_A"] = "00000000000000000000000000100100"


def unknown_pin(netlist):
    netlist["modules"]["rdp_engine"]["cells"]["ram"]["connections"]["DOC0"] = [50]


def no_cells(netlist):
    del netlist["modules"]["rdp_engine"]["cells"]


@pytest.mark.parametrize("change, message", [
    (two_modules, "expected one module rdp_engine, found 2"),
    (two_drivers, "net bit 20 has two drivers"),
    (bad_width, "DP16KD widths 36 and 18 are not handled"),
    (unknown_pin, "cell ram (DP16KD) has port DOC0, which is no DP16KD port"),
    (no_cells, "module rdp_engine has no cells"),
])
def test_malformed_input_leaves_no_output(tmp_path, change, message):
    netlist = case("true_dual_port.json")
    change(netlist)
    path = tmp_path / "case.json"
    path.write_text(json.dumps(netlist))
    (tmp_path / "out.json").write_text("stale")
    (tmp_path / "report.txt").write_text("stale")
    result, out, report = run(path, tmp_path)
    assert result.returncode == 1
    assert "ebr_output_register: error:" in result.stderr and message in result.stderr, result.stderr
    assert not out.exists() and not report.exists()
    assert sorted(os.listdir(tmp_path)) == ["case.json"]


@pytest.mark.parametrize("text", ["", "{\"modules\": ", "[]"])
def test_unreadable_input(tmp_path, text):
    path = tmp_path / "case.json"
    path.write_text(text)
    result, out, report = run(path, tmp_path)
    assert result.returncode == 1 and "ebr_output_register: error:" in result.stderr
    assert not out.exists() and not report.exists()


def test_missing_input(tmp_path):
    result, out, _ = run(tmp_path / "missing.json", tmp_path)
    assert result.returncode == 1 and "No such file" in result.stderr
    assert not out.exists()


# ----------------------------------------------------------------------------
# nextpnr times an OUTREG port with the OUTREG figures
# ----------------------------------------------------------------------------

def database_range(key, source, pin):
    with open(os.path.join(TRELLIS_DB, "ECP5", "timing", "speed_8", "cells.json")) as handle:
        entries = json.load(handle)[key]
    delays = [entry["rising"] for entry in entries if entry["type"] == "IOPath" and entry["from_pin"] == source
              and re.fullmatch(pin + r"\d+", entry["to_pin"])]
    assert delays, f"no {source} to {pin} arc in {key}"
    return min(delay[0] for delay in delays), max(delay[2] for delay in delays)


def test_nextpnr_outreg_timing(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    source = os.path.join(CASES, "outreg_timing.v")
    netlist, sdf = tmp_path / "outreg.json", tmp_path / "outreg.sdf"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top outreg_timing -json {netlist}"],
                   check=True, capture_output=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(netlist),
                    "--lpf-allow-unconstrained", "--sdf", str(sdf), "-q", "-l", str(tmp_path / "pnr.log")],
                   check=True, capture_output=True)

    arcs = {}
    instance = None
    for line in sdf.read_text().splitlines():
        match = re.search(r"\(INSTANCE (\S+)\)", line)
        if match:
            instance = match.group(1)
        match = re.search(r"\(IOPATH (CLK[AB]) (DO[AB])\d+ \((\d+):\d+:(\d+)\)", line)
        if match:
            arcs.setdefault((instance, match.group(1), match.group(2)), []).append(
                (int(match.group(3)), int(match.group(4))))

    noreg = "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"
    outreg = "DP16KD:REGMODE_A=OUTREG,REGMODE_B=OUTREG"
    expected = {("narrow_outreg", "CLKB", "DOB"): database_range(outreg, "CLKB", "DOB"),
                ("narrow_noreg", "CLKB", "DOB"): database_range(noreg, "CLKB", "DOB"),
                # at 36 bits every output is timed from CLKB, DOA with the REGMODE_A figure
                ("wide_outreg", "CLKB", "DOA"): database_range(outreg, "CLKA", "DOA"),
                ("wide_outreg", "CLKB", "DOB"): database_range(outreg, "CLKB", "DOB")}
    for key, (least, most) in expected.items():
        assert key in arcs, f"no arc {key} in the SDF"
        assert all(least <= low and high <= most for low, high in arcs[key]), (key, arcs[key], least, most)
    assert expected[("narrow_outreg", "CLKB", "DOB")][1] < 800 < 4000 < expected[("narrow_noreg", "CLKB", "DOB")][0]
