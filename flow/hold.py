#!/usr/bin/env python3
# ============================================================================
# hold.py
# Hold check of a routed run with OpenSTA
# ============================================================================

"""Worst hold slack of every clock of a routed run, from its SDF, with OpenSTA.

nextpnr reports hold only as violations and relates clocks derived through
logic with the wrong sign, so hold is timed here from the routed SDF. The
routed netlist is written out as Verilog with one Liberty cell for each set
of arcs and timing checks that the SDF gives an instance, all delays zero in
the Liberty, and the SDF is annotated on top with instances renamed.
"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdf  # noqa: E402
import tile_model  # noqa: E402


class HoldError(Exception):
    pass


CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "SCLK"}

# Cells of the clock networks, which pass a clock without inverting it
CLOCK_BUFFERS = {"DCCA", "TRELLIS_IO", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL"}

# nextpnr's SDF gives the primary clock networks no delay, so the primary
# clock skew within a device is applied to every clock as hold uncertainty.
# The figure is assumed, taken to lie above the skew of the -8 grade, because
# the data sheet table could not be read.
CLOCK_SKEW_NS = 0.50
CLOCK_SKEW_SOURCE = ("ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, "
                     "primary clock skew within a device (tSKEW_PRI), assumed")


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise HoldError(f"cannot read {what} {path}: {error}")


def clock_name(name):
    return name[len("$glbnet$"):] if name.startswith("$glbnet$") else name


# ----------------------------------------------------------------------------
# Netlist, Liberty and SDF for OpenSTA
# ----------------------------------------------------------------------------

def cell_signature(cell, sdf_cell):
    """Pins, arcs and checks of one instance, which pick its Liberty cell."""
    directions = cell.get("port_directions", {})
    pins = []
    for port, bits in sorted(cell.get("connections", {}).items()):
        if len(bits) == 1 and isinstance(bits[0], int) and directions.get(port) in ("input", "output"):
            pins.append((port, directions[port]))
    connected = {pin for pin, _ in pins}
    clocks = {clock for _, _, clock, _, _, _ in sdf_cell["checks"]} | (CLOCK_PINS & connected)
    edges = {clock: edge for _, _, clock, edge, _, _ in sdf_cell["checks"]}
    arcs = []
    for source, target, _ in sdf_cell["iopath"]:
        if source in connected and target in connected:
            arcs.append((source, target, edges.get(source, "posedge") if source in clocks else None))
    checks = sorted({(data, clock, edge) for data, _, clock, edge, _, _ in sdf_cell["checks"]
                     if data in connected and clock in connected})
    return (cell["type"], tuple(pins), tuple(sorted(set(arcs), key=str)), tuple(checks),
            tuple(sorted(clocks & connected)))


def liberty_cell(name, signature):
    cell_type, pins, arcs, checks, clocks = signature
    sense = "positive_unate" if cell_type in CLOCK_BUFFERS else "non_unate"
    lines = [f"  cell ({name}) {{"]
    zero = 'values ("0");'
    for pin, direction in pins:
        lines.append(f"    pin ({pin}) {{")
        lines.append(f"      direction : {direction};")
        if direction == "input":
            lines.append("      capacitance : 0;")
        if pin in clocks:
            lines.append("      clock : true;")
        for source, target, edge in arcs:
            if target != pin:
                continue
            lines.append("      timing () {")
            lines.append(f'        related_pin : "{source}";')
            if edge:
                lines.append(f"        timing_type : {'rising_edge' if edge == 'posedge' else 'falling_edge'};")
            else:
                lines.append(f"        timing_sense : {sense};")
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                lines.append(f"        {table} (scalar) {{ {zero} }}")
            lines.append("      }")
        for data, clock, edge in checks:
            if data != pin:
                continue
            suffix = "rising" if edge == "posedge" else "falling"
            for kind in ("setup", "hold"):
                lines.append("      timing () {")
                lines.append(f'        related_pin : "{clock}";')
                lines.append(f"        timing_type : {kind}_{suffix};")
                lines.append(f"        rise_constraint (scalar) {{ {zero} }}")
                lines.append(f"        fall_constraint (scalar) {{ {zero} }}")
                lines.append("      }")
        lines.append("    }")
    lines.append("  }")
    return lines


def triple(values):
    low, typical, high = (round(value * 1000.0, 1) for value in values)
    return f"({low}:{typical}:{high})"


def write_design(placed, timing, work):
    """Writes netlist.v, cells.lib and annotate.sdf, returns the short name of every instance."""
    cells = placed["cells"]
    missing = sorted(set(timing.cells) - set(cells))
    if missing:
        raise HoldError(f"SDF instance {missing[0]} is not in the routed netlist ({len(missing)} in all)")

    short, types, pins, signatures = {}, {}, {}, {}
    for index, name in enumerate(sorted(timing.cells)):
        short[name] = f"c{index}"
        signature = cell_signature(cells[name], timing.cells[name])
        pins[name] = [pin for pin, _ in signature[1]]
        if signature not in signatures:
            signatures[signature] = f"{signature[0]}_{len(signatures)}"
        types[name] = signatures[signature]

    library = ["library (nextpnr_sdf) {", "  delay_model : table_lookup;", '  time_unit : "1ns";',
               "  capacitive_load_unit (1, pf);", '  voltage_unit : "1V";', '  current_unit : "1mA";',
               '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1nW";',
               "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
               "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
               "  slew_lower_threshold_pct_rise : 20;", "  slew_lower_threshold_pct_fall : 20;",
               "  slew_upper_threshold_pct_rise : 80;", "  slew_upper_threshold_pct_fall : 80;",
               "  nom_process : 1;", "  nom_temperature : 25;", "  nom_voltage : 1.1;"]
    for signature, name in signatures.items():
        library += liberty_cell(name, signature)
    library.append("}")

    nets = set()
    instances = []
    for name in sorted(timing.cells):
        connections = []
        for pin in pins[name]:
            bit = cells[name]["connections"][pin][0]
            nets.add(bit)
            connections.append(f".{pin}(n{bit})")
        instances.append(f"  {types[name]} {short[name]} ({', '.join(connections)});")
    verilog = ["module routed ();"] + [f"  wire n{bit};" for bit in sorted(nets)] + instances + ["endmodule"]

    annotate = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "routed")', '  (DIVIDER /)',
                '  (TIMESCALE 1ps)', '  (CELL', '    (CELLTYPE "routed")', '    (INSTANCE )', '    (DELAY',
                '      (ABSOLUTE']
    for ((driver, driver_pin), (sink, sink_pin)), values in sorted(timing.interconnect.items()):
        if driver not in short or sink not in short:
            raise HoldError(f"interconnect {driver}/{driver_pin} to {sink}/{sink_pin} names an unknown instance")
        annotate.append(f"        (INTERCONNECT {short[driver]}/{driver_pin} {short[sink]}/{sink_pin} "
                        f"{triple(values)} {triple(values)})")
    annotate += ["      )", "    )", "  )"]
    for name in sorted(timing.cells):
        cell = timing.cells[name]
        annotate += ["  (CELL", f'    (CELLTYPE "{types[name]}")', f"    (INSTANCE {short[name]})"]
        if cell["iopath"]:
            annotate += ["    (DELAY", "      (ABSOLUTE"]
            for source, target, values in cell["iopath"]:
                annotate.append(f"        (IOPATH {source} {target} {triple(values)} {triple(values)})")
            annotate += ["      )", "    )"]
        if cell["checks"]:
            annotate.append("    (TIMINGCHECK")
            for data, edge, clock, clock_edge, setup, hold in cell["checks"]:
                annotate.append(f"      (SETUPHOLD ({edge} {data}) ({clock_edge} {clock}) {triple(setup)} "
                                f"{triple(hold)})")
            annotate.append("    )")
        annotate.append("  )")
    annotate.append(")")

    for file_name, lines in (("cells.lib", library), ("netlist.v", verilog), ("annotate.sdf", annotate)):
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return short


# ----------------------------------------------------------------------------
# I/O logic figures
# ----------------------------------------------------------------------------

# nextpnr 0.11 gives every I/O logic port the same placeholder figures
PLACEHOLDER_CLOCK_TO_OUTPUT = 0.5
SPEED_GRADE = "speed_8"

# Pins that the database gives no check for in their mode take the figures
# of the same kind of pin in the registered modes, larger setup and hold of
# the two, marked assumed in the report
ASSUMED_CHECKS = {"TXDATA": ("OREG", "TXDATA0"), "LSR": ("IREG", "OREG")}


def io_mode(name, cell, loaded):
    """Database modes of one I/O logic cell from its parameters and used pins."""
    parameters = cell.get("parameters", {})
    mode = parameters.get("MODE", "")
    used = {pin.rstrip("0123456789") for pin in loaded}
    if mode == "IDDRXN" and parameters.get("IDDRXN.MODE") == "IDDRX2":
        return {"IDDRX2F"}
    if mode == "ODDRXN" and parameters.get("ODDRXN.MODE") == "ODDRX2":
        return {"ODDRX2F"}
    if mode == "IDDRX1_ODDRX1":
        modes = ({"IDDRX1F"} if "RXDATA" in used else set()) | ({"ODDRX1F"} if "TXDATA" in used else set())
        if modes:
            return modes
    if mode == "IREG_OREG":
        modes = ({"IREG"} if "INFF" in used else set()) | ({"OREG"} if "TXDATA" in used else set()) | \
            ({"TSREG"} if "TSDATA" in used else set())
        if modes:
            return modes
    raise HoldError(f"I/O logic {name} is in mode {mode or 'none'}, which the check has no figures for")


def database_figures(path):
    """Clock-to-output arcs and checks of the database's I/O logic modes, in ns."""
    cells = load_json(path, "Trellis timing database")
    arcs, checks = {}, {}
    for key, entries in cells.items():
        if not key.startswith("IOLOGIC:MODE="):
            continue
        mode = key.split("=", 1)[1]
        for entry in entries:
            if entry.get("type") == "IOPath":
                arcs[(mode, entry["from_pin"], entry["to_pin"])] = tuple(
                    value / 1000.0 for value in entry["rising"] + entry["falling"])
            elif entry.get("type") == "SetupHold" and isinstance(entry.get("pin"), str):
                checks[(mode, entry["pin"], entry["clock"][1])] = (
                    tuple(value / 1000.0 for value in entry["setup"]),
                    tuple(value / 1000.0 for value in entry["hold"]))
    if not arcs or not checks:
        raise HoldError(f"{path} gives no I/O logic figures")
    return arcs, checks


