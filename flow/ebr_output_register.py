#!/usr/bin/env python3
# ============================================================================
# ebr_output_register.py
# Read registers moved into the block RAM output registers
# ============================================================================

"""Moves the register behind each block RAM read port of the engine netlist into the EBR."""

import argparse
import collections
import json
import os
import sys
import tempfile

from hold_delay import ENGINE, PORTS, DelayError, direction, engine_module, number

WIDE = 36


class RegisterError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pins and parameters
# ----------------------------------------------------------------------------

def text(cell, name, default):
    return str(cell.get("parameters", {}).get(name, default)).strip()


def constant(cell, pin):
    """Value of a pin tied to 0 or 1, after its inversion mux, or None."""
    bits = cell["connections"].get(pin)
    if bits is None or len(bits) != 1 or bits[0] not in ("0", "1"):
        return None
    value = bits[0] == "1"
    return not value if text(cell, pin + "MUX", pin) == "INV" else value


def flop_enabled(cell):
    mux = text(cell, "CEMUX", "1")
    if mux == "1":
        return True
    if mux == "0":
        return False
    bits = cell["connections"].get("CE", ["1"] if mux != "INV" else ["0"])
    return bits == (["0"] if mux == "INV" else ["1"])


def flop_reset_free(cell):
    bits = cell["connections"].get("LSR")
    if bits is None:
        return True
    return bits == (["1"] if text(cell, "LSRMUX", "LSR") == "INV" else ["0"])


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Loads:
    """Sinks of every net bit, the engine's port bits and the keep attributes."""

    def __init__(self, module):
        self.sinks = collections.defaultdict(list)
        self.outputs = set()
        drivers = {}
        for port, info in module["ports"].items():
            if info.get("direction") != "input":
                self.outputs.update(bit for bit in info.get("bits", []) if isinstance(bit, int))
        for name, cell in module["cells"].items():
            kind = cell.get("type")
            for pin, bits in cell.get("connections", {}).items():
                if kind not in PORTS:
                    way = "input"
                else:
                    way = direction(cell, pin)
                    if way is None:
                        raise RegisterError(f"cell {name} ({kind}) has port {pin}, which is no {kind} port")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if way == "input":
                        self.sinks[bit].append((name, pin))
                    elif bit in drivers:
                        raise RegisterError(f"net bit {bit} has two drivers, {drivers[bit]} and {name} ({pin})")
                    else:
                        drivers[bit] = f"{name} ({pin})"

    def loaded(self, bit):
        return bit in self.outputs or bool(self.sinks.get(bit))


def read_ports(cell):
    """(name, REGMODE parameters, DO pins, clock pins, OCE pins, RST pins) of each read port."""
    # At 36 bits port B reads both halves, and which clock, OCE and RST act on
    # the DOA half is not documented. Both halves are therefore converted
    # together, on one clock with both resets tied inactive.
    width_a = number(cell.get("parameters", {}).get("DATA_WIDTH_A", 18))
    width_b = number(cell.get("parameters", {}).get("DATA_WIDTH_B", 18))
    pins = {side: [f"DO{side}{index}" for index in range(18)] for side in "AB"}
    if width_a == WIDE and width_b == WIDE:
        return [("36-bit", ("REGMODE_A", "REGMODE_B"), pins["A"] + pins["B"], ("CLKA", "CLKB"), ("OCEA", "OCEB"),
                 ("RSTA", "RSTB"))]
    if width_a <= 18 and width_b <= 18:
        return [(side, ("REGMODE_" + side,), pins[side], ("CLK" + side,), ("OCE" + side,), ("RST" + side,))
                for side in "AB"]
    raise RegisterError(f"DP16KD widths {width_a} and {width_b} are not handled")


