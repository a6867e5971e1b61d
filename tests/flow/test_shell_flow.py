# ============================================================================
# test_shell_flow.py
# Shell lock, shell comparison and floorplan check tests
# ============================================================================

import copy
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PLACED = os.path.join(ROOT, "tests", "cases", "flow", "placed-small.json")
LOCK = os.path.join(ROOT, "flow", "shell_lock.py")
COMPARE = os.path.join(ROOT, "flow", "shell_compare.py")
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402


@pytest.fixture
def netlist():
    with open(PLACED) as handle:
        return json.load(handle)


def cells_of(document):
    return document["modules"]["top"]["cells"]


def write(directory, name, document):
    path = directory / name
    path.write_text(json.dumps(document))
    return str(path)


def run(*command):
    return subprocess.run([sys.executable, *command], capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Canonical names and lock
# ----------------------------------------------------------------------------

def make_lock(tmp_path):
    out = tmp_path / "lock.txt"
    result = run(LOCK, "--placed", PLACED, "--source", "test", "--commit", "0000000", "--out", str(out))
    assert result.returncode == 0, result.stderr
    return out


def test_lock_holds_shell_cells_only(tmp_path):
    out = make_lock(tmp_path)
    assert "# commit  0000000\n" in out.read_text()
    cells = floorplan.read_lock(str(out))
    assert len(cells) == 10
    assert not [name for name in cells if name.startswith("u_engine.") or name.startswith("$PACKER_")]
    assert cells["u_ctrl.u_spi.count_CCU2C_S0$CCU2_COMB1>1"][:2] == ("TRELLIS_COMB", "X10/Y88/SLICEB.K0")
    assert cells["u_ctrl.u_spi.count_CCU2C_S0$CCU2_COMB1>2"][:2] == ("TRELLIS_COMB", "X10/Y88/SLICEB.K1")


def test_lock_reader_refuses_bad_line(tmp_path):
    out = make_lock(tmp_path)
    out.write_text(out.read_text() + "u_link.extra\tTRELLIS_FF\n")
    with pytest.raises(ValueError, match="expected name, type, BEL and digest"):
        floorplan.read_lock(str(out))


def test_carry_feed_in_named_after_next_cell():
    chain = {"$nextpnr_CCU2C_3$CCU2_COMB0": (None, "$nextpnr_CCU2C_3$CCU2_COMB1"),
             "$nextpnr_CCU2C_3$CCU2_COMB1": ("$nextpnr_CCU2C_3$CCU2_COMB0", "u_link.sum$CCU2_COMB0"),
             "u_link.sum$CCU2_COMB0": ("$nextpnr_CCU2C_3$CCU2_COMB1", None)}
    names = [floorplan.canonical_name(name, lambda cell: chain[cell][0], lambda cell: chain[cell][1])
             for name in chain]
    assert names == ["u_link.sum$CCU2_COMB0<2", "u_link.sum$CCU2_COMB0<1", "u_link.sum$CCU2_COMB0"]


def test_lock_refuses_unplaced_shell_cell(tmp_path, netlist):
    del cells_of(netlist)["u_link.u_rx.word_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"]
    result = run(LOCK, "--placed", write(tmp_path, "placed.json", netlist), "--source", "test",
                 "--commit", "0000000", "--out", str(tmp_path / "lock.txt"))
    assert result.returncode == 1
    assert "u_link.u_rx.word_TRELLIS_FF_Q has no NEXTPNR_BEL" in result.stderr
    assert not (tmp_path / "lock.txt").exists()


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def test_compare_equal_runs_pass(tmp_path, netlist):
    other = copy.deepcopy(netlist)
    cells = cells_of(other)
    # Engine cells may differ and the packer counter may be renumbered
    cells["u_engine.g_lane[5].u_lane.x_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X81/Y41/SLICEA.FF0"
    for half in ("COMB0", "COMB1"):
        cells[f"$nextpnr_CCU2C_912${'CCU2_' + half}"] = cells.pop(f"$nextpnr_CCU2C_7$CCU2_{half}")
    out = tmp_path / "compare.txt"
    result = run(COMPARE, PLACED, write(tmp_path, "other.json", other), "--out", str(out))
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_text().startswith("PASS: 10 shell cells equal")


PLANTED = [
    ("location", lambda cells: cells["u_eth.u_framer.state_TRELLIS_FF_Q"]["attributes"].update(
        NEXTPNR_BEL="X118/Y45/SLICED.FF1"),
     "u_eth.u_framer.state_TRELLIS_FF_Q: location X118/Y45/SLICEC.FF1 against X118/Y45/SLICED.FF1"),
    ("parameter", lambda cells: cells["u_link.u_rx.word_TRELLIS_FF_Q"]["parameters"].update(SD="0"),
     "u_link.u_rx.word_TRELLIS_FF_Q: parameter SD 1 against 0"),
    ("type", lambda cells: cells["$gbuf$proc_clk"].update(type="DCSC"),
     "$gbuf$proc_clk: type DCCA against DCSC"),
    ("missing", lambda cells: cells.pop("u_link.u_cube.g_lane[2].g_bank[0].u_bank.mem.0.0"),
     "u_link.u_cube.g_lane[2].g_bank[0].u_bank.mem.0.0: missing from second"),
    ("carry feed moved", lambda cells: cells["$nextpnr_CCU2C_7$CCU2_COMB1"]["attributes"].update(
        NEXTPNR_BEL="X11/Y88/SLICEA.K1"),
     "u_ctrl.u_spi.count_CCU2C_S0$CCU2_COMB1>2: location X10/Y88/SLICEB.K1 against X11/Y88/SLICEA.K1"),
]


@pytest.mark.parametrize("kind, plant, message", PLANTED, ids=[case[0] for case in PLANTED])
def test_compare_fails_on_planted_difference(tmp_path, netlist, kind, plant, message):
    other = copy.deepcopy(netlist)
    plant(cells_of(other))
    out = tmp_path / "compare.txt"
    result = run(COMPARE, PLACED, write(tmp_path, "other.json", other), "--out", str(out))
    assert result.returncode == 1, result.stdout
    assert not out.exists(), "a failed comparison left its report file for make to take as done"
    report = result.stdout
    assert f"FAIL  {message}\n" in report
    assert report.strip().splitlines()[-1].startswith("FAIL: 1 differences over 10 shell cells")


def test_compare_of_three_runs_names_the_run_that_differs(tmp_path, netlist):
    second = copy.deepcopy(netlist)
    third = copy.deepcopy(netlist)
    cells_of(third)["u_link.u_rx.word_TRELLIS_FF_Q"]["parameters"].update(SD="0")
    out = tmp_path / "compare.txt"
    result = run(COMPARE, PLACED, write(tmp_path, "second.json", second), write(tmp_path, "third.json", third),
                 "--labels", "forward", "proximity", "stub", "--out", str(out))
    assert result.returncode == 1, result.stdout
    assert not out.exists()
    assert "FAIL  stub: u_link.u_rx.word_TRELLIS_FF_Q: parameter SD 1 against 0\n" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == \
        "FAIL: 1 differences over 10 shell cells (forward against proximity, stub)"

    result = run(COMPARE, PLACED, write(tmp_path, "second.json", second), write(tmp_path, "third.json", second),
                 "--labels", "forward", "proximity", "stub", "--out", str(out))
    assert result.returncode == 0, result.stdout
    assert out.read_text() == \
        "PASS: 10 shell cells equal in name, type, parameters and location (forward against proximity, stub)\n"


def test_compare_refuses_a_label_count_that_differs(tmp_path, netlist):
    result = run(COMPARE, PLACED, PLACED, PLACED, "--labels", "forward", "proximity")
    assert result.returncode == 2
    assert "2 labels for 3 files" in result.stderr


def test_run_equal_to_lock_passes(tmp_path, netlist):
    lock = make_lock(tmp_path)
    other = copy.deepcopy(netlist)
    cells_of(other)["u_engine.g_lane[5].u_lane.x_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X81/Y41/SLICEA.FF0"
    out = tmp_path / "lock-check.txt"
    result = run(COMPARE, "--lock", str(lock), write(tmp_path, "other.json", other), "--labels", "lock", "run",
                 "--out", str(out))
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_text().startswith("PASS: 10 shell cells equal")


# The lock holds a digest of the parameters, so a parameter difference is
# reported as a digest difference
LOCK_MESSAGES = {"parameter": "u_link.u_rx.word_TRELLIS_FF_Q: parameter digest",
                 "missing": "u_link.u_cube.g_lane[2].g_bank[0].u_bank.mem.0.0: missing from run"}
LOCK_PLANTED = [(kind, plant, LOCK_MESSAGES.get(kind, message)) for kind, plant, message in PLANTED] + [
    ("added", lambda cells: cells.update({"u_link.extra_TRELLIS_FF_Q": copy.deepcopy(
        cells["u_link.u_rx.word_TRELLIS_FF_Q"])}),
     "u_link.extra_TRELLIS_FF_Q: missing from lock"),
]


@pytest.mark.parametrize("kind, plant, message", LOCK_PLANTED, ids=[case[0] for case in LOCK_PLANTED])
def test_lock_check_fails_on_planted_difference(tmp_path, netlist, kind, plant, message):
    lock = make_lock(tmp_path)
    other = copy.deepcopy(netlist)
    plant(cells_of(other))
    out = tmp_path / "lock-check.txt"
    result = run(COMPARE, "--lock", str(lock), write(tmp_path, "other.json", other), "--labels", "lock", "run",
                 "--out", str(out))
    assert result.returncode == 1, result.stdout
    assert not out.exists()
    assert f"FAIL  {message}" in result.stdout
    assert result.stdout.strip().splitlines()[-1].startswith("FAIL: 1 differences over")


def test_compare_fails_on_unreadable_run(tmp_path):
    result = run(COMPARE, PLACED, str(tmp_path / "absent.json"))
    assert result.returncode == 1
    assert "shell_compare: error" in result.stderr


# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Correction multipliers and table RAM of each lane where the pre-place step
# binds them in the forward variant
LANE_TABLES = {
    0: (("X5/Y10/MULT18_1", "X8/Y10/MULT18_4", "X9/Y10/MULT18_5"), "X8/Y22/EBR2"),
    1: (("X18/Y10/MULT18_5", "X22/Y10/MULT18_0", "X23/Y10/MULT18_1"), "X22/Y22/EBR0"),
    2: (("X32/Y10/MULT18_1", "X35/Y10/MULT18_4", "X36/Y10/MULT18_5"), "X35/Y22/EBR2"),
    3: (("X45/Y10/MULT18_5", "X49/Y10/MULT18_0", "X50/Y10/MULT18_1"), "X49/Y22/EBR0"),
    4: (("X59/Y10/MULT18_1", "X62/Y10/MULT18_4", "X63/Y10/MULT18_5"), "X62/Y22/EBR2"),
    5: (("X74/Y10/MULT18_5", "X78/Y10/MULT18_0", "X79/Y10/MULT18_1"), "X78/Y22/EBR0"),
    6: (("X88/Y10/MULT18_1", "X91/Y10/MULT18_4", "X92/Y10/MULT18_5"), "X91/Y22/EBR2"),
    7: (("X101/Y10/MULT18_5", "X105/Y10/MULT18_0", "X106/Y10/MULT18_1"), "X105/Y22/EBR0"),
}


def table_name(lane):
    return f"u_engine.g_lane[{lane}].u_lane.table_ram.0.0"


def with_tables(document):
    cells = cells_of(document)
    for lane, (multipliers, table) in LANE_TABLES.items():
        for product, bel in zip(("k1", "k2", "k3"), multipliers):
            cells[f"u_engine.g_lane[{lane}].u_lane.u_correct.u_{product}.u_dsp"] = {
                "type": "MULT18X18D", "parameters": {}, "attributes": {"NEXTPNR_BEL": bel}, "connections": {}}
        cells[table_name(lane)] = {
            "type": "DP16KD", "parameters": {}, "attributes": {"NEXTPNR_BEL": table}, "connections": {}}
    return document


def check(tmp_path, document):
    return run(FLOORPLAN, "--placed", write(tmp_path, "placed.json", document), "--out", str(tmp_path / "out.txt"))


def test_floorplan_check_passes_anchored_cells_in_their_bands(tmp_path, netlist):
    result = check(tmp_path, with_tables(netlist))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "note  33 of 33 engine lane cells lie in their own band (100.0 %)" in result.stdout
    assert "PASS: 33 anchored cells with 8 table RAMs, 0 faults" in result.stdout
    assert (tmp_path / "out.txt").exists()


def test_floorplan_check_fails_anchored_cell_outside_band(tmp_path, netlist):
    cells = cells_of(with_tables(netlist))
    cells["u_link.u_cube.g_lane[2].g_bank[0].u_bank.mem.0.0"]["attributes"]["NEXTPNR_BEL"] = "X44/Y22/EBR0"
    cells["u_engine.g_lane[5].u_lane.x_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X90/Y40/SLICEB.FF1"
    result = check(tmp_path, netlist)
    assert result.returncode == 1
    assert "u_link.u_cube.g_lane[2].g_bank[0].u_bank.mem.0.0: X44/Y22/EBR0 outside lane2" in result.stdout
    assert "note  32 of 33 engine lane cells" in result.stdout
    assert "FAIL: 33 anchored cells with 8 table RAMs, 1 faults" in result.stdout
    assert not (tmp_path / "out.txt").exists()


def test_floorplan_check_fails_without_table_rams(tmp_path, netlist):
    result = check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL  lane 0 has 0 table RAMs, expected 1" in result.stdout
    assert "FAIL: 1 anchored cells with 0 table RAMs, 8 faults" in result.stdout


TABLE_PLANTED = [
    ("far row", lambda cells: cells[table_name(3)]["attributes"].update(NEXTPNR_BEL="X49/Y46/EBR0"),
     [f"{table_name(3)}: X49/Y46 lies 36 tiles from the nearest correction multiplier of lane 3, more than 16"]),
    ("far column", lambda cells: cells[table_name(1)]["attributes"].update(NEXTPNR_BEL="X28/Y22/EBR3"),
     [f"{table_name(1)}: X28/Y22 lies 17 tiles from the nearest correction multiplier of lane 1, more than 16"]),
    ("other band", lambda cells: cells[table_name(2)]["attributes"].update(NEXTPNR_BEL="X44/Y22/EBR2"),
     [f"{table_name(2)}: X44/Y22/EBR2 outside lane2 (30, 2, 42, 93)",
      f"{table_name(2)}: X44/Y22 lies 20 tiles from the nearest correction multiplier of lane 2, more than 16"]),
    ("missing", lambda cells: cells.pop(table_name(5)), ["lane 5 has 0 table RAMs, expected 1"]),
    ("second", lambda cells: cells.update({table_name(6).replace(".0.0", ".0.1"): copy.deepcopy(
        cells[table_name(6)])}), ["lane 6 has 2 table RAMs, expected 1"]),
    ("multipliers unplaced", lambda cells: [cells.pop(f"u_engine.g_lane[7].u_lane.u_correct.u_{product}.u_dsp")
                                            for product in ("k1", "k2", "k3")],
     [f"{table_name(7)}: lane 7 has no placed correction multiplier"]),
]


@pytest.mark.parametrize("kind, plant, messages", TABLE_PLANTED, ids=[case[0] for case in TABLE_PLANTED])
def test_floorplan_check_fails_on_planted_table_placement(tmp_path, netlist, kind, plant, messages):
    plant(cells_of(with_tables(netlist)))
    result = check(tmp_path, netlist)
    assert result.returncode == 1, result.stdout
    assert not (tmp_path / "out.txt").exists()
    for message in messages:
        assert f"FAIL  {message}\n" in result.stdout
    assert result.stdout.strip().splitlines()[-1].endswith(f", {len(messages)} faults")


# ----------------------------------------------------------------------------
# Lane EBR and table RAM anchors
# ----------------------------------------------------------------------------

EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60,
               62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114,
               116, 118, 120]


class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Cell:
    def __init__(self, name, kind, bel=None):
        self.name, self.type, self.bel = name, kind, bel


class Context:
    """EBR sites of the device and the BELs bound so far."""

    def __init__(self, bound):
        self.bound = set(bound)
        self.bels = [f"X{x}/Y{y}/EBR{index % 4}" for y in (22, 46, 70, 82) for index, x in enumerate(EBR_COLUMNS)]

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return "DP16KD" if "/EBR" in bel else "MULT18X18D"

    def getBelLocation(self, bel):
        return Location(*floorplan.bel_location(bel))

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound
        self.bound.add(bel)
        cell.bel = bel


def proximity_lane_3():
    """Lane 3 of the proximity variant with its band's EBR sites taken as in the shell lock."""
    shell = [f"X{x}/Y{y}/EBR{EBR_COLUMNS.index(x) % 4}" for y in (46, 70, 82) for x in (44, 46, 49, 51)]
    shell += ["X53/Y70/EBR2", "X53/Y82/EBR2"]
    lane = "u_engine.g_lane[3].u_lane."
    cells = [Cell(f"{lane}u_fft.g_stage[{stage}].g_bf.u_butterfly.u_delay.g_block.ram.0.0", "DP16KD")
             for stage in (0, 1)]
    cells.append(Cell(f"{lane}u_fft.g_stage[2].g_tw.u_twiddle.table_q_DP16KD_DOB9", "DP16KD"))
    cells.append(Cell(table_name(3), "DP16KD"))
    cells += [Cell(f"{lane}u_correct.u_{product}.u_dsp", "MULT18X18D", bel)
              for product, bel in zip(("k1", "k2", "k3"), LANE_TABLES[3][0])]
    return Context(shell), {cell.name: cell for cell in cells}


def test_table_ram_anchored_after_the_delay_lines(monkeypatch):
    monkeypatch.setattr(floorplan, "STRENGTH_USER", "user", raising=False)
    context, cells = proximity_lane_3()
    assert floorplan.bind_lane_ebrs(context, cells) == (3, 1)
    lane = "u_engine.g_lane[3].u_lane.u_fft."
    assert cells[f"{lane}g_stage[0].g_bf.u_butterfly.u_delay.g_block.ram.0.0"].bel == "X53/Y46/EBR2"
    assert cells[f"{lane}g_stage[1].g_bf.u_butterfly.u_delay.g_block.ram.0.0"].bel == "X49/Y22/EBR0"
    assert cells[f"{lane}g_stage[2].g_tw.u_twiddle.table_q_DP16KD_DOB9"].bel == "X46/Y22/EBR3"
    assert cells[table_name(3)].bel == "X44/Y22/EBR2"
    band = [bel for bel in context.bels if 43 <= floorplan.bel_location(bel)[0] <= 54]
    assert len(band) == 20
    assert [bel for bel in band if context.checkBelAvail(bel)] == ["X51/Y22/EBR1", "X53/Y22/EBR2"]


def test_table_anchor_refuses_a_full_row(monkeypatch):
    monkeypatch.setattr(floorplan, "STRENGTH_USER", "user", raising=False)
    context, cells = proximity_lane_3()
    context.bound.update(f"X{x}/Y22/EBR{EBR_COLUMNS.index(x) % 4}" for x in (44, 51, 53))
    with pytest.raises(floorplan.FloorplanError, match="lane 3 band has too few free EBR sites in row 22"):
        floorplan.bind_lane_ebrs(context, cells)


def test_regions_give_each_lane_three_multiplier_pairs():
    pairs = [4, 8, 13, 17, 22, 26, 31, 35, 40, 44, 49, 53, 58, 62, 69, 73, 78, 82, 87, 91, 96, 100, 105, 109,
             114, 118]
    for lane in range(floorplan.LANES):
        x0, _, x1, _ = floorplan.REGIONS[f"lane{lane}"]
        assert len([x for x in pairs if x0 <= x and x + 1 <= x1]) == 3, lane


# ----------------------------------------------------------------------------
# Pre-pack step in nextpnr
# ----------------------------------------------------------------------------

def synthesized(tmp_path_factory, case):
    netlist = tmp_path_factory.mktemp(case) / f"{case}.json"
    source = os.path.join(ROOT, "tests", "cases", "flow", f"{case}.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {source}; synth_ecp5 -top top -json {netlist}"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist


def packed(netlist, out, *extra):
    """Top module of the packed netlist, and nextpnr's output."""
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", str(netlist),
                             "--pack-only", "--write", str(out), *extra], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(out.read_text())["modules"]["top"], result.stdout


@pytest.fixture(scope="module")
def shared_lut_netlist(tmp_path_factory):
    return synthesized(tmp_path_factory, "shared_lut")


def packed_flops(netlist, out, *extra):
    module, output = packed(netlist, out, *extra)
    return {name: cell["parameters"].get("SD", "").strip() for name, cell in module["cells"].items()
            if cell["type"] == "TRELLIS_FF"}, output


def test_packer_pairs_one_flop_per_lut_without_the_step(shared_lut_netlist, tmp_path):
    flops, _ = packed_flops(shared_lut_netlist, tmp_path / "packed.json")
    assert len(flops) == 5
    assert list(flops.values()).count("1") < 4


def test_pre_pack_step_pairs_every_shell_flop(shared_lut_netlist, tmp_path):
    flops, output = packed_flops(shared_lut_netlist, tmp_path / "packed.json", "--pre-pack", FLOORPLAN)
    assert "1 flip-flops and 0 multiplier and carry-in pins given a tie LUT, 2 shell flip-flops a copy" in output
    # Every flip-flop behind a LUT is packed with it; sync takes meta's output on M
    assert [name for name, sd in flops.items() if sd != "1"] == ["sync_TRELLIS_FF_Q"]


@pytest.fixture(scope="module")
def constant_pins_netlist(tmp_path_factory):
    return synthesized(tmp_path_factory, "constant_pins")


def constant_sinks(netlist, out, *extra):
    module, output = packed(netlist, out, *extra)
    constant_bits = {net["bits"][0]: name for name, net in module["netnames"].items()
                     if name in ("$PACKER_GND_NET", "$PACKER_VCC_NET")}
    sinks = []
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if bits and bits[0] in constant_bits and cell["port_directions"].get(port) == "input":
                sinks.append(f"{cell['type']}.{port}")
    return sorted(sinks), output


def test_packer_routes_constants_to_multiplier_and_feed_in_without_the_step(constant_pins_netlist, tmp_path):
    sinks, _ = constant_sinks(constant_pins_netlist, tmp_path / "packed.json")
    assert "MULT18X18D.SIGNEDA" in sinks and "MULT18X18D.SOURCEA" in sinks
    assert sinks.count("TRELLIS_COMB.A") == 2


def test_pre_pack_step_leaves_no_routed_constant(constant_pins_netlist, tmp_path):
    sinks, output = constant_sinks(constant_pins_netlist, tmp_path / "packed.json", "--pre-pack", FLOORPLAN)
    assert "0 flip-flops and 6 multiplier and carry-in pins given a tie LUT" in output
    assert sinks == []


def test_lock_report_gives_block_extents(tmp_path):
    lock = make_lock(tmp_path)
    result = run(FLOORPLAN, "--lock", str(lock))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Shell lock lock.txt: 10 cells" in result.stdout
    assert "  lane2      columns" in result.stdout


def test_lock_report_fails_on_unreadable_lock(tmp_path):
    bad = tmp_path / "lock.txt"
    bad.write_text("u_link.x\tTRELLIS_FF\tnowhere\t0123\n")
    result = run(FLOORPLAN, "--lock", str(bad))
    assert result.returncode == 1
    assert "unknown BEL name nowhere" in result.stderr


def test_lock_report_takes_io_and_clock_cells_by_type():
    assert floorplan.block_of("link_data[0]$tr_io$IOL", "IOLOGIC") == "I/O"
    assert floorplan.block_of("$gbuf$proc_clk", "DCCA") == "clocks"
    assert floorplan.block_of("u_link.u_rx.u_clkdiv", "CLKDIVF") == "clocks"
    assert floorplan.block_of("u_link.u_rx.word_TRELLIS_FF_Q", "TRELLIS_FF") == "link"
