#!/usr/bin/env python3
# ============================================================================
# boundary_check.py
# Engine boundary rule on a linked netlist
# ============================================================================

"""Checks every net between the engine and the shell of a linked Yosys netlist."""

import argparse
import json
import os
import sys

ENGINE = "u_engine"
ALLOWED = ("proc_clk", "proc_rst", "cfg_rst")
FLIP_FLOP = "TRELLIS_FF"
CONTROL_PORTS = ("CLK", "CE", "LSR")


class BoundaryError(Exception):
    pass


class Netlist:
    """Drivers, sinks and names of every net bit of the top module."""

    def __init__(self, path, engine):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        tops = [name for name, module in modules.items()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise BoundaryError(f"{path} has {len(tops)} top modules, expected 1")
        module = modules[tops[0]]
        self.prefix = engine + "."
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
        self.netnames = module.get("netnames", {})

        self.driver, self.sinks = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if port not in directions:
                    raise BoundaryError(f"cell {name} ({cell['type']}) gives no direction for port {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

        self.names = {}
        for name, net in self.netnames.items():
            bits = net.get("bits", [])
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                self.names.setdefault(str(bit), []).append(label)

    def in_engine(self, cell):
        return cell.startswith(self.prefix)

    def label(self, bit):
        """Shell-side name of a net bit, or the engine's own name when it has no other."""
        names = self.names.get(str(bit), [])
        shell = [name for name in names if not name.startswith(self.prefix)]
        chosen = sorted(shell or names, key=lambda name: (name.count("."), len(name), name))
        return chosen[0] if chosen else f"bit {bit}"

    def engine_ports(self):
        """Bits of every engine wire that is also a whole shell wire, constants included, by shell name."""
        shell_wires = {}
        for name, net in sorted(self.netnames.items(), key=lambda item: (item[0].count("."), item[0])):
            if not name.startswith(self.prefix):
                shell_wires.setdefault(tuple(str(bit) for bit in net.get("bits", [])), name)
        ports = []
        for name, net in sorted(self.netnames.items()):
            bits = net.get("bits", [])
            shell = shell_wires.get(tuple(str(bit) for bit in bits))
            if name.startswith(self.prefix) and "." not in name[len(self.prefix):] and shell:
                ports += [(bit, shell if len(bits) == 1 else f"{shell}[{index}]") for index, bit in enumerate(bits)]
        return ports


def describe(netlist, cell, port):
    return f"{netlist.cells[cell]['type']} {cell} ({port})"


def check(netlist, allowed):
    """Faults, notes and counts of the boundary of one netlist."""
    faults, notes = [], []
    if not any(netlist.in_engine(name) for name in netlist.cells):
        raise BoundaryError(f"no cell of the engine instance {netlist.prefix[:-1]}")

    # Allowed shared nets, named in the report
    shared = set()
    for name in allowed:
        net = netlist.netnames.get(name)
        if net is None or len(net.get("bits", [])) != 1 or not isinstance(net["bits"][0], int):
            faults.append(f"allowed net {name}: not a one-bit net of the linked netlist")
            continue
        bit = net["bits"][0]
        shared.add(bit)
        sinks = netlist.sinks.get(bit, [])
        engine = sum(netlist.in_engine(cell) for cell, _ in sinks)
        driver = netlist.driver.get(bit)
        if driver is None or netlist.in_engine(driver[0]):
            faults.append(f"allowed net {name}: driven by {describe(netlist, *driver) if driver else 'nothing'}, "
                          f"not by the shell")
        else:
            notes.append(f"allowed  {name}: {describe(netlist, *driver)}, {engine} engine and "
                         f"{len(sinks) - engine} shell sinks")

    # Engine ports tied to a constant
    ports = netlist.engine_ports()
    for bit, name in sorted(set(ports), key=lambda item: item[1]):
        if not isinstance(bit, int):
            faults.append(f"net {name}: engine port tied to constant {bit}")

    # Every net with a cell on each side
    boundary = set()
    for bit, sinks in netlist.sinks.items():
        sides = {netlist.in_engine(cell) for cell, _ in sinks}
        if bit in netlist.driver:
            sides.add(netlist.in_engine(netlist.driver[bit][0]))
        if len(sides) == 2:
            boundary.add(bit)
    boundary |= {bit for bit, _ in ports if isinstance(bit, int)}

    outputs, inputs, flops = 0, 0, set()
    for bit in sorted(boundary - shared):
        name = netlist.label(bit)
        driver = netlist.driver.get(bit)
        sinks = netlist.sinks.get(bit, [])
        if driver is None:
            faults.append(f"net {name}: no driver")
            continue
        cell, port = driver
        if netlist.in_engine(cell):
            outputs += 1
            if netlist.cells[cell]["type"] != FLIP_FLOP or port != "Q":
                faults.append(f"net {name}: driven by {describe(netlist, cell, port)}, not by an engine flip-flop")
            for sink, sink_port in sinks:
                if netlist.in_engine(sink):
                    continue
                if netlist.cells[sink]["type"] != FLIP_FLOP or sink_port != "DI":
                    faults.append(f"net {name}: engine output reaches {describe(netlist, sink, sink_port)}, "
                                  f"not the data input of a shell flip-flop")
                    continue
                flops.add(sink)
                for control in CONTROL_PORTS:
                    for control_bit in netlist.cells[sink]["connections"].get(control, []):
                        source = netlist.driver.get(control_bit)
                        if source is not None and netlist.in_engine(source[0]):
                            faults.append(f"net {name}: shell flip-flop {sink} takes its {control} from engine "
                                          f"net {netlist.label(control_bit)}")
        else:
            inputs += 1
            if netlist.cells[cell]["type"] != FLIP_FLOP or port != "Q":
                faults.append(f"net {name}: driven into the engine by {describe(netlist, cell, port)}, "
                              f"not by a shell flip-flop")
            for sink, sink_port in sinks:
                if not netlist.in_engine(sink):
                    faults.append(f"net {name}: shell register into the engine also feeds "
                                  f"{describe(netlist, sink, sink_port)}")
    if not boundary - shared:
        faults.append("no net between the engine and the shell")
    return faults, notes, outputs, inputs, len(flops)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="linked Yosys JSON netlist")
    parser.add_argument("--engine", default=ENGINE, help="engine instance name")
    parser.add_argument("--allow", nargs="*", default=list(ALLOWED), help="nets that both sides may share")
    parser.add_argument("--out", help="report file, written only when the check passes")
    args = parser.parse_args(argv)

    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        netlist = Netlist(args.netlist, args.engine)
        faults, notes, outputs, inputs, flops = check(netlist, args.allow)
    except (OSError, ValueError, KeyError, BoundaryError) as error:
        print(f"boundary_check: error: {error}", file=sys.stderr)
        return 1

    lines = notes + [f"FAIL  {fault}" for fault in faults]
    allowed = ", ".join(args.allow) if args.allow else "none"
    if faults:
        lines.append(f"FAIL: {len(faults)} violations of the engine boundary in {os.path.basename(args.netlist)}")
    else:
        lines.append(f"PASS: {outputs} engine output nets into {flops} shell flip-flops, {inputs} shell register "
                     f"nets into the engine, shared nets {allowed} ({os.path.basename(args.netlist)})")
    text = "\n".join(lines) + "\n"
    # A failed check must not leave a file that make would take as done
    if args.out and not faults:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text if len(lines) <= 40 else "\n".join(lines[:30] + ["..."] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
