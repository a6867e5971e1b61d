# ============================================================================
# test_engine_netlist.py
# Engine netlist check on small netlists
# ============================================================================

import json
import os
import subprocess
import sys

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
