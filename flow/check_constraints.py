#!/usr/bin/env python3
# ============================================================================
# check_constraints.py
# Pin, I/O standard and clock constraint check
# ============================================================================

"""Checks pins, I/O standards and clock constraints of a linked design."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

TOP = "rdp_top"
TOLERANCE = 1e-3

# Clocks that enter on ports, and the link receiver's divided clock
PORT_CLOCKS = {"clk_ref": 25.0, "link_clk": 240.0, "eth_rxc": 125.0}
SCLK_NET = "link_sclk"
SCLK_MHZ = 120.0

# PLL output frequencies of the clock table that must all be present
PLL_TARGETS = {"proc": 112.5, "eth_tx": 125.0, "ctrl": 50.0}


class CheckError(Exception):
    pass


class Result:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.passes = 0

    def ok(self, text):
        self.lines.append(f"PASS  {text}")
        self.passes += 1

    def fail(self, text):
        self.lines.append(f"FAIL  {text}")
        self.failures += 1

    def note(self, text):
        self.lines.append(f"NOTE  {text}")

    def expect(self, condition, passed, failed):
        if condition:
            self.ok(passed)
        else:
            self.fail(failed)


# ---------------------------------------------------------------------------
# Input readers
# ---------------------------------------------------------------------------

def read_lpf(paths):
    """LOCATE, IOBUF and FREQUENCY statements, parsed the way nextpnr does."""
    locate, iobuf, frequency = {}, {}, {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read LPF {path}: {error}")
        buffer = ""
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#")[0].split("//")[0]
            buffer += " " + line
            while ";" in buffer:
                statement, buffer = buffer.split(";", 1)
                words = statement.split()
                if not words:
                    continue
                where = f"{path}:{number}"
                verb = words[0]
                if verb == "LOCATE":
                    if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                        raise CheckError(f"{where}: malformed LOCATE: {statement.strip()}")
                    port, ball = words[2].strip('"'), words[4].strip('"')
                    if port in locate:
                        raise CheckError(f"{where}: second LOCATE for {port}")
                    locate[port] = ball
                elif verb == "IOBUF":
                    if len(words) < 4 or words[1] != "PORT":
                        raise CheckError(f"{where}: malformed IOBUF: {statement.strip()}")
                    settings = iobuf.setdefault(words[2].strip('"'), {})
                    for setting in words[3:]:
                        if "=" not in setting:
                            raise CheckError(f"{where}: malformed IOBUF setting {setting}")
                        key, value = setting.split("=", 1)
                        settings[key] = value
                elif verb == "FREQUENCY":
                    if len(words) != 5 or words[1] not in ("PORT", "NET"):
                        raise CheckError(f"{where}: malformed FREQUENCY: {statement.strip()}")
                    scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
                    if scale is None:
                        raise CheckError(f"{where}: unknown frequency unit {words[4]}")
                    frequency[words[2].strip('"')] = (words[1], float(words[3]) * scale)
                elif verb in ("SYSCONFIG", "BLOCK"):
                    pass
                else:
                    raise CheckError(f"{where}: statement that nextpnr ignores: {statement.strip()}")
        if buffer.strip():
            raise CheckError(f"{path}: statement without a closing semicolon")
    return locate, iobuf, frequency


def bit_names(name, entry):
    bits = entry["bits"]
    offset = entry.get("offset", 0)
    if len(bits) == 1:
        return [(name, bits[0])]
    indices = range(len(bits))
    if entry.get("upto"):
        return [(f"{name}[{offset + len(bits) - 1 - i}]", bits[i]) for i in indices]
    return [(f"{name}[{offset + i}]", bits[i]) for i in indices]


def read_netlist(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
        module = netlist["modules"][TOP]
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    except KeyError:
        raise CheckError(f"netlist {path} has no module {TOP}")
    ports = {}
    for name, entry in module.get("ports", {}).items():
        for bit_name, bit in bit_names(name, entry):
            ports[bit_name] = (entry["direction"], bit)
    aliases = {}
    for name, entry in module.get("netnames", {}).items():
        for bit_name, bit in bit_names(name, entry):
            aliases.setdefault(bit, set()).add(bit_name)
    return module, ports, aliases


LOG_PATTERNS = {
    "constrained": re.compile(r"constraining clock net '(.+)' to ([\d.]+) MHz"),
    "derived":     re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)"),
    "missing":     re.compile(r"net '(.+)' does not exist in design, ignoring clock constraint"),
    "override":    re.compile(r"Overriding derived constraint"),
    "fmax":        re.compile(r"Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)"),
    "error":       re.compile(r"^ERROR: (.*)"),
    "finished":    re.compile(r"Program finished normally"),
}


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read nextpnr log {path}: {error}")
    found = {key: [] for key in LOG_PATTERNS}
    for line in lines:
        for key, pattern in LOG_PATTERNS.items():
            match = pattern.search(line)
            if match:
                found[key].append(match.groups())
    return found


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read nextpnr report {path}: {error}")
    if "fmax" not in report:
        raise CheckError(f"nextpnr report {path} has no fmax section")
    return report


def base_name(clock):
    """Net name behind a nextpnr clock name (global buffer and I/O suffixes removed)."""
    name = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock
    for suffix in ("$TRELLIS_IO_IN",):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def close(value, target):
    return abs(value - target) <= TOLERANCE * target


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str) and value and set(value) <= {"0", "1"} and len(value) >= 8:
        return int(value, 2)
    return value


# ---------------------------------------------------------------------------
# Pins and I/O standards
# ---------------------------------------------------------------------------

def check_pins(result, module, ports, locate, iobuf, package):
    table = {port.name: port for port in pinplan.PORTS}

    for name in sorted(set(ports) - set(table)):
        result.fail(f"port {name} is not in the pin table")
    for name in sorted(set(table) - set(ports)):
        result.fail(f"pin table port {name} is missing from the netlist")
    for name in sorted((set(locate) | set(iobuf)) - set(ports)):
        result.fail(f"LPF names {name}, which is not a top-level port (nextpnr would ignore it)")

    direction_names = {"input": ("in",), "output": ("out", "tristate"), "inout": ("inout",)}
    buffered = {cell["connections"]["Y"][0] for cell in module["cells"].values()
                if cell["type"] == "$_TBUF_" and cell["connections"].get("Y")}
    balls = {}
    for name in sorted(ports):
        direction, _ = ports[name]
        port = table.get(name)
        if name not in locate:
            result.fail(f"{name}: no LOCATE")
            continue
        settings = iobuf.get(name, {})
        if "IO_TYPE" not in settings:
            result.fail(f"{name}: no IO_TYPE")
        if port is None:
            continue
        ball = locate[name]
        if port.direction not in direction_names.get(direction, ()):
            result.fail(f"{name}: direction {direction} in the netlist, {port.direction} in the pin table")
        if port.direction == "tristate" and ports[name][1] not in buffered:
            result.fail(f"{name}: tristate port without a tristate buffer in the netlist")
        if port.direction == "out" and ports[name][1] in buffered:
            result.fail(f"{name}: tristate buffer on a port that the pin table makes a plain output")
        if settings.get("IO_TYPE", port.standard) != port.standard:
            result.fail(f"{name}: IO_TYPE={settings['IO_TYPE']}, the pin table requires {port.standard}")
        pad = package.pads.get(ball)
        if pad is None:
            result.fail(f"{name}: ball {ball} is not bonded in {pinplan.PACKAGE}")
            continue
        if not pinplan.ball_meets(port, pad, package):
            result.fail(f"{name}: ball {ball} (bank {pad.bank}, {pad.function or 'no function'}) "
                        f"breaks the rule: {pinplan.requirement(port)}")
            continue
        vccio = pinplan.BANK_VCCIO.get(pad.bank)
        if pinplan.STANDARD_VCCIO[port.standard] != vccio:
            result.fail(f"{name}: {port.standard} in bank {pad.bank} at VCCIO {vccio} V")
            continue
        used = [ball]
        if port.standard == "LVDS":
            used.append(package.partner(pad).ball)
        for item in used:
            if item in balls:
                result.fail(f"{name}: ball {item} is also used by {balls[item]}")
            balls[item] = name
        result.ok(f"{name}: {ball} bank {pad.bank} {port.standard}")


def read_packed(path):
    """I/O cells of a netlist written by nextpnr after packing, by port name, and every cell."""
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read packed netlist {path}: {error}")
    if len(modules) != 1:
        raise CheckError(f"packed netlist {path} holds {len(modules)} modules, one expected")
    logic = next(iter(modules.values())).get("cells", {})
    cells = {}
    for name, cell in logic.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        if not name.endswith("$tr_io"):
            raise CheckError(f"packed netlist {path}: I/O cell {name} does not name its port")
        cells[name[:-len("$tr_io")]] = cell
    return cells, logic


# I/O cell direction that each pin table direction packs to
PACKED_DIRECTION = {"in": ("INPUT",), "out": ("OUTPUT",), "tristate": ("OUTPUT", "BIDIR"), "inout": ("BIDIR",)}


def registered(bit, drivers, cells):
    """True when a net comes from a flip-flop, directly or through a one-input LUT."""
    name, pin = drivers.get(bit, (None, None))
    cell = cells.get(name, {})
    if cell.get("type") == "TRELLIS_FF":
        return pin == "Q"
    if cell.get("type") != "TRELLIS_COMB" or pin != "F":
        return False
    inputs = [cell["connections"].get(letter, []) for letter in "ABCD"]
    inputs = [bits[0] for bits in inputs if bits]
    if len(inputs) != 1:
        return False
    name, pin = drivers.get(inputs[0], (None, None))
    return cells.get(name, {}).get("type") == "TRELLIS_FF" and pin == "Q"


def check_enable(result, port, cell, drivers, logic):
    """Direction of the I/O cell and, for a tristate output, its registered enable."""
    direction = cell.get("parameters", {}).get("DIR")
    enable = cell.get("connections", {}).get("T", [])
    driven = port.direction in ("tristate", "inout")
    if direction not in PACKED_DIRECTION[port.direction]:
        result.fail(f"{port.name}: packed with DIR={direction}, expected "
                    f"{' or '.join(PACKED_DIRECTION[port.direction])} for direction {port.direction}")
    elif driven and not enable:
        result.fail(f"{port.name}: {port.direction} port packed without an output enable on T")
    elif driven and not registered(enable[0], drivers, logic):
        result.fail(f"{port.name}: output enable T is not driven by a flip-flop")
    elif port.direction in ("in", "out") and enable:
        result.fail(f"{port.name}: output enable T connected on a plain {port.direction} port")
    else:
        result.ok(f"{port.name}: packed with DIR={direction}" + (", T from a flip-flop" if driven else ""))


def check_packed(result, ports, locate, iobuf, package, packed):
    cells, logic = packed
    drivers = {}
    for cell_name, cell in logic.items():
        for pin, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(pin) == "output" and bits:
                drivers[bits[0]] = (cell_name, pin)
    table = {port.name: port for port in pinplan.PORTS}
    for name in sorted(set(cells) - set(ports)):
        result.fail(f"packed I/O cell {name} has no top-level port")
    for name in sorted(ports):
        cell = cells.get(name)
        if cell is None:
            result.fail(f"{name}: no I/O cell after packing")
            continue
        if name in table:
            check_enable(result, table[name], cell, drivers, logic)
        attributes = cell.get("attributes", {})
        pad = package.pads.get(locate.get(name))
        if pad is None:
            continue
        site = f"X{pad.col}/Y{pad.row}/PIO{pad.pio}"
        standard = iobuf.get(name, {}).get("IO_TYPE")
        if attributes.get("BEL") != site:
            result.fail(f"{name}: packed at {attributes.get('BEL')}, ball {pad.ball} is {site}")
        elif attributes.get("IO_TYPE") != standard:
            result.fail(f"{name}: packed as {attributes.get('IO_TYPE')}, LPF asks for {standard}")
        else:
            result.ok(f"{name}: packed at {site} as {standard}")


# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

def expected_clocks(result, module, ports, aliases, frequency):
    """Required clocks as (label, alias set, target MHz)."""
    clocks = []
    for name, target in PORT_CLOCKS.items():
        kind, value = frequency.get(name, (None, None))
        if kind != "PORT" or value is None or not close(value, target):
            result.fail(f"{name}: LPF needs FREQUENCY PORT \"{name}\" {target:g} MHz, found "
                        f"{'none' if value is None else f'{kind} {value:g} MHz'}")
        if name in ports:
            clocks.append((name, aliases.get(ports[name][1], {name}), target))
        else:
            result.fail(f"clock port {name} is missing from the netlist")

    # The link receiver's CLKDIVF output must carry the agreed name, at top
    # level or inside the receiver's hierarchy.
    dividers = [(name, cell) for name, cell in sorted(module["cells"].items()) if cell["type"] == "CLKDIVF"]
    named = []
    for name, cell in dividers:
        bit = cell["connections"].get("CDIVX", [None])[0]
        names = aliases.get(bit, set())
        if any(alias == SCLK_NET or alias.endswith("." + SCLK_NET) for alias in names):
            named.append((name, cell, names))
    if len(named) != 1:
        result.fail(f"net {SCLK_NET} (CLKDIVF output of the link receiver) is missing from the netlist"
                    if not named else f"{len(named)} CLKDIVF outputs are named {SCLK_NET}")
    else:
        name, cell, names = named[0]
        divide = parameter(cell, "DIV", "2.0")
        if divide != "2.0":
            result.fail(f"CLKDIVF {name} divides by {divide}, the link clock needs 2.0")
        clocks.append((SCLK_NET, names, SCLK_MHZ))

    port_mhz = {ports[name][1]: value for name, (kind, value) in frequency.items()
                if kind == "PORT" and name in ports}
    pll_outputs = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] != "EHXPLLL":
            continue
        connections = cell["connections"]
        clki = connections.get("CLKI", [None])[0]
        if clki not in port_mhz:
            result.fail(f"PLL {cell_name}: CLKI is not driven by a port with a FREQUENCY constraint")
            continue
        path = parameter(cell, "FEEDBK_PATH", "CLKOP")
        feedback_output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                           "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3",
                           "INT_OS3": "CLKOS3"}.get(path)
        if feedback_output is None:
            result.fail(f"PLL {cell_name}: feedback path {path} is not supported by the check")
            continue
        vco = (port_mhz[clki] / parameter(cell, "CLKI_DIV", 1) * parameter(cell, "CLKFB_DIV", 1)
               * parameter(cell, f"{feedback_output}_DIV", 8))
        if not 400.0 <= vco <= 800.0:
            result.fail(f"PLL {cell_name}: VCO {vco:g} MHz is outside 400 to 800 MHz")
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = connections.get(output, [])
            if not bits or not isinstance(bits[0], int):
                continue
            users = [(other, pin) for other, other_cell in module["cells"].items()
                     for pin, pin_bits in other_cell["connections"].items()
                     if bits[0] in pin_bits and other_cell.get("port_directions", {}).get(pin) == "input"
                     and (other, pin) != (cell_name, "CLKFB")]
            if not users:
                continue
            target = vco / parameter(cell, f"{output}_DIV", 8)
            pll_outputs.append(target)
            clocks.append((f"{cell_name}.{output}", aliases.get(bits[0], {f"{cell_name}.{output}"}), target))

    for label, target in PLL_TARGETS.items():
        result.expect(any(close(value, target) for value in pll_outputs),
                      f"PLL output for {label} at {target:g} MHz",
                      f"no PLL output at {target:g} MHz for the {label} domain")
    return clocks


def check_clocks(result, clocks, report, log, timing_verdict):
    fmax = {base_name(name): (name, entry) for name, entry in report["fmax"].items()}
    logged = {}
    for net, value in log["constrained"]:
        logged[net] = float(value)
    for value, net in log["derived"]:
        logged[net] = float(value)

    for (net,) in log["missing"]:
        result.fail(f"nextpnr ignored the clock constraint on net {net}, which does not exist")
    if log["override"]:
        result.fail("nextpnr overrode a derived clock constraint with a different LPF value")
    for (message,) in log["error"]:
        result.fail(f"nextpnr error: {message}")
    result.expect(bool(log["finished"]), "nextpnr finished normally", "nextpnr log does not end normally")

    matched = set()
    for label, names, target in clocks:
        in_report = [name for name in names if name in fmax]
        in_log = [name for name in names if name in logged]
        if in_report:
            clock, entry = fmax[in_report[0]]
            matched.add(in_report[0])
            if not close(entry["constraint"], target):
                result.fail(f"clock {label}: constrained to {entry['constraint']:.3f} MHz in the report, "
                            f"{target:g} MHz required")
            else:
                result.ok(f"clock {label}: {target:g} MHz constraint on '{clock}'")
        elif in_log and close(logged[in_log[0]], target):
            result.ok(f"clock {label}: {target:g} MHz constraint on '{in_log[0]}' (nextpnr log)")
        elif in_log:
            result.fail(f"clock {label}: constrained to {logged[in_log[0]]:g} MHz, {target:g} MHz required")
        else:
            result.fail(f"clock {label}: no {target:g} MHz constraint in the nextpnr report or log")

    for name, (clock, entry) in sorted(fmax.items()):
        if name not in matched:
            result.fail(f"clock '{clock}' at {entry['constraint']:.3f} MHz is not a clock of the design's table")

    if not timing_verdict:
        if fmax:
            result.fail("timing figures in a packed-only report")
        result.note("timing verdict skipped (packed only, not placed or routed)")
        return
    for name, (clock, entry) in sorted(fmax.items()):
        result.expect(entry["achieved"] >= entry["constraint"],
                      f"clock '{clock}': {entry['achieved']:.2f} MHz achieved, {entry['constraint']:.2f} MHz target",
                      f"clock '{clock}': {entry['achieved']:.2f} MHz achieved, below {entry['constraint']:.2f} MHz")
    # nextpnr prints an estimate after placement and the final figures after
    # routing; only the last line of each clock counts
    final = {}
    for clock, achieved, verdict, target in log["fmax"]:
        final[clock] = (achieved, verdict, target)
    for clock, (achieved, verdict, target) in sorted(final.items()):
        if verdict == "FAIL":
            result.fail(f"nextpnr log: clock '{clock}' fails at {target} MHz ({achieved} MHz)")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="linked netlist (JSON)")
    parser.add_argument("--lpf", action="append", required=True)
    parser.add_argument("--iodb", default=pinplan.DEFAULT_IODB)
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--packed", help="netlist written by nextpnr --pack-only; checks the packed "
                        "I/O cells and that clocks are constrained, with no timing verdict")
    parser.add_argument("--out", help="write the result here when every check passes")
    args = parser.parse_args(argv)

    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    result = Result()
    try:
        if bool(args.report) != bool(args.log):
            raise CheckError("--report and --log are given together")
        if args.packed and not args.report:
            raise CheckError("--packed needs the report and log of the same nextpnr run")
        package = pinplan.load_package(args.iodb)
        module, ports, aliases = read_netlist(args.netlist)
        locate, iobuf, frequency = read_lpf(args.lpf)
        check_pins(result, module, ports, locate, iobuf, package)
        clocks = expected_clocks(result, module, ports, aliases, frequency)
        if args.packed:
            check_packed(result, ports, locate, iobuf, package, read_packed(args.packed))
        if args.report:
            check_clocks(result, clocks, read_report(args.report), read_log(args.log), not args.packed)
        else:
            result.note("no nextpnr report given, clock results not checked")
    except (CheckError, pinplan.PlanError) as error:
        result.fail(str(error))
    if result.passes == 0:
        result.fail("no check was made")

    verdict = "FAIL" if result.failures else "PASS"
    text = "\n".join(result.lines + [f"{verdict}: {result.passes} checks passed, {result.failures} failure(s)"])
    text += "\n"
    sys.stdout.write(text)
    if args.out and not result.failures:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
