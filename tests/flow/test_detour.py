# ============================================================================
# test_detour.py
# Cells outside their neighbours' box, flow/detour.py
# ============================================================================

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DETOUR = os.path.join(ROOT, "flow", "detour.py")


# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------

def cell(kind, bel, connections, **parameters):
    return {"type": kind, "parameters": parameters, "attributes": {"NEXTPNR_BEL": bel},
            "connections": {port: [net] for port, net in connections.items()}}


def lut(x, y, inputs, output, slot="SLICEA.K0"):
    connections = dict(zip("ABCD", inputs))
    connections["F"] = output
    return cell("TRELLIS_COMB", f"X{x}/Y{y}/{slot}", connections, MODE="LOGIC")


def flop(x, y, connections, sd="1", slot="SLICEA.FF0"):
    return cell("TRELLIS_FF", f"X{x}/Y{y}/{slot}", connections, SD=sd)


def pad(x, y, port, net):
    return cell("TRELLIS_IO", f"X{x}/Y{y}/PIOA", {port: net})


def chain(prefix, middle, row=20, first_net=2):
    """Pad, three LUTs in a row and a pad, with the middle LUT at tile middle."""
    net = first_net
    return {
        f"{prefix}in$tr_io": pad(0, row - 2, "O", net),
        f"{prefix}a": lut(5, row, [net], net + 1),
        f"{prefix}b": lut(*middle, [net + 1], net + 2),
        f"{prefix}c": lut(15, row, [net + 2], net + 3),
        f"{prefix}out$tr_io": pad(0, row + 2, "I", net + 3),
    }


