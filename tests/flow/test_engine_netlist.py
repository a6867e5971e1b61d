# ============================================================================
# test_engine_netlist.py
# Engine netlist check on small netlists
# ============================================================================

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "tests", "engine", "check_netlist.py")

GEOMETRY = ("geom_variant", "geom_ntx", "geom_nd", "geom_nr", "geom_nc", "geom_map_words")


def netlist(cells_given):
    """Geometry ports each driven by a flip-flop, plus the given cells."""
    ports, cells = {}, {}
    for index, port in enumerate(GEOMETRY):
        bit = 10 + index
        ports[port] = {"direction": "output", "bits": [bit]}
        cells["%s_q" % port] = {"type": "TRELLIS_FF", "port_directions": {"Q": "output"},
                                "connections": {"Q": [bit]}}
    for name, kind in cells_given:
        cells[name] = {"type": kind, "port_directions": {"DO": "output"},
                       "connections": {"DO": [100], "WAD": [1, 2, 3, 4], "RAD": [5, 6, 7, 8]}}
    return {"modules": {"rdp_engine": {"ports": ports, "cells": cells}}}


def run(tmp_path, profile_cells):
    path = tmp_path / "engine.json"
    path.write_text(json.dumps(netlist(profile_cells)))
    return subprocess.run([sys.executable, SCRIPT, str(path), "--profile"], capture_output=True, text=True)


def test_one_block_ram_passes(tmp_path):
    result = run(tmp_path, [("u_profile.table_ram.0.0", "DP16KD"), ("u_lane.other", "TRELLIS_DPR16X4")])
    assert result.returncode == 0, result.stdout
    assert "pass the threshold profile is one block RAM without LUT RAM" in result.stdout


def test_lut_ram_fails(tmp_path):
    result = run(tmp_path, [("u_profile.table_ram.0.0", "TRELLIS_DPR16X4"),
                            ("u_profile.table_ram.0.1", "TRELLIS_DPR16X4")])
    assert result.returncode == 1
    assert "FAIL threshold profile has 0 block RAMs, expected 1" in result.stdout
    assert "FAIL threshold profile has 2 LUT RAMs, expected none" in result.stdout


def test_two_block_rams_fail(tmp_path):
    result = run(tmp_path, [("u_profile.table_ram.0.0", "DP16KD"), ("u_profile.table_ram.1.0", "DP16KD")])
    assert result.returncode == 1
    assert "FAIL threshold profile has 2 block RAMs, expected 1" in result.stdout


# ----------------------------------------------------------------------------
# Hold delay cells: count and recount of direct register connections
# ----------------------------------------------------------------------------

HOLD_CASES = os.path.join(ROOT, "tests", "cases", "flow", "hold_delay")
HOLD_DELAY = os.path.join(ROOT, "flow", "hold_delay.py")

# case: direct register connections before the step, delay cells after it
HOLD = {"ff_to_ff.json": (1, 1), "fanout.json": (2, 1), "ff_to_ebr.json": (7, 7), "ff_to_lutram.json": (7, 7),
        "input_to_ff.json": (2, 2), "output_other_clock.json": (1, 1)}


def with_geometry(case, tmp_path):
    """A hold delay case with the geometry ports, each driven by a flip-flop on a constant."""
    with open(os.path.join(HOLD_CASES, case)) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["rdp_engine"]
    clock = module["ports"]["clk"]["bits"][0]
    for index, port in enumerate(GEOMETRY):
        bit = 1000 + index
        module["ports"][port] = {"direction": "output", "bits": [bit]}
        module["cells"]["%s_q" % port] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                                          "connections": {"CLK": [clock], "DI": ["1"], "Q": [bit]}}
    path = tmp_path / ("raw-" + case)
    path.write_text(json.dumps(netlist))
    return path


def check(path, *options):
    return subprocess.run([sys.executable, SCRIPT, str(path), "--hold-delay", *options],
                          capture_output=True, text=True)


