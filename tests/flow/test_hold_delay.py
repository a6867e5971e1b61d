# ============================================================================
# test_hold_delay.py
# Hold delay cells of flow/hold_delay.py on small hand-written netlists
# ============================================================================

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "hold_delay.py")
CASES = os.path.join(ROOT, "tests", "cases", "flow", "hold_delay")


def run(case, tmp_path, *options):
    out, report = tmp_path / "out.json", tmp_path / "report.txt"
    path = case if os.path.isabs(str(case)) else os.path.join(CASES, case)
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--out", str(out), "--report", str(report),
                             *options], capture_output=True, text=True)
    return result, out, report


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"]["rdp_engine"]


def delays(module):
    return {name: cell for name, cell in module["cells"].items() if name.endswith("_hold_delay")}


def lut_value(init, a, b=0, c=0, d=0):
    """Output of a LUT4 whose INIT is written MSB first."""
    return int(init[15 - (a | b << 1 | c << 2 | d << 3)])


def converted(case, tmp_path, count):
    """Input and output module of a case that must pass with count delay cells."""
    result, out, report = run(case, tmp_path)
    assert result.returncode == 0, result.stderr
    assert f"PASS: {count} delay cells" in report.read_text()
    before, after = load(os.path.join(CASES, case)), load(out)
    assert len(delays(after)) == count
    assert set(after["cells"]) - set(before["cells"]) == set(delays(after))
    assert after["ports"] == before["ports"], "engine ports must keep their bits"
    return before, after


def check_delay(after, name, source_bit):
    """The delay cell is a kept LUT4 buffer of source_bit; returns its output bit."""
    cell = after["cells"][name]
    assert cell["type"] == "LUT4"
    assert cell["connections"]["A"] == [source_bit]
    assert [cell["connections"][pin] for pin in "BCD"] == [["0"], ["0"], ["0"]]
    assert int(cell["attributes"]["keep"], 2) == 1
    init = cell["parameters"]["INIT"]
    assert [lut_value(init, a) for a in (0, 1)] == [0, 1], "Z must equal A with B, C and D at 0"
    output = cell["connections"]["Z"][0]
    assert isinstance(output, int)
    bits = [bit for other, c in after["cells"].items() if other != name
            for pin, value in c["connections"].items() if c["type"] != "LUT4" or pin != "Z" for bit in value]
    assert output in bits, "the delay cell drives nothing"
    assert output not in [bit for port in after["ports"].values() for bit in port["bits"]]
    return output


# ----------------------------------------------------------------------------
# Connections that take a delay cell
# ----------------------------------------------------------------------------

def test_flop_into_flop(tmp_path):
    before, after = converted("ff_to_ff.json", tmp_path, 1)
    z = check_delay(after, "first_q_hold_delay", 5)
    assert after["cells"]["second_q"]["connections"]["DI"] == [z]
    assert after["cells"]["first_q"]["connections"] == before["cells"]["first_q"]["connections"]
    assert after["cells"]["in_lut"] == before["cells"]["in_lut"]
    assert after["netnames"]["first_q_hold_delay_Z"]["bits"] == [z]


def test_fanout_to_two_flops_and_a_lut(tmp_path):
    before, after = converted("fanout.json", tmp_path, 1)
    z = check_delay(after, "source_q_hold_delay", 5)
    cells = after["cells"]
    assert cells["a_q"]["connections"]["DI"] == [z]
    assert cells["b_q"]["connections"]["DI"] == [z]
    # LUT input, clock enable and reset stay on the register
    assert cells["logic"]["connections"]["A"] == [5]
    assert cells["enable_q"]["connections"]["CE"] == [5]
    assert cells["enable_q"]["connections"]["LSR"] == [5]
    assert cells["enable_q"]["connections"]["DI"] == [4]
    assert cells["c_q"] == before["cells"]["c_q"]


def test_flop_into_block_ram(tmp_path):
    before, after = converted("ff_to_ebr.json", tmp_path, 7)
    ram, old = after["cells"]["ram"]["connections"], before["cells"]["ram"]["connections"]
    moved = {"ADA5": ("write_addr_q", 10), "ADB5": ("read_addr_q", 11), "DIA0": ("data_low_q", 12),
             "DIB0": ("data_high_q", 13), "WEA": ("write_q", 14), "CEA": ("enable_q", 15),
             "CSA0": ("select_q", 16)}
    for pin, (flop, bit) in moved.items():
        assert ram[pin] == [check_delay(after, flop + "_hold_delay", bit)], pin
    # the output clock enable and the reset of the RAM are no such inputs
    assert ram["OCEA"] == [15] and ram["RSTA"] == [17]
    assert "reset_q_hold_delay" not in after["cells"]
    for pin in old:
        if pin not in moved:
            assert ram[pin] == old[pin], pin


def test_flop_into_lut_ram(tmp_path):
    before, after = converted("ff_to_lutram.json", tmp_path, 7)
    ram = after["cells"]["ram"]["connections"]
    delay = {flop: check_delay(after, flop + "_hold_delay", bit)
             for flop, bit in (("wad0_q", 10), ("wad1_q", 11), ("wad2_q", 12), ("wad3_q", 13), ("wd0_q", 30),
                               ("wd1_q", 31), ("we_q", 32))}
    assert ram["WAD"] == [delay["wad0_q"], delay["wad1_q"], delay["wad2_q"], delay["wad3_q"]]
    assert ram["DI"] == [delay["wd0_q"], delay["wd1_q"], "0", "0"]
    assert ram["WRE"] == [delay["we_q"]]
    # the read address is asynchronous
    assert ram["RAD"] == [20, 21, 22, 23]
    assert not any(name.startswith("rad") and name.endswith("_hold_delay") for name in after["cells"])
    assert ram["WCK"] == [2]


