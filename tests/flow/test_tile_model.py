# ============================================================================
# test_tile_model.py
# Hold and setup with the tile model on small routed designs
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "flow", "tile_model")
HOLD_CASES = os.path.join(ROOT, "tests", "cases", "flow", "hold")
HOLD = os.path.join(ROOT, "flow", "hold.py")
REPORT = os.path.join(ROOT, "flow", "report.py")
TRELLIS_CELLS = os.path.join("/usr/local/share/trellis/database", "ECP5", "timing", "speed_8", "cells.json")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import hold  # noqa: E402
import tile_model  # noqa: E402

CLOCK = "clk$TRELLIS_IO_IN"
SKEW = 0.5


# ----------------------------------------------------------------------------
# Running the check
# ----------------------------------------------------------------------------

def case_files(design, folder=CASES):
    return {"placed": os.path.join(folder, f"{design}-placed.json"), "sdf": os.path.join(folder, f"{design}.sdf"),
            "report": os.path.join(folder, f"{design}-report.json"), "log": os.path.join(folder, f"{design}.log")}


def arguments(folder, files):
    return ["--placed", str(files["placed"]), "--sdf", str(files["sdf"]), "--report", str(files["report"]),
            "--log", str(files["log"]), "--work", str(folder / "sta"), "--out", str(folder / "hold.txt"),
            "--tiles-out", str(folder / "tiles.txt"), "--paths-out", str(folder / "paths.tsv")]


def run_check(folder, design, *extra, source=CASES, **replace):
    """hold.py on a case with any of its files replaced, over planted stale reports."""
    folder.mkdir(parents=True, exist_ok=True)
    files = case_files(design, source)
    files.update(replace)
    for name in ("tiles.txt", "paths.tsv"):
        (folder / name).write_text("PASS: stale\n")
    result = subprocess.run([sys.executable, HOLD, *arguments(folder, files), *extra], capture_output=True, text=True)
    return result


def paths_of(folder):
    with open(folder / "paths.tsv") as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    assert header[:4] == ["check", "clock", "slack without skew ns", "tile-model slack ns"], header
    rows = []
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        fields["slack"] = float(fields.pop("slack without skew ns"))
        fields["tile"] = float(fields.pop("tile-model slack ns"))
        rows.append(fields)
    return rows


