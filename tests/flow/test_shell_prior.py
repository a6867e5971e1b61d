# ============================================================================
# test_shell_prior.py
# Earlier shell placement carried over, flow/shell_prior.py
# ============================================================================

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PRIOR = os.path.join(ROOT, "flow", "shell_prior.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402

OUTPUT_PORTS = {"F", "Q", "O", "FCO", "OFX"}


# ----------------------------------------------------------------------------
# Packed netlists
# ----------------------------------------------------------------------------

def cell(kind, connections, bel=None, **parameters):
    entry = {"type": kind, "parameters": parameters, "attributes": {},
             "port_directions": {port: "output" if port in OUTPUT_PORTS else "input" for port in connections},
             "connections": {port: [net] for port, net in connections.items()}}
    if bel:
        entry["attributes"]["NEXTPNR_BEL"] = bel
    return entry


def lut(bel, inputs, output, **parameters):
    connections = dict(zip("ABCD", inputs))
    connections["F"] = output
    return cell("TRELLIS_COMB", connections, bel, MODE="LOGIC", **parameters)


def pad(bel, port, net):
    return cell("TRELLIS_IO", {port: net}, bel)


# Nets 10 to 24 come from input pads, 22 to 24 unused in the earlier shell, and
# nets 30 to 35 go to output pads
INPUTS = {f"in{index}$tr_io": (f"X0/Y{10 + index}/PIOA", 10 + index) for index in range(15)}
OUTPUT_PADS = {f"out{index}$tr_io": (f"X126/Y{10 + index}/PIOA", 30 + index) for index in range(6)}


def earlier():
    """Placed netlist of the earlier shell."""
    cells = {name: pad(bel, "O", net) for name, (bel, net) in INPUTS.items()}
    cells.update({name: pad(bel, "I", net) for name, (bel, net) in OUTPUT_PADS.items()})
    cells.update({
        # LUT and its flip-flop
        "u_link.x_LUT4_Z": lut("X20/Y20/SLICEA.K0", [10, 11], 50, INITVAL="0110"),
        "u_link.q_TRELLIS_FF_Q": cell("TRELLIS_FF", {"DI": 50, "Q": 30}, "X20/Y20/SLICEA.FF0", SD="1"),

        # Two LUTs wired apart
        "u_ctrl.p_LUT4_Z": lut("X30/Y20/SLICEA.K0", [12], 31),
        "u_ctrl.r_LUT4_Z": lut("X40/Y20/SLICEA.K0", [13], 32),

        # Two LUTs alike into one
        "u_eth.s1_LUT4_Z": lut("X50/Y20/SLICEA.K0", [14], 51),
        "u_eth.s2_LUT4_Z": lut("X50/Y20/SLICEA.K1", [14], 52),
        "u_eth.join_LUT4_Z": lut("X51/Y20/SLICEA.K0", [51, 52], 33),

        # LUT with four neighbours, and another on the spare pads
        "u_sched.m_LUT4_Z": lut("X60/Y20/SLICEA.K0", [15, 16, 17], 34),
        "u_sched.k_LUT4_Z": lut("X70/Y20/SLICEA.K0", [18, 19, 20], 35),

        # Carry chain with two cells the packer numbered
        "u_ctrl.count_CCU2C_S0$CCU2_COMB0": cell("TRELLIS_COMB", {"A": 21, "FCO": 60}, "X10/Y88/SLICEA.K0",
                                                  MODE="CCU2"),
        "u_ctrl.count_CCU2C_S0$CCU2_COMB1": cell("TRELLIS_COMB", {"FCI": 60, "FCO": 61}, "X10/Y88/SLICEA.K1",
                                                  MODE="CCU2"),
        "$nextpnr_CCU2C_7$CCU2_COMB0": cell("TRELLIS_COMB", {"FCI": 61, "FCO": 62}, "X10/Y88/SLICEB.K0",
                                            MODE="CCU2"),
        "$nextpnr_CCU2C_7$CCU2_COMB1": cell("TRELLIS_COMB", {"FCI": 62}, "X10/Y88/SLICEB.K1", MODE="CCU2"),

        # Engine cells, one unplaced
        "u_engine.g_lane[0].u_lane.y_LUT4_Z": lut("X80/Y40/SLICEA.K0", [70], 71),
        "u_engine.g_lane[0].u_lane.z_LUT4_Z": lut(None, [71], 72),
    })
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def revised():
    """Packed netlist of the revised shell, equal to the earlier one without BELs."""
    netlist = earlier()
    for entry in cells_of(netlist).values():
        entry["attributes"].pop("NEXTPNR_BEL", None)
    return netlist


def cells_of(netlist):
    return netlist["modules"]["top"]["cells"]


def bel_of(netlist, name):
    return cells_of(netlist)[name]["attributes"]["NEXTPNR_BEL"]


def rename(netlist, old, new):
    cells = cells_of(netlist)
    cells[new] = cells.pop(old)


def prior(tmp_path, old, new):
    paths = []
    for name, netlist in (("old.json", old), ("new.json", new)):
        path = tmp_path / name
        path.write_text(json.dumps(netlist))
        paths.append(str(path))
    out = tmp_path / "prior.txt"
    result = subprocess.run([sys.executable, PRIOR, "--old", paths[0], "--new", paths[1],
                             "--source", "release 1.5 lock", "--out", str(out)], capture_output=True, text=True)
    return result, out


def matched(tmp_path, old, new):
    result, out = prior(tmp_path, old, new)
    assert result.returncode == 0, result.stdout + result.stderr
    return floorplan.read_lock(str(out))


# ----------------------------------------------------------------------------
# Matches by name
# ----------------------------------------------------------------------------

def test_unchanged_shell_keeps_every_location(tmp_path):
    old = earlier()
    cells = matched(tmp_path, old, revised())
    for name, entry in cells_of(old).items():
        if name.startswith(("u_engine.", "$nextpnr_")):
            continue
        assert cells[name][:2] == (entry["type"], bel_of(old, name)), name


def test_output_has_the_lock_format(tmp_path):
    result, out = prior(tmp_path, earlier(), revised())
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    header = [line for line in text.splitlines() if line.startswith("#")]
    body = [line for line in text.splitlines() if line and not line.startswith("#")]
    assert header and any("release 1.5 lock" in line for line in header)
    assert body and all(len(line.split("\t")) == 4 and all(line.split("\t")) for line in body)


def test_renumbered_carry_cells_keep_their_locations(tmp_path):
    old = earlier()
    new = revised()
    for half in ("COMB0", "COMB1"):
        rename(new, f"$nextpnr_CCU2C_7$CCU2_{half}", f"$nextpnr_CCU2C_912$CCU2_{half}")
    cells = matched(tmp_path, old, new)
    assert cells["u_ctrl.count_CCU2C_S0$CCU2_COMB1>1"][1] == bel_of(old, "$nextpnr_CCU2C_7$CCU2_COMB0")
    assert cells["u_ctrl.count_CCU2C_S0$CCU2_COMB1>2"][1] == bel_of(old, "$nextpnr_CCU2C_7$CCU2_COMB1")
    assert not [name for name in cells if name.startswith("$nextpnr_")]


def test_engine_cells_never_appear(tmp_path):
    cells = matched(tmp_path, earlier(), revised())
    assert not [name for name in cells if name.startswith("u_engine.")]


# ----------------------------------------------------------------------------
# Matches by connections
# ----------------------------------------------------------------------------

def test_renamed_lut_takes_the_location_of_its_equal(tmp_path):
    old = earlier()
    new = revised()
    rename(new, "u_link.x_LUT4_Z", "u_link.y_LUT4_Z")
    # LUT inputs are interchangeable
    cells_of(new)["u_link.y_LUT4_Z"]["connections"].update(A=[11], B=[10])
    cells = matched(tmp_path, old, new)
    assert cells["u_link.y_LUT4_Z"][:2] == ("TRELLIS_COMB", bel_of(old, "u_link.x_LUT4_Z"))
    assert "u_link.x_LUT4_Z" not in cells


def test_renamed_lut_wired_otherwise_is_left_to_the_placer(tmp_path):
    old = earlier()
    new = revised()
    rename(new, "u_link.x_LUT4_Z", "u_link.y_LUT4_Z")
    cells_of(new)["u_link.y_LUT4_Z"]["connections"].update(B=[23])
    cells = matched(tmp_path, old, new)
    assert "u_link.y_LUT4_Z" not in cells
    assert cells["u_link.q_TRELLIS_FF_Q"][1] == bel_of(old, "u_link.q_TRELLIS_FF_Q")


def test_name_wired_elsewhere_loses_its_old_location(tmp_path):
    # The revised shell swaps the two names
    old = earlier()
    new = revised()
    rename(new, "u_ctrl.p_LUT4_Z", "swap")
    rename(new, "u_ctrl.r_LUT4_Z", "u_ctrl.p_LUT4_Z")
    rename(new, "swap", "u_ctrl.r_LUT4_Z")
    cells = matched(tmp_path, old, new)
    assert cells.get("u_ctrl.p_LUT4_Z", (None, None))[1] in (None, bel_of(old, "u_ctrl.r_LUT4_Z"))
    assert cells.get("u_ctrl.r_LUT4_Z", (None, None))[1] in (None, bel_of(old, "u_ctrl.p_LUT4_Z"))


@pytest.mark.parametrize("inputs, kept", [([15, 16, 22], True), ([15, 22, 23], True), ([22, 23, 24], False)])
def test_name_match_needs_half_of_its_neighbours(tmp_path, inputs, kept):
    # Four neighbours, three pads on the inputs and one on the output
    old = earlier()
    new = revised()
    cells_of(new)["u_sched.m_LUT4_Z"]["connections"].update(A=[inputs[0]], B=[inputs[1]], C=[inputs[2]])
    cells = matched(tmp_path, old, new)
    if kept:
        assert cells["u_sched.m_LUT4_Z"][1] == bel_of(old, "u_sched.m_LUT4_Z")
    else:
        assert cells.get("u_sched.m_LUT4_Z", (None, None))[1] != bel_of(old, "u_sched.m_LUT4_Z")


def test_alike_candidates_are_left_unmatched(tmp_path):
    old = earlier()
    new = revised()
    rename(new, "u_eth.s1_LUT4_Z", "u_eth.t1_LUT4_Z")
    rename(new, "u_eth.s2_LUT4_Z", "u_eth.t2_LUT4_Z")
    cells = matched(tmp_path, old, new)
    assert "u_eth.t1_LUT4_Z" not in cells and "u_eth.t2_LUT4_Z" not in cells
    assert "u_eth.s1_LUT4_Z" not in cells and "u_eth.s2_LUT4_Z" not in cells
    assert cells["u_eth.join_LUT4_Z"][1] == bel_of(old, "u_eth.join_LUT4_Z")


def test_type_must_agree(tmp_path):
    old = earlier()
    new = revised()
    cells_of(new)["u_link.q_TRELLIS_FF_Q"]["type"] = "TRELLIS_RAMW"
    cells = matched(tmp_path, old, new)
    assert "u_link.q_TRELLIS_FF_Q" not in cells


# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------

def test_unplaced_shell_cell_in_earlier_netlist_fails(tmp_path):
    old = earlier()
    del cells_of(old)["u_ctrl.p_LUT4_Z"]["attributes"]["NEXTPNR_BEL"]
    result, out = prior(tmp_path, old, revised())
    assert result.returncode == 1
    assert "error" in result.stderr and "no BEL" in result.stderr


def test_no_match_fails(tmp_path):
    new = {"modules": {"top": {"cells": {"u_other.w_LUT4_Z": lut(None, [90, 91], 92)}, "netnames": {}}}}
    result, out = prior(tmp_path, earlier(), new)
    assert result.returncode != 0, result.stdout
