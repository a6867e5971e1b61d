#!/usr/bin/env python3
# ============================================================================
# hold_delay.py
# Hold delay cells on the engine's direct register-to-register connections
# ============================================================================

"""Puts one LUT4 delay cell on every direct register-to-register net of the engine netlist.

A net whose source is an engine flip-flop's Q bit, a registered multiplier
output, or an engine input port bit (the shell drives every engine input from
a register), and whose sinks
include a synchronous input of another clocked cell with no logic between
misses hold under the tile model of clock skew whenever the two cells sit in
different tiles. Such a net gets one LUT4 (Z = A, B, C and D tied to 0,
attribute keep), and the sinks of these kinds move behind it:

* a flip-flop data input (DI, or M if synthesis used it) on the source
  flip-flop's clock, or any engine flip-flop data input for an input port;
* a DP16KD address, data, chip select, clock enable or write enable input on
  the source's clock;
* a TRELLIS_DPR16X4 write address, write data or write enable on the
  source's clock.

Every other sink stays on the original net: LUT and carry inputs,
multipliers, the clock enable and set/reset of flip-flops, and engine output
port bits, which the boundary rule wants driven by their register directly.
A sink on another clock than the source is left alone. The netlist is the
Yosys JSON that flow/synth_engine.tcl writes, which holds no port directions
once the cell library's blackboxes are deleted, so the directions of the
cell types are listed here; a cell of any other type on such a net stops the
step, and so do a constant or undriven source and a net with two drivers.
Nothing is written on a failure.
"""

import argparse
import collections
import json
import os
import re
import sys
import tempfile

ENGINE = "rdp_engine"
SUFFIX = "_hold_delay"
DELAY_TYPE = "LUT4"
# Z = A whatever B, C and D are; they are tied to 0 as well
DELAY_INIT = "1010101010101010"
KEEP = "00000000000000000000000000000001"


class DelayError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell types: port directions, clocks and the pins that take a delay cell
# ----------------------------------------------------------------------------

def pattern(*names):
    return re.compile("^(?:" + "|".join(names) + ")$")


# type: (output ports, input ports), each a pattern of port names
PORTS = {
    "TRELLIS_FF": (pattern("Q"), pattern("CLK", "LSR", "CE", "DI", "M")),
    "LUT4": (pattern("Z"), pattern("A", "B", "C", "D")),
    "CCU2C": (pattern("S0", "S1", "COUT"), pattern("[ABCD][01]", "CIN")),
    "DP16KD": (pattern(r"DO[AB]\d+"),
               pattern(r"AD[AB]\d+", r"DI[AB]\d+", r"CS[AB]\d", "CE[AB]", "OCE[AB]", "CLK[AB]", "WE[AB]",
                       "RST[AB]")),
    "TRELLIS_DPR16X4": (pattern("DO"), pattern("DI", "WAD", "RAD", "WCK", "WRE")),
    "MULT18X18D": (pattern(r"P\d+", r"SRO[AB]\d+", r"RO[ABC]\d+", "SIGNEDP"),
                   pattern(r"[ABC]\d+", r"SRI[AB]\d+", r"CE\d", r"CLK\d", r"RST\d", "SIGNED[AB]",
                           "SOURCE[AB]")),
}

# Clock pins of every type, so that an input port used as a clock is no data source
CLOCK_PINS = {"TRELLIS_FF": pattern("CLK"), "DP16KD": pattern("CLK[AB]"), "TRELLIS_DPR16X4": pattern("WCK"),
              "MULT18X18D": pattern(r"CLK\d")}

FF_DATA = pattern("DI", "M")
EBR_INPUTS = pattern(r"AD([AB])\d+", r"DI([AB])\d+", r"CS([AB])\d", "CE([AB])", "WE([AB])")
LUTRAM_INPUTS = pattern("WAD", "DI", "WRE")


def number(value):
    """A Yosys JSON parameter as an integer: a binary string or a number."""
    if isinstance(value, int):
        return value
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


def clock_of(cell, pin, mux, default_mux):
    """(clock bit, inverted) of a clock pin, given its multiplexer parameter."""
    bits = cell["connections"].get(pin, [])
    bit = bits[0] if len(bits) == 1 else None
    return bit, cell.get("parameters", {}).get(mux, default_mux) == "INV"