def every_pair_worst(folder):
    for line in (folder / "hold.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == CLOCK:
            return float(fields[1]), fields[3]
    raise AssertionError(f"no row for {CLOCK} in the hold report")


def verdicts(folder):
    lines = (folder / "tiles.txt").read_text().strip().splitlines()
    assert lines[-2].split(": ")[1].startswith("hold with the tile model"), lines[-2]
    assert lines[-1].split(": ")[1].startswith("setup with the tile model"), lines[-1]
    return lines[-2], lines[-1]


def edited_json(tmp_path, design, edit):
    with open(case_files(design)["placed"]) as handle:
        netlist = json.load(handle)
    edit(next(iter(netlist["modules"].values()))["cells"])
    path = tmp_path / f"{design}-edited.json"
    path.write_text(json.dumps(netlist))
    return path


def assert_refused(result, folder, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(message, result.stderr), result.stderr
    assert result.stderr.startswith("hold: error: ")
    assert not (folder / "tiles.txt").exists()
    assert not (folder / "paths.tsv").exists()


# ----------------------------------------------------------------------------
# Paths of one endpoint from its own tile and another
# ----------------------------------------------------------------------------

def test_shadowed_case_is_twopath_with_two_routes_edited():
    with open(os.path.join(CASES, "twopath.sdf")) as handle:
        routed = handle.read().splitlines()
    with open(os.path.join(CASES, "shadowed.sdf")) as handle:
        edited = handle.read().splitlines()
    assert len(routed) == len(edited)
    changed = {}
    for before, after in zip(routed, edited):
        if before == after:
            continue
        pins = re.search(r"\(INTERCONNECT (\S+ \S+) ", before).group(1)
        old = [int(value) for value in re.findall(r"\d+", before.split(pins)[1])]
        new = [int(value) for value in re.findall(r"\d+", after.split(pins)[1])]
        changed[pins] = {second - first for first, second in zip(old, new)}
    assert changed == {"u_near/Q u_both/A": {-200}, "u_far/Q u_both/B": {100}}


def test_crossing_path_behind_a_passing_worst_path_fails(tmp_path):
    result = run_check(tmp_path, "twopath", sdf=os.path.join(CASES, "shadowed.sdf"))
    assert result.returncode == 1, result.stdout + result.stderr
    rows = [row for row in paths_of(tmp_path) if row["check"] == "hold" and row["capture"] == "u_sink"]
    near = [row for row in rows if row["launch"] == "u_near"]
    far = [row for row in rows if row["launch"] == "u_far"]
    assert near and far and len(near) + len(far) == len(rows)

    # Worst path of the endpoint comes from its own tile and passes
    worst = min(rows, key=lambda row: row["slack"])
    assert worst["launch"] == "u_near"
    assert all(row["one tile"] == "yes" and row["tile"] == row["slack"] for row in near)
    assert min(row["tile"] for row in near) >= 0.0

    # The path from two tiles away misses only with the skew
    for row in far:
        assert row["one tile"] == "no"
        assert worst["slack"] < row["slack"] < SKEW
        assert row["tile"] == pytest.approx(row["slack"] - SKEW, abs=1e-4)
        assert row["tile"] < 0.0

    text = (tmp_path / "tiles.txt").read_text()
    far_slack = min(row["tile"] for row in far)
    hold_verdict, setup_verdict = verdicts(tmp_path)
    assert hold_verdict == f"FAIL: hold with the tile model, worst {far_slack:.3f} ns ({CLOCK}), 1 violating endpoints"
    assert setup_verdict.startswith("PASS: setup with the tile model")
    assert f"{far_slack:7.3f}  {CLOCK}  u_far\n" in text and "to u_sink.DI" in text
    assert re.search(r"^  all +0$", text, re.M)
    assert "worst path in one tile" in text and "disagree" not in text

    slack, endpoint = every_pair_worst(tmp_path)
    assert slack == pytest.approx(worst["slack"] - SKEW, abs=0.0011)
    assert endpoint == "u_sink.DI"


def test_crossing_worst_path_equals_every_pair_figure(tmp_path):
    result = run_check(tmp_path, "twopath")
    assert result.returncode == 1
    rows = [row for row in paths_of(tmp_path) if row["check"] == "hold"]
    worst = min(rows, key=lambda row: row["slack"])
    assert (worst["launch"], worst["capture"], worst["one tile"]) == ("u_far", "u_sink", "no")
    slack, _ = every_pair_worst(tmp_path)
    assert slack == pytest.approx(worst["tile"], abs=0.0011)
    text = (tmp_path / "tiles.txt").read_text()
    assert (f"every pair {slack:.3f} ns, listed paths {slack:.3f} ns, tile model {slack:.3f} ns, "
            f"worst path crosses tiles") in text
    assert verdicts(tmp_path)[0].startswith(f"FAIL: hold with the tile model, worst {slack:.3f} ns")


def test_endpoints_passing_only_by_their_tile_are_counted(tmp_path):
    result = run_check(tmp_path, "clean", source=HOLD_CASES)
    assert result.returncode == 1
    slack, _ = every_pair_worst(tmp_path)
    assert slack < 0.0
    rows = [row for row in paths_of(tmp_path) if row["check"] == "hold"]
    assert rows and all(row["one tile"] == "yes" and row["tile"] == row["slack"] >= 0.0 for row in rows)
    endpoints = {(row["capture"], row["pin"]) for row in rows}
    text = (tmp_path / "tiles.txt").read_text()
    assert re.search(rf"^  all +{len(endpoints)}$", text, re.M)
    assert re.search(rf"^  shell +TRELLIS_FF Q to TRELLIS_FF M +{len(endpoints)}$", text, re.M)
    assert verdicts(tmp_path)[0].startswith("PASS: hold with the tile model")


# ----------------------------------------------------------------------------
# Block RAM ports
# ----------------------------------------------------------------------------

def test_path_between_two_ports_of_one_block_ram_is_charged_the_skew(tmp_path):
    result = run_check(tmp_path, "ebr")
    assert result.returncode == 1
    rows = [row for row in paths_of(tmp_path) if row["launch"] == row["capture"] == "u_ram"]
    assert rows, (tmp_path / "paths.tsv").read_text()
    for row in rows:
        assert (row["check"], row["pin"], row["one tile"]) == ("setup", "DIA0", "no")
        assert 0.0 < row["slack"] < SKEW
        assert row["tile"] == pytest.approx(row["slack"] - SKEW, abs=1e-4)
    text = (tmp_path / "tiles.txt").read_text()
    assert re.search(r"^  +-?\d+\.\d+  \S+  u_ram\n +to u_ram\.DIA0$", text, re.M)
    assert verdicts(tmp_path)[1].startswith("FAIL: setup with the tile model")


# ----------------------------------------------------------------------------
# OpenSTA lines the check cannot read
# ----------------------------------------------------------------------------

def sta_wrapper(folder, extra_lines):
    """An executable that runs the real OpenSTA and prints extra lines after it."""
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) is not installed"
    script = folder / "sta-wrapper"
    printed = "".join(f"printf '%s\\n' '{line}'\n" for line in extra_lines)
    script.write_text(f'#!/bin/sh\n"{sta}" "$@"\nstatus=$?\n{printed}exit $status\n')
    script.chmod(0o755)
    return str(script)


@pytest.fixture(scope="module")
def listing_lines(tmp_path_factory):
    """A real path line and group line of the twopath case."""
    folder = tmp_path_factory.mktemp("listing")
    result = run_check(folder, "twopath", "--sta", sta_wrapper(folder, []))
    assert (folder / "tiles.txt").read_text() != "PASS: stale\n", result.stderr
    text = (folder / "sta" / "sta.log").read_text()
    path = [line for line in text.splitlines() if line.startswith("TILE_HOLD_PATH\t")][0]
    group = [line for line in text.splitlines() if line.startswith("TILE_HOLD_GROUP\t")][0]
    return path, group


BROKEN_LINES = [
    ("no slack", lambda path, group: path.rsplit("\t", 1)[0], "OpenSTA line not understood"),
    ("slack not a number", lambda path, group: path.rsplit("\t", 1)[0] + "\tn/a", "OpenSTA line not understood"),
    ("spaces", lambda path, group: path.replace("\t", " "), "OpenSTA line not understood"),
    ("unknown tag", lambda path, group: path.replace("TILE_HOLD_PATH", "TILE_HOLD_PATHS"),
     "OpenSTA line not understood"),
    ("second group line", lambda path, group: group, "OpenSTA line not understood"),
    ("unknown clock", lambda path, group: path.replace(CLOCK, "other_clock"), "OpenSTA line not understood"),
    ("unknown instance", lambda path, group: re.sub(r"\tc\d+/", "\tc9999/", path, count=1), "c9999"),
    ("uncounted path", lambda path, group: path, r"found \d+ hold paths of .* and printed \d+"),
]


@pytest.mark.parametrize("make_line, message", [entry[1:] for entry in BROKEN_LINES],
                         ids=[entry[0] for entry in BROKEN_LINES])
def test_unreadable_listing_line_fails(tmp_path, listing_lines, make_line, message):
    line = make_line(*listing_lines)
    result = run_check(tmp_path, "twopath", "--sta", sta_wrapper(tmp_path, [line]))
    assert_refused(result, tmp_path, message)


def test_wrapper_without_extra_lines_gives_the_reports(tmp_path):
    result = run_check(tmp_path, "twopath", "--sta", sta_wrapper(tmp_path, []))
    assert result.returncode == 1
    assert result.stderr == ""
    assert verdicts(tmp_path)[0].startswith("FAIL: hold with the tile model, worst")
    assert len(paths_of(tmp_path)) > 0


# ----------------------------------------------------------------------------
# Enumeration limits
# ----------------------------------------------------------------------------

def script_limit(option):
    script = "\n".join(tile_model.listing_script(["clk"], SKEW))
    limits = set(re.findall(rf"-{option} (\d+)", script))
    assert len(limits) == 1, script
    return int(limits.pop())


def listing(paths, clock="clk", setup=()):
    """Session text with an empty check_setup section and the given hold and setup paths."""
    lines = ["CHECK_SETUP_BEGIN", "CHECK_SETUP_END"]
    for label, members in (("HOLD", paths), ("SETUP", setup)):
        lines.append(f"TILE_{label}_GROUP\t{clock}\t{len(members)}")
        lines += [f"TILE_{label}_PATH\t{clock}\t{launch}/Q\t{capture}/M\t{slack}" for launch, capture, slack in members]
    return "\n".join(lines) + "\n"


def test_paths_at_the_endpoint_limit_fail():
    limit = script_limit("endpoint_path_count")
    reverse = {"c0": "u_launch", "c1": "u_capture"}
    below = tile_model.parse_listing(listing([("c0", "c1", 0.1)] * (limit - 1)), ["clk"], reverse)
    assert len(below["hold"]) == limit - 1
    with pytest.raises(tile_model.TileError, match=rf"{limit} hold paths end at u_capture\.M, .*endpoint limit"):
        tile_model.parse_listing(listing([("c0", "c1", 0.1)] * limit), ["clk"], reverse)
    with pytest.raises(tile_model.TileError, match="endpoint limit"):
        tile_model.parse_listing(listing([], setup=[("c0", "c1", 0.1)] * limit), ["clk"], reverse)


def test_paths_at_the_group_limit_fail():
    limit = script_limit("group_path_count")
    per_endpoint = script_limit("endpoint_path_count") - 1
    endpoints = -(-limit // per_endpoint)
    reverse = {f"c{index}": f"u_{index}" for index in range(endpoints + 1)}
    paths = [("c0", f"c{1 + index // per_endpoint}", 0.1) for index in range(limit)]
    with pytest.raises(tile_model.TileError, match=rf"{limit} hold paths of clk reach OpenSTA's group limit"):
        tile_model.parse_listing(listing(paths), ["clk"], reverse)


# ----------------------------------------------------------------------------
# Agreement with the every-pair figure
# ----------------------------------------------------------------------------

class Timing:
    def __init__(self, cells):
        self.cells = cells


def register(x, y, bel, clock=100, data=None, output=None, inverted=False):
    return {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/{bel}"},
            "parameters": {"CLKMUX": "INV" if inverted else "CLK"},
            "port_directions": {"CLK": "input", "M": "input", "Q": "output"},
            "connections": {"CLK": [clock] if clock else [], "M": [data] if data else [],
                            "Q": [output] if output else []}}


def three_registers():
    """u_near and u_sink share tile X1/Y1, u_far sits in X3/Y1."""
    return {"u_near": register(1, 1, "SLICEA.FF0", output=1), "u_sink": register(1, 1, "SLICEB.FF0", data=1),
            "u_far": register(3, 1, "SLICEA.FF0", output=2)}


REVERSE = {"c0": "u_near", "c1": "u_sink", "c2": "u_far"}


def run_model(paths, every_pair, cells=None, text=None):
    cells = cells or three_registers()
    return tile_model.run(text or listing(paths), ["clk"], REVERSE, cells, Timing({}), {}, SKEW, every_pair)


@pytest.mark.parametrize("paths, every_pair, agree", [
    ([("c2", "c1", 0.30), ("c0", "c1", 0.35)], -0.20, True),
    ([("c2", "c1", 0.30), ("c0", "c1", 0.35)], -0.25, False),
    ([("c2", "c1", 0.30), ("c0", "c1", 0.35)], 0.10, False),
    ([("c0", "c1", 0.20), ("c2", "c1", 0.45)], -0.30, True),
    ([("c0", "c1", 0.20), ("c2", "c1", 0.45)], -0.10, False),
    ([], 0.05, True),
    ([], -0.05, False),
], ids=["crossing equal", "crossing below", "crossing above", "one tile equal", "one tile above", "no path",
        "no path but every pair misses"])
def test_every_pair_figure_must_agree(paths, every_pair, agree):
    lines, verdict_lines, failed, rows, _ = run_model(paths, every_pair)
    text = "\n".join(lines)
    assert ("FAIL  the two hold figures disagree" not in text) == agree, text
    hold_verdict = verdict_lines[0]
    tile_misses = any(row["tile_slack"] < 0 for row in rows)
    assert failed == (tile_misses or not agree)
    assert hold_verdict.startswith("PASS:" if agree and not tile_misses else "FAIL:"), hold_verdict
    if paths:
        assert min(row["tile_slack"] for row in rows) >= min(row["slack"] for row in rows) - SKEW


# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

def test_clock_arrival_pairs():
    cells = three_registers()
    cells["u_other_clock"] = register(1, 1, "SLICEC.FF0", clock=200)
    cells["u_inverted"] = register(1, 1, "SLICED.FF0", inverted=True)
    cells["u_ram"] = {"type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X1/Y2/EBR0"}, "parameters": {},
                      "connections": {"CLKA": [100], "CLKB": [100]}}
    cells["u_mult"] = {"type": "MULT18X18D", "attributes": {"NEXTPNR_BEL": "X1/Y3/MULT18_0"}, "parameters": {},
                       "connections": {"CLK0": [100]}}
    cells["u_lut_ram"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA.K0"},
                          "parameters": {"MODE": "DPRAM"}, "connections": {"WCK": [100]}}
    shared = {("u_near", "u_sink"), ("u_sink", "u_near"), ("u_near", "u_near"), ("u_lut_ram", "u_sink"),
              ("u_near", "u_lut_ram")}
    for pair in [("u_near", "u_sink"), ("u_sink", "u_near"), ("u_near", "u_near"), ("u_lut_ram", "u_sink"),
                 ("u_near", "u_lut_ram"), ("u_far", "u_sink"), ("u_other_clock", "u_sink"),
                 ("u_inverted", "u_sink"), ("u_inverted", "u_inverted"), ("u_ram", "u_ram"), ("u_ram", "u_sink"),
                 ("u_mult", "u_mult"), ("u_near", "u_mult")]:
        assert tile_model.shares_arrival(cells, *pair) == (pair in shared), pair


def test_lut_ram_with_inverted_write_clock_gets_the_skew():
    cells = three_registers()
    cells["u_lut_ram"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA.K0"},
                          "parameters": {"MODE": "DPRAM", "WCKMUX": "INV"}, "connections": {"WCK": [100]}}
    assert not tile_model.shares_arrival(cells, "u_near", "u_lut_ram")
    assert not tile_model.shares_arrival(cells, "u_lut_ram", "u_sink")


def test_path_from_a_cell_missing_from_the_netlist_fails():
    with pytest.raises(tile_model.TileError, match="u_gone is not in the routed netlist"):
        tile_model.run(listing([("c0", "c1", 0.1)]), ["clk"], {**REVERSE, "c0": "u_gone"}, three_registers(),
                       Timing({}), {}, SKEW, -0.4)


# ----------------------------------------------------------------------------
# Routed netlists the check refuses
# ----------------------------------------------------------------------------

def test_unplaced_register_fails(tmp_path):
    placed = edited_json(tmp_path, "twopath", lambda cells: cells["u_far"]["attributes"].pop("NEXTPNR_BEL"))
    result = run_check(tmp_path / "run", "twopath", placed=placed)
    assert_refused(result, tmp_path / "run", "u_far has no placed BEL")


def test_sdf_instance_missing_from_the_netlist_fails(tmp_path):
    placed = edited_json(tmp_path, "twopath", lambda cells: cells.pop("u_far"))
    result = run_check(tmp_path / "run", "twopath", placed=placed)
    assert_refused(result, tmp_path / "run", r"SDF instance u_far is not in the routed netlist")


def test_partial_annotation_fails_both_tile_verdicts(tmp_path):
    with open(case_files("twopath")["sdf"]) as handle:
        lines = handle.read().splitlines()
    dropped = [line for line in lines if "(INTERCONNECT" in line and "u_sink/CLK" in line]
    assert len(dropped) == 1
    sdf = tmp_path / "routed.sdf"
    sdf.write_text("\n".join(line for line in lines if line not in dropped) + "\n")
    result = run_check(tmp_path / "run", "twopath", sdf=sdf)
    assert result.returncode == 1
    assert "FAIL  partial SDF annotation, see the hold report" in (tmp_path / "run" / "tiles.txt").read_text()
    assert all(line.startswith("FAIL:") for line in verdicts(tmp_path / "run"))


# ----------------------------------------------------------------------------
# Multipliers and 36-bit block RAMs
# ----------------------------------------------------------------------------

def test_multiplier_on_clk0_is_accepted(tmp_path):
    result = run_check(tmp_path, "mult")
    assert "multiplier" not in result.stderr
    assert result.stderr == ""
    verdicts(tmp_path)


def set_multiplier_clock(value):
    def edit(cells):
        cells["u_mult"]["parameters"]["REG_INPUTA_CLK"] = value
    return edit


def disconnect_clk0(cells):
    cells["u_mult"]["connections"]["CLK0"] = []


@pytest.mark.parametrize("edit, message", [
    (set_multiplier_clock("CLK1"), "multiplier u_mult clocks REG_INPUTA_CLK from CLK1"),
    (set_multiplier_clock("CLK3"), "multiplier u_mult clocks REG_INPUTA_CLK from CLK3"),
    (disconnect_clk0, r"multiplier u_mult has REG_\w+_CLK on CLK0, which has no clock, so the register is unclocked"),
], ids=["CLK1", "CLK3", "CLK0 unconnected"])
def test_unclocked_multiplier_register_fails(tmp_path, edit, message):
    placed = edited_json(tmp_path, "mult", edit)
    result = run_check(tmp_path / "run", "mult", placed=placed)
    assert_refused(result, tmp_path / "run", message)


def wide_ram(select_from_logic):
    def edit(cells):
        ram = cells["u_ram"]
        ram["parameters"]["DATA_WIDTH_A"] = format(36, "032b")
        if select_from_logic:
            logic = [cell for cell in cells.values() if cell["type"] == "TRELLIS_COMB"
                     and any(cell["connections"].get(pin) for pin in "ABCD") and cell["connections"].get("F")]
            ram["connections"]["CSA0"] = list(logic[0]["connections"]["F"])
    return edit


def test_wide_block_ram_chip_select_from_logic_fails(tmp_path):
    control = run_check(tmp_path / "control", "ebr", placed=edited_json(tmp_path, "ebr", wide_ram(False)))
    assert "chip select" not in control.stderr
    verdicts(tmp_path / "control")
    result = run_check(tmp_path / "run", "ebr", placed=edited_json(tmp_path, "ebr", wide_ram(True)))
    assert_refused(result, tmp_path / "run", "36-bit block RAM u_ram drives chip select CSA0 from logic")


# ----------------------------------------------------------------------------
# I/O logic figures
# ----------------------------------------------------------------------------

def database_copy(folder, edit):
    with open(TRELLIS_CELLS) as handle:
        cells = json.load(handle)
    edit(cells)
    target = folder / "trellis" / "ECP5" / "timing" / "speed_8"
    target.mkdir(parents=True)
    (target / "cells.json").write_text(json.dumps(cells))
    return str(folder / "trellis")


def io_arcs(work):
    """IOPATH lines of the annotated SDF's I/O logic output pins."""
    with open(work / "annotate.sdf") as handle:
        return [line.strip() for line in handle if "IOPATH CLK RXDATA" in line]


def test_input_ddr_takes_the_database_clock_to_output(tmp_path, monkeypatch, capsys):
    result = run_check(tmp_path / "database", "iddr")
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(io_arcs(tmp_path / "database" / "sta")) == [
        f"(IOPATH CLK RXDATA{pin} (281.0:281.0:281.0) (281.0:281.0:281.0))" for pin in (0, 1)]
    assert re.search(r"^  IDDRX1F CLK to RXDATA +2  database$", (tmp_path / "database" / "tiles.txt").read_text(),
                     re.M)
    with_database, endpoint = every_pair_worst(tmp_path / "database")
    assert endpoint.endswith("_TRELLIS_FF_Q.M")

    # nextpnr's placeholder kept, for the comparison only
    monkeypatch.setattr(hold, "replace_io_figures", lambda *unused: [])
    folder = tmp_path / "placeholder"
    folder.mkdir()
    status = hold.main(arguments(folder, case_files("iddr")))
    capsys.readouterr()
    assert status == 0
    assert sorted(io_arcs(folder / "sta")) == [
        f"(IOPATH CLK RXDATA{pin} (500.0:500.0:500.0) (500.0:500.0:500.0))" for pin in (0, 1)]
    with_placeholder, _ = every_pair_worst(folder)
    assert with_placeholder - with_database == pytest.approx(0.219, abs=0.0011)


def test_database_figures_of_the_input_modes():
    arcs, checks = hold.database_figures(TRELLIS_CELLS)
    for mode, target, figure in (("IDDRX1F", "RXDATA0", 0.281), ("IDDRX1F", "RXDATA1", 0.281),
                                 ("IDDRX2F", "RXDATA3", 0.353), ("IREG", "INFF", 0.364)):
        assert arcs[(mode, "CLK", target)] == pytest.approx((figure,) * 6, abs=1e-9), mode
    assert ("IDDRX1F", "DI", "CLK") in checks


@pytest.mark.parametrize("parameters, used, modes", [
    ({"MODE": "IDDRX1_ODDRX1"}, ["RXDATA0", "RXDATA1"], {"IDDRX1F"}),
    ({"MODE": "IDDRXN", "IDDRXN.MODE": "IDDRX2"}, ["RXDATA0"], {"IDDRX2F"}),
    ({"MODE": "IREG_OREG"}, ["INFF"], {"IREG"}),
    ({"MODE": "IREG_OREG"}, ["INFF", "TXDATA0"], {"IREG", "OREG"}),
], ids=["IDDRX1F", "IDDRX2F", "IREG", "IREG and OREG"])
def test_io_logic_mode_from_parameters_and_pins(parameters, used, modes):
    assert hold.io_mode("u_io", {"parameters": parameters}, used) == modes


def test_io_logic_mode_without_figures_fails():
    with pytest.raises(hold.HoldError, match="I/O logic u_io is in mode IREG_OREG, which the check has no figures"):
        hold.io_mode("u_io", {"parameters": {"MODE": "IREG_OREG"}}, ["CLK"])


def remove_iopath(pin):
    def edit(cells):
        entries = cells["IOLOGIC:MODE=IDDRX1F"]
        kept = [entry for entry in entries if not (entry.get("type") == "IOPath" and entry["to_pin"] == pin)]
        assert len(kept) == len(entries) - 1
        cells["IOLOGIC:MODE=IDDRX1F"] = kept
    return edit


@pytest.mark.parametrize("pin", ["RXDATA0", "RXDATA1"])
def test_placeholder_clock_to_output_left_on_a_used_pin_fails(tmp_path, pin):
    database = database_copy(tmp_path, remove_iopath(pin))
    result = run_check(tmp_path / "run", "iddr", "--trellis-db", database)
    assert_refused(result, tmp_path / "run",
                   rf"I/O logic a\$tr_io\$IOL keeps nextpnr's placeholder CLK to {pin} \(0\.500 ns\)")


def test_unedited_database_copy_passes(tmp_path):
    database = database_copy(tmp_path, lambda cells: None)
    result = run_check(tmp_path / "run", "iddr", "--trellis-db", database)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(io_arcs(tmp_path / "run" / "sta")) == 2
    assert all("(281.0:281.0:281.0)" in line for line in io_arcs(tmp_path / "run" / "sta"))


# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

def test_endpoint_fed_by_a_ripple_clocked_register_fails(tmp_path):
    result = run_check(tmp_path, "ripple")
    text = (tmp_path / "tiles.txt").read_text()
    section = text.split("Unconstrained and unclocked endpoints", 1)[1]
    # first_TRELLIS_FF_Q samples the pad, second_TRELLIS_FF_Q samples first_TRELLIS_FF_Q
    assert re.search(r"FAIL  unconstrained endpoints: second_TRELLIS_FF_Q\.M is not named", section), section
    assert "first_TRELLIS_FF_Q.M" not in section
    assert result.returncode == 1
    assert all(line.startswith("FAIL:") for line in verdicts(tmp_path))


def check_setup_text(pins):
    lines = ["CHECK_SETUP_BEGIN", f"Warning: There are {len(pins)} unconstrained endpoints."]
    lines += [f"  {pin}" for pin in pins]
    lines.append("CHECK_SETUP_END")
    return "\n".join(lines) + "\n" + listing([]).split("CHECK_SETUP_END\n", 1)[1]


def endpoint_cells():
    """u_sink samples u_far, whose clock pin is open; u_near samples a pad; u_tied samples a tie cell."""
    cells = three_registers()
    cells["u_far"]["connections"]["CLK"] = []
    cells["u_pad"] = {"type": "TRELLIS_IO", "attributes": {"NEXTPNR_BEL": "X0/Y1/PIOA"}, "parameters": {},
                      "port_directions": {"O": "output"}, "connections": {"O": [3]}}
    cells["u_near"]["connections"]["M"] = [3]
    cells["u_tie"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X5/Y5/SLICEA.K0"}, "parameters": {},
                      "port_directions": {"F": "output"}, "connections": {"F": [4]}}
    cells["u_tied"] = register(2, 2, "SLICEA.FF0", data=4)
    cells["u_sink"]["connections"]["M"] = [2]
    return cells


def test_unnamed_unconstrained_endpoint_fails():
    cells = endpoint_cells()
    drivers = {1: ("u_near", "Q"), 2: ("u_far", "Q"), 3: ("u_pad", "O"), 4: ("u_tie", "F")}
    timing = Timing({name: {"iopath": [("CLK", "Q", (0.3, 0.3, 0.3))] if cell["type"] == "TRELLIS_FF" else []}
                     for name, cell in cells.items()})
    reverse = {**REVERSE, "c3": "u_pad", "c4": "u_tie", "c5": "u_tied"}

    lines, verdict_lines, failed, _, _ = tile_model.run(check_setup_text(["c0/M", "c5/M"]), ["clk"], reverse, cells,
                                                        timing, drivers, SKEW, 1.0)
    text = "\n".join(lines)
    assert not failed and "FAIL" not in text, text
    assert re.search(r"unconstrained endpoints +1  TRELLIS_FF M, asynchronous input", text)
    assert re.search(r"unconstrained endpoints +1  TRELLIS_FF M, tied to a constant", text)

    lines, verdict_lines, failed, _, _ = tile_model.run(check_setup_text(["c1/M"]), ["clk"], reverse, cells,
                                                        timing, drivers, SKEW, 1.0)
    text = "\n".join(lines)
    assert failed
    assert "FAIL  unconstrained endpoints: u_sink.M is not named in the specification" in text
    assert all(line.startswith("FAIL:") for line in verdict_lines)


# ----------------------------------------------------------------------------
# Release verdict rows
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def tile_reports(tmp_path_factory):
    """Tile-model reports: clean passes both, twopath misses hold, ebr misses setup."""
    folder = tmp_path_factory.mktemp("tiles")
    reports = {}
    for name, source in (("clean", HOLD_CASES), ("twopath", CASES), ("ebr", CASES)):
        run_check(folder / name, name, source=source)
        reports[name] = (folder / name / "tiles.txt").read_text()
    assert [line.split(":")[0] for line in reports["clean"].strip().splitlines()[-2:]] == ["PASS", "PASS"]
    assert [line.split(":")[0] for line in reports["twopath"].strip().splitlines()[-2:]] == ["FAIL", "PASS"]
    assert [line.split(":")[0] for line in reports["ebr"].strip().splitlines()[-1:]] == ["FAIL"]
    return reports


def make_run(folder, run, tiles, clocks_met=True):
    directory = folder / run
    directory.mkdir()
    with open(os.path.join(HOLD_CASES, "margin-report.json")) as handle:
        report = json.load(handle)
    if not clocks_met:
        for entry in report["fmax"].values():
            entry["achieved"] = entry["constraint"] * 0.9
    (directory / "report.json").write_text(json.dumps(report))
    (directory / "done").write_text("")
    if tiles is not None:
        (directory / "tiles.txt").write_text(tiles)
    return directory


def summary(check, *runs, committed=None):
    extra = ["--committed-seed", str(committed)] if committed is not None else []
    result = subprocess.run([sys.executable, REPORT, "--tile-summary", check, *extra,
                             *[f"--run={run}" for run in runs]], capture_output=True, text=True)
    return result, result.stdout.strip().splitlines()


def figure_of(tiles, check):
    line = [line for line in tiles.strip().splitlines()[-2:] if f": {check} with the tile model" in line][0]
    return float(re.search(r"worst (-?\d+\.\d+) ns", line).group(1))


def test_hold_summary_passes_and_fails(tmp_path, tile_reports):
    runs = [make_run(tmp_path, "forward-s1", tile_reports["clean"]),
            make_run(tmp_path, "proximity-s1", tile_reports["ebr"])]
    result, lines = summary("hold", *runs)
    assert result.returncode == 0, result.stdout + result.stderr
    worst = min(figure_of(tile_reports["clean"], "hold"), figure_of(tile_reports["ebr"], "hold"))
    assert lines[0] == "Hold with the tile model, every run"
    assert lines[-1].startswith(f"PASS: worst {worst:.3f} ns (")
    assert lines[-1].endswith(", 2 runs, 0.500 ns clock skew between tiles, assumed")

    runs.append(make_run(tmp_path, "forward-s2", tile_reports["twopath"]))
    result, lines = summary("hold", *runs)
    assert result.returncode == 1
    missed = figure_of(tile_reports["twopath"], "hold")
    assert lines[-1].startswith(f"FAIL: worst {missed:.3f} ns (forward-s2), 3 runs")
    assert re.search(rf"^  forward +seed 2 +FAIL  {missed:.3f} ns \({re.escape(CLOCK)}\), 1 violating endpoints$",
                     result.stdout, re.M)


def test_setup_summary_passes_and_fails(tmp_path, tile_reports):
    runs = [make_run(tmp_path, "forward-s1", tile_reports["clean"]),
            make_run(tmp_path, "forward-s2", tile_reports["twopath"])]
    result, lines = summary("setup", *runs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines[-1] == "PASS: no path below 0.500 ns without skew, 2 runs, 0.500 ns clock skew between tiles, assumed"

    runs.append(make_run(tmp_path, "proximity-s1", tile_reports["ebr"]))
    result, lines = summary("setup", *runs)
    assert result.returncode == 1
    assert lines[-1].startswith(f"FAIL: worst {figure_of(tile_reports['ebr'], 'setup'):.3f} ns (proximity-s1)")
    assert re.search(r"^  proximity +seed 1 +FAIL ", result.stdout, re.M)


@pytest.mark.parametrize("check", ["hold", "setup", "seeds"])
def test_missing_or_unreadable_tile_report_fails(tmp_path, tile_reports, check):
    good = tile_reports["clean"]
    broken = good.strip().splitlines()
    runs = [make_run(tmp_path, "forward-s1", good), make_run(tmp_path, "forward-s2", None),
            make_run(tmp_path, "forward-s3", "\n".join(broken[:-1] + ["PASS: setup looks fine"]) + "\n"),
            make_run(tmp_path, "forward-s4", "\n".join(broken[:-1] + [broken[-2]]) + "\n")]
    result, lines = summary(check, *runs)
    assert result.returncode == 1
    assert re.search(r"^  forward +seed 2 +FAIL  .*forward-s2 has no tile-model report$", result.stdout, re.M)
    assert re.search(r"^  forward +seed 3 +FAIL  .*tiles\.txt: verdict line not understood: PASS: setup looks fine$",
                     result.stdout, re.M)
    assert re.search(r"^  forward +seed 4 +FAIL  .*tiles\.txt does not end in a hold and a setup verdict$",
                     result.stdout, re.M)
    assert lines[-1].startswith("FAIL: ")


def test_tile_report_with_another_clock_skew_fails(tmp_path):
    result = run_check(tmp_path / "zero", "clean", "--hold-uncertainty", "0", source=HOLD_CASES)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "zero" / "tiles.txt").read_text()
    assert "  Clock skew         0.000 ns between tiles" in text
    for check in ("hold", "setup"):
        (tmp_path / check).mkdir()
        result, lines = summary(check, make_run(tmp_path / check, "forward-s1", text))
        assert result.returncode == 1, result.stdout
        assert lines[-1].startswith("FAIL: ")


def test_seed_rule_with_the_tile_model(tmp_path, tile_reports):
    good, missed = tile_reports["clean"], tile_reports["twopath"]

    def seeds(name, tiles, committed=None, clocks=None):
        folder = tmp_path / name
        folder.mkdir()
        runs = [make_run(folder, f"forward-s{seed}", text, clocks_met=(clocks or {}).get(seed, True))
                for seed, text in tiles.items()]
        return summary("seeds", *runs, committed=committed)

    result, lines = seeds("committed and one other", {1: good, 2: missed, 3: good})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  forward    meets the rule: committed seed and one other seed pass" in lines
    assert lines[-1] == "PASS: every variant, 0.500 ns clock skew between tiles, assumed"
    assert re.search(r"^  forward +seed 2 +FAIL  nextpnr meets every clock; hold -0\.\d+ ns", result.stdout, re.M)

    result, lines = seeds("committed misses", {1: missed, 2: good, 3: good})
    assert result.returncode == 1
    assert "  forward    misses the rule: committed seed and one other seed pass" in lines
    assert lines[-1] == "FAIL: a variant misses the rule, 0.500 ns clock skew between tiles, assumed"

    result, lines = seeds("other seed committed", {1: missed, 2: good, 3: good}, committed=2)
    assert result.returncode == 0, result.stdout + result.stderr

    result, lines = seeds("committed alone", {1: good, 2: missed})
    assert result.returncode == 1
    assert "  forward    misses the rule: committed seed and one other seed pass" in lines

    result, lines = seeds("clock missed", {1: good, 2: good}, clocks={2: False})
    assert result.returncode == 1
    assert re.search(r"^  forward +seed 2 +FAIL  nextpnr misses every clock; hold ", result.stdout, re.M)

    result, lines = seeds("committed not run", {2: good, 3: good})
    assert result.returncode == 1
    assert "committed seed 1 was not run" in result.stderr
