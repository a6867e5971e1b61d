# ============================================================================
# test_detour_repair.py
# Placement repair after placement, flow/detour_repair.py
# ============================================================================

import collections
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "flow", "detour")
REPAIR = os.path.join(ROOT, "flow", "detour_repair.py")
DETOUR = os.path.join(ROOT, "flow", "detour.py")

LIMIT = 8
RAM_REACH = 5
BLOCK_LIMIT = 16
BLOCK_PLANT = 60

RAM_LINE = re.compile(r"detour_repair: (\d+) of (\d+) flip-flops on unregistered block RAM outputs more than "
                      r"5 columns or rows from the RAM, (\d+) moved, (\d+) bound left, (\d+) without a free "
                      r"valid site, (\d+) still beyond\n")
DETOUR_LINE = re.compile(r"detour_repair: (\d+) cells more than 8 tiles outside the box of their neighbours, "
                         r"(\d+) moved, (\d+) bound or on a chain left, (\d+) without a free valid site, "
                         r"(\d+) still beyond the limit\n")
BOUND_LINE = re.compile(r"detour_case: (\S+) bound at (\S+), detour (\d+)\n")
BLOCK_LINE = re.compile(r"detour_repair: (\d+) block RAMs more than 16 tiles from the middle of their neighbours, "
                        r"(\d+) moved nearer\n")
BLOCK_BOUND_LINE = re.compile(r"detour_case: (\S+) bound at (\S+), distance (\d+), median columns (\d+) to "
                              r"(\d+), rows (\d+) to (\d+)\n")


# ----------------------------------------------------------------------------
# Synthesis and placement
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def synthesized(tmp_path_factory):
    netlist = tmp_path_factory.mktemp("repair") / "repair.json"
    source = os.path.join(CASES, "repair.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {source}; synth_ecp5 -nowidelut -top top "
                             f"-json {netlist}"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist


Run = collections.namedtuple("Run", "log cells bound path")


def place(netlist, directory, moved, strength, repair=REPAIR, planting="move_far.py", report=None):
    """Places the design, binds the chosen cells far away, then runs the repair as the flow does."""
    placed = directory / "placed.json"
    scripts = ["--pre-route", os.path.join(CASES, planting)]
    if repair:
        scripts += ["--pre-route", repair]
    environment = dict(os.environ, DETOUR_CASE_CELL=moved, DETOUR_CASE_STRENGTH=strength)
    environment.pop("DETOUR_LIMIT", None)
    environment.pop("DETOUR_REPORT", None)
    if report is not None:
        environment["DETOUR_REPORT"] = str(report)
    # The static placer did not finish within a minute on this design with
    # its block RAM, so the heap placer is used
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--out-of-context",
                             "--lpf-allow-unconstrained", "--placer", "heap", "--seed", "1",
                             "--json", str(netlist), *scripts, "--write", str(placed)],
                            capture_output=True, text=True, cwd=directory, env=environment, timeout=120)
    log = result.stdout + result.stderr
    assert result.returncode == 0, log
    bound = {name: (bel, int(detour)) for name, bel, detour in BOUND_LINE.findall(log)}
    bound.update({found[0]: (found[1], int(found[2])) for found in BLOCK_BOUND_LINE.findall(log)})
    assert bound, log
    cells = json.loads(placed.read_text())["modules"]["top"]["cells"]
    return Run(log, cells, bound, placed)


def counts(pattern, log):
    found = pattern.search(log)
    assert found, log
    return [int(value) for value in found.groups()]


# ----------------------------------------------------------------------------
# Detour measured on the written netlist
# ----------------------------------------------------------------------------

def tile(cells, name):
    found = re.match(r"X(\d+)/Y(\d+)/", cells[name]["attributes"]["NEXTPNR_BEL"])
    return int(found.group(1)), int(found.group(2))


def partners(cells):
    drivers = {}
    for name, entry in cells.items():
        if entry["type"] == "TRELLIS_COMB":
            for bit in entry["connections"].get("F", []):
                drivers[bit] = name
    pairs = {}
    for name, entry in cells.items():
        if entry["type"] == "TRELLIS_FF" and str(entry["parameters"].get("SD", "")).strip() == "1":
            for bit in entry["connections"].get("DI", []):
                if bit in drivers:
                    pairs[name], pairs[drivers[bit]] = drivers[bit], name
    return pairs


