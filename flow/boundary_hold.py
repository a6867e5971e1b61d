#!/usr/bin/env python3
# ============================================================================
# boundary_hold.py
# Hold of the engine boundary registers with the tile skew model
# ============================================================================

"""Hold slack of every register path across the engine boundary of routed runs.

The slack is computed from the routed SDF with ideal clocks and then with
the tile model of clock skew: two flip-flops of one tile on the same clock
edge share their clock arrival, and every other pair loses the assumed
primary clock skew. Engine outputs that miss fail the check. Shell signals
into the engine are listed as figures only.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402
import hold  # noqa: E402
import sdf  # noqa: E402


class BoundaryHoldError(Exception):
    pass


SKEW = hold.CLOCK_SKEW_NS
ENGINE = "u_engine."

# Paths into the engine are followed through engine logic only while they
# arrive within this, far above any hold miss
ARRIVAL_LIMIT_NS = 2.0

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise BoundaryHoldError(f"{what} {path} is missing or unreadable")
    return path


def is_engine(name):
    return name.startswith(ENGINE)


# ----------------------------------------------------------------------------
# One routed run
# ----------------------------------------------------------------------------

class Run:
    """Cells, nets and SDF timing of one routed run."""

    def __init__(self, folder):
        self.folder = folder
        with open(readable(os.path.join(folder, "placed.json"), "routed netlist")) as handle:
            modules = json.load(handle).get("modules", {})
        if len(modules) != 1:
            raise BoundaryHoldError(f"{folder}/placed.json has {len(modules)} modules, expected 1")
        self.cells = next(iter(modules.values())).get("cells", {})
        try:
            self.timing = sdf.Sdf(readable(os.path.join(folder, "routed.sdf"), "routed SDF"))
        except sdf.SdfError as error:
            raise BoundaryHoldError(f"cannot read the SDF of {folder}: {error}")

        self.fanout = collections.defaultdict(list)
        self.clock_delay = {}
        clock_pins = {(name, clock) for name, cell in self.timing.cells.items()
                      for _, _, clock, _, _, _ in cell["checks"]}
        for ((driver, driver_pin), (sink, sink_pin)), delay in self.timing.interconnect.items():
            self.fanout[(driver, driver_pin)].append((sink, sink_pin, delay[0]))
            if (sink, sink_pin) in clock_pins or sink_pin == "CLK":
                self.clock_delay[(sink, sink_pin)] = delay

    def place(self, name):
        match = BEL.match(self.cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            raise BoundaryHoldError(f"{name} has no placed BEL in {self.folder}")
        return int(match.group(1)), int(match.group(2)), match.group(3)

    def net(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        return bits[0] if bits else None

    def clock_to_q(self, name):
        values = [delay[0] for source, target, delay in self.timing.cells[name]["iopath"]
                  if source == "CLK" and target == "Q"]
        if not values:
            raise BoundaryHoldError(f"{name} has no CLK to Q delay in the SDF of {self.folder}")
        return min(values)

    def hold_check(self, name, pin):
        """Largest hold figure of a data pin, as the hold check takes it, and its clock pin, or None."""
        checks = [(max(hold_values), clock) for data, _, clock, _, _, hold_values
                  in self.timing.cells.get(name, {}).get("checks", []) if data == pin]
        return max(checks) if checks else None

    def clock_arrival(self, name, pin, latest):
        """Routed delay into a clock pin, the greatest figure for a capture and the least for a launch."""
        delay = self.clock_delay.get((name, pin))
        return 0.0 if delay is None else delay[2] if latest else delay[0]

    def same_tile(self, launch, capture):
        """Two slice flip-flops of one tile on the same clock, neither inverted."""
        first, second = self.cells[launch], self.cells[capture]
        if first["type"] != "TRELLIS_FF" or second["type"] != "TRELLIS_FF":
            return False
        inverted = [str(cell.get("parameters", {}).get("CLKMUX", "CLK")).strip() == "INV" for cell in (first, second)]
        return (self.place(launch)[:2] == self.place(capture)[:2]
                and self.net(launch, "CLK") == self.net(capture, "CLK") and not any(inverted))


def boundary_launches(run):
    """Flip-flops whose Q net has cells on the other side of the engine boundary."""
    sinks = collections.defaultdict(list)
    for name, cell in run.cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    sinks[bit].append(name)
    launches = []
    for name, cell in sorted(run.cells.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        # Carry feed cells of the packer take no side of the boundary
        others = [sink for sink in sinks.get(run.net(name, "Q"), []) if not sink.startswith("$nextpnr_")]
        if any(is_engine(sink) != is_engine(name) for sink in others):
            launches.append(name)
    return launches


def paths_from(run, launch):
    """(capture cell, pin, routing and logic delay, cells passed) of every timed pin reached from a launch Q.

    An engine output reaches shell flip-flops over one net. A shell signal
    into the engine is followed through engine logic by its least delay
    until it reaches a pin with a hold check.
    """
    start = run.clock_to_q(launch)
    best = {}
    found = []
    frontier = [((launch, "Q"), start, 0)]
    while frontier:
        (cell, pin), arrival, passed = frontier.pop()
        for sink, sink_pin, delay in run.fanout.get((cell, pin), []):
            reached = arrival + delay
            if best.get((sink, sink_pin), float("inf")) <= reached:
                continue
            best[(sink, sink_pin)] = reached
            if sink not in run.cells:
                raise BoundaryHoldError(f"SDF instance {sink} is not in the routed netlist of {run.folder}")
            if run.hold_check(sink, sink_pin) is not None:
                found.append((sink, sink_pin, reached - start, passed))
                continue
            if is_engine(launch) or not is_engine(sink) and not sink.startswith("$nextpnr_"):
                continue
            if reached > ARRIVAL_LIMIT_NS:
                continue
            for source, target, cell_delay in run.timing.cells.get(sink, {}).get("iopath", []):
                if source == sink_pin:
                    frontier.append(((sink, target), reached + cell_delay[0], passed + 1))
    # Only the least delay into each pin is a path
    return [entry for entry in found if abs(best[(entry[0], entry[1])] - start - entry[2]) < 1e-9]


def pairs_of(folder):
    run = Run(folder)
    launches = boundary_launches(run)
    if not launches:
        raise BoundaryHoldError(f"{folder} has no flip-flop that drives across the engine boundary")
    rows = []
    for launch in launches:
        clock_to_q = run.clock_to_q(launch)
        for capture, pin, delay, passed in paths_from(run, launch):
            if is_engine(capture) == is_engine(launch):
                continue
            hold_time, clock = run.hold_check(capture, pin)
            slack = (run.clock_arrival(launch, "CLK", False) + clock_to_q + delay
                     - run.clock_arrival(capture, clock, True) - hold_time)
            shared = run.same_tile(launch, capture)
            start, end = run.place(launch), run.place(capture)
            rows.append({
                "direction": "engine to shell" if is_engine(launch) else "shell to engine",
                "launch": launch, "capture": capture, "pin": pin, "cells": passed,
                "launch_place": start, "capture_place": end,
                "columns": abs(start[0] - end[0]), "rows": abs(start[1] - end[1]),
                "delay": delay, "slack": slack, "tile_slack": slack - (0.0 if shared else SKEW), "shared": shared,
            })
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def bel_text(place):
    return f"X{place[0]}/Y{place[1]}/{place[2]}"


def placement(row):
    if row["shared"]:
        return "same tile"
    launch, capture = row["launch_place"][:2], row["capture_place"][:2]
    if launch != capture and floorplan.boundary_reach_ok(launch, capture):
        return f"beyond {floorplan.BOUNDARY_REACH} tiles"
    return f"within {floorplan.BOUNDARY_REACH} tiles"


def report(folder, rows):
    lines = [f"Engine boundary hold of {folder}", "",
             f"  {'direction':<16} {'placement':<16} {'paths':>6} {'misses':>7} {'worst ns':>9} "
             f"{'least routing ns':>17}"]
    classes = ("same tile", f"within {floorplan.BOUNDARY_REACH} tiles", f"beyond {floorplan.BOUNDARY_REACH} tiles")
    for direction in ("engine to shell", "shell to engine"):
        for name in classes:
            members = [row for row in rows if row["direction"] == direction and placement(row) == name]
            if not members:
                lines.append(f"  {direction:<16} {name:<16} {0:>6} {0:>7} {'-':>9} {'-':>17}")
                continue
            misses = sum(row["tile_slack"] < 0 for row in members)
            worst = min(row["tile_slack"] for row in members)
            least = min(row["delay"] for row in members)
            lines.append(f"  {direction:<16} {name:<16} {len(members):>6} {misses:>7} {worst:>9.3f} {least:>17.3f}")
    missed = sorted((row for row in rows if row["tile_slack"] < 0),
                    key=lambda row: (row["direction"], row["tile_slack"], row["capture"]))
    lines += ["", "  Misses with the tile model (slack ns, routing ns, columns and rows apart)"]
    for row in missed:
        lines.append(f"  {row['tile_slack']:7.3f} {row['delay']:6.3f} {row['columns']:>3} {row['rows']:>3}  "
                     f"{row['launch']} ({bel_text(row['launch_place'])})")
        lines.append(f"  {'':7} {'':6} {'':>3} {'':>3}  to {row['capture']}.{row['pin']} "
                     f"({bel_text(row['capture_place'])})")
    if not missed:
        lines.append("  none")
    return lines


def distance_lines(table):
    """Least routed Q to M delay by columns (across) and rows (down) between the flip-flops."""
    lines = ["Least routed Q to M delay in ns between flip-flops, by columns (across) and rows (down) apart", "",
             "  rows" + "".join(f" {columns:>6}" for columns in range(9))]
    for rows in range(7):
        cells = [table.get((columns, rows)) for columns in range(9)]
        lines.append(f"  {rows:>4}" + "".join(f" {value:6.3f}" if value is not None else f" {'-':>6}"
                                             for value in cells))
    outside = [value for (columns, rows), value in table.items() if max(columns, rows) > floorplan.BOUNDARY_REACH]
    if outside:
        lines += ["", f"  Least beyond {floorplan.BOUNDARY_REACH} columns or rows: {min(outside):.3f} ns"]
    return lines


def distance_table(folders):
    table = {}
    for folder in folders:
        run = Run(folder)
        for ((driver, driver_pin), (sink, sink_pin)), delay in run.timing.interconnect.items():
            if driver_pin != "Q" or sink_pin != "M":
                continue
            if any(run.cells.get(name, {}).get("type") != "TRELLIS_FF" for name in (driver, sink)):
                continue
            start, end = run.place(driver), run.place(sink)
            key = (abs(start[0] - end[0]), abs(start[1] - end[1]))
            table[key] = min(delay[0], table.get(key, delay[0]))
    return table


def pair_lines(folder, rows):
    return ["\t".join([folder, row["direction"], f"{row['tile_slack']:.3f}", f"{row['slack']:.3f}",
                       f"{row['delay']:.3f}", str(row["cells"]), placement(row), str(row["columns"]), str(row["rows"]),
                       row["launch"], bel_text(row["launch_place"]), row["capture"], row["pin"],
                       bel_text(row["capture_place"])])
            for row in sorted(rows, key=lambda row: (row["direction"], row["tile_slack"], row["capture"]))]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True,
                        help="routed run folder with placed.json and routed.sdf")
    parser.add_argument("--out", help="report file, written whenever every run gives its figures")
    parser.add_argument("--pairs", help="file for every boundary path, tab separated")
    parser.add_argument("--distances", action="store_true", help="add the least routed delay by placement")
    args = parser.parse_args(argv)

    for path in (args.out, args.pairs):
        if path and os.path.exists(path):
            os.remove(path)

    text, listing, misses = [], [], 0
    header = ["run", "direction", "tile model slack ns", "slack without skew ns", "routing and logic ns",
              "cells passed", "placement", "columns apart", "rows apart", "launch", "launch BEL", "capture",
              "capture pin", "capture BEL"]
    try:
        for folder in args.run:
            if not os.path.isdir(folder):
                raise BoundaryHoldError(f"run folder {folder} is missing")
            rows = pairs_of(folder)
            if not any(row["direction"] == "engine to shell" for row in rows):
                raise BoundaryHoldError(f"{folder} has no engine output into a shell flip-flop with a hold check")
            misses += sum(row["tile_slack"] < 0 for row in rows if row["direction"] == "engine to shell")
            text += report(folder, rows) + [""]
            listing += pair_lines(folder, rows)
        if args.distances:
            text += distance_lines(distance_table(args.run)) + [""]
    except (BoundaryHoldError, OSError, KeyError, ValueError) as error:
        print(f"boundary_hold: error: {error}", file=sys.stderr)
        return 1

    verdict = "FAIL" if misses else "PASS"
    text.append(f"{verdict}: {misses} engine outputs into the shell miss hold with {SKEW:.3f} ns of skew between "
                f"tiles, in {len(args.run)} runs; shell signals into the engine are figures only")
    output = "\n".join(text) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    if args.pairs:
        with open(args.pairs, "w") as handle:
            handle.write("\n".join(["\t".join(header)] + listing) + "\n")
    sys.stdout.write(output)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
