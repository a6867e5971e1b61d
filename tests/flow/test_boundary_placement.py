# ============================================================================
# test_boundary_placement.py
# Placement and hold of the engine boundary registers
# ============================================================================

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
BOUNDARY_HOLD = os.path.join(ROOT, "flow", "boundary_hold.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402


# ----------------------------------------------------------------------------
# Pre-place step on a small device
# ----------------------------------------------------------------------------

class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Net:
    def __init__(self, name):
        self.name, self.users = name, []
        self.driver = Pin(None, None)


class Pin:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind, bel=None, params=None):
        self.name, self.type, self.bel = name, kind, bel
        self.params = list((params or {}).items())
        self.ports = []

    def connect(self, port, net, output=False):
        self.ports.append((port, Port(net)))
        if output:
            net.driver = Pin(self, port)
        else:
            net.users.append(Pin(self, port))


class Context:
    """Slice tiles of columns 2 to 20 and rows 2 to 20, valid while a tile's flip-flops share one LSR net."""

    def __init__(self, cells):
        self.cells = cells
        self.bound = {cell.bel: cell for cell in cells.values() if cell.bel is not None}
        self.bels = [f"X{x}/Y{y}/SLICE{slice_name}.{site}" for x in range(2, 21) for y in range(2, 21)
                     for slice_name in "ABCD" for site in ("FF0", "FF1", "K0", "K1")]

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return "TRELLIS_FF" if ".FF" in bel else "TRELLIS_COMB"

    def getBelLocation(self, bel):
        return Location(*floorplan.bel_location(bel))

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound
        self.bound[bel] = cell
        cell.bel = bel

    def unbindBel(self, bel):
        self.bound.pop(bel).bel = None

    def isBelLocationValid(self, bel, explain):
        tile = bel.rsplit("/", 1)[0] + "/"
        resets = set()
        for other, cell in self.bound.items():
            if other.startswith(tile) and cell.type == "TRELLIS_FF":
                net = floorplan.port_net(cell, "LSR")
                resets.add(net.name if net is not None else None)
        return len(resets) <= 1


def flop(cells, name, bel=None, reset=None, params=None):
    cell = Cell(name, "TRELLIS_FF", bel, params)
    cells[name] = cell
    if reset is not None:
        cell.connect("LSR", reset)
    return cell


def drive(cells, engine, *shell):
    net = Net(f"{engine.name}_Q")
    engine.connect("Q", net, output=True)
    for sink in shell:
        sink.connect("M", net)
    return net


@pytest.fixture
def strength(monkeypatch):
    monkeypatch.setattr(floorplan, "STRENGTH_USER", "user", raising=False)


def tile_of(cell):
    return floorplan.bel_location(cell.bel)


def test_register_shares_its_shell_flip_flop_tile(strength):
    cells = {}
    shell = flop(cells, "u_eth.u_buffers.map_addr_q_TRELLIS_FF_Q", "X10/Y10/SLICEA.FF0")
    engine = flop(cells, "u_engine.map_addr_TRELLIS_FF_Q")
    drive(cells, engine, shell)
    assert floorplan.place_boundary_registers(Context(cells), cells) == (1, 1)
    assert engine.bel == "X10/Y10/SLICEA.FF1"


def test_register_keeps_out_of_a_full_tile(strength):
    cells = {}
    shell = flop(cells, "u_eth.u_buffers.map_data_q_TRELLIS_FF_Q", "X10/Y10/SLICEA.FF0")
    for index, site in enumerate(floorplan.SLICE_FLOPS[1:]):
        flop(cells, f"u_eth.u_buffers.other_TRELLIS_FF_Q_{index}", f"X10/Y10/{site[0]}")
    engine = flop(cells, "u_engine.map_data_TRELLIS_FF_Q")
    drive(cells, engine, shell)
    assert floorplan.place_boundary_registers(Context(cells), cells) == (1, 0)
    x, y = tile_of(engine)
    assert max(abs(x - 10), abs(y - 10)) == floorplan.BOUNDARY_REACH + 1
    assert abs(x - 10) + abs(y - 10) == floorplan.BOUNDARY_REACH + 1


