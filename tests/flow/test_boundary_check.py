# ============================================================================
# test_boundary_check.py
# Engine boundary check tests
# ============================================================================

import copy
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "flow", "boundary_check.py")
CASES = os.path.join(ROOT, "tests", "cases", "flow", "boundary")


def run(*command):
    return subprocess.run([sys.executable, CHECK, *command], capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Hand-written linked netlist
# ----------------------------------------------------------------------------

FF_PORTS = {"CLK": "input", "CE": "input", "LSR": "input", "DI": "input", "Q": "output"}
LUT_PORTS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}


def flop(clock, data, output, reset=None, enable=None):
    connections = {"CLK": [clock], "DI": [data], "Q": [output]}
    if reset is not None:
        connections["LSR"] = [reset]
    if enable is not None:
        connections["CE"] = [enable]
    return {"type": "TRELLIS_FF", "parameters": {}, "port_directions": FF_PORTS, "connections": connections}


def lut(inputs, output):
    connections = {pin: [bit] for pin, bit in zip("ABCD", inputs)}
    connections["Z"] = [output]
    return {"type": "LUT4", "parameters": {}, "port_directions": LUT_PORTS, "connections": connections}


def base():
    """A shell that registers the engine's pass_done and count and drives its fill_start from a register.

    Nets: 2 proc_clk, 3 proc_rst, 4 cfg_rst, 10 and 11 engine state, 20 pass_done,
    21 and 22 count, 30 fill_start, 40 and 41 shell logic.
    """
    cells = {
        "u_clocks.u_pll": {"type": "EHXPLLL", "parameters": {}, "port_directions": {"CLKI": "input",
                           "CLKOP": "output"}, "connections": {"CLKI": [1], "CLKOP": [2]}},
        "u_resets.proc_q": flop(2, 5, 3),
        "u_resets.cfg_q": flop(2, 5, 4),
        "u_engine.state_q": flop(2, 10, 11, reset=3),
        "u_engine.next": lut([11, 30, 4], 10),
        "u_engine.done_q": flop(2, 11, 20, reset=3),
        "u_engine.count_q": flop(2, 11, 21),
        "u_engine.count_q_1": flop(2, 10, 22),
        "u_engine": {"type": "$scopeinfo", "parameters": {}, "connections": {}},
        "u_link.done_q": flop(2, 20, 40, reset=3),
        "u_link.count_q": flop(2, 21, 41),
        "u_link.count_q_1": flop(2, 22, 42),
        "u_link.start_q": flop(2, 43, 30, reset=3),
        "u_link.start": lut([40, 41, 42], 43),
    }
    names = {"clk_ref": [1], "proc_clk": [2], "proc_rst": [3], "cfg_rst": [4], "pass_done": [20],
             "count": [21, 22], "fill_start": [30], "u_engine.clk": [2], "u_engine.rst": [3],
             "u_engine.cfg_rst": [4], "u_engine.pass_done": [20], "u_engine.count": [21, 22],
             "u_engine.fill_start": [30], "u_engine.state": [11], "u_link.pass_done_q": [40]}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "ports": {"clk_ref": {"direction": "input", "bits": [1]}},
                                "cells": cells,
                                "netnames": {name: {"bits": bits} for name, bits in names.items()}}}}


def cells_of(document):
    return document["modules"]["top"]["cells"]


def netnames_of(document):
    return document["modules"]["top"]["netnames"]


def checked(tmp_path, document, *options):
    path = tmp_path / "linked.json"
    path.write_text(json.dumps(document))
    out = tmp_path / "boundary.txt"
    return run(str(path), "--out", str(out), *options), out


def test_registers_on_both_sides_pass(tmp_path):
    result, out = checked(tmp_path, base())
    assert result.returncode == 0, result.stdout + result.stderr
    lines = out.read_text().splitlines()
    assert "allowed  proc_rst: TRELLIS_FF u_resets.proc_q (Q), 2 engine and 2 shell sinks" in lines
    assert lines[-1] == ("PASS: 3 engine output nets into 3 shell flip-flops, 1 shell register nets into the engine, "
                         "shared nets proc_clk, proc_rst, cfg_rst (linked.json)")


def through_lut(cells, names):
    cells["u_engine.done_q"]["connections"]["Q"] = [50]
    cells["u_engine.done_gate"] = lut([50, 4], 20)


def into_enable(cells, names):
    cells["u_link.hold_q"] = flop(2, 41, 51, enable=20)


def into_enable_of_input_register(cells, names):
    cells["u_link.count_q"]["connections"]["CE"] = [20]


def into_lut(cells, names):
    cells["u_link.watch"] = lut([20, 41], 52)


def shell_lut_into_engine(cells, names):
    cells["u_link.start_q"]["connections"]["Q"] = [53]
    cells["u_link.start_gate"] = lut([53, 40], 30)


def shell_register_shared(cells, names):
    cells["u_link.start"]["connections"]["D"] = [30]


