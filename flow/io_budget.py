#!/usr/bin/env python3
# ============================================================================
# io_budget.py
# Routed I/O figures and interface timing budgets
# ============================================================================

"""Reads a routed run and prints the routed I/O figures and the interface timing budgets."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pinplan import rst_table  # noqa: E402

TOP = "rdp_top"

# Cell delays that nextpnr-ecp5 does not write to the SDF. The budgets take
# these paths from the device figures instead, so a missing IOPATH of these
# types counts as zero and is named in the output.
UNMODELLED_CELLS = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "EHXPLLL"}

# Clock buffers traced back from a register's clock pin to the pin or PLL
CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI"), "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
                 "ECLKSYNCB": ("ECLKO", "ECLKI"), "CLKDIVF": ("CDIVX", "CLKI")}

CLOCK_PINS = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
              "TRELLIS_RAMW": (), "TRELLIS_COMB": ("WCK",), "IOLOGIC": ("CLK", "ECLK"), "SIOLOGIC": ("CLK",),
              "CLKDIVF": ("CLKI",), "DCCA": ("CLKI",)}

GENERAL_WIRE = re.compile(r"^[HV]0[0-6][A-Z]\d{4}$")


class BudgetError(Exception):
    pass


# ---------------------------------------------------------------------------
# SDF reader
# ---------------------------------------------------------------------------

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_LINES = [
    ("skip", re.compile(r"^\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("skip", re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("skip", re.compile(r"^\(DIVIDER /\)$")),
    ("skip", re.compile(r"^\)+$")),
    ("timescale", re.compile(r"^\(TIMESCALE (1|10|100)(ps|ns)\)$")),
    ("celltype", re.compile(r'^\(CELLTYPE "([^"]+)"\)$')),
    ("instance", re.compile(r"^\(INSTANCE ?(\S*)\)$")),
    ("interconnect", re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                             + TRIPLE + " " + TRIPLE + r"\)$")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    match = re.fullmatch(r"(.+?)(?<!\\)/([^/]+)", reference)
    if not match:
        raise BudgetError(f"SDF pin reference {reference!r} has no cell/pin form")
    return unescape(match.group(1)), match.group(2)


def span(values, scale):
    numbers = [int(value) * scale for value in values]
    return min(numbers), max(numbers)


def widest(*spans):
    return min(low for low, _ in spans), max(high for _, high in spans)


class Sdf:
    def __init__(self, path):
        self.path = path
        self.interconnect = {}
        self.iopath = {}
        self.checks = {}
        self.celltype = {}
        scale = None
        cell = None
        depth = 0
        try:
            handle = open(path)
        except OSError as error:
            raise BudgetError(f"cannot read SDF {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text:
                    continue
                depth += text.count("(") - text.count(")")
                if depth < 0:
                    raise BudgetError(f"{path}:{number}: unbalanced parenthesis")
                for kind, pattern in SDF_LINES:
                    match = pattern.match(text)
                    if match:
                        break
                else:
                    raise BudgetError(f"{path}:{number}: line not parsed: {text[:120]}")
                if kind == "skip":
                    continue
                if kind == "timescale":
                    scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                    continue
                if scale is None:
                    raise BudgetError(f"{path}:{number}: delay before TIMESCALE")
                if kind == "celltype":
                    cell = [match.group(1), None]
                elif kind == "instance":
                    if cell is None:
                        raise BudgetError(f"{path}:{number}: INSTANCE outside a CELL")
                    cell[1] = unescape(match.group(1))
                    self.celltype[cell[1]] = cell[0]
                elif kind == "interconnect":
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                    self.interconnect[(source, sink)] = widest(span(match.group(3, 4, 5), scale),
                                                               span(match.group(6, 7, 8), scale))
                elif kind == "iopath":
                    self.iopath[(cell[1], match.group(1), match.group(2))] = widest(
                        span(match.group(3, 4, 5), scale), span(match.group(6, 7, 8), scale))
                else:
                    key = (cell[1], match.group(1), match.group(3))
                    setup, hold = span(match.group(4, 5, 6), scale), span(match.group(7, 8, 9), scale)
                    if key in self.checks:
                        setup = widest(setup, self.checks[key][0])
                        hold = widest(hold, self.checks[key][1])
                    self.checks[key] = (setup, hold)
        if scale is None:
            raise BudgetError(f"{path}: no TIMESCALE")
        if depth:
            raise BudgetError(f"{path}: ends inside a block, the file is cut short")

    def wire(self, source, sink):
        try:
            return self.interconnect[(source, sink)]
        except KeyError:
            raise BudgetError(f"SDF has no routed delay from {'/'.join(source)} to {'/'.join(sink)}")

    def cell(self, name, celltype, source, sink):
        key = (name, source, sink)
        if key in self.iopath:
            return self.iopath[key]
        if celltype in UNMODELLED_CELLS:
            return (0.0, 0.0)
        raise BudgetError(f"SDF has no cell delay {source} -> {sink} of {name} ({celltype})")

    def check(self, name, pin, clock):
        try:
            return self.checks[(name, pin, clock)]
        except KeyError:
            raise BudgetError(f"SDF has no setup and hold check of {name}/{pin} against {clock}")


# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise BudgetError(f"cannot read routed netlist {path}: {error}")
        modules = design.get("modules", {})
        names = [name for name in ("top", TOP) if name in modules]
        if not names:
            raise BudgetError(f"{path} has no module top or {TOP}")
        top = modules[names[0]]
        self.cells = top.get("cells", {})
        self.nets = {}
        self.routing = {}
        names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    if bit in names:
                        raise BudgetError(f"nets {names[bit]} and {name} share a bit in {path}")
                    names[bit] = name
            if "ROUTING" in net.get("attributes", {}):
                self.routing[name] = net["attributes"]["ROUTING"]
        self.driver = {}
        self.users = collections.defaultdict(list)
        self.pin_net = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                net = names.get(bits[0])
                if net is None:
                    raise BudgetError(f"{name}/{pin} is on a net without a name")
                self.pin_net[(name, pin)] = net
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.users[net].append((name, pin))

    def type_of(self, name):
        if name not in self.cells:
            raise BudgetError(f"routed netlist has no cell {name}")
        return self.cells[name]["type"]

    def bel(self, name):
        return self.cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")

    def net_of(self, name, pin):
        try:
            return self.pin_net[(name, pin)]
        except KeyError:
            raise BudgetError(f"{name}/{pin} is not connected in the routed netlist")

    def driver_of(self, name, pin):
        net = self.net_of(name, pin)
        if net not in self.driver:
            raise BudgetError(f"net {net} at {name}/{pin} has no driver")
        return self.driver[net]

    def pad(self, port):
        name = f"{port}$tr_io"
        if self.type_of(name) != "TRELLIS_IO":
            raise BudgetError(f"{name} is not an I/O cell")
        return name

    def general_wires(self, net, leaf_prefix):
        """General routing wires on the branch of a net that ends at a BEL location."""
        if net not in self.routing:
            raise BudgetError(f"net {net} has no routing in the routed netlist")
        fields = self.routing[net].split(";")
        if len(fields) % 3:
            raise BudgetError(f"routing of net {net} not parsed")
        source_of = {}
        for wire, pip in zip(fields[0::3], fields[1::3]):
            if not pip:
                continue
            match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->(-?\d+)_(-?\d+)_(\w+)", pip)
            if not match:
                raise BudgetError(f"pip {pip} of net {net} not parsed")
            x, y = int(match.group(1)), int(match.group(2))
            source_of[wire] = f"X{x + int(match.group(3))}/Y{y + int(match.group(4))}/{match.group(5)}"
        leaves = [wire for wire in source_of if wire.startswith(leaf_prefix) and wire.endswith("CLKI_PLL")]
        if len(leaves) != 1:
            raise BudgetError(f"net {net} has {len(leaves)} branches ending at {leaf_prefix}")
        wire, count, length = leaves[0], 0, 0
        while wire in source_of and length < 1000:
            wire = source_of[wire]
            count += bool(GENERAL_WIRE.match(wire.split("/")[-1]))
            length += 1
        return count, length


# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, netlist, sdf):
        self.netlist = netlist
        self.sdf = sdf

    def wire(self, source, sink):
        return self.sdf.wire(source, sink)

    def clock_arrival(self, name, pin):
        """Delay from the clock pin or PLL output to a clock pin, and that origin."""
        low = high = 0.0
        cell, port = name, pin
        for _ in range(8):
            driver = self.netlist.driver_of(cell, port)
            step = self.wire(driver, (cell, port))
            low, high = low + step[0], high + step[1]
            kind = self.netlist.type_of(driver[0])
            if kind not in CLOCK_BUFFERS:
                return (low, high), driver
            output, source = CLOCK_BUFFERS[kind]
            if driver[1] != output:
                raise BudgetError(f"{driver[0]} drives a clock from {driver[1]}")
            step = self.sdf.cell(driver[0], kind, source, output)
            low, high = low + step[0], high + step[1]
            cell, port = driver[0], source
        raise BudgetError(f"clock of {name}/{pin} passes more than eight buffers")

    def first_registers(self, port):
        """Flip-flop pins reached from an input pin through LUTs, with their delays."""
        pad = self.netlist.pad(port)
        found = []
        front = [((pad, "O"), (0.0, 0.0))]
        while front:
            (cell, pin), (low, high) = front.pop()
            net = self.netlist.net_of(cell, pin)
            users = self.netlist.users.get(net, [])
            if not users:
                raise BudgetError(f"net {net} from {port} has no load")
            for user, user_pin in users:
                step = self.wire((cell, pin), (user, user_pin))
                arrival = (low + step[0], high + step[1])
                kind = self.netlist.type_of(user)
                if kind == "TRELLIS_FF":
                    found.append((user, user_pin, arrival))
                elif kind == "TRELLIS_COMB":
                    for output in ("F", "OFX"):
                        if (user, output) in self.netlist.pin_net:
                            through = self.sdf.cell(user, kind, user_pin, output)
                            front.append(((user, output), (arrival[0] + through[0], arrival[1] + through[1])))
                else:
                    raise BudgetError(f"{port} reaches {user} ({kind}) before a flip-flop")
        return found

    def output_register(self, port, pin="I"):
        pad = self.netlist.pad(port)
        driver = self.netlist.driver_of(pad, pin)
        if self.netlist.type_of(driver[0]) != "TRELLIS_FF" or driver[1] != "Q":
            raise BudgetError(f"{port} is not driven straight from a flip-flop ({driver[0]}/{driver[1]})")
        clock_to_out = self.sdf.cell(driver[0], "TRELLIS_FF", "CLK", "Q")
        route = self.wire(driver, (pad, pin))
        return driver[0], (clock_to_out[0] + route[0], clock_to_out[1] + route[1])

    def enable_register(self, port):
        """Flip-flop behind the output enable of a pad, through at most one one-input LUT, and its delay."""
        pad = self.netlist.pad(port)
        driver = self.netlist.driver_of(pad, "T")
        route = self.wire(driver, (pad, "T"))
        low, high = route
        if self.netlist.type_of(driver[0]) == "TRELLIS_COMB" and driver[1] == "F":
            inputs = [pin for pin in "ABCD" if (driver[0], pin) in self.netlist.pin_net]
            if len(inputs) != 1:
                raise BudgetError(f"{port} output enable passes a LUT with {len(inputs)} inputs")
            through = self.sdf.cell(driver[0], "TRELLIS_COMB", inputs[0], "F")
            step = (driver[0], inputs[0])
            driver = self.netlist.driver_of(*step)
            route = self.wire(driver, step)
            low, high = low + through[0] + route[0], high + through[1] + route[1]
        if self.netlist.type_of(driver[0]) != "TRELLIS_FF" or driver[1] != "Q":
            raise BudgetError(f"{port} output enable does not come from a flip-flop ({driver[0]}/{driver[1]})")
        clock_to_out = self.sdf.cell(driver[0], "TRELLIS_FF", "CLK", "Q")
        return driver[0], (low + clock_to_out[0], high + clock_to_out[1])

    def iologic(self, port):
        name = f"{port}$tr_io$IOL"
        if self.netlist.type_of(name) not in ("IOLOGIC", "SIOLOGIC"):
            raise BudgetError(f"{port} has no I/O register")
        return name

    def delay_taps(self, ports):
        """Smallest and largest input delay setting of the I/O registers of some ports."""
        taps = []
        for port in ports:
            parameters = self.netlist.cells[self.iologic(port)].get("parameters", {})
            if "DELAY.DEL_VALUE" not in parameters:
                raise BudgetError(f"{port}: I/O register has no delay setting")
            value = str(parameters["DELAY.DEL_VALUE"])
            if not re.fullmatch(r"[01]+", value.strip()):
                raise BudgetError(f"{port}: delay setting {value!r} is not a binary number")
            taps.append(int(value, 2))
        return min(taps), max(taps)


# ---------------------------------------------------------------------------
# Routed figures
# ---------------------------------------------------------------------------

LINK_PORTS = ["link_frame"] + [f"link_data[{bit}]" for bit in range(4)]
RGMII_TX = ["eth_tx_ctl"] + [f"eth_txd[{bit}]" for bit in range(4)]
RGMII_RX = ["eth_rx_ctl"] + [f"eth_rxd[{bit}]" for bit in range(4)]


def spread(values):
    return min(low for low, _ in values), max(high for _, high in values)


class Figure:
    def __init__(self, key, text, low, high, where):
        self.key, self.text, self.low, self.high, self.where = key, text, low, high, where


def pll_label(netlist, name, pin):
    return f"{name.split('.')[-1]} {pin} ({netlist.bel(name).split('/')[-1]})"


def routed_figures(run):
    netlist, sdf = run.netlist, run.sdf
    figures = []

    def add(key, text, value, where):
        figures.append(Figure(key, text, value[0], value[1], where))

    def input_registers(ports, clock_port, clock_pin):
        """Clock arrival, data delay and their difference at each input register."""
        arrivals, data, skews = [], [], []
        for port in ports:
            register = run.iologic(port)
            arrival, origin = run.clock_arrival(register, clock_pin)
            if origin != (netlist.pad(clock_port), "O"):
                raise BudgetError(f"{port} register is not clocked from the {clock_port} pin")
            path = run.wire((netlist.pad(port), "O"), (register, "PADDI"))
            arrivals.append(arrival)
            data.append(path)
            skews.append((arrival[0] - path[1], arrival[1] - path[0]))
        return arrivals, data, skews

    # Link, IDDRX2F on the edge clock
    arrivals, data, skews = input_registers(LINK_PORTS, "link_clk", "ECLK")
    for port, arrival in zip(LINK_PORTS, arrivals):
        add(f"link.eclk.{port}", f"``link_clk`` pin to the ``{port}`` IDDRX2F edge clock", arrival, "edge clock")
    add("link.data", "pair pin to its IDDRX2F, five pairs", spread(data), "pad to I/O register")
    add("link.skew", "edge clock less data at the IDDRX2F, five pairs", spread(skews), "derived")
    add("link.taps", "input delay taps of the five pairs", run.delay_taps(LINK_PORTS), "IOLOGIC DELAY.DEL_VALUE")

    # RGMII transmit, ODDRX1F on PLL B CLKOP and CLKOS
    txc = run.iologic("eth_txc")
    clock, origin = run.clock_arrival(txc, "CLK")
    if netlist.type_of(origin[0]) != "EHXPLLL":
        raise BudgetError("eth_txc register is not clocked from a PLL output")
    txc_out = run.wire((txc, "IOLDO"), (netlist.pad("eth_txc"), "IOLDO"))
    add("tx.txc", f"{pll_label(netlist, *origin)} to the ``eth_txc`` ODDRX1F", clock, "global")
    arrivals, outs, skews = [], [], []
    for port in RGMII_TX:
        register = run.iologic(port)
        arrival, data_origin = run.clock_arrival(register, "CLK")
        if data_origin[0] != origin[0] or data_origin[1] == origin[1]:
            raise BudgetError(f"{port} register is not clocked from the other output of the eth_txc PLL")
        out = run.wire((register, "IOLDO"), (netlist.pad(port), "IOLDO"))
        arrivals.append(arrival)
        outs.append(out)
        skews.append((clock[0] + txc_out[0] - arrival[1] - out[1], clock[1] + txc_out[1] - arrival[0] - out[0]))
    add("tx.data", f"{pll_label(netlist, *data_origin)} to the data and control ODDRX1F, five pins",
        spread(arrivals), "global")
    add("tx.out", "ODDRX1F to its pad, six pins", spread(outs + [txc_out]), "I/O register to pad")
    add("tx.skew", "``eth_txc`` less data at the pads, beyond the 90° phase", spread(skews), "derived")

    # RGMII receive, IDDRX1F on the eth_rxc global clock
    arrivals, data, skews = input_registers(RGMII_RX, "eth_rxc", "CLK")
    add("rx.clock", "``eth_rxc`` pin to the IDDRX1F clock, five inputs", spread(arrivals), "global")
    add("rx.data", "data pin to its IDDRX1F, five inputs", spread(data), "pad to I/O register")
    add("rx.skew", "clock less data at the IDDRX1F, five inputs", spread(skews), "derived")
    add("rx.taps", "input delay taps of the five inputs", run.delay_taps(RGMII_RX), "IOLOGIC DELAY.DEL_VALUE")

    # SPI inputs and MISO on the ctrl clock
    ctrl_origin = None
    for port in ("spi_sck", "spi_mosi", "spi_cs_n"):
        registers = run.first_registers(port)
        if len(registers) != 1 or registers[0][1] not in ("M", "DI"):
            raise BudgetError(f"{port} must reach exactly one synchronizer flip-flop, found {len(registers)}")
        register, pin, arrival = registers[0]
        clock, origin = run.clock_arrival(register, "CLK")
        ctrl_origin = ctrl_origin or origin
        if origin != ctrl_origin:
            raise BudgetError(f"{port} synchronizer is on another clock than the other SPI inputs")
        add(f"spi.in.{port}", f"``{port}`` pin to its synchronizer flip-flop", arrival, "pad to flip-flop")
        add(f"spi.clock.{port}", f"ctrl clock to that flip-flop", clock, "global")
        setup, hold = sdf.check(register, pin, "CLK")
        add(f"spi.setup.{port}", f"setup of that flip-flop ({pin})", setup, "cell")
        add(f"spi.hold.{port}", f"hold of that flip-flop ({pin})", hold, "cell")
    register, path = run.output_register("spi_miso")
    clock, origin = run.clock_arrival(register, "CLK")
    if origin != ctrl_origin:
        raise BudgetError("spi_miso register is not on the ctrl clock")
    add("spi.clock.miso", "ctrl clock to the ``spi_miso`` flip-flop", clock, "global")
    add("spi.out", "``spi_miso`` flip-flop clock to pad", path, "clock-to-out and route")

    # MDC and MDIO on the ctrl clock
    def ctrl_clock(register, what):
        clock, origin = run.clock_arrival(register, "CLK")
        if origin != ctrl_origin:
            raise BudgetError(f"{what} is not on the ctrl clock")
        return clock

    for port, key in (("eth_mdc", "mdc"), ("eth_mdio", "mdio")):
        register, path = run.output_register(port)
        add(f"mdio.clock.{key}", f"ctrl clock to the ``{port}`` flip-flop", ctrl_clock(register, f"{port} register"),
            "global")
        add(f"mdio.out.{key}", f"``{port}`` flip-flop clock to pad", path, "clock-to-out and route")
    register, path = run.enable_register("eth_mdio")
    add("mdio.clock.enable", "ctrl clock to the ``eth_mdio`` enable flip-flop",
        ctrl_clock(register, "eth_mdio enable register"), "global")
    add("mdio.enable", "``eth_mdio`` enable flip-flop clock to the pad enable", path, "clock-to-out and route")
    registers = run.first_registers("eth_mdio")
    if len(registers) != 1 or registers[0][1] not in ("M", "DI"):
        raise BudgetError(f"eth_mdio must reach exactly one input flip-flop, found {len(registers)}")
    register, pin, arrival = registers[0]
    add("mdio.in", "``eth_mdio`` pin to its input flip-flop", arrival, "pad to flip-flop")
    add("mdio.clock.in", "ctrl clock to that flip-flop", ctrl_clock(register, "eth_mdio input register"), "global")
    setup, hold = sdf.check(register, pin, "CLK")
    add("mdio.setup", f"setup of that flip-flop ({pin})", setup, "cell")
    add("mdio.hold", f"hold of that flip-flop ({pin})", hold, "cell")

    # Board reset
    registers = run.first_registers("rst_n")
    lsr = [entry for entry in registers if entry[1] == "LSR"]
    if not lsr or len(lsr) != len(registers):
        raise BudgetError("rst_n must reach only the asynchronous resets of its synchronizer")
    add("reset.in", f"``rst_n`` pin to the synchronizer resets, {len(lsr)} flip-flops",
        spread([entry[2] for entry in lsr]), "pad to LSR")
    stages = {entry[0] for entry in lsr}
    chain = [(name, pin) for name in sorted(stages) for pin in ("M", "DI")
             if (name, pin) in netlist.pin_net and netlist.driver_of(name, pin)[0] in stages]
    if len(chain) != 1:
        raise BudgetError(f"rst_n synchronizer: {len(chain)} stage-to-stage connections, one expected")
    second, pin = chain[0]
    first = netlist.driver_of(second, pin)[0]
    clock_to_out = sdf.cell(first, "TRELLIS_FF", "CLK", "Q")
    route = run.wire((first, "Q"), (second, pin))
    setup, _ = sdf.check(second, pin, "CLK")
    add("reset.stage", "first to second synchronizer stage, clock-to-out, route and setup",
        (clock_to_out[0] + route[0] + setup[0], clock_to_out[1] + route[1] + setup[1]), "flip-flop to flip-flop")

    return figures


# ---------------------------------------------------------------------------
# Clocks and PLL inputs
# ---------------------------------------------------------------------------

def clock_rows(run):
    netlist = run.netlist
    rows = []
    buffers = sorted(name for name, cell in netlist.cells.items() if cell["type"] in ("DCCA", "ECLKSYNCB"))
    for name in buffers:
        kind = netlist.type_of(name)
        output, source = CLOCK_BUFFERS[kind]
        driver = netlist.driver_of(name, source)
        driver_kind = netlist.type_of(driver[0])
        if driver_kind == "EHXPLLL":
            origin = pll_label(netlist, *driver)
        elif driver_kind == "TRELLIS_IO":
            origin = f"pin ``{driver[0][:-len('$tr_io')]}``"
        else:
            origin = f"{driver[0].split('.')[-1]} {driver[1]}"
        net = netlist.net_of(name, output)
        loads = collections.defaultdict(set)
        pending = [net]
        while pending:
            current = pending.pop()
            for user, pin in netlist.users.get(current, []):
                kind_user = netlist.type_of(user)
                if kind_user == "TRELLIS_ECLKBUF" and pin == "ECLKI":
                    pending.append(netlist.net_of(user, "ECLKO"))
                elif pin in CLOCK_PINS.get(kind_user, ()):
                    loads[kind_user].add(user)
        if not loads:
            raise BudgetError(f"clock buffer {name} drives no clock pin")
        loads = ", ".join(f"{len(cells)} {kind_user}" for kind_user, cells in sorted(loads.items()))
        site = netlist.bel(name).split("/")[-1]
        rows.append([netlist.net_of(name, source).replace("$TRELLIS_IO_IN", ""), origin, f"{kind} {site}", loads])
    return rows


def pll_rows(run):
    netlist, sdf = run.netlist, run.sdf
    rows = []
    plls = sorted(name for name, cell in netlist.cells.items() if cell["type"] == "EHXPLLL")
    if not plls:
        raise BudgetError("routed netlist has no PLL")
    for name in plls:
        bel = netlist.bel(name)
        location = "/".join(bel.split("/")[:2]) + "/"
        for pin in ("CLKI", "CLKFB"):
            driver = netlist.driver_of(name, pin)
            delay = run.wire(driver, (name, pin))
            net = netlist.net_of(name, pin)
            if pin == "CLKI":
                general, length = netlist.general_wires(net, location)
                path = "dedicated" if general == 0 else f"general routing, {general} of {length} wires"
            else:
                path = "from " + driver[1]
            rows.append([name.split(".")[-1], bel.split("/")[-1], pin, f"{driver[0].replace('$tr_io', '')}",
                         path, f"{delay[0]:.3f} to {delay[1]:.3f}"])
    return rows


# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

DATA_SHEET = "ECP5 and ECP5-5G Family Data Sheet"
RGMII = "RGMII specification version 2.0"
CLAUSE_22 = "IEEE 802.3, clause 22"
ASSUMED = ", assumed"

# Each term is (label, setup or first column, hold or second column, source).
# Values in ns; a routed term names a routed figure and which end of it counts.


TAP = 0.025


def centred_delay(taps, centred, mode):
    """Term for an input delay that differs from the vendor's centred setting.

    The data sheet's centred figures hold with that delay, so a shorter delay
    samples later in the bit: setup gains and hold loses the difference.
    """
    if taps.low == taps.high == centred:
        return (f"input delay at the vendor's centred setting ({centred} taps), as the figures above assume",
                0.0, 0.0, f"routed, DELAYG mode {mode}")
    return (f"input delay {int(taps.low)} to {int(taps.high)} taps against the centred {centred} (taps of 25 ps)",
            (centred - taps.high) * TAP, -(centred - taps.low) * TAP,
            f"routed, nextpnr DELAYG mode {mode}, tap size" + ASSUMED)


def budget_tables(figures):
    value = {figure.key: figure for figure in figures}

    def routed(key):
        if key not in value:
            raise BudgetError(f"routed figure {key} missing")
        return value[key]

    tables = []

    # Link
    half_bit = 1e3 / 480.0 / 2
    skew = routed("link.skew")
    nominal = (skew.low + skew.high) / 2
    link = [
        ("half bit period at 480 Mb/s", half_bit, half_bit, "design"),
        ("receiver setup and hold at the pins, centred X2 input", -0.321, -0.321,
         f"{DATA_SHEET}, External Switching Characteristics, GDDRX2_RX.ECLK.Centered" + ASSUMED),
        centred_delay(routed("link.taps"), 11, "ECLK_CENTERED"),
        ("clock to data spread across the five pairs at the IDDRX2F", -(nominal - skew.low), -(skew.high - nominal),
         "routed"),
        ("sensor head clock to data skew, duty cycle included", -0.200, -0.200, "far end" + ASSUMED),
        ("board skew between a pair and ``link_clk``", -0.050, -0.050, "board" + ASSUMED),
    ]
    tables.append(("link", "LVDS link at 480 Mb/s per pair", ("Setup", "Hold"), link))

    # RGMII transmit
    skew = routed("tx.skew")
    quarter = 8.0 / 4
    tx = [
        ("90° phase of ``eth_txc`` at 125 MHz", quarter, quarter, "design"),
        ("clock to data output skew, centred X1 output", -0.670, -0.670,
         f"{DATA_SHEET}, External Switching Characteristics, GDDRX1_TX.SCLK.Centered" + ASSUMED),
        ("``eth_txc`` less data at the pads, beyond the 90° phase", skew.low, -skew.high, "routed"),
        ("board skew between a pin and ``eth_txc``", -0.050, -0.050, "board" + ASSUMED),
        ("PHY receiver setup and hold, transmit delay off", -1.000, -1.000, f"{RGMII}, receiver" + ASSUMED),
    ]
    tables.append(("rgmii_tx", "RGMII transmit at the PHY pins", ("Setup", "Hold"), tx))

    # RGMII receive
    skew = routed("rx.skew")
    nominal = (skew.low + skew.high) / 2
    rx = [
        ("data valid before and after ``eth_rxc`` at the FPGA pins, PHY receive delay on", 1.000, 1.000,
         f"{RGMII}, receiver" + ASSUMED),
        ("board skew between a pin and ``eth_rxc``", -0.050, -0.050, "board" + ASSUMED),
        ("receiver setup and hold at the pins, centred X1 input", -0.520, -0.520,
         f"{DATA_SHEET}, External Switching Characteristics, GDDRX1_RX.SCLK.Centered" + ASSUMED),
        centred_delay(routed("rx.taps"), 39, "SCLK_CENTERED"),
        ("clock to data spread across the five inputs at the IDDRX1F", -(nominal - skew.low), -(skew.high - nominal),
         "routed"),
    ]
    tables.append(("rgmii_rx", "RGMII receive at the IDDRX1F cells", ("Setup", "Hold"), rx))

    # SPI. The first ctrl edge that takes an SCK rise lies between the hold
    # time before the rise reaches the synchronizer and one period plus the
    # setup time after it. MOSI is taken on that edge, and MISO leaves its
    # register two edges later.
    period = 20.0
    input_buffer = (0.5, 1.5)
    output_buffer = (1.0, 4.0)
    sck = (routed("spi.in.spi_sck").low + input_buffer[0], routed("spi.in.spi_sck").high + input_buffer[1])
    mosi = (routed("spi.in.spi_mosi").low + input_buffer[0], routed("spi.in.spi_mosi").high + input_buffer[1])
    sck_setup, sck_hold = routed("spi.setup.spi_sck").high, routed("spi.hold.spi_sck").high
    mosi_setup_time, mosi_hold_time = routed("spi.setup.spi_mosi").high, routed("spi.hold.spi_mosi").high
    out = routed("spi.out")
    miso_first = sck[0] - sck_hold + 2 * period + out.low + output_buffer[0]
    miso_last = sck[1] + sck_setup + 3 * period + out.high + output_buffer[1]
    mosi_setup = mosi[1] - sck[0] + sck_hold + mosi_setup_time
    mosi_hold = sck[1] - mosi[0] + sck_setup + period + mosi_hold_time
    phase = period + sck_setup + sck_hold + (sck[1] - sck[0])
    host_setup, board = 5.0, 1.0
    sck_period = max(2 * phase, miso_last + 2 * board + host_setup)

    # Every row but the earliest MISO change is a need that the interface figure must cover
    spi = [
        ("SCK high or low time needed", phase, 40.0, "interface minimum"),
        ("MOSI setup before the SCK rise needed", mosi_setup, 5.0, "interface minimum"),
        ("MOSI hold after the SCK rise needed", mosi_hold, 25.0, "interface minimum"),
        ("MISO change after the SCK rise, earliest", miso_first, 40.0, "interface hold for the host"),
        ("MISO change after the SCK rise, latest", miso_last, 100.0 - 2 * board - host_setup,
         "SCK period less host setup 5 ns and board 1 ns each way" + ASSUMED),
        ("SCK period needed", sck_period, 100.0, "interface 10 MHz"),
    ]
    spi = [row[:3] + ((row[1] - row[2]) if "earliest" in row[0] else (row[2] - row[1]),) + row[3:] for row in spi]
    tables.append(("spi", "SPI at the pins, ctrl clock 50 MHz", ("Figure", "Limit", "Margin"), spi))
    adders = f"{DATA_SHEET}, Family Timing Adders" + ASSUMED
    assumptions = [("LVCMOS33 input buffer", input_buffer, adders),
                   ("LVCMOS33 output buffer, slow slew", output_buffer, adders)]

    # MDIO. MDC, MDIO and its enable leave their registers on the ctrl edge
    # at which MDC falls, and MDC rises 10 ctrl periods later. The PHY
    # launches a read bit on an MDC rise, and the input register takes it 19
    # ctrl periods after the edge that raised MDC. Periods are taken at the
    # fast end of the board oscillator's tolerance.
    cycle = period / (1.0 + 50e-6)
    mdio_input, mdio_output, trace = (0.5, 1.5), (1.0, 5.0), (0.1, 1.0)

    def at_phy(key):
        clock, out = routed(f"mdio.clock.{key}"), routed(f"mdio.out.{key}")
        return (clock.low + out.low + mdio_output[0] + trace[0], clock.high + out.high + mdio_output[1] + trace[1])

    mdc, data = at_phy("mdc"), at_phy("mdio")
    enable = routed("mdio.clock.enable").high + routed("mdio.enable").high + mdio_output[1]
    back = (trace[0] + mdio_input[0] + routed("mdio.in").low, trace[1] + mdio_input[1] + routed("mdio.in").high)
    capture = (19 * cycle + routed("mdio.clock.in").low - routed("mdio.setup").high,
               19 * cycle + routed("mdio.clock.in").high + routed("mdio.hold").high)
    terms = [
        ("MDC high or low time at the PHY", 10 * cycle - (mdc[1] - mdc[0]), 160.0, f"{CLAUSE_22}, minimum"),
        ("MDC period at the PHY, ctrl clock 50 ppm fast", 20 * cycle, 400.0, f"{CLAUSE_22}, minimum"),
        ("MDIO setup at the PHY before the MDC rise", 10 * cycle - (data[1] - mdc[0]), 10.0, f"{CLAUSE_22}, minimum"),
        ("MDIO hold at the PHY after the MDC rise", 10 * cycle + data[0] - mdc[1], 10.0, f"{CLAUSE_22}, minimum"),
        ("PHY clock-to-output that the input register allows", capture[0] - mdc[1] - back[1], 300.0,
         f"{CLAUSE_22}, PHY maximum"),
        ("next read bit after the input register's hold", 20 * cycle + mdc[0] + back[0] - capture[1], 0.0,
         f"{CLAUSE_22}, PHY output delay 0"),
        ("MDIO released before the PHY may drive the turnaround", 10 * cycle + mdc[0] + trace[0] - enable, 0.0,
         "design"),
    ]
    mdio = [(label, figure, limit, figure - limit, source) for label, figure, limit, source in terms]
    tables.append(("mdio", "MDIO at the pins, MDC 2.5 MHz", ("Figure", "Limit", "Margin"), mdio))
    assumptions += [("LVCMOS25 input buffer", mdio_input, adders),
                    ("LVCMOS25 output buffer and enable, slow slew", mdio_output, adders),
                    ("board trace of MDC or MDIO, each way", trace, "board" + ASSUMED)]

    # Board reset
    stage = routed("reset.stage")
    reset = [
        ("ctrl period", period, "design"),
        ("first to second stage, clock-to-out, route and setup", -stage.high, "routed"),
    ]
    tables.append(("reset", "``rst_n`` release, synchronizer settling time", ("Time",), reset))
    return tables, assumptions


def margins(table):
    _, _, columns, rows = table
    if len(columns) == 1:
        return [sum(row[1] for row in rows)]
    if "Margin" in columns:
        return None
    return [sum(row[1] for row in rows), sum(row[2] for row in rows)]


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def number(value):
    return f"{value + 0.0:.3f}" if round(value, 3) != 0 else "0.000"


def render(run_label, figures, clocks, plls, tables, assumptions):
    text = [".. " + "=" * 76,
            ".. io_budget.rst",
            ".. Interface timing tables, generated by flow/io_budget.py, do not edit",
            ".. " + "=" * 76,
            ""]
    text += [f"The clock buffers of {run_label} and the loads they drive are listed below.", ""]
    text += rst_table(["Clock net", "Source", "Buffer", "Loads"], clocks)
    text += ["", "The inputs of both PLLs in that run are listed below, with the routed delay in ns.", ""]
    text += rst_table(["PLL", "Site", "Input", "From", "Path", "Delay"], plls)
    text += ["", f"The routed figures of {run_label} that the budgets use are listed below in ns, as the",
             "smallest and largest value over the pins and the delay corners of the SDF.", ""]
    text += rst_table(["Figure", "Min", "Max", "Path"],
                      [[figure.text, f"{figure.low:.3f}", f"{figure.high:.3f}", figure.where] for figure in figures])
    for key, title, columns, rows in tables:
        text += ["", f"The budget of the {title} follows, in ns.", ""]
        body = [[label] + [number(value) for value in row[1:1 + len(columns)]] + [row[-1]] for row in rows
                for label in [row[0]]]
        total = margins((key, title, columns, rows))
        if total is not None:
            body.append(["**margin**"] + [f"**{number(value)}**" for value in total] + [""])
        text += rst_table(["Term"] + list(columns) + ["Source"], body)
    text += ["", "The buffer and board delays assumed in the SPI and MDIO budgets are listed below in ns.", ""]
    text += rst_table(["Delay", "Min", "Max", "Source"],
                      [[name, f"{low:.3f}", f"{high:.3f}", source] for name, (low, high), source in assumptions])
    return "\n".join(text) + "\n"


def verdict(tables):
    """One line per budget with its smallest margin, and PASS only if none is negative."""
    lines, negative = [], []
    for key, title, columns, rows in tables:
        total = margins((key, title, columns, rows))
        if total is None:
            total = [row[1 + columns.index("Margin")] for row in rows]
        lines.append(f"  {title:<60} smallest margin {number(min(total))} ns")
        if min(total) < 0:
            negative.append(title)
    smallest = min(min(margins(table) or [row[1 + table[2].index("Margin")] for row in table[3]])
                   for table in tables)
    if negative:
        lines.append(f"FAIL: negative margin in {', '.join(negative)}")
    else:
        lines.append(f"PASS: every interface margin positive in {len(tables)} budgets, "
                     f"smallest {number(smallest)} ns")
    return "\n".join(lines) + "\n", not negative


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="run folder with placed.json and routed.sdf")
    parser.add_argument("--label", help="name of the run in the tables, the folder name by default")
    parser.add_argument("--rst", help="write the tables to this file as well")
    parser.add_argument("--verdict", help="write each budget's smallest margin and a PASS or FAIL line here")
    args = parser.parse_args(argv)

    if args.verdict and os.path.exists(args.verdict):
        os.remove(args.verdict)

    label = args.label or os.path.basename(os.path.normpath(args.run))
    try:
        netlist = Netlist(os.path.join(args.run, "placed.json"))
        sdf = Sdf(os.path.join(args.run, "routed.sdf"))
        run = Run(netlist, sdf)
        figures = routed_figures(run)
        clocks, plls = clock_rows(run), pll_rows(run)
        tables, assumptions = budget_tables(figures)
    except BudgetError as error:
        print(f"io_budget: error: {error}", file=sys.stderr)
        return 1

    text = render(label, figures, clocks, plls, tables, assumptions)
    sys.stdout.write(text)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    if args.verdict:
        summary, passed = verdict(tables)
        with open(args.verdict, "w") as handle:
            handle.write(summary)
        if not passed:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