def test_register_with_another_reset_keeps_out_of_the_tile(strength):
    cells = {}
    shell = flop(cells, "u_link.u_writer.engine_waddr_q_TRELLIS_FF_Q", "X10/Y10/SLICEA.FF0")
    engine = flop(cells, "u_engine.cube_waddr_TRELLIS_FF_Q", reset=Net("proc_rst"))
    drive(cells, engine, shell)
    assert floorplan.place_boundary_registers(Context(cells), cells) == (1, 0)
    x, y = tile_of(engine)
    assert max(abs(x - 10), abs(y - 10)) > floorplan.BOUNDARY_REACH


def test_register_of_two_tiles_keeps_out_of_both(strength):
    cells = {}
    first = flop(cells, "u_link.u_cube.g_lane[0].rd_addr_TRELLIS_FF_Q", "X8/Y10/SLICEA.FF0")
    second = flop(cells, "u_link.u_cube.g_lane[1].rd_addr_TRELLIS_FF_Q", "X14/Y10/SLICEA.FF0")
    engine = flop(cells, "u_engine.cube_raddr_TRELLIS_FF_Q")
    drive(cells, engine, first, second)
    assert floorplan.place_boundary_registers(Context(cells), cells) == (1, 0)
    x, y = tile_of(engine)
    for sink_x in (8, 14):
        assert max(abs(x - sink_x), abs(y - 10)) > floorplan.BOUNDARY_REACH
    assert max(abs(x - 8) + abs(y - 10), abs(x - 14) + abs(y - 10)) == 3


def test_packed_lut_takes_the_site_of_its_flip_flop(strength):
    cells = {}
    shell = flop(cells, "u_eth.u_buffers.cvec_data_q_TRELLIS_FF_Q", "X10/Y10/SLICEA.FF0")
    engine = flop(cells, "u_engine.cvec_data_TRELLIS_FF_Q", params={"SD": "1"})
    lut = Cell("u_engine.cvec_data_TRELLIS_FF_Q_DI_LUT4_Z", "TRELLIS_COMB")
    cells[lut.name] = lut
    data = Net(lut.name)
    lut.connect("F", data, output=True)
    engine.connect("DI", data)
    drive(cells, engine, shell)
    assert floorplan.place_boundary_registers(Context(cells), cells) == (1, 1)
    assert engine.bel == "X10/Y10/SLICEA.FF1"
    assert lut.bel == "X10/Y10/SLICEA.K1"


def test_register_behind_a_carry_chain_is_refused(strength):
    cells = {}
    shell = flop(cells, "u_link.u_sched.cell_count_q_TRELLIS_FF_Q", "X10/Y10/SLICEA.FF0")
    engine = flop(cells, "u_engine.cell_count_TRELLIS_FF_Q", params={"SD": "1"})
    carry = Cell("u_engine.cell_count_CCU2C_S0$CCU2_COMB0", "TRELLIS_COMB")
    cells[carry.name] = carry
    data = Net(carry.name)
    carry.connect("F", data, output=True)
    carry.connect("FCO", Net("carry"), output=True)
    engine.connect("DI", data)
    drive(cells, engine, shell)
    with pytest.raises(floorplan.FloorplanError, match="carry chain"):
        floorplan.place_boundary_registers(Context(cells), cells)


# ----------------------------------------------------------------------------
# Floorplan check of a placed netlist
# ----------------------------------------------------------------------------

def placed_netlist(engine_bel, shell_bel="X10/Y10/SLICEA.FF0"):
    cells = {
        "u_link.u_cube.g_lane[2].g_bank[0].u_bank.mem.0.0": {
            "type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X35/Y22/EBR0"}, "connections": {}},
        "u_engine.map_addr_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": engine_bel}, "connections": {"Q": [7]}},
        "u_eth.u_buffers.map_addr_q_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": shell_bel}, "connections": {"M": [7], "Q": [8]}},
    }
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def check(tmp_path, document):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(document))
    return subprocess.run([sys.executable, FLOORPLAN, "--placed", str(path), "--out", str(tmp_path / "out.txt")],
                          capture_output=True, text=True)