def test_input_port_into_flop(tmp_path):
    before, after = converted("input_to_ff.json", tmp_path, 2)
    cells = after["cells"]
    assert cells["start_q"]["connections"]["DI"] == [check_delay(after, "start_hold_delay", 3)]
    assert cells["data_q"]["connections"]["DI"] == [check_delay(after, "data[1]_hold_delay", 5)]
    # a LUT input stays on the port, and the clock and a port bit into logic only get nothing
    assert cells["start_lut"]["connections"]["A"] == [3]
    assert cells["start_lut"]["connections"]["B"] == [4]
    assert "clk_hold_delay" not in cells and "data[0]_hold_delay" not in cells


def test_output_port_and_another_clock(tmp_path):
    before, after = converted("output_other_clock.json", tmp_path, 1)
    cells = after["cells"]
    assert after["ports"]["q"]["bits"][0] == 6, "the output port bit stays on its register"
    assert cells["r_q"]["connections"]["Q"] == [6]
    assert cells["other_clock_q"]["connections"]["DI"] == [6]
    assert cells["same_clock_q"]["connections"]["DI"] == [check_delay(after, "r_q_hold_delay", 6)]


def test_output_port_and_another_clock_alone(tmp_path):
    netlist = json.load(open(os.path.join(CASES, "output_other_clock.json")))
    del netlist["modules"]["rdp_engine"]["cells"]["same_clock_q"]
    path = tmp_path / "alone.json"
    path.write_text(json.dumps(netlist))
    result, out, report = run(str(path), tmp_path)
    assert result.returncode == 0, result.stderr
    assert "PASS: 0 delay cells" in report.read_text()
    assert load(out) == netlist["modules"]["rdp_engine"]


def test_yosys_reads_the_result(tmp_path):
    if shutil.which("yosys") is None:
        pytest.skip("yosys is not installed")
    result, out, _ = run("fanout.json", tmp_path)
    assert result.returncode == 0, result.stderr
    script = (f"read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_json {out}; "
              "hierarchy -top rdp_engine -check; select -assert-count 3 t:LUT4; "
              "select -assert-count 1 c:source_q_hold_delay; select -assert-count 1 a:keep c:* %i")
    yosys = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert yosys.returncode == 0, yosys.stdout + yosys.stderr


# ----------------------------------------------------------------------------
# Input that the step does not understand
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("case, options, message", [
    ("two_modules.json", (), "expected one module rdp_engine, found 2: rdp_engine, rdp_shell"),
    ("ff_to_ff.json", ("--top", "rdp_other"), "expected one module rdp_other, found rdp_engine"),
    ("unknown_type.json", (), "cell mult of unknown type MULT9X9D (A0) is on the net of r_q"),
    ("constant_q.json", (), "flip-flop tied_q has Q ['0'], not one net bit"),
    ("undriven.json", (), "TRELLIS_FF r_q (DI) is on net bit 9, which nothing drives"),
    ("missing.json", (), "No such file"),
])
def test_errors_leave_no_output(tmp_path, case, options, message):
    (tmp_path / "out.json").write_text("stale")
    (tmp_path / "report.txt").write_text("stale")
    result, out, report = run(case, tmp_path, *options)
    assert result.returncode == 1
    assert "hold_delay: error:" in result.stderr and message in result.stderr, result.stderr
    assert not out.exists() and not report.exists()
    assert [name for name in os.listdir(tmp_path)] == []


def test_two_drivers(tmp_path):
    netlist = json.load(open(os.path.join(CASES, "ff_to_ff.json")))
    netlist["modules"]["rdp_engine"]["cells"]["second_q"]["connections"]["Q"] = [5]
    path = tmp_path / "two.json"
    path.write_text(json.dumps(netlist))
    result, out, _ = run(str(path), tmp_path)
    assert result.returncode == 1
    assert "net bit 5 has two drivers" in result.stderr
    assert not out.exists()


def test_unknown_cell_elsewhere_is_left(tmp_path):
    netlist = json.load(open(os.path.join(CASES, "ff_to_ff.json")))
    netlist["modules"]["rdp_engine"]["cells"]["pll"] = {
        "type": "EHXPLLL", "parameters": {}, "attributes": {}, "connections": {"CLKI": [40], "CLKOP": [41]}}
    path = tmp_path / "pll.json"
    path.write_text(json.dumps(netlist))
    result, out, report = run(str(path), tmp_path)
    assert result.returncode == 0, result.stderr
    assert "PASS: 1 delay cells" in report.read_text()


def test_registered_multiplier_output_into_flip_flop_gets_a_delay_cell(tmp_path):
    # a and b are input ports into the multipliers' A and B, which are no delayed kind
    before, after = converted("multiplier.json", tmp_path, 1)
    name = "registered_P0_hold_delay"
    assert set(delays(after)) == {name}
    new = check_delay(after, name, 10)
    assert after["cells"]["held_registered"]["connections"]["DI"] == [new]
    assert after["cells"]["held_plain"]["connections"]["DI"] == [12], "an unregistered product is logic"
    assert after["cells"]["out_lut"]["connections"]["A"] == [11], "a LUT sink stays on the product"