def constant_port(cells, names):
    names["count"]["bits"] = ["0", 22]
    names["u_engine.count"]["bits"] = ["0", 22]
    del cells["u_engine.count_q"]
    cells["u_link.count_q"]["connections"]["DI"] = ["0"]


PLANTED = [
    ("engine output through a LUT", through_lut,
     ["net pass_done: driven by LUT4 u_engine.done_gate (Z), not by an engine flip-flop"]),
    ("engine output into a clock enable", into_enable,
     ["net pass_done: engine output reaches TRELLIS_FF u_link.hold_q (CE), not the data input of a shell "
      "flip-flop"]),
    ("input register enabled by the engine", into_enable_of_input_register,
     ["net pass_done: engine output reaches TRELLIS_FF u_link.count_q (CE), not the data input of a shell "
      "flip-flop",
      "net count[0]: shell flip-flop u_link.count_q takes its CE from engine net pass_done"]),
    ("engine output into a shell LUT", into_lut,
     ["net pass_done: engine output reaches LUT4 u_link.watch (A), not the data input of a shell flip-flop"]),
    ("shell LUT into the engine", shell_lut_into_engine,
     ["net fill_start: driven into the engine by LUT4 u_link.start_gate (Z), not by a shell flip-flop"]),
    ("shell register also used in the shell", shell_register_shared,
     ["net fill_start: shell register into the engine also feeds LUT4 u_link.start (D)"]),
    ("constant engine port", constant_port, ["net count[0]: engine port tied to constant 0"]),
]


@pytest.mark.parametrize("kind, plant, messages", PLANTED, ids=[case[0] for case in PLANTED])
def test_planted_violation_fails(tmp_path, kind, plant, messages):
    document = base()
    plant(cells_of(document), netnames_of(document))
    result, out = checked(tmp_path, document)
    assert result.returncode == 1, result.stdout
    assert not out.exists(), "a failed check left its report file for make to take as done"
    lines = result.stdout.strip().splitlines()
    assert sorted(line for line in lines if line.startswith("FAIL  ")) == sorted(f"FAIL  {m}" for m in messages)
    assert lines[-1] == f"FAIL: {len(messages)} violations of the engine boundary in linked.json"


def test_allowed_net_driven_by_the_engine_fails(tmp_path):
    document = base()
    cells_of(document)["u_resets.cfg_q"]["connections"]["Q"] = [54]
    cells_of(document)["u_engine.cfg_q"] = flop(2, 54, 4)
    result, out = checked(tmp_path, document)
    assert result.returncode == 1
    assert "FAIL  allowed net cfg_rst: driven by TRELLIS_FF u_engine.cfg_q (Q), not by the shell" in result.stdout


def test_missing_allowed_net_fails(tmp_path):
    document = base()
    netnames_of(document)["proc_reset"] = netnames_of(document).pop("proc_rst")
    result, out = checked(tmp_path, document)
    assert result.returncode == 1
    assert "FAIL  allowed net proc_rst: not a one-bit net of the linked netlist" in result.stdout


def test_shared_net_outside_the_allowed_list_fails(tmp_path):
    result, out = checked(tmp_path, base(), "--allow", "proc_clk", "cfg_rst")
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    assert faults == ["FAIL  net proc_rst: shell register into the engine also feeds TRELLIS_FF u_link.done_q (LSR)",
                      "FAIL  net proc_rst: shell register into the engine also feeds TRELLIS_FF u_link.start_q (LSR)"]


def test_netlist_without_engine_is_an_error(tmp_path):
    document = base()
    cells = cells_of(document)
    for name in [name for name in cells if name.startswith("u_engine.")]:
        cells[name.replace("u_engine.", "u_other.")] = cells.pop(name)
    result, out = checked(tmp_path, document)
    assert result.returncode == 1
    assert "boundary_check: error: no cell of the engine instance u_engine" in result.stderr
    assert not out.exists()


def test_unreadable_netlist_is_an_error(tmp_path):
    result = run(str(tmp_path / "absent.json"))
    assert result.returncode == 1
    assert "boundary_check: error" in result.stderr


# ----------------------------------------------------------------------------
# Small Yosys runs through the flow's synthesis and link scripts
# ----------------------------------------------------------------------------

ENGINE_REGISTER = """    always_ff @(posedge clk)
        pass_done <= state == 2'd3;
"""
ENGINE_LUT = """    assign pass_done = state == 2'd3 && !fill_start;
"""
SHELL_REGISTER = "        if (pass_done_q)\n"
SHELL_ENABLE = "        if (pass_done)\n"


def linked(directory, engine_text, shell_text):
    """Linked netlist of the small shell and engine, through synth_shell, synth_engine and link."""
    sources = {}
    for name, text in (("engine.sv", engine_text), ("top.sv", shell_text)):
        sources[name] = directory / name
        sources[name].write_text(text)
    (directory / "engine.f").write_text(f"{sources['engine.sv']}\n")
    (directory / "shell.f").write_text(f"{sources['top.sv']}\n")
    steps = [
        f"tcl {ROOT}/flow/synth_shell.tcl {directory}/shell.f {directory}/engine.f {directory}/shell.json",
        f"tcl {ROOT}/flow/synth_engine.tcl 0 {directory}/engine.f {directory}/engine.json",
        f"tcl {ROOT}/flow/link.tcl {directory}/shell.json {directory}/engine.json {directory}/linked.json",
    ]
    for step in steps:
        result = subprocess.run(["yosys", "-q", "-p", step], capture_output=True, text=True, cwd=directory)
        assert result.returncode == 0, result.stdout + result.stderr
    return directory / "linked.json"