@pytest.mark.parametrize("engine_bel, shared", [("X10/Y10/SLICEB.FF1", 1), ("X13/Y10/SLICEA.FF0", 0),
                                                ("X10/Y13/SLICEA.FF0", 0), ("X12/Y7/SLICEA.FF0", 0)])
def test_floorplan_check_passes_register_in_the_tile_or_beyond_reach(tmp_path, engine_bel, shared):
    result = check(tmp_path, placed_netlist(engine_bel))
    assert f"note  1 engine register outputs into shell flip-flops, {shared} in the same tile, {1 - shared} more " \
           f"than 2 tiles apart" in result.stdout
    assert "FAIL  u_engine" not in result.stdout
    # The eight faults are the table RAMs that this netlist leaves out
    assert result.stdout.strip().splitlines()[-1] == "FAIL: 1 anchored cells with 0 table RAMs, 8 faults"


@pytest.mark.parametrize("engine_bel", ["X11/Y10/SLICEA.FF0", "X12/Y10/SLICEA.FF0", "X10/Y12/SLICEA.FF0",
                                        "X8/Y8/SLICEA.FF0"])
def test_floorplan_check_fails_register_within_reach(tmp_path, engine_bel):
    result = check(tmp_path, placed_netlist(engine_bel))
    assert result.returncode == 1
    tile = engine_bel.rsplit("/", 1)[0]
    assert (f"FAIL  u_engine.map_addr_TRELLIS_FF_Q: {tile} drives u_eth.u_buffers.map_addr_q_TRELLIS_FF_Q at "
            f"X10/Y10, within 2 tiles and not in its tile") in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "FAIL: 1 anchored cells with 0 table RAMs, 9 faults"
    assert not (tmp_path / "out.txt").exists()


# ----------------------------------------------------------------------------
# Boundary hold of a routed run
# ----------------------------------------------------------------------------

FF_CELL = """  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )"""

LUT_CELL = """  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )"""