def neighbour_tiles(cells, group):
    pins = collections.defaultdict(list)
    for other, entry in cells.items():
        for port, bits in entry["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((other, port))
    neighbours = set()
    for members in pins.values():
        if len(members) > 32 or any(port == "CLK" for _, port in members):
            continue
        if group & {other for other, _ in members}:
            neighbours |= {other for other, _ in members} - group
    return [tile(cells, other) for other in neighbours if "NEXTPNR_BEL" in cells[other]["attributes"]]


def detour(cells, name):
    tiles = neighbour_tiles(cells, {name, partners(cells).get(name, name)})
    x, y = tile(cells, name)
    xs, ys = [t[0] for t in tiles], [t[1] for t in tiles]
    return max(0, min(xs) - x, x - max(xs)) + max(0, min(ys) - y, y - max(ys))


def detour_check(path):
    return subprocess.run([sys.executable, DETOUR, "--placed", str(path)], capture_output=True, text=True)


# ----------------------------------------------------------------------------
# LUT bound far away
# ----------------------------------------------------------------------------

def test_far_lut_is_moved_back(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "lut", "locked")
    (name, (far, before)), = run.bound.items()
    assert before > 30, run.log
    found, moved, left, stuck, beyond = counts(DETOUR_LINE, run.log)
    assert (found, moved, left, stuck, beyond) == (1, 1, 0, 0, 0), run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] != far
    assert detour(run.cells, name) <= LIMIT
    check = detour_check(run.path)
    assert check.returncode == 0, check.stdout + check.stderr


def test_repair_called_through_its_import(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "lut", "locked", repair=os.path.join(CASES, "import_repair.py"))
    (name, _), = run.bound.items()
    assert counts(DETOUR_LINE, run.log)[1] == 1, run.log
    assert detour(run.cells, name) <= LIMIT


def test_far_lut_stays_without_repair(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "lut", "locked", repair=None)
    (name, (far, before)), = run.bound.items()
    assert "detour_repair:" not in run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] == far
    assert detour(run.cells, name) == before
    check = detour_check(run.path)
    assert check.returncode == 1, check.stdout
    assert re.search(rf"^\s*{before}\s+{re.escape(name)}\s", check.stdout, re.MULTILINE), check.stdout


def test_lut_bound_at_user_strength_is_left(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "lut", "user")
    (name, (far, before)), = run.bound.items()
    found, moved, left, stuck, beyond = counts(DETOUR_LINE, run.log)
    assert (found, moved, left, beyond) == (1, 0, 1, 1), run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] == far
    assert detour(run.cells, name) == before


# ----------------------------------------------------------------------------
# Flip-flop and LUT pair bound far away
# ----------------------------------------------------------------------------

def test_pair_moves_into_one_slot(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "pair", "locked")
    assert len(run.bound) == 2, run.log
    flop = [name for name in run.bound if run.cells[name]["type"] == "TRELLIS_FF"][0]
    lut = partners(run.cells)[flop]
    assert set(run.bound) == {flop, lut}
    assert run.bound[flop][1] > 30 and run.bound[lut][1] > 30, run.log
    found, moved, left, stuck, beyond = counts(DETOUR_LINE, run.log)
    assert moved >= 1 and beyond == 0, run.log
    flop_bel = run.cells[flop]["attributes"]["NEXTPNR_BEL"]
    lut_bel = run.cells[lut]["attributes"]["NEXTPNR_BEL"]
    assert flop_bel != run.bound[flop][0]
    site, index = re.match(r"(X\d+/Y\d+/SLICE[A-D])\.FF([01])$", flop_bel).groups()
    assert lut_bel == f"{site}.K{index}"
    assert detour(run.cells, flop) <= LIMIT


# ----------------------------------------------------------------------------
# Flip-flop behind a block RAM output without the output register
# ----------------------------------------------------------------------------