def document(*groups):
    cells = {}
    for group in groups:
        cells.update(group)
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def check(tmp_path, netlist, *options, out=True):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(netlist))
    command = [sys.executable, DETOUR, "--placed", str(path), *options]
    if out:
        command += ["--out", str(tmp_path / "detour.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, result.stdout + result.stderr


def last_line(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


def flagged(text, name):
    """Detour given for name in the list of flagged cells, or None."""
    found = re.search(rf"^\s*(\d+)\s+{re.escape(name)}\s", text, re.MULTILINE)
    return int(found.group(1)) if found else None


def bands(text):
    counts = {}
    for low, high, count in re.findall(r"^\s+(\d+) (?:to (\d+)|or more)\s+(\d+)$", text, re.MULTILINE):
        counts[(int(low), int(high) if high else None)] = int(count)
    return counts


# ----------------------------------------------------------------------------
# Detour of one LUT
# ----------------------------------------------------------------------------

def test_lut_between_driver_and_load_passes(tmp_path):
    result, text = check(tmp_path, document(chain("u_link.", (10, 20))))
    assert result.returncode == 0, text
    assert last_line(result).startswith("PASS:")
    assert flagged(text, "u_link.b") is None
    assert "PASS:" in (tmp_path / "detour.txt").read_text()


def test_lut_beyond_box_fails_and_removes_old_report(tmp_path):
    (tmp_path / "detour.txt").write_text("PASS: from an earlier run\n")
    result, text = check(tmp_path, document(chain("u_link.", (35, 20))))
    assert result.returncode == 1, text
    assert last_line(result).startswith("FAIL:")
    assert flagged(text, "u_link.b") == 20
    assert flagged(text, "u_link.a") is None and flagged(text, "u_link.c") is None
    assert not (tmp_path / "detour.txt").exists()


@pytest.mark.parametrize("tile, detour", [((10, 30), 10), ((20, 24), 9), ((19, 23), 7), ((15, 29), 9)])
def test_detour_counts_columns_and_rows(tmp_path, tile, detour):
    result, text = check(tmp_path, document(chain("u_link.", tile)))
    if detour > 8:
        assert result.returncode == 1, text
        assert flagged(text, "u_link.b") == detour
    else:
        assert result.returncode == 0, text
        assert flagged(text, "u_link.b") is None


@pytest.mark.parametrize("limit, status", [(25, 0), (20, 0), (19, 1)])
def test_limit_option(tmp_path, limit, status):
    result, text = check(tmp_path, document(chain("u_link.", (35, 20))), "--limit", str(limit))
    assert result.returncode == status, text
    assert last_line(result).startswith("PASS:" if status == 0 else "FAIL:")


# ----------------------------------------------------------------------------
# Shell, engine and packer cells
# ----------------------------------------------------------------------------

def shell_and_engine():
    return document(chain("u_link.", (10, 20)), chain("u_engine.u_lane.", (60, 40), row=40, first_net=20))


def test_far_engine_cell_does_not_fail_shell_check(tmp_path):
    result, text = check(tmp_path, shell_and_engine(), "--cells", "shell")
    assert result.returncode == 0, text
    assert "u_engine." not in text


@pytest.mark.parametrize("cells", ["engine", "all"])
def test_far_engine_cell_fails_engine_and_all_checks(tmp_path, cells):
    result, text = check(tmp_path, shell_and_engine(), "--cells", cells)
    assert result.returncode == 1, text
    assert flagged(text, "u_engine.u_lane.b") is not None
    assert flagged(text, "u_link.b") is None


@pytest.mark.parametrize("cells, status", [("shell", 1), ("all", 0)])
def test_engine_cells_are_no_neighbours_of_shell_cells(tmp_path, cells, status):
    # The shell LUT sits next to its engine load and 60 columns from its pad
    netlist = document({
        "ctrl_in$tr_io": pad(0, 50, "O", 2),
        "u_ctrl.gate": lut(60, 50, [2], 3),
        "u_engine.u_lane.sink": lut(61, 50, [3], 4),
    })
    result, text = check(tmp_path, netlist, "--cells", cells)
    assert result.returncode == status, text
    if status:
        assert flagged(text, "u_ctrl.gate") == 60


def test_packer_cells_are_not_shell_cells(tmp_path):
    netlist = shell_and_engine()
    netlist["modules"]["top"]["cells"]["$PACKER_GND"] = lut(60, 60, [], 40)
    netlist["modules"]["top"]["cells"]["u_link.b"]["connections"]["B"] = [40]
    result, text = check(tmp_path, netlist, "--cells", "shell")
    assert result.returncode == 0, text
    assert "$PACKER_GND" not in text
    result, text = check(tmp_path, netlist, "--cells", "all")
    assert result.returncode == 1, text
    assert flagged(text, "$PACKER_GND") is not None


# ----------------------------------------------------------------------------
# Nets that make no neighbours
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("pins, status", [(32, 0), (33, 1)])
def test_net_above_32_pins_makes_no_neighbours(tmp_path, pins, status):
    # The LUT's own pads are 40 columns away, the wide net's other pins beside it
    cells = {
        "select_in$tr_io": pad(0, 30, "O", 2),
        "u_sched.pick": lut(40, 30, [2, 9], 3),
        "select_out$tr_io": pad(0, 31, "I", 3),
        "u_sched.select": lut(40, 31, [], 9),
    }
    for index in range(pins - 2):
        cells[f"u_sched.user{index}"] = lut(38 + index % 5, 31 + index // 5, [9], 100 + index)
    result, text = check(tmp_path, document(cells))
    assert result.returncode == status, text
    if status:
        assert flagged(text, "u_sched.pick") == 40
    else:
        assert flagged(text, "u_sched.pick") is None


@pytest.mark.parametrize("port, status", [("CLK", 1), ("M", 0)])
def test_net_with_a_clock_pin_makes_no_neighbours(tmp_path, port, status):
    netlist = document({
        "strobe_in$tr_io": pad(0, 50, "O", 2),
        "u_sched.divide": lut(60, 50, [], 3),
        "u_sched.enable": lut(61, 50, [2, 3], 4),
        "u_sched.count": flop(62, 50, {port: 3}, sd="0"),
    })
    result, text = check(tmp_path, netlist)
    assert result.returncode == status, text
    if status:
        assert flagged(text, "u_sched.enable") == 61
    else:
        assert flagged(text, "u_sched.enable") is None


# ----------------------------------------------------------------------------
# Flip-flop and LUT pair
# ----------------------------------------------------------------------------

def pair(sd, load):
    return document({
        "sample_in$tr_io": pad(0, 40, "O", 2),
        "u_link.word_TRELLIS_FF_Q_DI_LUT4_Z": lut(63, 40, [2], 3, slot="SLICEB.K1"),
        "u_link.word_TRELLIS_FF_Q": flop(63, 40, {"DI": 3, "Q": 4}, sd=sd, slot="SLICEB.FF1"),
        "sample_out$tr_io": pad(*load, "I", 4),
    })


def test_pair_inside_the_union_box_passes(tmp_path):
    # The LUT's input is on the left edge and the flip-flop's load on the
    # right edge, so each cell lies 63 columns outside its own neighbours
    result, text = check(tmp_path, pair("1", (126, 40)))
    assert result.returncode == 0, text
    assert flagged(text, "u_link.word_TRELLIS_FF_Q") is None


def test_pair_outside_the_union_box_fails(tmp_path):
    result, text = check(tmp_path, pair("1", (0, 41)))
    assert result.returncode == 1, text
    assert flagged(text, "u_link.word_TRELLIS_FF_Q") == 63
    assert flagged(text, "u_link.word_TRELLIS_FF_Q_DI_LUT4_Z") == 63


def test_flop_without_sd_is_a_neighbour_of_its_lut(tmp_path):
    # Without SD 1 the two cells are apart and each lies in the other's tile
    result, text = check(tmp_path, pair("0", (0, 41)))
    assert result.returncode == 0, text


# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("held, status", [("u_link.b\n", 0), ("u_link.a\n", 1)])
def test_held_cell_does_not_fail(tmp_path, held, status):
    (tmp_path / "held.txt").write_text(held)
    result, text = check(tmp_path, document(chain("u_link.", (35, 20))), "--held", str(tmp_path / "held.txt"))
    assert result.returncode == status, text
    if status == 0:
        assert last_line(result).startswith("PASS:")
        assert "1 held by slice rules" in last_line(result)
    else:
        assert last_line(result).startswith("FAIL:")
        assert flagged(text, "u_link.b") == 20


# ----------------------------------------------------------------------------
# Block RAMs, multipliers and pads
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("kind, bel, port", [
    ("DP16KD", "X60/Y22/EBR0", "DOA0"),
    ("MULT18X18D", "X60/Y10/MULT18_0", "P0"),
    ("TRELLIS_IO", "X0/Y80/PIOA", "O")])
def test_far_block_is_counted_but_never_flagged(tmp_path, kind, bel, port):
    netlist = document({
        "u_link.source": cell(kind, bel, {port: 2}),
        "u_link.near": lut(10, 20, [2], 3),
        "u_link.next": lut(11, 20, [3], 4),
    })
    result, text = check(tmp_path, netlist)
    assert result.returncode == 0, text
    assert flagged(text, "u_link.source") is None
    # Both LUTs lie within one tile of their box, the block 50 or more tiles outside its own
    assert bands(text) == {(0, 4): 2, (40, None): 1}, text


# ----------------------------------------------------------------------------
# Flip-flops behind block RAM outputs without the output register
# ----------------------------------------------------------------------------

def behind_ram(regmode):
    # Inside the square at 5 columns and 5 rows, outside at 6 columns and at 6 rows
    return document({
        "u_link.bank.mem.0.0": cell("DP16KD", "X35/Y22/EBR0", {"DOA0": 2, "DOA1": 3, "DOB0": 4},
                                    REGMODE_A=regmode, REGMODE_B=regmode),
        "u_link.hold0": flop(40, 27, {"DI": 2, "Q": 10}),
        "u_link.hold1": flop(41, 22, {"M": 3, "Q": 11}, sd="0"),
        "u_link.hold2": flop(35, 16, {"DI": 4, "Q": 12}),
        "hold0$tr_io": pad(126, 27, "I", 10),
        "hold1$tr_io": pad(126, 22, "I", 11),
        "hold2$tr_io": pad(126, 16, "I", 12),
    })


@pytest.mark.parametrize("regmode, behind, beyond", [("NOREG", 3, 2), ("OUTREG", 0, 0)])
def test_flops_behind_unregistered_ram_are_noted_only(tmp_path, regmode, behind, beyond):
    result, text = check(tmp_path, behind_ram(regmode))
    assert result.returncode == 0, text
    note = re.search(r"note: (\d+) flip-flops straight behind block RAM outputs without the output register, "
                     r"(\d+) more than 5 columns or rows from the RAM", text)
    assert note, text
    assert (int(note.group(1)), int(note.group(2))) == (behind, beyond)


# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------

def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, DETOUR, "--placed", str(tmp_path / "absent.json"),
                             "--out", str(tmp_path / "detour.txt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "absent.json" in result.stderr
    assert not (tmp_path / "detour.txt").exists()


def test_netlist_without_placed_neighbours_fails(tmp_path):
    netlist = document(chain("u_link.", (10, 20)))
    for entry in netlist["modules"]["top"]["cells"].values():
        if entry["type"] != "TRELLIS_IO":
            del entry["attributes"]["NEXTPNR_BEL"]
    result, text = check(tmp_path, netlist)
    assert result.returncode == 1, text
    assert not last_line(result).startswith("PASS:")
    assert not (tmp_path / "detour.txt").exists()