def routed_run(folder, engine_to_shell, shell_to_engine):
    """A run with engine output registers and one shell register into an engine LUT and flip-flop.

    engine_to_shell: (engine BEL, shell BEL, routing ps) of each engine output
    shell_to_engine: (shell BEL, LUT BEL, flip-flop BEL, routing ps into the LUT)
    """
    cells, wires, sdf_cells = {}, [], []
    bit = 10

    def add(name, kind, bel, connections):
        directions = {port: "output" if port in ("Q", "F") else "input" for port in connections}
        cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": connections,
                       "port_directions": directions, "parameters": {}}

    for index, (engine_bel, shell_bel, delay) in enumerate(engine_to_shell):
        engine, shell = f"u_engine.out_q_TRELLIS_FF_Q_{index}", f"u_eth.u_buffers.out_q_TRELLIS_FF_Q_{index}"
        add(engine, "TRELLIS_FF", engine_bel, {"CLK": [2], "Q": [bit]})
        add(shell, "TRELLIS_FF", shell_bel, {"CLK": [2], "M": [bit]})
        wires.append(f"        (INTERCONNECT {engine}/Q {shell}/M ({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")
        sdf_cells += [FF_CELL.format(name=engine), FF_CELL.format(name=shell)]
        bit += 1
    shell_bel, lut_bel, flop_bel, delay = shell_to_engine
    shell, lut, engine = "u_link.u_sched.fill_q_TRELLIS_FF_Q", "u_engine.fill_LUT4_Z", "u_engine.fill_TRELLIS_FF_Q"
    add(shell, "TRELLIS_FF", shell_bel, {"CLK": [2], "Q": [bit]})
    add(lut, "TRELLIS_COMB", lut_bel, {"A": [bit], "F": [bit + 1]})
    add(engine, "TRELLIS_FF", flop_bel, {"CLK": [2], "M": [bit + 1]})
    wires.append(f"        (INTERCONNECT {shell}/Q {lut}/A ({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")
    wires.append(f"        (INTERCONNECT {lut}/F {engine}/M (90:95:100) (90:95:100))")
    sdf_cells += [FF_CELL.format(name=shell), LUT_CELL.format(name=lut), FF_CELL.format(name=engine)]

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "placed.json"), "w") as handle:
        json.dump({"modules": {"top": {"cells": cells, "netnames": {}}}}, handle)
    text = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
            '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE', *wires,
            '      )', '    )', '  )', *sdf_cells, ')']
    with open(os.path.join(folder, "routed.sdf"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return str(folder)


def boundary_hold(tmp_path, *folders):
    arguments = [argument for folder in folders for argument in ("--run", folder)]
    return subprocess.run([sys.executable, BOUNDARY_HOLD, *arguments, "--out", str(tmp_path / "out.txt"),
                           "--pairs", str(tmp_path / "pairs.tsv")], capture_output=True, text=True)


SHELL_INTO_ENGINE = ("X30/Y30/SLICEA.FF0", "X31/Y30/SLICEA.K0", "X31/Y30/SLICEA.FF0", 300)


def test_boundary_hold_passes_registers_in_the_tile_or_far_enough(tmp_path):
    run = routed_run(tmp_path / "good", [("X10/Y10/SLICEA.FF1", "X10/Y10/SLICEA.FF0", 261),
                                         ("X13/Y10/SLICEA.FF0", "X10/Y10/SLICEB.FF0", 473)], SHELL_INTO_ENGINE)
    result = boundary_hold(tmp_path, run)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  engine to shell  same tile             1       0     0.359             0.261" in result.stdout
    assert "  engine to shell  beyond 2 tiles        1       0     0.071             0.473" in result.stdout
    assert "PASS: 0 engine outputs into the shell miss hold" in result.stdout
    rows = (tmp_path / "pairs.tsv").read_text().splitlines()
    into_engine = [row.split("\t") for row in rows if "\tshell to engine\t" in row]
    # 0.329 + 0.300 + 0.153 + 0.090 - 0.231 - 0.500
    assert [row[2] for row in into_engine] == ["0.141"]
    assert into_engine[0][5] == "1"


def test_boundary_hold_fails_a_neighbour_in_the_row(tmp_path):
    run = routed_run(tmp_path / "bad", [("X11/Y10/SLICEA.FF0", "X10/Y10/SLICEA.FF0", 304)], SHELL_INTO_ENGINE)
    result = boundary_hold(tmp_path, run)
    assert result.returncode == 1
    assert "   -0.098  0.304   1   0  u_engine.out_q_TRELLIS_FF_Q_0 (X11/Y10/SLICEA.FF0)" in result.stdout
    assert "FAIL: 1 engine outputs into the shell miss hold" in result.stdout


def test_boundary_hold_reports_shell_misses_as_figures(tmp_path):
    run = routed_run(tmp_path / "into", [("X10/Y10/SLICEA.FF1", "X10/Y10/SLICEA.FF0", 261)],
                     ("X30/Y30/SLICEA.FF0", "X31/Y30/SLICEA.K0", "X31/Y30/SLICEA.FF0", 100))
    result = boundary_hold(tmp_path, run)
    assert result.returncode == 0, result.stdout
    assert "  shell to engine  beyond 2 tiles        0       0" in result.stdout
    assert "   -0.059  0.343   1   0  u_link.u_sched.fill_q_TRELLIS_FF_Q (X30/Y30/SLICEA.FF0)" in result.stdout


def test_boundary_hold_refuses_a_run_without_sdf(tmp_path):
    run = routed_run(tmp_path / "nosdf", [("X10/Y10/SLICEA.FF1", "X10/Y10/SLICEA.FF0", 261)], SHELL_INTO_ENGINE)
    os.remove(os.path.join(run, "routed.sdf"))
    result = boundary_hold(tmp_path, run)
    assert result.returncode == 1
    assert "boundary_hold: error: routed SDF" in result.stderr
    assert not (tmp_path / "out.txt").exists()


def test_boundary_hold_refuses_a_run_without_boundary(tmp_path):
    run = routed_run(tmp_path / "none", [], SHELL_INTO_ENGINE)
    result = boundary_hold(tmp_path, run)
    assert result.returncode == 1
    assert "has no engine output into a shell flip-flop" in result.stderr
