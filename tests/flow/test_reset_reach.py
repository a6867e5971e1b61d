# ============================================================================
# test_reset_reach.py
# Floorplan check of engine registers on the proc reset
# ============================================================================

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402


def placed_netlist(direct_bel, behind_lut_bel, other_bel="X2/Y2/SLICEA.FF0"):
    """The reset register at X92/Y88, an engine register on it directly, one behind a LUT, one on another reset."""
    cells = {
        floorplan.RESET_REGISTER: {
            "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X92/Y88/SLICEB.FF1"}, "connections": {"Q": [5]}},
        "u_engine.closing_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": direct_bel}, "connections": {"LSR": [5], "Q": [9]}},
        "u_engine.slots_LSR_LUT4_Z": {
            "type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X50/Y50/SLICEA.K0"},
            "connections": {"A": [6], "B": [5], "F": [7]}},
        "u_engine.slots_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": behind_lut_bel}, "connections": {"LSR": [7], "Q": [10]}},
        "u_engine.other_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": other_bel}, "connections": {"LSR": [6], "Q": [11]}},
    }
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def check(tmp_path, document):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(document))
    result = subprocess.run([sys.executable, FLOORPLAN, "--placed", str(path), "--out", str(tmp_path / "out.txt")],
                            capture_output=True, text=True)
    return result, result.stdout + result.stderr


def test_registers_within_reach_pass(tmp_path):
    # 92 + 88 - 140 = 40 columns plus rows from the corner
    result, text = check(tmp_path, placed_netlist("X20/Y20/SLICEA.FF0", "X30/Y10/SLICEA.FF0"))
    assert "takes the proc reset" not in text
    faults, count = floorplan.reset_reach_faults(floorplan.PlacedNetlist(str(tmp_path / "placed.json")))
    assert (faults, count) == ([], 2)


@pytest.mark.parametrize("direct_bel, behind_lut_bel, name, distance", [
    ("X19/Y20/SLICEA.FF0", "X30/Y10/SLICEA.FF0", "u_engine.closing_TRELLIS_FF_Q", 141),
    ("X20/Y20/SLICEA.FF0", "X7/Y16/SLICEA.FF0", "u_engine.slots_TRELLIS_FF_Q", 157)])
def test_register_beyond_reach_fails(tmp_path, direct_bel, behind_lut_bel, name, distance):
    result, text = check(tmp_path, placed_netlist(direct_bel, behind_lut_bel))
    assert result.returncode == 1
    assert f"{name}: " in text and f"takes the proc reset {distance} tiles from its register, beyond 140" in text
    assert "u_engine.other_TRELLIS_FF_Q" not in text, "a register on another reset is not bound by the reach"