def assumed_check(checks, pin, clock):
    kind = pin.rstrip("0123456789")
    if kind not in ASSUMED_CHECKS:
        return None
    if kind == "TXDATA":
        found = [checks.get((ASSUMED_CHECKS[kind][0], ASSUMED_CHECKS[kind][1], clock))]
    else:
        found = [checks.get((mode, pin, clock)) for mode in ASSUMED_CHECKS[kind]]
    found = [figure for figure in found if figure]
    if not found:
        return None
    return (tuple(max(figure[0][index] for figure in found) for index in range(3)),
            tuple(max(figure[1][index] for figure in found) for index in range(3)))


def driven_from_fabric(cells, drivers, name, pin):
    """True when the pin's net has a driver with inputs, so it can carry a clocked path."""
    bits = cells[name]["connections"].get(pin, [])
    if not bits or not isinstance(bits[0], int) or bits[0] not in drivers:
        return False
    driver, driver_pin = drivers[bits[0]]
    cell = cells[driver]
    if cell["type"] == "TRELLIS_IO" or driver_pin == "INDD":
        return False
    return any(bits and isinstance(bits[0], int) for port, bits in cell["connections"].items()
               if cell["port_directions"].get(port) == "input")


def replace_io_figures(cells, timing, database, drivers, loads):
    """Puts the database's figures on every I/O logic cell, returns report lines."""
    arcs, checks = database_figures(database)
    lines, replaced, assumed = [], collections.Counter(), collections.Counter()
    for name in sorted(timing.cells):
        cell = timing.cells[name]
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        connections = cells[name]["connections"]
        loaded = [pin for pin, bits in connections.items() if cells[name]["port_directions"].get(pin) == "output"
                  and bits and isinstance(bits[0], int) and loads.get(bits[0])]
        connected = [pin for pin, bits in connections.items() if cells[name]["port_directions"].get(pin) == "input"
                     and bits and isinstance(bits[0], int) and bits[0] in drivers]
        modes = io_mode(name, cells[name], loaded + connected)

        iopath = []
        for source, target, values in cell["iopath"]:
            figure = [arcs[(mode, source, target)] for mode in modes if (mode, source, target) in arcs]
            if figure:
                iopath.append((source, target, (min(figure[0]), sum(figure[0]) / len(figure[0]), max(figure[0]))))
                replaced[f"{'/'.join(sorted(modes))} {source} to {target.rstrip('0123456789')}"] += 1
            elif target in loaded and target != "INDD":
                raise HoldError(f"I/O logic {name} keeps nextpnr's placeholder {source} to {target} "
                                f"({values[2]:.3f} ns), which the database does not give for "
                                f"{'/'.join(sorted(modes))}")
        # INDD is the pad's direct path into the fabric, and an unloaded
        # output starts no path, so their placeholder arcs are dropped
        cell["iopath"] = iopath

        kept = []
        for data, edge, clock, clock_edge, setup, hold in cell["checks"]:
            figure = next((checks[(mode, data, clock)] for mode in modes if (mode, data, clock) in checks), None)
            if figure:
                replaced[f"{'/'.join(sorted(modes))} {data.rstrip('0123456789')} check"] += 1
            elif driven_from_fabric(cells, drivers, name, data):
                figure = assumed_check(checks, data, clock)
                if figure is None:
                    raise HoldError(f"I/O logic {name} keeps nextpnr's placeholder check of {data} against "
                                    f"{clock}, which the database does not give for {'/'.join(sorted(modes))}")
                assumed[f"{'/'.join(sorted(modes))} {data.rstrip('0123456789')} check"] += 1
            else:
                kept.append((data, edge, clock, clock_edge, setup, hold))
                continue
            kept.append((data, edge, clock, clock_edge, figure[0], figure[1]))
        cell["checks"] = kept

    for name, cell in timing.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and any(
                values == (PLACEHOLDER_CLOCK_TO_OUTPUT,) * 3 for _, _, values in cell["iopath"]):
            raise HoldError(f"I/O logic {name} still has a placeholder clock-to-output arc")

    for text, count in sorted(replaced.items()):
        lines.append(f"  {text:<40} {count:>5}  database")
    for text, count in sorted(assumed.items()):
        lines.append(f"  {text:<40} {count:>5}  assumed, registered mode's figure")
    return lines


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