@pytest.fixture(scope="module")
def sources():
    with open(os.path.join(CASES, "engine.sv")) as handle:
        engine = handle.read()
    with open(os.path.join(CASES, "top.sv")) as handle:
        shell = handle.read()
    assert ENGINE_REGISTER in engine and SHELL_REGISTER in shell
    return engine, shell


def test_flow_netlist_with_registers_passes(tmp_path, sources):
    engine, shell = sources
    result = run(str(linked(tmp_path, engine, shell)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().splitlines()[-1].startswith(
        "PASS: 3 engine output nets into 3 shell flip-flops, 1 shell register nets into the engine")


def test_flow_netlist_with_engine_output_through_lut_fails(tmp_path, sources):
    engine, shell = sources
    result = run(str(linked(tmp_path, engine.replace(ENGINE_REGISTER, ENGINE_LUT), shell)))
    assert result.returncode == 1
    assert "FAIL  net pass_done: driven by LUT4 u_engine." in result.stdout
    assert "not by an engine flip-flop" in result.stdout


def test_flow_netlist_with_engine_output_into_enable_fails(tmp_path, sources):
    engine, shell = sources
    result = run(str(linked(tmp_path, engine, shell.replace(SHELL_REGISTER, SHELL_ENABLE))))
    assert result.returncode == 1
    assert "FAIL  net pass_done: engine output reaches TRELLIS_FF seen_TRELLIS_FF_Q" in result.stdout
    assert "(CE), not the data input of a shell flip-flop" in result.stdout


# ----------------------------------------------------------------------------
# Locked pack and shell comparison of the small design
# ----------------------------------------------------------------------------

FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
LOCKED_PACK = os.path.join(ROOT, "flow", "locked_pack.py")
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA381"]


def nextpnr(*arguments, lock=None):
    environment = dict(os.environ, SHELL_LOCK=lock or "")
    result = subprocess.run([*DEVICE, *arguments], capture_output=True, text=True, env=environment)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


def locked(netlist, lock, out):
    """The small design packed with its shell bound to the lock, as make ci-pack packs the variants."""
    output = nextpnr("--json", str(netlist), "--run", FLOORPLAN, "--run", LOCKED_PACK, "--run", FLOORPLAN,
                     "--run", LOCKED_PACK, "--write", str(out), lock=str(lock))
    assert "shell cells bound from" in output
    return out


def compare(*arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "shell_compare.py"), *arguments],
                          capture_output=True, text=True)


@pytest.fixture(scope="module")
def small_lock(tmp_path_factory, sources):
    """Linked small design with the register engine, and a lock from its placement."""
    directory = tmp_path_factory.mktemp("lock")
    engine, shell = sources
    netlist = linked(directory, engine, shell)
    nextpnr("--json", str(netlist), "--pre-pack", FLOORPLAN, "--no-route", "--write", str(directory / "placed.json"))
    lock = directory / "lock.txt"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "shell_lock.py"), "--placed",
                             str(directory / "placed.json"), "--source", "test", "--commit", "0000000",
                             "--out", str(lock)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return netlist, lock


def test_locked_pack_holds_the_lock_and_any_registered_engine(tmp_path, sources, small_lock):
    netlist, lock = small_lock
    engine, shell = sources
    counted = engine.replace("count <= state;", "count <= ~state;")
    assert counted != engine
    other = linked(tmp_path, counted, shell)
    first = locked(netlist, lock, tmp_path / "first.json")
    second = locked(other, lock, tmp_path / "second.json")
    result = compare("--lock", str(lock), str(first), str(second), "--labels", "lock", "register", "inverted")
    assert result.returncode == 0, result.stdout
    assert "shell cells equal in name, type, parameters and location (lock against register, inverted)" in \
        result.stdout


def test_locked_pack_comparison_fails_on_engine_output_through_lut(tmp_path, sources, small_lock):
    netlist, lock = small_lock
    engine, shell = sources
    other = linked(tmp_path, engine.replace(ENGINE_REGISTER, ENGINE_LUT), shell)
    first = locked(netlist, lock, tmp_path / "first.json")
    second = locked(other, lock, tmp_path / "second.json")
    out = tmp_path / "compare.txt"
    result = compare(str(first), str(second), "--labels", "register", "lut", "--out", str(out))
    assert result.returncode == 1, result.stdout
    assert not out.exists()
    # The packer pairs the engine's LUT with the shell's input register,
    # which then takes its data on DI instead of M
    faults = [line.split() for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    assert faults == [["FAIL", "pass_done_q_TRELLIS_FF_Q:", "parameter", "SD", "0", "against", "1"]]