def sink_clock(cell, port):
    """Clock of a sink pin of the delayed kinds, or None if the pin is of no such kind."""
    kind = cell["type"]
    if kind == "TRELLIS_FF" and FF_DATA.match(port):
        return clock_of(cell, "CLK", "CLKMUX", "CLK")
    if kind == "DP16KD":
        match = EBR_INPUTS.match(port)
        if not match:
            return None
        side = next(group for group in match.groups() if group)
        # At 36 bits port A writes DIA and DIB, and port B reads
        if port.startswith("DIB") and number(cell.get("parameters", {}).get("DATA_WIDTH_A", 18)) == 36:
            side = "A"
        return clock_of(cell, "CLK" + side, "CLK" + side + "MUX", "CLK" + side)
    if kind == "TRELLIS_DPR16X4" and LUTRAM_INPUTS.match(port):
        return clock_of(cell, "WCK", "WCKMUX", "WCK")
    return None


def direction(cell, port):
    outputs, inputs = PORTS[cell["type"]]
    if outputs.match(port):
        return "output"
    if inputs.match(port):
        return "input"
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def engine_module(netlist, top):
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or len(modules) != 1:
        count = len(modules) if isinstance(modules, dict) else 0
        raise DelayError(f"expected one module {top}, found {count}: {', '.join(sorted(modules or {})) or 'none'}")
    name, module = next(iter(modules.items()))
    if name != top:
        raise DelayError(f"expected one module {top}, found {name}")
    for key in ("ports", "cells"):
        if not isinstance(module.get(key), dict):
            raise DelayError(f"module {name} has no {key}")
    return module


class Nets:
    """Driver and sinks of every net bit; cells of unknown type are kept apart."""

    def __init__(self, module):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.unknown = collections.defaultdict(list)
        self.inputs = {}
        self.clocks = set()
        for port, info in module["ports"].items():
            if info.get("direction") == "input":
                for index, bit in enumerate(info.get("bits", [])):
                    if isinstance(bit, int):
                        self.claim(bit, ("port", port, index))
                        self.inputs[bit] = f"{port}[{index}]" if len(info["bits"]) > 1 else port
        for name, cell in module["cells"].items():
            kind = cell.get("type")
            for port, bits in cell.get("connections", {}).items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if kind not in PORTS:
                        self.unknown[bit].append((name, kind, port))
                        continue
                    way = direction(cell, port)
                    if way is None:
                        raise DelayError(f"cell {name} ({kind}) has port {port}, which is no {kind} port")
                    if way == "output":
                        self.claim(bit, ("cell", name, port))
                    else:
                        self.sinks[bit].append((name, port, index))
                        if kind in CLOCK_PINS and CLOCK_PINS[kind].match(port):
                            self.clocks.add(bit)

    def claim(self, bit, source):
        if bit in self.driver:
            raise DelayError(f"net bit {bit} has two drivers, {describe(self.driver[bit])} and {describe(source)}")
        self.driver[bit] = source


def describe(source):
    if source[0] == "port":
        return f"input port {source[1]}[{source[2]}]"
    return f"{source[1]} ({source[2]})"