def ram_tile(run):
    rams = [name for name, entry in run.cells.items() if entry["type"] == "DP16KD"]
    assert len(rams) == 1
    return tile(run.cells, rams[0])


def test_flop_behind_ram_is_moved_within_reach(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "ram", "locked")
    (name, (far, _)), = run.bound.items()
    ram_x, ram_y = ram_tile(run)
    far_x, far_y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", far).groups())
    assert max(abs(far_x - ram_x), abs(far_y - ram_y)) > RAM_REACH
    found, total, moved, left, stuck, beyond = counts(RAM_LINE, run.log)
    assert (found, total, moved, beyond) == (1, 16, 1, 0), run.log
    x, y = tile(run.cells, name)
    assert abs(x - ram_x) <= RAM_REACH and abs(y - ram_y) <= RAM_REACH, (x, y, ram_x, ram_y)
    check = detour_check(run.path)
    assert check.returncode == 0, check.stdout
    assert "16 flip-flops straight behind block RAM outputs without the output register, 0 more than 5" \
        in check.stdout


def test_flop_behind_ram_bound_at_user_strength_is_left(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "ram", "user")
    (name, (far, _)), = run.bound.items()
    found, total, moved, left, stuck, beyond = counts(RAM_LINE, run.log)
    assert (found, moved, left, beyond) == (1, 0, 1, 1), run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] == far


# ----------------------------------------------------------------------------
# Block RAM bound far from its neighbours
# ----------------------------------------------------------------------------

# For an even count any value between the two middle ones is a median, so
# distances are taken to that range.
def median_range(values):
    values = sorted(values)
    return values[(len(values) - 1) // 2], values[len(values) // 2]


def range_distance(where, columns, rows):
    x, y = where
    return max(0, columns[0] - x, x - columns[1]) + max(0, rows[0] - y, y - rows[1])


def median_distance(cells, name):
    tiles = neighbour_tiles(cells, {name})
    assert tiles, name
    columns = median_range(x for x, _ in tiles)
    rows = median_range(y for _, y in tiles)
    return range_distance(tile(cells, name), columns, rows)


def planted(run):
    (name, far, before, *limits), = BLOCK_BOUND_LINE.findall(run.log)
    assert run.cells[name]["type"] == "DP16KD"
    column_low, column_high, row_low, row_high = (int(value) for value in limits)
    return name, far, int(before), (column_low, column_high), (row_low, row_high)


def test_far_block_ram_is_moved_back(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "block", "locked", planting="move_block.py")
    name, far, before, columns, rows = planted(run)
    assert before >= BLOCK_PLANT, run.log
    assert counts(BLOCK_LINE, run.log) == [1, 1], run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] != far
    assert range_distance(tile(run.cells, name), columns, rows) <= BLOCK_LIMIT
    assert median_distance(run.cells, name) <= BLOCK_LIMIT


def test_far_block_ram_stays_without_repair(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "block", "locked", repair=None, planting="move_block.py")
    name, far, before, _, _ = planted(run)
    assert "detour_repair:" not in run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] == far
    assert median_distance(run.cells, name) == before
    assert before > BLOCK_LIMIT


def test_block_ram_bound_at_user_strength_is_left(synthesized, tmp_path):
    run = place(synthesized, tmp_path, "block", "user", planting="move_block.py")
    name, far, before, _, _ = planted(run)
    assert before >= BLOCK_PLANT, run.log
    assert counts(BLOCK_LINE, run.log)[1] == 0, run.log
    assert run.cells[name]["attributes"]["NEXTPNR_BEL"] == far


def test_repair_lines_written_to_report(synthesized, tmp_path):
    report = tmp_path / "repair.txt"
    run = place(synthesized, tmp_path, "block", "locked", planting="move_block.py", report=report)
    assert report.is_file(), run.log
    written = report.read_text()
    printed = re.findall(r"^detour_repair: .*$", run.log, re.MULTILINE)
    assert written.splitlines() == printed, written
    assert len(printed) == 3, run.log
    assert counts(BLOCK_LINE, written) == [1, 1], written
    assert counts(RAM_LINE, written) and counts(DETOUR_LINE, written)