def clock_sources(placed, timing, report, short):
    """Clocks of the report by the pin they start from, with period in ns and the report's names.

    A clock that nextpnr sees on the output of a buffer or LUT is traced back
    through the cell arcs of the SDF to the pin that has none (PLL, clock
    divider or I/O output), so clocks derived through logic are one clock
    with their skew propagated.
    """
    fmax = report.get("fmax")
    if not fmax:
        raise HoldError("report has no fmax section, so the run's clocks are unknown")
    driver, net_of = {}, {}
    for name, cell in placed["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)
    for net, entry in placed["netnames"].items():
        for bit in entry.get("bits", []):
            net_of.setdefault(bit, net)

    roots = {}
    for net, entry in sorted(fmax.items()):
        bits = placed["netnames"].get(net, {}).get("bits", [])
        if len(bits) != 1 or bits[0] not in driver:
            raise HoldError(f"clock net {net} has no driver in the routed netlist")
        bit, seen = bits[0], set()
        while True:
            cell, port = driver[bit]
            if cell not in short:
                raise HoldError(f"clock {net} is driven by {cell}, which the SDF does not hold")
            inputs = [source for source, target, _ in timing.cells[cell]["iopath"] if target == port]
            connections = placed["cells"][cell]["connections"]
            upstream = [connections[source][0] for source in inputs
                        if isinstance(connections.get(source, [None])[0], int) and connections[source][0] in driver]
            if len(upstream) != 1 or upstream[0] in seen:
                break
            seen.add(bit)
            bit = upstream[0]
        root = (f"{short[cell]}/{port}", clock_name(net_of.get(bit, f"{cell}.{port}")))
        roots.setdefault(root, []).append((clock_name(net), 1000.0 / entry["constraint"]))
    return [(name, min(period for _, period in members), pin, [member for member, _ in members])
            for (pin, name), members in sorted(roots.items(), key=lambda item: item[0][1])]


def primary_arrivals(placed, timing):
    """(sinks, largest delay) of the primary clock networks' sinks in the SDF."""
    cells = placed["cells"]
    delays = [values for ((driver, _), _), values in timing.interconnect.items()
              if driver in cells and cells[driver]["type"] == "DCCA"]
    return len(delays), max((value for values in delays for value in values), default=0.0)


def net_maps(placed):
    """Driver (cell, pin) and loads [(cell, pin)] of every net bit."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, cell in placed["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    loads[bit].append((name, port))
    return drivers, loads


def structure_checks(cells, drivers):
    """Clocked cells whose registers nextpnr times against the wrong clock pin."""
    for name, cell in sorted(cells.items()):
        parameters = cell.get("parameters", {})
        connections = cell.get("connections", {})
        if cell["type"] == "MULT18X18D":
            for parameter, value in sorted(parameters.items()):
                if not (parameter.startswith("REG_") and parameter.endswith("_CLK")) or value == "NONE":
                    continue
                if value != "CLK0":
                    raise HoldError(f"multiplier {name} clocks {parameter} from {value}, but nextpnr times "
                                    f"every multiplier register against CLK0")
                clock = connections.get("CLK0", [])
                if not clock or not isinstance(clock[0], int) or clock[0] not in drivers:
                    raise HoldError(f"multiplier {name} has {parameter} on CLK0, which has no clock, "
                                    f"so the register is unclocked")
        if cell["type"] == "DP16KD":
            widths = {parameters.get(f"DATA_WIDTH_{port}", "") for port in "AB"}
            if any(str(width) in ("36", "00000000000000000000000000100100") for width in widths):
                selects = [pin for pin in connections if re.fullmatch(r"CS[AB]\d", pin)
                           and driven_from_fabric(cells, drivers, name, pin)]
                if selects:
                    raise HoldError(f"36-bit block RAM {name} drives chip select {selects[0]} from logic, "
                                    f"which nextpnr times against the write clock")


def write_script(clocks, skew, work):
    names = " ".join(f"{{{name}}}" for name, _, _, _ in clocks)
    lines = ["read_liberty cells.lib", "read_verilog netlist.v", "link_design routed", 'puts "SDF_READ_BEGIN"',
             "read_sdf annotate.sdf", 'puts "SDF_READ_END"']
    for name, period, pin, _ in clocks:
        lines.append(f"create_clock -name {{{name}}} -period {period:.4f} [get_pins {{{pin}}}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append(f"set_clock_uncertainty -hold {skew:.4f} [all_clocks]")
    if len(clocks) > 1:
        lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {{{{{name}}}}}" for name, _, _, _ in clocks))
    lines += ["report_annotated_delay", "report_annotated_check -setup -hold"]
    lines.append(f"foreach clock [list {names}] {{")
    lines.append('  puts "HOLD_GROUP $clock"')
    lines.append("  report_checks -path_delay min -path_group $clock -group_path_count 1 -format end -digits 4")
    lines.append("  report_checks -path_delay min -path_group $clock -group_path_count 1 -format full -digits 4")
    lines.append("  set violations [llength [find_timing_paths -path_delay min -path_group $clock "
                 "-group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]")
    lines.append('  puts "HOLD_VIOLATIONS $clock $violations"')
    lines.append("}")
    lines += tile_model.listing_script([name for name, _, _, _ in clocks], skew)
    lines.append("exit")
    with open(os.path.join(work, "hold.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

END_ROW = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\(?(MET|VIOLATED)\)?$")


def parse_result(text, clocks, reverse):
    """Worst hold slack, its endpoint and the number of violating endpoints per clock."""
    if re.search(r"^Error", text, re.M):
        raise HoldError("OpenSTA reported an error: " + re.search(r"^Error.*$", text, re.M).group(0))
    sections = re.split(r"^HOLD_GROUP ", text, flags=re.M)
    found = {}
    for section in sections[1:]:
        name = section.split("\n", 1)[0].strip()
        row = None
        for line in section.splitlines():
            match = END_ROW.match(line.strip())
            if match:
                row = match
                break
        count = re.search(rf"^HOLD_VIOLATIONS {re.escape(name)} (\d+)$", section, re.M)
        if row is None or count is None:
            found[name] = None
            continue
        endpoint = row.group(1)
        instance, _, pin = endpoint.rpartition("/")
        found[name] = (float(row.group(4)), f"{reverse.get(instance, instance)}.{pin}", int(count.group(1)))
    return [(name, members, found.get(name)) for name, _, _, members in clocks]


ANNOTATION_HEADER = re.compile(r"^(Delay|Check) type\s+Total\s+Annotated\s+Annotated$")
ANNOTATION_ROW = re.compile(r"^(\S.*?)?\s+(\d+)\s+(\d+)\s+(\d+)$")
RULE = re.compile(r"^-{20,}$")

# The routed netlist is written without ports, so these rows stay empty
PORT_ROWS = {"net arcs from primary inputs", "net arcs to primary outputs"}


def annotation(text):
    """(kind, total, annotated, unannotated) of every row of report_annotated_delay and report_annotated_check."""
    rows, tables = [], set()
    lines = text.splitlines()
    for index, line in enumerate(lines):
        header = ANNOTATION_HEADER.match(line.strip())
        if not header:
            continue
        if header.group(1) in tables:
            raise HoldError(f"OpenSTA printed the {header.group(1).lower()} annotation table twice")
        tables.add(header.group(1))
        table, position = [], index + 2
        if position > len(lines) - 1 or not RULE.match(lines[index + 1].strip()):
            raise HoldError(f"annotation table not understood after: {line.strip()}")
        while position < len(lines) and not RULE.match(lines[position].strip()):
            match = ANNOTATION_ROW.match(lines[position].rstrip())
            if not match or not match.group(1):
                raise HoldError(f"annotation row not understood: {lines[position].strip()}")
            table.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
            position += 1
        match = ANNOTATION_ROW.match(lines[position + 1].rstrip()) if position + 1 < len(lines) else None
        if match is None or match.group(1):
            raise HoldError(f"{header.group(1).lower()} annotation table has no total row")
        sums = [sum(row[column] for row in table) for column in (1, 2, 3)]
        if sums != [int(match.group(column)) for column in (2, 3, 4)] or \
                any(total != annotated + unannotated for _, total, annotated, unannotated in table):
            raise HoldError(f"{header.group(1).lower()} annotation table does not add up")
        rows += table
    if tables != {"Delay", "Check"}:
        raise HoldError("OpenSTA printed no annotation summary")
    return rows


def sdf_warnings(text, reverse):
    """OpenSTA's warnings while it reads the SDF, and any other that names it, with instance names restored."""
    warnings, reading = [], False
    for line in text.splitlines():
        if line.strip() in ("SDF_READ_BEGIN", "SDF_READ_END"):
            reading = line.strip() == "SDF_READ_BEGIN"
        elif line.startswith("Warning") and (reading or "annotate.sdf" in line):
            warnings.append(re.sub(r"\b(c\d+)(?=/|\b)", lambda match: reverse.get(match.group(1), match.group(1)),
                                   line.strip()))
    return warnings


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True, help="nextpnr --write JSON of the routed run")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf file of the same run")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON, for the clocks and their periods")
    parser.add_argument("--log", help="nextpnr log, checked for hold violations that nextpnr reported itself")
    parser.add_argument("--work", required=True, help="folder for the OpenSTA inputs and log")
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--hold-uncertainty", type=float, metavar="NS",
                        help=f"clock skew in ns in place of the data sheet's {CLOCK_SKEW_NS:.2f} ns")
    parser.add_argument("--out", help="report file, written whenever every clock has a figure")
    parser.add_argument("--tiles-out", help="report of hold and setup with the skew between tiles only")
    parser.add_argument("--paths-out", help="every path below the skew with its tile-model slack, tab separated")
    parser.add_argument("--trellis-db", default="/usr/local/share/trellis/database",
                        help="Trellis database, for the I/O logic figures of the speed grade")
    args = parser.parse_args(argv)

    # A stale report must not stand for a run that gave no figure
    for path in (args.out, args.tiles_out, args.paths_out):
        if path and os.path.exists(path):
            os.remove(path)

    if args.hold_uncertainty is None:
        skew, source = CLOCK_SKEW_NS, CLOCK_SKEW_SOURCE
    else:
        skew, source = args.hold_uncertainty, "given on the command line"
    lines = [f"Hold check of {os.path.dirname(os.path.abspath(args.placed))}", "",
             f"  Hold uncertainty   {skew:.3f} ns on every clock, primary clock skew",
             f"  Source             {source}", ""]
    failed = False
    try:
        if skew < 0:
            raise HoldError(f"hold uncertainty {skew} ns is negative")
        if shutil.which(args.sta) is None:
            raise HoldError(f"OpenSTA ({args.sta}) is not installed")
        modules = load_json(args.placed, "routed netlist").get("modules", {})
        if len(modules) != 1:
            raise HoldError(f"{args.placed} has {len(modules)} modules, expected 1")
        placed = next(iter(modules.values()))
        report = load_json(args.report, "nextpnr report")
        try:
            timing = sdf.Sdf(args.sdf)
        except (OSError, sdf.SdfError) as error:
            raise HoldError(f"cannot read SDF: {error}")
        os.makedirs(args.work, exist_ok=True)
        drivers, loads = net_maps(placed)
        missing = sorted(set(timing.cells) - set(placed["cells"]))
        if missing:
            raise HoldError(f"SDF instance {missing[0]} is not in the routed netlist ({len(missing)} in all)")
        structure_checks(placed["cells"], drivers)
        io_lines = replace_io_figures(placed["cells"], timing, os.path.join(
            args.trellis_db, "ECP5", "timing", SPEED_GRADE, "cells.json"), drivers, loads)
        short = write_design(placed, timing, args.work)
        clocks = clock_sources(placed, timing, report, short)
        primary_sinks, primary_delay = primary_arrivals(placed, timing)
        write_script(clocks, skew, args.work)
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "hold.tcl"], cwd=args.work,
                                    capture_output=True, text=True, timeout=3600)
        except subprocess.TimeoutExpired:
            raise HoldError("OpenSTA did not finish within an hour")
        text = result.stdout + result.stderr
        with open(os.path.join(args.work, "sta.log"), "w") as handle:
            handle.write(text)
        if result.returncode != 0:
            raise HoldError(f"OpenSTA exited with {result.returncode}, see {args.work}/sta.log")
        reverse = {value: key for key, value in short.items()}
        figures = parse_result(text, clocks, reverse)

        lines.append(f"  {'clock':<28} {'worst hold slack ns':>20} {'violations':>11}  endpoint")
        worst, violations = None, 0
        for name, members, figure in figures:
            if figure is None:
                lines.append(f"  {name:<28} {'none':>20} {'':>11}  FAIL: OpenSTA gave no hold path")
                failed = True
            else:
                slack, endpoint, count = figure
                failed |= slack < 0 or count > 0
                violations += count
                if worst is None or slack < worst[0]:
                    worst = (slack, name)
                lines.append(f"  {name:<28} {slack:>20.3f} {count:>11}  {endpoint}")
            if members != [name]:
                lines.append(f"  {'':<28} nextpnr clocks: {', '.join(members)}")
        if worst is None:
            raise HoldError("OpenSTA gave no hold path for any clock")

        # An arc that the SDF leaves out keeps the Liberty's zero delay, which
        # makes a capture clock path short and hides a hold violation
        lines += ["", "  SDF annotation (OpenSTA)           total  annotated  unannotated"]
        counts = annotation(text)
        for kind, total, annotated, unannotated in counts:
            lines.append(f"  {kind:<32} {total:>8} {annotated:>10} {unannotated:>12}")
        hold_arcs = [entry for entry in counts if entry[0] == "cell hold arcs"]
        if not hold_arcs or hold_arcs[0][2] == 0:
            raise HoldError("no hold check of the SDF was annotated")
        partial = [f"FAIL  {unannotated} of {total} {kind} not annotated"
                   for kind, total, _, unannotated in counts if unannotated and kind not in PORT_ROWS]
        warnings = sdf_warnings(text, reverse)
        partial += [f"FAIL  OpenSTA: {warning}" for warning in warnings[:10]]
        if len(warnings) > 10:
            partial.append(f"FAIL  OpenSTA: {len(warnings) - 10} further warnings on the SDF, see {args.work}/sta.log")
        lines += [f"  {line}" for line in partial]

        if args.log:
            with open(args.log, errors="replace") as handle:
                own = re.search(r"(\d+) Hold/min time violations", handle.read())
            lines.append("")
            lines.append(f"  nextpnr's own hold report: {own.group(1) + ' violations' if own else 'no violation'}")
            failed |= own is not None

        tile_lines, tile_verdicts, tile_failed, hold_rows, setup_rows = tile_model.run(
            text, [name for name, _, _, _ in clocks], reverse, placed["cells"], timing, drivers, skew,
            worst[0])
    except (HoldError, tile_model.TileError, OSError, KeyError, ValueError) as error:
        print(f"hold: error: {error}", file=sys.stderr)
        return 1

    assumed = ", assumed" if source.endswith("assumed") else ""
    verdict = "FAIL: partial SDF annotation;" if partial else "FAIL:" if failed else "PASS:"
    lines += ["", f"{verdict} worst hold slack {worst[0]:.3f} ns ({worst[1]}), "
                  f"{violations} violating endpoints, with {skew:.3f} ns clock skew{assumed}"]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)

    tiles = [f"Hold and setup with the tile model of {os.path.dirname(os.path.abspath(args.placed))}", "",
             f"  Clock skew         {skew:.3f} ns between tiles, none between two slice registers of one PLC tile",
             f"  Source             {source}",
             f"  Clocks             propagated, {primary_sinks} sinks of the primary networks at "
             f"{primary_delay:.3f} ns at most in the SDF",
             f"  Paths              every path per endpoint with slack below {skew:.3f} ns without skew", "",
             "  I/O logic figures from the Trellis database (speed 8)"] + (io_lines or ["  none"]) + [""]
    tiles += tile_lines
    if primary_delay > 0.0:
        # The tile model replaces the arrival within a primary network, so
        # an SDF that gives it a delay would be counted twice
        tiles += ["", f"  FAIL  a sink of a primary clock network has {primary_delay:.3f} ns of clock delay in the "
                      f"SDF, which the tile model does not expect"]
        tile_failed = True
        tile_verdicts = [line.replace("PASS:", "FAIL:", 1) for line in tile_verdicts]
    if partial:
        tiles += ["", "  FAIL  partial SDF annotation, see the hold report"]
        tile_failed = True
        tile_verdicts = [line.replace("PASS:", "FAIL:", 1) for line in tile_verdicts]
    tiles += [""] + tile_verdicts
    if args.tiles_out:
        with open(args.tiles_out, "w") as handle:
            handle.write("\n".join(tiles) + "\n")
    if args.paths_out:
        with open(args.paths_out, "w") as handle:
            handle.write("\n".join(tile_model.path_lines(hold_rows, setup_rows)) + "\n")
    sys.stdout.write("\n" + "\n".join(tiles) + "\n")
    return 1 if failed or partial or tile_failed else 0


if __name__ == "__main__":
    sys.exit(main())