def insert(module, top=ENGINE):
    """Adds the delay cells to the module in place and returns the counts for the report."""
    cells = module["cells"]
    nets = Nets(module)
    netnames = module.setdefault("netnames", {})

    # Every flip-flop's Q must be a net of its own
    sources = []
    for name, cell in sorted(cells.items()):
        if cell.get("type") != "TRELLIS_FF":
            continue
        q = cell.get("connections", {}).get("Q", [])
        if len(q) != 1 or not isinstance(q[0], int):
            raise DelayError(f"flip-flop {name} has Q {q}, not one net bit")
        clock = clock_of(cell, "CLK", "CLKMUX", "CLK")
        if not isinstance(clock[0], int):
            raise DelayError(f"flip-flop {name} has clock {cell['connections'].get('CLK')}, "
                             f"a constant or undriven clock")
        sources.append((q[0], name, clock))
    for bit, label in sorted(nets.inputs.items(), key=lambda item: item[1]):
        if bit not in nets.clocks:
            sources.append((bit, label, None))

    # A multiplier's output register launches 0.483 ns after its clock, as
    # little as a flip-flop's 0.329 ns plus a hop, so it counts as a register
    for name, cell in sorted(cells.items()):
        if cell.get("type") != "MULT18X18D":
            continue
        clock_pin = cell.get("parameters", {}).get("REG_OUTPUT_CLK", "NONE")
        if clock_pin == "NONE":
            continue
        clock = clock_of(cell, clock_pin, clock_pin + "MUX", clock_pin)
        for port, bits in sorted(cell.get("connections", {}).items()):
            if re.fullmatch(r"P\d+", port) and len(bits) == 1 and isinstance(bits[0], int):
                sources.append((bits[0], f"{name}_{port}", clock))
    source_bits = {bit for bit, _, _ in sources}

    # A sink of the delayed kinds on a net without a driver is not understood
    for bit, sinks in sorted(nets.sinks.items()):
        if bit in nets.driver or bit in nets.unknown:
            continue
        for name, port, _ in sinks:
            if sink_clock(cells[name], port) is not None:
                raise DelayError(f"{cells[name]['type']} {name} ({port}) is on net bit {bit}, which nothing drives")

    bits = [bit for net in netnames.values() for bit in net.get("bits", []) if isinstance(bit, int)]
    bits += [bit for cell in cells.values() for pins in cell.get("connections", {}).values()
             for bit in pins if isinstance(bit, int)]
    bits += [bit for port in module["ports"].values() for bit in port.get("bits", []) if isinstance(bit, int)]
    next_bit = max(bits, default=1) + 1

    counts = collections.Counter()
    for bit, label, clock in sources:
        if bit in nets.unknown:
            name, kind, port = nets.unknown[bit][0]
            raise DelayError(f"cell {name} of unknown type {kind} ({port}) is on the net of {label}")
        moved = []
        for name, port, index in nets.sinks.get(bit, []):
            sink = sink_clock(cells[name], port)
            if sink is None:
                counts["sinks left: other pins"] += 1
                continue
            if clock is not None and sink != clock:
                counts["sinks left: another clock"] += 1
                continue
            moved.append((name, port, index))
        if not moved:
            continue
        # Yosys keeps cells and wires in one name space
        delay, net = f"{label}{SUFFIX}", f"{label}{SUFFIX}_Z"
        for taken in (delay, net):
            if taken in cells or taken in netnames:
                raise DelayError(f"name {taken} of a delay cell or its net is taken")
        new = next_bit
        next_bit += 1
        for name, port, index in moved:
            cells[name]["connections"][port][index] = new
            counts[f"moved {cells[name]['type']} {port.rstrip('0123456789')}"] += 1
        cells[delay] = {
            "hide_name": 0,
            "type": DELAY_TYPE,
            "parameters": {"INIT": DELAY_INIT},
            "attributes": {"keep": KEEP, "hold_delay": label},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [new]},
        }
        netnames[net] = {"hide_name": 0, "bits": [new], "attributes": {"hold_delay": label}}
        counts["delay cells"] += 1
        if clock is None:
            counts["delay cells on input ports"] += 1
        elif cells.get(label, {}).get("type") == "TRELLIS_FF":
            counts["delay cells on flip-flops"] += 1
        else:
            counts["delay cells on multiplier outputs"] += 1
    counts["sources"] = len(source_bits)
    return counts


def report_lines(path, counts):
    lines = [f"Hold delay cells of {os.path.basename(path)}", ""]
    for key in sorted(counts):
        if key.startswith("moved "):
            lines.append(f"  {key[6:] + ' inputs moved behind a delay cell':<52} {counts[key]:>7}")
    lines += [f"  {'sinks left on the source net, other pins':<52} {counts['sinks left: other pins']:>7}",
              f"  {'sinks left on the source net, another clock':<52} {counts['sinks left: another clock']:>7}",
              f"  {'sources (flip-flop, input port and multiplier bits)':<52} {counts['sources']:>7}",
              "",
              f"PASS: {counts['delay cells']} delay cells ({DELAY_TYPE}, {counts['delay cells on flip-flops']} on "
              f"flip-flops, {counts['delay cells on input ports']} on input ports, "
              f"{counts['delay cells on multiplier outputs']} on multiplier outputs)"]
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="engine netlist, Yosys JSON of flow/synth_engine.tcl")
    parser.add_argument("--out", required=True, help="netlist with the delay cells, written only on success")
    parser.add_argument("--report", help="report of the counts, written only on success")
    parser.add_argument("--top", default=ENGINE, help="engine module name")
    args = parser.parse_args(argv)

    for path in (args.out, args.report):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        module = engine_module(netlist, args.top)
        counts = insert(module, args.top)
        text = "\n".join(report_lines(args.out, counts)) + "\n"
        outputs = [(args.out, json.dumps(netlist, indent=1) + "\n")]
        if args.report:
            outputs.append((args.report, text))
        temporary = []
        try:
            for path, content in outputs:
                handle = tempfile.NamedTemporaryFile("w", dir=os.path.dirname(os.path.abspath(path)),
                                                     prefix=os.path.basename(path) + ".", delete=False)
                temporary.append((handle.name, path))
                with handle:
                    handle.write(content)
                os.chmod(handle.name, 0o644)
            for partial, path in temporary:
                os.replace(partial, path)
        finally:
            for partial, _ in temporary:
                if os.path.exists(partial):
                    os.remove(partial)
    except (OSError, ValueError, KeyError, TypeError, DelayError) as error:
        for path in (args.out, args.report):
            if path and os.path.exists(path):
                os.remove(path)
        print(f"hold_delay: error: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