def refusal(module, loads, cell, port):
    """Reason to leave a read port alone, or None; also the (DO pin, flip-flop) pairs."""
    _, regmodes, do_pins, clocks, enables, resets = port
    cells = module["cells"]
    if any(text(cell, regmode, "NOREG") != "NOREG" for regmode in regmodes):
        return "output register in use", []

    pairs = []
    for pin in do_pins:
        bits = cell["connections"].get(pin)
        if not bits or not isinstance(bits[0], int) or not loads.loaded(bits[0]):
            continue
        bit = bits[0]
        if bit in loads.outputs:
            return "DO bit on an engine output port", []
        sinks = loads.sinks[bit]
        if len(sinks) != 1:
            return "DO bit with more than one load", []
        name, sink_pin = sinks[0]
        flop = cells[name]
        if flop.get("type") != "TRELLIS_FF" or sink_pin != "DI":
            return "DO bit into logic", []
        pairs.append((pin, name))
    if not pairs:
        return "no DO bit with a load", []

    clock_nets = [cell["connections"].get(pin) for pin in clocks]
    if any(text(cell, pin + "MUX", pin) != pin for pin in clocks):
        return "inverted port clock", []
    if any(net != clock_nets[0] for net in clock_nets) or not isinstance((clock_nets[0] or [None])[0], int):
        return "36-bit ports on two clocks" if len(clocks) > 1 else "port clock not a net", []
    if constant(cell, enables[-1]) is not True:
        return "output clock enable not tied to 1", []
    if len(enables) > 1 and constant(cell, enables[0]) is None:
        return "output clock enable not tied to 1", []
    if any(constant(cell, pin) is not False for pin in resets):
        return "port reset not tied inactive", []

    for _, name in pairs:
        flop = cells[name]
        connections = flop["connections"]
        q = connections.get("Q", [])
        if connections.get("CLK") != clock_nets[0] or text(flop, "CLKMUX", "CLK") != "CLK":
            return "flip-flop on another clock", []
        if not flop_enabled(flop):
            return "flip-flop with a clock enable", []
        if not flop_reset_free(flop):
            return "flip-flop with a set or reset", []
        if text(flop, "REGSET", "RESET") != "RESET" or text(flop, "GSR", "ENABLED") != "DISABLED":
            return "flip-flop with an initial value or GSR", []
        if int(str(flop.get("attributes", {}).get("keep", "0")).strip() or "0", 2):
            return "flip-flop kept", []
        if len(q) != 1 or not isinstance(q[0], int):
            return "flip-flop without a Q net", []
        if q[0] in loads.outputs:
            return "flip-flop on an engine output port", []
    return None, pairs


def move(module):
    """Moves the registers in place; returns the counts and the list of ports moved."""
    cells = module["cells"]
    loads = Loads(module)
    counts = collections.Counter()
    moved = []
    cleared = {}
    rams = sorted(name for name, cell in cells.items() if cell.get("type") == "DP16KD")
    for name in rams:
        cell = cells[name]
        for port in read_ports(cell):
            reason, pairs = refusal(module, loads, cell, port)
            if reason == "no DO bit with a load":
                continue
            if reason:
                counts["left: " + reason] += 1
                continue

            label, regmodes, _, _, enables, _ = port
            for pin, flop_name in pairs:
                old = cell["connections"][pin][0]
                cell["connections"][pin] = list(cells[flop_name]["connections"]["Q"])
                cleared[old] = flop_name
                del cells[flop_name]
            for regmode in regmodes:
                cell["parameters"][regmode] = "OUTREG"
            # OCEA has no use at 36 bits but a possible output register
            if len(enables) > 1 and constant(cell, enables[0]) is False:
                cell["connections"][enables[0]] = ["1"]
                cell["parameters"].pop(enables[0] + "MUX", None)
                counts["OCEA tied to 1"] += 1
            counts["ports moved"] += 1
            counts["registers moved"] += len(pairs)
            moved.append((name, label, len(pairs)))

    # old DO nets left undefined
    for net in module.get("netnames", {}).values():
        net["bits"] = ["x" if isinstance(bit, int) and bit in cleared else bit for bit in net.get("bits", [])]
    return counts, moved


def report_lines(path, counts, moved):
    lines = [f"Block RAM output registers of {os.path.basename(path)}", ""]
    for name, label, registers in moved:
        lines.append(f"  {name:<84} {label:<7} {registers:>3}")
    if moved:
        lines.append("")
    for key in sorted(counts):
        if key.startswith("left: "):
            lines.append(f"  {'ports left, ' + key[6:]:<60} {counts[key]:>5}")
    lines += [f"  {'OCEA tied to 1 at 36 bits':<60} {counts['OCEA tied to 1']:>5}",
              "",
              f"PASS: {counts['registers moved']} registers moved into {counts['ports moved']} EBR read ports"]
    return lines


def write_atomic(outputs):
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


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="engine netlist of flow/hold_delay.py")
    parser.add_argument("--out", required=True, help="netlist with the output registers, written only on success")
    parser.add_argument("--report", help="report of the moved registers, written only on success")
    parser.add_argument("--top", default=ENGINE, help="engine module name")
    args = parser.parse_args(argv)

    for path in (args.out, args.report):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        module = engine_module(netlist, args.top)
        counts, moved = move(module)
        text_out = "\n".join(report_lines(args.out, counts, moved)) + "\n"
        outputs = [(args.out, json.dumps(netlist, indent=1) + "\n")]
        if args.report:
            outputs.append((args.report, text_out))
        write_atomic(outputs)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, DelayError, RegisterError) as error:
        for path in (args.out, args.report):
            if path and os.path.exists(path):
                os.remove(path)
        print(f"ebr_output_register: error: {error}", file=sys.stderr)
        return 1
    print(text_out, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