@pytest.mark.parametrize("case", sorted(HOLD))
def test_hold_delay_recount(tmp_path, case):
    direct, cells = HOLD[case]
    raw = with_geometry(case, tmp_path)
    result = check(raw)
    assert result.returncode == 1, result.stdout
    assert ("FAIL %d direct register connections into flip-flop data, block RAM or LUT RAM write inputs of "
            "their clock" % direct) in result.stdout
    assert "FAIL direct register connection: " in result.stdout

    delayed = tmp_path / ("delayed-" + case)
    step = subprocess.run([sys.executable, HOLD_DELAY, str(raw), "--out", str(delayed)],
                          capture_output=True, text=True)
    assert step.returncode == 0, step.stderr
    result = check(delayed)
    assert result.returncode == 0, result.stdout
    assert ("pass %d hold delay cells, no register connection left direct into a flip-flop, block RAM or "
            "LUT RAM write input of its clock" % cells) in result.stdout


def test_hold_delay_cell_not_a_buffer(tmp_path):
    raw = with_geometry("ff_to_ff.json", tmp_path)
    delayed = tmp_path / "delayed.json"
    subprocess.run([sys.executable, HOLD_DELAY, str(raw), "--out", str(delayed)], check=True, capture_output=True)
    netlist = json.loads(delayed.read_text())
    cell = netlist["modules"]["rdp_engine"]["cells"]["first_q_hold_delay"]
    cell["parameters"]["INIT"] = "0101010101010101"
    cell["connections"]["C"] = [5]
    delayed.write_text(json.dumps(netlist))
    result = check(delayed)
    assert result.returncode == 1
    assert ("FAIL delay cell first_q_hold_delay: INIT 0101010101010101 is not Z = A, B, C, D not tied to 0"
            in result.stdout)


# ----------------------------------------------------------------------------
# Block RAM output registers: count and recount of registers left behind
# ----------------------------------------------------------------------------

OUTPUT_CASES = os.path.join(ROOT, "tests", "cases", "flow", "ebr_output_register")
OUTPUT_REGISTER = os.path.join(ROOT, "flow", "ebr_output_register.py")

# case: read ports left with a register before the step, registers and ports after it
OUTPUT = {"true_dual_port.json": (2, 4, 2), "wide.json": (1, 3, 1)}


@pytest.mark.parametrize("case", sorted(OUTPUT))
def test_output_register_recount(tmp_path, case):
    left, registers, ports = OUTPUT[case]
    raw = tmp_path / case
    with open(os.path.join(OUTPUT_CASES, case)) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["rdp_engine"]
    for index, port in enumerate(GEOMETRY):
        bit = 1000 + index
        module["ports"][port] = {"direction": "output", "bits": [bit]}
        module["cells"]["%s_q" % port] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                                          "connections": {"CLK": [2], "DI": ["1"], "Q": [bit]}}
    raw.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, SCRIPT, str(raw), "--output-register"], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert ("FAIL %d EBR read ports in NOREG with a register that their output register can hold" % left
            in result.stdout)
    assert "FAIL output register left behind a NOREG port: ram " in result.stdout

    moved = tmp_path / ("moved-" + case)
    step = subprocess.run([sys.executable, OUTPUT_REGISTER, str(raw), "--out", str(moved)],
                          capture_output=True, text=True)
    assert step.returncode == 0, step.stderr
    result = subprocess.run([sys.executable, SCRIPT, str(moved), "--output-register"], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout
    assert ("pass %d registers moved into the output registers of %d EBR read ports, none left behind a NOREG "
            "port" % (registers, ports)) in result.stdout


def test_delay_cell_behind_an_output_register(tmp_path):
    raw = with_geometry("ff_to_ff.json", tmp_path)
    delayed = tmp_path / "delayed.json"
    subprocess.run([sys.executable, HOLD_DELAY, str(raw), "--out", str(delayed)], check=True, capture_output=True)
    netlist = json.loads(delayed.read_text())
    cells = netlist["modules"]["rdp_engine"]["cells"]
    source = cells.pop("first_q")["connections"]["Q"]
    cells["ram"] = {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": "00000000000000000000000000010010",
                                                     "REGMODE_A": "OUTREG", "REGMODE_B": "NOREG"},
                    "attributes": {}, "connections": {"DOA0": source}}
    delayed.write_text(json.dumps(netlist))
    assert check(delayed).returncode == 0

    cells["ram"]["parameters"]["REGMODE_A"] = "NOREG"
    delayed.write_text(json.dumps(netlist))
    result = check(delayed)
    assert result.returncode == 1
    assert "A not driven by a flip-flop, a multiplier or EBR output register or an input port" in result.stdout
