# ============================================================================
# floorplan.py
# Shell regions, lane bands and shell placement lock
# ============================================================================

"""Floorplan of the LFE5U-85F build, run by nextpnr as its pre-place script.

Inside nextpnr it fixes the cube EBRs and lane multipliers, then binds the
shell from SHELL_SEED (moved into its regions) or from SHELL_LOCK and the
engine registers that drive shell flip-flops. Imported as a module it gives
the regions, cell rules and canonical cell names that the lock, comparison
and picture scripts share, and run as a script it checks a placed netlist
against the regions.
"""

import hashlib
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Inclusive tile rectangles (x0, y0, x1, y1). Slices fill columns 2 to 124
# and rows 2 to 93. The EBR rows are 22, 46, 70 and 82 and the DSP rows 10,
# 34 and 58. Each lane band holds exactly three multiplier column pairs. The
# hub, link, Ethernet, buffer and control regions overlap the bands they lie
# in and share their sites.
REGIONS = {
    "lane0":    (2,   2,  15, 93),
    "lane1":    (16,  2,  29, 93),
    "lane2":    (30,  2,  42, 93),
    "lane3":    (43,  2,  54, 93),
    "lane4":    (58,  2,  71, 93),
    "lane5":    (72,  2,  84, 93),
    "lane6":    (85,  2,  98, 93),
    "lane7":    (99,  2, 111, 93),
    "hub":      (49, 36,  63, 59),
    "link":     (2,  24,  15, 71),
    "ethernet": (104, 28, 124, 66),
    "buffers":  (112, 2, 124, 93),
    "control":  (2,  83,  42, 93),
}

LANES = 8
CUBE_ROWS = (46, 70, 82)
CUBE_BANKS = 12

# First match wins. Shell cells must lie in their region. Engine lane cells
# are only counted against their band, and None means no region.
RULES = [
    (r"u_engine\.g_lane\[(\d)\]\.",          "lane{}"),
    (r"u_link\.u_cube\.g_lane\[(\d)\]\.",    "lane{}"),
    (r"u_link\.u_cube\.",                    "hub"),
    (r"u_link\.u_writer\.",                  "hub"),
    (r"u_resets\.u_proc\.",                  "hub"),
    (r"u_link\.",                            "link"),
    (r"u_resets\.u_link_soft\.",             "link"),
    (r"u_eth\.u_buffers\.",                  "buffers"),
    (r"u_eth\.",                             "ethernet"),
    (r"u_resets\.u_(?:tx|rx)\.",             "ethernet"),
    (r"u_engine\.",                          None),
    (r"u_clocks\.",                          None),
    (r"\$PACKER_",                           None),
    (r"",                                    "control"),
]

# Blocks that are compressed into their region as a whole when seeded
COMPRESSED = ("link", "ethernet", "buffers", "control", "hub")

# Nets wider than this (clocks, resets, enables) say nothing about where a
# LUT belongs
FANOUT_LIMIT = 32

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

CUBE_EBR = re.compile(r"u_link\.u_cube\.g_lane\[(\d)\]\.g_bank\[(\d+)\]\.u_bank\.mem\.0\.0$")

# Lane multipliers in pipeline order up the band from the cube rows: window
# and the first twiddle stage in the bottom DSP row, the second twiddle stage
# in the middle row, the phase correction in the top row.
LANE_MULT = re.compile(r"u_engine\.g_lane\[(\d)\]\.u_lane\.(.*)\.u_dsp$")
MULT_ROWS = [
    (58, r"u_window_|u_fft\.g_stage\[2\]\."),
    (34, r"u_fft\.g_stage\[5\]\."),
    (10, r"u_correct\."),
]
CORRECTION = MULT_ROWS[-1][1]

# Each lane's coefficient table RAM sits in the EBR row next to the DSP row
# of its correction multipliers. Its reach to the nearest of them is counted
# in tiles, columns plus rows, so 16 allows four columns beside the 12 rows
# from row 22 to row 10.
TABLE_EBR = re.compile(r"u_engine\.g_lane\[(\d)\]\.u_lane\.table_ram\.")
TABLE_ROW = 22
TABLE_REACH = 16
PACKER_CARRY = "$nextpnr_CCU2C_"

# An engine register that drives a shell flip-flop is placed in that
# flip-flop's tile or more than BOUNDARY_REACH columns or rows from it. Hold
# with the primary clock skew needs 0.402 ns of routing between tiles. In
# the release 1.3 SDFs a neighbour in the same row was routed in 0.304 ns,
# and no route beyond two columns or rows took less than 0.473 ns.
BOUNDARY_REACH = 2


def region_of(name):
    """Region of a cell by its canonical name, or None."""
    for pattern, region in RULES:
        match = re.match(pattern, name)
        if match:
            return region.format(*match.groups()) if region else None
    return None


# Control-named flip-flops of another clock domain belong with that domain:
# the register bridges and reset synchronizers have one end in each.
CLOCK_REGIONS = {
    "$glbnet$ctrl_clk":              "control",
    "$glbnet$proc_clk":              "hub",
    "$glbnet$tx_clk":                "ethernet",
    "$glbnet$eth_rxc$TRELLIS_IO_IN": "ethernet",
    "$glbnet$link_sclk":             "link",
}


def assign_regions(groups, cell_type, clock_of, neighbours):
    """Region of every shell cell, by the packed group it belongs to.

    Yosys names a LUT after the net it drives, which can be a net of another
    block, while a flip-flop keeps the name of its register. A group goes to
    the region of most of its flip-flops, a control-named flip-flop counting
    for the region of its clock. A group without flip-flops follows its own
    names, except that a control-named one follows the flip-flops it is
    wired to.
    """
    def ff_region(name):
        region = region_of(name)
        if region == "control":
            region = CLOCK_REGIONS.get(clock_of(name), region)
        return region

    def majority(regions):
        votes = {}
        for region in regions:
            votes[region] = votes.get(region, 0) + 1
        return max(sorted(votes, key=str), key=lambda key: votes[key]) if votes else None

    result, loose = {}, []
    for names in groups:
        shell = [name for name in names if is_shell(name) and cell_type(name) in PLACEABLE]
        if not shell:
            continue
        flops = [name for name in shell if cell_type(name) == "TRELLIS_FF"]
        if flops:
            region = majority(ff_region(name) for name in flops)
        else:
            region = majority(region_of(name) for name in shell)
            if region == "control":
                loose.append(names)
        for name in names:
            if is_shell(name):
                result[name] = region
    for names in loose:
        wired = [result[other] for name in names for other in neighbours(name)
                 if other in result and cell_type(other) == "TRELLIS_FF"]
        if wired:
            region = majority(wired)
            for name in names:
                if is_shell(name):
                    result[name] = region
    return result


def is_shell(name):
    """True for every cell that comes from the shell netlist."""
    return not name.startswith("u_engine.") and not name.startswith("$PACKER_")


def in_region(region, x, y):
    x0, y0, x1, y1 = REGIONS[region]
    return x0 <= x <= x1 and y0 <= y <= y1


def table_reach(x, y, multipliers):
    """Tiles from a table RAM site to the nearest of its lane's correction multipliers."""
    return min(abs(x - column) + abs(y - row) for column, row in multipliers)


# ----------------------------------------------------------------------------
# Canonical names
# ----------------------------------------------------------------------------

def canonical_name(name, carry_driver, carry_user):
    """Name of a cell that is the same in every run.

    The packer names its carry feed cells with a counter that depends on the
    whole netlist, so such a cell is named after the nearest netlist cell on
    its carry chain and its distance from it (after: '>', before: '<').
    """
    if not name.startswith(PACKER_CARRY):
        return name
    steps, cell = 0, name
    while cell is not None and cell.startswith(PACKER_CARRY):
        cell = carry_driver(cell)
        steps += 1
    if cell is not None:
        return f"{cell}>{steps}"
    steps, cell = 0, name
    while cell is not None and cell.startswith(PACKER_CARRY):
        cell = carry_user(cell)
        steps += 1
    if cell is None:
        raise ValueError(f"carry chain of {name} holds no netlist cell")
    return f"{cell}<{steps}"


class PlacedNetlist:
    """Cells of a nextpnr --write netlist, by canonical name."""

    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if len(modules) != 1:
            raise ValueError(f"{path} has {len(modules)} modules, expected 1")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.netnames = module.get("netnames", {})

        driver, users = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if port == "FCO":
                    for bit in bits:
                        driver[bit] = name
                elif port == "FCI":
                    for bit in bits:
                        users.setdefault(bit, []).append(name)

        def carry_driver(name):
            bits = self.cells[name].get("connections", {}).get("FCI", [])
            return driver.get(bits[0]) if bits else None

        def carry_user(name):
            bits = self.cells[name].get("connections", {}).get("FCO", [])
            found = users.get(bits[0], []) if bits else []
            return found[0] if len(found) == 1 else None

        self.by_canonical = {}
        for name in self.cells:
            canonical = canonical_name(name, carry_driver, carry_user)
            if canonical in self.by_canonical:
                raise ValueError(f"cells {self.by_canonical[canonical]} and {name} share the name {canonical}")
            self.by_canonical[canonical] = name
        self.canonical = {name: canonical for canonical, name in self.by_canonical.items()}

        output = {}
        for name, cell in self.cells.items():
            for bit in cell.get("connections", {}).get("F", []):
                output[bit] = name
        self.partner = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_FF" and str(cell.get("parameters", {}).get("SD", "")).strip() == "1":
                bits = cell.get("connections", {}).get("DI", [])
                if bits and bits[0] in output:
                    self.partner[name] = output[bits[0]]
        self.carry_driver = carry_driver

    def regions(self):
        """Canonical name to region: shell cells by assign_regions, engine cells by name."""
        parent = {name: name for name in self.cells}

        def root(name):
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for name in self.cells:
            driver = self.carry_driver(name) if self.cells[name]["type"] == "TRELLIS_COMB" else None
            for other in (driver, self.partner.get(name)):
                if other is not None:
                    parent[root(name)] = root(other)
        groups = {}
        for name in self.cells:
            groups.setdefault(root(name), []).append(self.canonical[name])

        net_name, pins = {}, {}
        for name, net in self.netnames.items():
            for bit in net.get("bits", []):
                net_name.setdefault(bit, name)
        for name, cell in self.cells.items():
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    pins.setdefault(bit, []).append(name)

        def cell_type(canonical):
            return self.cells[self.by_canonical[canonical]]["type"]

        def clock_of(canonical):
            bits = self.cells[self.by_canonical[canonical]].get("connections", {}).get("CLK", [])
            return net_name.get(bits[0]) if bits else None

        def neighbours(canonical):
            found = []
            for bits in self.cells[self.by_canonical[canonical]].get("connections", {}).values():
                for bit in bits:
                    if len(pins.get(bit, [])) <= FANOUT_LIMIT:
                        found += [self.canonical[name] for name in pins.get(bit, [])]
            return found

        shell = assign_regions(list(groups.values()), cell_type, clock_of, neighbours)
        return {canonical: shell.get(canonical) if is_shell(canonical) else region_of(canonical)
                for canonical in self.by_canonical}

    def bel(self, canonical):
        return self.cells[self.by_canonical[canonical]].get("attributes", {}).get("NEXTPNR_BEL")

    def shell_cell(self, canonical):
        """Type, parameters and BEL of one cell."""
        cell = self.cells[self.by_canonical[canonical]]
        return cell["type"], cell.get("parameters", {}), self.bel(canonical)

    def shell(self):
        return sorted(name for name in self.by_canonical if is_shell(name))


def parameter_digest(parameters):
    text = json.dumps(sorted((str(key), str(value).strip()) for key, value in parameters.items()))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def read_lock(path):
    """Canonical name to (type, BEL, parameter digest) from a lock file."""
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(fields):
                raise ValueError(f"{path}:{number}: expected name, type, BEL and digest")
            if fields[0] in cells:
                raise ValueError(f"{path}:{number}: {fields[0]} locked twice")
            bel_location(fields[2])
            cells[fields[0]] = tuple(fields[1:])
    if not cells:
        raise ValueError(f"{path} holds no locked cell")
    return cells


def bel_location(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    if not match:
        raise ValueError(f"unknown BEL name {bel}")
    return int(match.group(1)), int(match.group(2))


# ----------------------------------------------------------------------------
# Placed check
# ----------------------------------------------------------------------------

def anchored_band(name, cell_type):
    """Lane band of a cell that the floorplan binds in its band, or None."""
    for pattern, kind in ((CUBE_EBR, "DP16KD"), (LANE_EBR, "DP16KD"), (LANE_MULT, "MULT18X18D")):
        match = pattern.match(name)
        if match and cell_type == kind:
            return f"lane{match.group(1)}"
    return None


def table_faults(tables, correction):
    """Lanes without exactly one table RAM, and table RAMs too far from their correction multipliers."""
    faults = []
    for lane in range(LANES):
        count = sum(table_lane == lane for table_lane, _, _ in tables.values())
        if count != 1:
            faults.append(f"lane {lane} has {count} table RAMs, expected 1")
    for name, (lane, x, y) in sorted(tables.items()):
        if not correction.get(lane):
            faults.append(f"{name}: lane {lane} has no placed correction multiplier")
            continue
        reach = table_reach(x, y, correction[lane])
        if reach > TABLE_REACH:
            faults.append(f"{name}: X{x}/Y{y} lies {reach} tiles from the nearest correction multiplier of "
                          f"lane {lane}, more than {TABLE_REACH}")
    return faults


def check_placed(path):
    """Faults of the anchored cells, table RAMs and boundary registers, and the engine lane cells in their band."""
    placed = PlacedNetlist(path)
    faults, anchored, lane_count, lane_inside = [], 0, 0, 0
    tables, correction = {}, {}
    for canonical, name in sorted(placed.by_canonical.items()):
        cell_type = placed.cells[name]["type"]
        band = anchored_band(canonical, cell_type)
        region = band or (region_of(canonical) if not is_shell(canonical) else None)
        if region is None or cell_type not in PLACEABLE:
            continue
        bel = placed.bel(canonical)
        if bel is None:
            faults.append(f"{canonical}: not placed")
            continue
        x, y = bel_location(bel)
        if band:
            anchored += 1
            if not in_region(band, x, y):
                faults.append(f"{canonical}: {bel} outside {band} {REGIONS[band]}")
        if not is_shell(canonical):
            lane_count += 1
            lane_inside += in_region(region, x, y)
        table = TABLE_EBR.match(canonical)
        multiplier = LANE_MULT.match(canonical)
        if table and cell_type == "DP16KD":
            tables[canonical] = (int(table.group(1)), x, y)
        elif multiplier and cell_type == "MULT18X18D" and re.match(CORRECTION, multiplier.group(2)):
            correction.setdefault(int(multiplier.group(1)), []).append((x, y))
    faults += table_faults(tables, correction)
    boundary, pairs, shared = boundary_faults(placed)
    reset, _ = reset_reach_faults(placed)
    return anchored, len(tables), faults + boundary + reset, lane_count, lane_inside, (pairs, shared, len(boundary))


def boundary_reach_ok(launch, capture):
    """True when an engine register at launch may drive a shell flip-flop at capture (tiles)."""
    dx, dy = abs(launch[0] - capture[0]), abs(launch[1] - capture[1])
    return (dx, dy) == (0, 0) or max(dx, dy) > BOUNDARY_REACH


def boundary_pairs(placed):
    """(engine register, shell flip-flop, launch tile, capture tile) of every engine flip-flop output into the shell."""
    sinks = {}
    for name, cell in placed.cells.items():
        if cell["type"] != "TRELLIS_FF" or not is_shell(placed.canonical[name]):
            continue
        for port in ("M", "DI"):
            for bit in cell.get("connections", {}).get(port, []):
                sinks.setdefault(bit, []).append(name)
    pairs = []
    for name, cell in sorted(placed.cells.items()):
        if cell["type"] != "TRELLIS_FF" or not placed.canonical[name].startswith("u_engine."):
            continue
        for bit in cell.get("connections", {}).get("Q", []):
            for sink in sinks.get(bit, []):
                pairs.append((name, sink, bel_location(placed.bel(placed.canonical[name])),
                              bel_location(placed.bel(placed.canonical[sink]))))
    return pairs


def boundary_faults(placed):
    """Faults of the boundary registers, and how many share their shell flip-flop's tile."""
    faults, shared = [], 0
    pairs = boundary_pairs(placed)
    for launch, capture, launch_tile, capture_tile in pairs:
        if launch_tile == capture_tile:
            shared += 1
        elif not boundary_reach_ok(launch_tile, capture_tile):
            faults.append(f"{launch}: X{launch_tile[0]}/Y{launch_tile[1]} drives {capture} at "
                          f"X{capture_tile[0]}/Y{capture_tile[1]}, within {BOUNDARY_REACH} tiles and not in its tile")
    return faults, len(pairs), shared


RESET_REGISTER = "u_resets.u_proc.rst_TRELLIS_FF_Q"


def reset_reach_faults(placed):
    """Engine registers on the proc reset, directly or through one LUT, beyond RESET_REACH of its register."""
    if RESET_REGISTER not in placed.cells:
        return [], 0
    bits = placed.cells[RESET_REGISTER].get("connections", {}).get("Q", [])
    if len(bits) != 1:
        return [f"{RESET_REGISTER} has no single output"], 0
    reset = bits[0]
    from_reset = {reset}
    for name, cell in placed.cells.items():
        if cell["type"] == "TRELLIS_COMB" and any(cell.get("connections", {}).get(pin) == [reset] for pin in "ABCD"):
            from_reset.update(cell.get("connections", {}).get("F", []))
    origin = bel_location(placed.bel(placed.canonical[RESET_REGISTER]))
    faults, count = [], 0
    for name, cell in sorted(placed.cells.items()):
        if cell["type"] != "TRELLIS_FF" or not placed.canonical[name].startswith("u_engine."):
            continue
        if not set(cell.get("connections", {}).get("LSR", [])) & from_reset:
            continue
        count += 1
        x, y = bel_location(placed.bel(placed.canonical[name]))
        distance = abs(x - origin[0]) + abs(y - origin[1])
        if distance > RESET_REACH:
            faults.append(f"{name}: X{x}/Y{y} takes the proc reset {distance} tiles from its register, "
                          f"beyond {RESET_REACH}")
    return faults, count


# ----------------------------------------------------------------------------
# Lock report
# ----------------------------------------------------------------------------

SLICE_ROWS = 85
LOCK_KINDS = (("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("DP16KD", "EBR"), ("MULT18X18D", "MULT"))


IO_CELLS    = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
CLOCK_CELLS = ("DCCA", "EHXPLLL", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF")


def block_of(name, kind):
    """Shell block of a locked cell: I/O and clock cells by type, the rest by the region rules."""
    if kind in IO_CELLS:
        return "I/O"
    if kind in CLOCK_CELLS:
        return "clocks"
    return region_of(name) or "clocks"


def lock_report(path):
    cells = read_lock(path)
    lines = [f"Shell lock {os.path.basename(path)}: {len(cells)} cells", "",
             "Extent of each block (columns, rows) and its cells", ""]
    blocks = {}
    for name, (kind, bel, _) in cells.items():
        blocks.setdefault(block_of(name, kind), []).append((kind, bel_location(bel)))
    for block, members in sorted(blocks.items()):
        xs = [x for _, (x, _) in members]
        ys = [y for _, (_, y) in members]
        kinds = ", ".join(f"{label} {sum(kind == cell for kind, _ in members):,}" for cell, label in LOCK_KINDS
                          if any(kind == cell for kind, _ in members))
        lines.append(f"  {block:<10} columns {min(xs):>3} to {max(xs):>3}, rows {min(ys):>2} to {max(ys):>2}  "
                     f"{len(members):>6,} cells  {kinds}")
    lines += ["", "Shell cells in each lane band, against the band's LUT4 sites", ""]
    for lane in range(LANES):
        x0, y0, x1, y1 = REGIONS[f"lane{lane}"]
        inside = [kind for kind, bel, _ in cells.values() if x0 <= bel_location(bel)[0] <= x1]
        sites = (x1 - x0 + 1) * SLICE_ROWS * 8
        luts = inside.count("TRELLIS_COMB")
        lines.append(f"  lane{lane}  columns {x0:>3} to {x1:>3}  LUT4 {luts:>5,} / {sites:,} ({100.0 * luts / sites:4.1f} %)"
                     f"  FF {inside.count('TRELLIS_FF'):>5,}  EBR {inside.count('DP16KD'):>2}"
                     f"  MULT {inside.count('MULT18X18D')}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(description="Checks the anchored cells of a placed netlist against their bands.")
    parser.add_argument("--placed", help="nextpnr --write JSON")
    parser.add_argument("--lock", help="report the extent of a shell lock instead")
    parser.add_argument("--out", help="report file, written as well as printed")
    args = parser.parse_args(argv)
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    if args.lock:
        try:
            text = lock_report(args.lock)
        except (OSError, ValueError) as error:
            print(f"floorplan: error: {error}", file=sys.stderr)
            return 1
        sys.stdout.write(text)
        return 0
    if not args.placed:
        parser.error("--placed or --lock is required")
    try:
        counted, tables, faults, lane_count, lane_inside, (pairs, shared, near) = check_placed(args.placed)
    except (OSError, ValueError, KeyError) as error:
        print(f"floorplan: error: {error}", file=sys.stderr)
        return 1
    lines = [f"FAIL  {fault}" for fault in faults]
    if counted == 0:
        lines.append("FAIL  no anchored cube EBR, lane EBR or lane multiplier found")
    if lane_count:
        lines.append(f"note  {lane_inside} of {lane_count} engine lane cells lie in their own band "
                     f"({100.0 * lane_inside / lane_count:.1f} %)")
    lines.append(f"note  {pairs} engine register outputs into shell flip-flops, {shared} in the same tile, "
                 f"{pairs - shared - near} more than {BOUNDARY_REACH} tiles apart")
    verdict = "FAIL" if faults or counted == 0 else "PASS"
    lines.append(f"{verdict}: {counted} anchored cells with {tables} table RAMs, {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    # A failed check must not leave a file that make would take as done
    if args.out and verdict == "PASS":
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text if len(lines) < 40 else "\n".join(lines[:20] + ["..."] + lines[-1:]))
    return 0 if verdict == "PASS" else 1


# ----------------------------------------------------------------------------
# Inside nextpnr
# ----------------------------------------------------------------------------

class FloorplanError(Exception):
    pass


def nextpnr_cells(context):
    cells = {}
    for name, cell in context.cells:
        cells[name] = cell
    return cells


def cell_param(cell, key):
    for name, value in cell.params:
        if name == key:
            return str(value).strip()
    return ""


def port_net(cell, port):
    for key, value in cell.ports:
        if key == port:
            return value.net
    return None


def nextpnr_canonical(cells):
    def carry_driver(name):
        net = port_net(cells[name], "FCI")
        return net.driver.cell.name if net is not None and net.driver.cell is not None else None

    def carry_user(name):
        net = port_net(cells[name], "FCO")
        if net is None:
            return None
        found = []
        for user in net.users:
            if str(user.port) == "FCI":
                found.append(user.cell.name)
        return found[0] if len(found) == 1 else None

    return {name: canonical_name(name, carry_driver, carry_user) for name in cells}


def ebr_sites(context):
    sites = []
    for bel in context.getBels():
        if context.getBelType(bel) == "DP16KD":
            location = context.getBelLocation(bel)
            sites.append((location.x, location.y, bel))
    return sites


def cube_anchors(context):
    """Cube EBR of each lane and bank, four banks in each of the lower three EBR rows."""
    sites = {}
    for x, y, bel in ebr_sites(context):
        sites.setdefault(y, []).append((x, bel))
    anchors = {}
    for lane in range(LANES):
        x0, _, x1, _ = REGIONS[f"lane{lane}"]
        per_row = CUBE_BANKS // len(CUBE_ROWS)
        for row_index, row in enumerate(CUBE_ROWS):
            columns = sorted(site for site in sites[row] if x0 <= site[0] <= x1)
            if len(columns) < per_row:
                raise FloorplanError(f"lane {lane} band has {len(columns)} EBR sites in row {row}")
            first = (len(columns) - per_row) // 2
            for offset in range(per_row):
                anchors[(lane, per_row * row_index + offset)] = columns[first + offset][1]
    return anchors


# Lane EBRs (FFT delay lines and twiddle tables) go to the free EBR sites of
# their band nearest to the DSP row that holds the window and first twiddle
# stage
LANE_EBR = re.compile(r"u_engine\.g_lane\[(\d)\]\.")
LANE_EBR_CENTRE_ROW = 58


def lane_ebr_anchors(context, cells):
    """Free EBR sites of each lane's band, nearest to the lane's first DSP row, for its own EBRs."""
    sites = ebr_sites(context)
    wanted = {}
    for name, cell in cells.items():
        match = LANE_EBR.match(name)
        if cell.type == "DP16KD" and match and cell.bel is None and not TABLE_EBR.match(name):
            wanted.setdefault(int(match.group(1)), []).append(name)
    anchors = {}
    for lane, names in wanted.items():
        x0, _, x1, _ = REGIONS[f"lane{lane}"]
        centre = (x0 + x1) / 2
        free = sorted((abs(y - LANE_EBR_CENTRE_ROW), abs(x - centre), x, y, bel) for x, y, bel in sites
                      if x0 <= x <= x1 and context.checkBelAvail(bel))
        if len(free) < len(names):
            raise FloorplanError(f"lane {lane} band has {len(free)} free EBR sites, {len(names)} wanted")
        for name, site in zip(sorted(names), free):
            anchors[name] = site[-1]
    return anchors


def table_anchors(context, cells):
    """Free EBR site of row 22 in each lane's band nearest the lane's bound correction multipliers.

    This must run after the lane EBRs are bound. In the proximity variant
    the lane 3 band has three EBR sites left once its delay lines and
    twiddle table are placed, so a table bound ahead of them would push a
    delay line away from its butterfly.
    """
    correction, wanted = {}, {}
    for name, cell in cells.items():
        multiplier = LANE_MULT.match(name)
        if multiplier and cell.type == "MULT18X18D" and re.match(CORRECTION, multiplier.group(2)):
            if cell.bel is None:
                raise FloorplanError(f"correction multiplier {name} is not bound")
            location = context.getBelLocation(cell.bel)
            correction.setdefault(int(multiplier.group(1)), []).append((location.x, location.y))
        table = TABLE_EBR.match(name)
        if table and cell.type == "DP16KD" and cell.bel is None:
            wanted.setdefault(int(table.group(1)), []).append(name)
    sites = ebr_sites(context)
    anchors = {}
    for lane, names in sorted(wanted.items()):
        if lane not in correction:
            raise FloorplanError(f"lane {lane} has a table RAM and no correction multiplier")
        x0, _, x1, _ = REGIONS[f"lane{lane}"]
        free = sorted((table_reach(x, y, correction[lane]), x, bel) for x, y, bel in sites
                      if y == TABLE_ROW and x0 <= x <= x1 and context.checkBelAvail(bel))
        if len(free) < len(names) or free[len(names) - 1][0] > TABLE_REACH:
            raise FloorplanError(f"lane {lane} band has too few free EBR sites in row {TABLE_ROW} "
                                 f"within {TABLE_REACH} tiles of its correction multipliers")
        for name, site in zip(sorted(names), free):
            anchors[name] = site[-1]
    return anchors


def bind_lane_ebrs(context, cells):
    """Binds the lane EBRs and then the table RAMs, once the lane multipliers are bound."""
    lane_ebrs = lane_ebr_anchors(context, cells)
    for name, bel in sorted(lane_ebrs.items()):
        context.bindBel(bel, cells[name], STRENGTH_USER)  # noqa: F821
    tables = table_anchors(context, cells)
    for name, bel in sorted(tables.items()):
        context.bindBel(bel, cells[name], STRENGTH_USER)  # noqa: F821
    return len(lane_ebrs), len(tables)


def mult_anchors(context, cells):
    """Multiplier of each lane bound in its band, by the row of its pipeline step."""
    sites = {}
    for bel in context.getBels():
        if context.getBelType(bel) == "MULT18X18D":
            location = context.getBelLocation(bel)
            sites.setdefault(location.y, []).append((location.x, location.z, bel))
    wanted = {}
    for name, cell in cells.items():
        match = LANE_MULT.match(name)
        if cell.type != "MULT18X18D" or not match:
            continue
        rows = [row for row, pattern in MULT_ROWS if re.match(pattern, match.group(2))]
        if len(rows) != 1:
            raise FloorplanError(f"multiplier {name} matches {len(rows)} DSP rows")
        wanted.setdefault((int(match.group(1)), rows[0]), []).append(name)
    anchors = {}
    for (lane, row), names in wanted.items():
        x0, _, x1, _ = REGIONS[f"lane{lane}"]
        columns = sorted(site for site in sites[row] if x0 <= site[0] <= x1)
        if len(columns) < len(names):
            raise FloorplanError(f"lane {lane} band has {len(columns)} multipliers in row {row}, "
                                 f"{len(names)} wanted")
        first = (len(columns) - len(names)) // 2
        for offset, name in enumerate(sorted(names)):
            anchors[name] = columns[first + offset][2]
    return anchors


def apply_lock(context, cells, canonical, lock_path):
    """Binds every shell cell to its locked BEL and its pair partners beside it."""
    locked = read_lock(lock_path)
    lock = {name: bel for name, (_, bel, _) in locked.items()}
    by_canonical = {value: name for name, value in canonical.items()}
    missing = sorted(set(lock) - set(by_canonical))
    if missing:
        raise FloorplanError(f"{len(missing)} locked cells are not in the netlist, first {missing[0]}")
    unlocked = sorted(name for name in by_canonical if is_shell(name) and name not in lock)
    if unlocked:
        raise FloorplanError(f"{len(unlocked)} shell cells have no lock, first {unlocked[0]}")

    bound = 0
    for key, bel in lock.items():
        cell = cells[by_canonical[key]]
        if str(cell.type) != locked[key][0]:
            raise FloorplanError(f"{key} is a {cell.type}, the lock gives {locked[key][0]}")
        if cell.bel is not None:
            if str(cell.bel) != bel:
                raise FloorplanError(f"{key} is already at {cell.bel}, the lock gives {bel}")
            continue
        if not context.checkBelAvail(bel):
            raise FloorplanError(f"{key}: BEL {bel} is taken by {context.getBoundBelCell(bel).name}")
        context.bindBel(bel, cell, STRENGTH_USER)  # noqa: F821
        bound += 1

    # A flip-flop with SD=1 is packed with the LUT on its DI input. Where the
    # pair straddles the boundary the engine half is bound beside the locked
    # half, because the placer cannot move half a cluster.
    partners = 0
    for name, cell in cells.items():
        if cell.type != "TRELLIS_FF" or cell_param(cell, "SD") != "1":
            continue
        net = port_net(cell, "DI")
        if net is None or net.driver.cell is None:
            continue
        comb = net.driver.cell
        if (cell.bel is None) == (comb.bel is None):
            continue
        if cell.bel is not None:
            target = re.sub(r"\.FF(\d)$", r".K\1", str(cell.bel))
            partner = comb
        else:
            target = re.sub(r"\.K(\d)$", r".FF\1", str(comb.bel))
            partner = cell
        if not context.checkBelAvail(target):
            raise FloorplanError(f"pair partner {partner.name} cannot take {target}")
        context.bindBel(target, partner, STRENGTH_USER)  # noqa: F821
        partners += 1

    # Carry chains must be wholly locked or wholly free
    for name, cell in cells.items():
        if cell.type != "TRELLIS_COMB":
            continue
        for port in ("FCI", "FCO"):
            net = port_net(cell, port)
            if net is None or net.driver.cell is None:
                continue
            for user in net.users:
                if (net.driver.cell.bel is None) != (user.cell.bel is None):
                    raise FloorplanError(f"carry chain through {net.name} is partly locked")
    return bound, partners


def apply_prior(context, cells, canonical, prior_path):
    """Binds the shell cells of an earlier placement at their earlier BELs, a packed group at a time.

    A packed group (a carry chain, or a flip-flop with the LUT on its DI
    input) or a single cell of any type (an I/O cell, a clock buffer) is
    bound only when every cell of it has a BEL in the prior file,
    each BEL is free and valid, and a flip-flop packed with its LUT sits in
    that LUT's slot. Cells left unbound are placed by the placer.
    """
    prior = read_lock(prior_path)
    bound, left = 0, 0
    for group in pack_groups(cells):
        names = [name for name in group if cells[name].type in PLACEABLE or len(group) == 1]
        if not names or not all(is_shell(canonical[name]) for name in names):
            continue
        entries = [prior.get(canonical[name]) for name in names]
        usable = all(entry is not None and entry[0] == str(cells[name].type) and cells[name].bel is None
                     for name, entry in zip(names, entries))
        bels = [entry[1] for entry in entries] if usable else []
        if usable and len(set(bels)) == len(bels) and all(context.checkBelAvail(bel) for bel in bels):
            for name, bel in zip(names, bels):
                context.bindBel(bel, cells[name], STRENGTH_USER)  # noqa: F821
            slots = {name: bel for name, bel in zip(names, bels)}
            paired = all(re.sub(r"\.FF(\d)$", r".K\1", slots[name]) == slots[lut.name]
                         for name in names for lut in [lut_partner_any(cells[name])]
                         if lut is not None and lut.name in slots)
            if paired and all(context.isBelLocationValid(bel, False) for bel in bels):
                bound += len(names)
                continue
            for bel in bels:
                context.unbindBel(bel)
        left += len(names)
    return bound, left


# A full box is widened twice by this many tiles on each side
BOX_GROWTH = 3

# The lock run's repair measures again after each round of moves
REPAIR_ROUNDS = 4


def slice_sites(context):
    sites = set()
    for bel in context.getBels():
        if context.getBelType(bel) in ("TRELLIS_COMB", "TRELLIS_FF"):
            sites.add(str(bel))
    return sites


def bind_in_box(context, group, box, strength, sites):
    """Binds a LUT, a flip-flop or a packed pair in the free valid slot nearest the middle of a box.

    A pair takes the LUT and flip-flop of one slot. Returns the bound BELs,
    or an empty list when the box has no such slot.
    """
    middle_x, middle_y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
    tiles = sorted((abs(x - middle_x) + abs(y - middle_y), y, x)
                   for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1))
    for _, y, x in tiles:
        for flop_site, lut_site in SLICE_FLOPS:
            targets = [(cell, f"X{x}/Y{y}/{flop_site if cell.type == 'TRELLIS_FF' else lut_site}")
                       for cell in group]
            bels = [bel for _, bel in targets]
            if len(set(bels)) != len(bels) or not all(bel in sites and context.checkBelAvail(bel) for bel in bels):
                continue
            for cell, bel in targets:
                context.bindBel(bel, cell, strength)
            if all(context.isBelLocationValid(bel, False) for bel in bels):
                return bels
            for bel in bels:
                context.unbindBel(bel)
    return []


def lut_partner_any(cell):
    """The LUT packed in front of a flip-flop's DI input, carry cells included, or None."""
    if cell.type != "TRELLIS_FF" or cell_param(cell, "SD") != "1":
        return None
    net = port_net(cell, "DI")
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        return None
    return net.driver.cell


def pack_groups(cells):
    """Cells that the packer ties together: carry chains and flip-flops with their DI LUT."""
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent[root(first)] = root(second)

    for name, cell in cells.items():
        if cell.type == "TRELLIS_COMB":
            net = port_net(cell, "FCI")
            if net is not None and net.driver.cell is not None:
                join(name, net.driver.cell.name)
        elif cell.type == "TRELLIS_FF" and cell_param(cell, "SD") == "1":
            net = port_net(cell, "DI")
            if net is not None and net.driver.cell is not None:
                join(name, net.driver.cell.name)
    groups = {}
    for name in cells:
        groups.setdefault(root(name), []).append(name)
    return list(groups.values())


def block_maps(groups):
    """Maps the seed extent of each compressed block onto its region.

    The central 96 % of the block's cells in each axis is scaled onto the
    region, so the block keeps its own arrangement when it is moved.
    """
    maps = {}
    for region in COMPRESSED:
        xs = sorted(x for group_region_name, members in groups if group_region_name == region
                    for _, x, _, _ in members)
        ys = sorted(y for group_region_name, members in groups if group_region_name == region
                    for _, _, y, _ in members)
        if not xs:
            continue
        low_x, high_x = xs[len(xs) // 50], xs[-1 - len(xs) // 50]
        low_y, high_y = ys[len(ys) // 50], ys[-1 - len(ys) // 50]
        x0, y0, x1, y1 = REGIONS[region]

        def scale(value, low, high, first, last):
            position = first + (value - low) * (last - first) / max(1, high - low)
            return int(round(min(max(position, first), last)))

        maps[region] = (lambda x, y, lx=low_x, hx=high_x, ly=low_y, hy=high_y, a=x0, b=x1, c=y0, d=y1:
                        (scale(x, lx, hx, a, b), scale(y, ly, hy, c, d)))
    return maps


def seed_shell(context, cells, canonical, seed_path):
    """Binds the shell from the seed placement, moved into its regions.

    Every packed group that holds a shell cell keeps its shape. A group of a
    lane band stays where the seed put it when it lies inside the band, and
    is otherwise shifted to the nearest offset where all its BELs are free,
    inside the band and valid. The blocks beside the I/O and the hub are
    compressed into their regions as a whole (block_maps), and each of their
    groups takes the nearest valid offset to its mapped position. Engine
    cells stay free.
    """
    seed = PlacedNetlist(seed_path)
    site_bels, block_sites = set(), {}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind in PLACEABLE:
            site_bels.add(str(bel))
        if kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            location = context.getBelLocation(bel)
            block_sites.setdefault(kind, []).append((location.x, location.y, str(bel)))

    def bind_all(targets):
        bound = []
        for name, bel in targets:
            if cells[name].bel is not None and str(cells[name].bel) == bel:
                continue
            if not context.checkBelAvail(bel):
                break
            context.bindBel(bel, cells[name], STRENGTH_USER)  # noqa: F821
            bound.append(bel)
        else:
            if all(context.isBelLocationValid(bel, False) for bel in bound):
                return True
        for bel in bound:
            context.unbindBel(bel)
        return False

    def clock_of(key):
        net = port_net(cells[by_name[key]], "CLK")
        return net.name if net is not None else None

    def neighbours(key):
        found = []
        for _, port in cells[by_name[key]].ports:
            net = port.net
            if net is None:
                continue
            pins = [net.driver.cell] if net.driver.cell is not None else []
            for user in net.users:
                pins.append(user.cell)
                if len(pins) > FANOUT_LIMIT:
                    break
            if len(pins) <= FANOUT_LIMIT:
                found += [canonical[pin.name] for pin in pins]
        return found

    by_name = {value: name for name, value in canonical.items()}
    packed = pack_groups(cells)
    regions = assign_regions([[canonical[name] for name in group] for group in packed],
                             lambda key: cells[by_name[key]].type, clock_of, neighbours)

    groups, kept = [], 0
    for group in packed:
        shell = [name for name in group if is_shell(canonical[name])]
        if not shell:
            continue
        members = []
        for name in group:
            bel = seed.bel(canonical[name])
            if bel is None:
                raise FloorplanError(f"{canonical[name]} has no BEL in {seed_path}")
            x, y = bel_location(bel)
            members.append((name, x, y, bel.split("/", 2)[2]))
        region = regions.get(canonical[shell[0]])
        if all(cells[name].bel is not None for name in group):
            kept += 1
            continue
        groups.append((region, members))

    maps = block_maps(groups)
    pending = []
    for region, members in groups:
        inside = region is None or all(in_region(region, x, y) for _, x, y, _ in members)
        if region not in maps and inside and bind_all([(name, f"X{x}/Y{y}/{z}") for name, x, y, z in members]):
            kept += 1
        else:
            pending.append((region, members))

    moved = 0
    for region, members in sorted(pending, key=lambda entry: (-len(entry[1]), entry[1][0][2], entry[1][0][1])):
        if region is None:
            raise FloorplanError(f"{members[0][0]} has no region and its seed BEL is taken")
        _, seed_x, seed_y, _ = members[0]
        target_x, target_y = maps[region](seed_x, seed_y) if region in maps else (seed_x, seed_y)
        kind = cells[members[0][0]].type
        if kind in block_sites:
            # Block RAM and DSP site names differ along a row, so a block
            # takes the nearest free site of its kind rather than a shift
            sites = sorted((abs(x - target_x) + abs(y - target_y), bel) for x, y, bel in block_sites[kind]
                           if in_region(region, x, y))
            if not any(bind_all([(members[0][0], bel)]) for _, bel in sites):
                raise FloorplanError(f"no free {kind} site in {region} for {members[0][0]}")
            moved += 1
            continue
        x0, y0, x1, y1 = REGIONS[region]
        low_x, high_x = min(m[1] for m in members), max(m[1] for m in members)
        low_y, high_y = min(m[2] for m in members), max(m[2] for m in members)
        start_x = target_x - seed_x
        start_y = target_y - seed_y
        start_x = max(x0 - low_x, min(start_x, x1 - high_x))
        start_y = max(y0 - low_y, min(start_y, y1 - high_y))
        placed = False
        for radius in range(0, 2 * max(x1 - x0, y1 - y0) + 2):
            for step_x in range(-radius, radius + 1):
                for step_y in sorted({radius - abs(step_x), abs(step_x) - radius}):
                    dx, dy = start_x + step_x, start_y + step_y
                    if not (x0 <= low_x + dx and high_x + dx <= x1 and y0 <= low_y + dy and high_y + dy <= y1):
                        continue
                    targets = [(name, f"X{x + dx}/Y{y + dy}/{z}") for name, x, y, z in members]
                    if not all(bel in site_bels for _, bel in targets):
                        continue
                    if bind_all(targets):
                        placed = True
                        break
                if placed:
                    break
            if placed:
                break
        if not placed:
            raise FloorplanError(f"no room in {region} for the packed group of {members[0][0]}")
        moved += 1
    return kept, moved


def keep_ramw_clear(context, cells):
    """Keeps engine RAMW cells out of tiles where a bound flip-flop in SLICEC uses M.

    The RAMW of a LUT RAM takes the M inputs of SLICEC, and nextpnr's slice
    check does not reject a flip-flop there that uses M as well, so such a
    pair is placed but cannot be routed.
    """
    blocked = set()
    for name, cell in cells.items():
        if cell.type != "TRELLIS_FF" or cell.bel is None or port_net(cell, "M") is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/SLICEC\.FF\d$", str(cell.bel))
        if match:
            blocked.add((int(match.group(1)), int(match.group(2))))
    context.createRectangularRegion("ramw", 0, 0, 0, 0)
    for bel in context.getBels():
        if context.getBelType(bel) == "TRELLIS_RAMW":
            location = context.getBelLocation(bel)
            if (location.x, location.y) not in blocked:
                context.addBelToRegion("ramw", bel)
    constrained = 0
    for name, cell in cells.items():
        if cell.type == "TRELLIS_RAMW" and cell.bel is None:
            context.constrainCellToRegion(name, "ramw")
            constrained += 1
    return len(blocked), constrained


# Tiles of routing, counted as columns plus rows, within which the proc reset
# reaches an engine register's LSR with the skew between tiles left over
RESET_REACH = 140


def keep_reset_reach(context, cells):
    """Keeps engine registers reset from the shell's proc reset within its reach.

    The reset register is bound by the lock, and a register of the engine's
    output stage placed in the far corner took 7.32 ns of routing from it,
    which leaves less than the assumed skew of setup slack.
    """
    driver = cells.get(RESET_REGISTER)
    if driver is None or driver.bel is None:
        return 0, 0
    location = context.getBelLocation(driver.bel)
    reset = port_net(driver, "Q").name

    def net_name(net):
        return None if net is None else net.name

    def from_reset(net):
        if net is None:
            return False
        if net.name == reset:
            return True
        source = net.driver.cell
        return source is not None and source.type == "TRELLIS_COMB" and \
            any(net_name(port_net(source, pin)) == reset for pin in ("A", "B", "C", "D"))

    context.createRectangularRegion("reset_reach", 0, 0, 0, 0)
    for bel in context.getBels():
        if context.getBelType(bel) in ("TRELLIS_FF", "TRELLIS_COMB"):
            here = context.getBelLocation(bel)
            if abs(here.x - location.x) + abs(here.y - location.y) <= RESET_REACH:
                context.addBelToRegion("reset_reach", bel)
    constrained = 0
    for name, cell in cells.items():
        if cell.type != "TRELLIS_FF" or cell.bel is not None or not name.startswith("u_engine."):
            continue
        lsr = port_net(cell, "LSR")
        if from_reset(lsr):
            context.constrainCellToRegion(name, "reset_reach")
            constrained += 1
            source = lsr.driver.cell
            if lsr.name != reset and source.bel is None and source.name.startswith("u_engine."):
                context.constrainCellToRegion(source.name, "reset_reach")
    return RESET_REACH, constrained


SLICE_FLOPS = [(f"SLICE{slice_name}.FF{index}", f"SLICE{slice_name}.K{index}") for slice_name in "ABCD"
               for index in (0, 1)]


def boundary_registers(cells):
    """Unbound engine flip-flops that drive bound shell flip-flops, with the tiles of those flip-flops."""
    found = {}
    for name, cell in sorted(cells.items()):
        if cell.type != "TRELLIS_FF" or not name.startswith("u_engine.") or cell.bel is not None:
            continue
        net = port_net(cell, "Q")
        if net is None:
            continue
        tiles = set()
        for user in net.users:
            sink = user.cell
            if sink.type != "TRELLIS_FF" or not is_shell(sink.name):
                continue
            if sink.bel is None:
                raise FloorplanError(f"shell flip-flop {sink.name} behind {name} is not bound")
            tiles.add(bel_location(str(sink.bel)))
        if tiles:
            found[name] = sorted(tiles)
    return found


def lut_partner(cell):
    """The LUT that the packer put in front of a flip-flop's DI input, or None."""
    comb = lut_partner_any(cell)
    if comb is None:
        return None
    if port_net(comb, "FCI") is not None or port_net(comb, "FCO") is not None:
        raise FloorplanError(f"{cell.name} takes DI from the carry chain of {comb.name}, which cannot be bound alone")
    return comb


def place_boundary_registers(context, cells):
    """Binds every engine register that drives a shell flip-flop in that tile or outside its reach.

    Candidate tiles are tried nearest first: the shell flip-flops' own tile
    when they share one, then the tiles more than BOUNDARY_REACH columns or
    rows from every one of them by their greatest distance. A flip-flop with
    a packed DI LUT takes the LUT site of its own slot.
    """
    tiles = set()
    for bel in context.getBels():
        if context.getBelType(bel) == "TRELLIS_FF":
            location = context.getBelLocation(bel)
            tiles.add((location.x, location.y))

    def bind_at(cell, partner, x, y):
        for flop_site, lut_site in SLICE_FLOPS:
            flop_bel, lut_bel = f"X{x}/Y{y}/{flop_site}", f"X{x}/Y{y}/{lut_site}"
            if not context.checkBelAvail(flop_bel) or (partner is not None and not context.checkBelAvail(lut_bel)):
                continue
            context.bindBel(flop_bel, cell, STRENGTH_USER)  # noqa: F821
            if partner is not None:
                context.bindBel(lut_bel, partner, STRENGTH_USER)  # noqa: F821
            if context.isBelLocationValid(flop_bel, False):
                return True
            context.unbindBel(flop_bel)
            if partner is not None:
                context.unbindBel(lut_bel)
        return False

    registers = boundary_registers(cells)
    shared = 0
    for name, sinks in registers.items():
        cell = cells[name]
        partner = lut_partner(cell)
        if partner is not None and partner.bel is not None:
            raise FloorplanError(f"LUT {partner.name} in front of {name} is already bound")
        if len(sinks) == 1 and bind_at(cell, partner, *sinks[0]):
            shared += 1
            continue
        distance = sorted((max(abs(x - sx) + abs(y - sy) for sx, sy in sinks), y, x) for x, y in tiles
                          if all(boundary_reach_ok((x, y), sink) for sink in sinks) and (x, y) not in sinks)
        if not any(bind_at(cell, partner, x, y) for _, y, x in distance):
            raise FloorplanError(f"no valid flip-flop site for {name} outside the reach of its shell flip-flops")
    return len(registers), shared


def new_lut(context, lut_name, init, inputs):
    """A LUT4 with its output on a new net of the same name."""
    lut = context.createCell(lut_name, "LUT4")
    for pin in "ABCD":
        lut.addInput(pin)
    lut.addOutput("Z")
    lut.setParam("INIT", init)
    for pin, source in inputs.items():
        if source is not None:
            context.connectPort(source.name, lut_name, pin)
    context.createNet(lut_name)
    context.connectPort(lut_name, lut_name, "Z")


def move_port(context, cell, port, net_name):
    context.disconnectPort(cell, port)
    context.connectPort(net_name, cell, port)


def own_lut(context, flop, lut_name, init, inputs):
    """Drives a flip-flop's D input from a new LUT of its own."""
    new_lut(context, lut_name, init, inputs)
    move_port(context, flop, "DI", lut_name)


# Pins that nextpnr routes from its one constant LUT when they are tied: the
# multipliers' control pins and a carry chain's carry-in, which becomes the A
# input of the feed-in cell that the packer puts in front of the chain.
ROUTED_CONSTANT = {
    "MULT18X18D": re.compile(r"(CLK|CE|RST|SIGNED|SOURCE)[0-3AB]$"),
    "CCU2C":      re.compile(r"CIN$"),
}


def constant_of(net):
    if net is None or net.driver.cell is None or net.driver.cell.type not in ("GND", "VCC"):
        return None
    return net.driver.cell.type


def tie_constants(context, cells):
    """Gives every cell that would take a routed constant tie LUTs of its own.

    The packer drives every tied pin that it cannot set in the cell's
    configuration from one constant LUT, whose net then spans the die and
    stalls the router. A tie LUT per flip-flop, multiplier and carry chain
    keeps each constant beside its sinks. For the shell's flip-flops it
    also makes the packer's pairing the same in every run, because the
    packer pairs the one constant LUT with whichever flip-flop it meets
    first.
    """
    flops, others = [], []
    for name, cell in cells.items():
        if cell.type == "TRELLIS_FF":
            kind = constant_of(port_net(cell, "DI"))
            if kind is not None:
                flops.append((name, kind))
        elif cell.type in ROUTED_CONSTANT:
            pins = {}
            for port, info in cell.ports:
                kind = constant_of(info.net)
                if kind is not None and ROUTED_CONSTANT[cell.type].match(str(port)):
                    pins.setdefault(kind, []).append(str(port))
            if pins:
                others.append((name, pins))
    for name, kind in flops:
        own_lut(context, name, f"{name}$tie", ("1" if kind == "VCC" else "0") * 16, {})
    pins = 0
    for name, by_kind in others:
        for kind, ports in sorted(by_kind.items()):
            tie = f"{name}$tie{1 if kind == 'VCC' else 0}"
            new_lut(context, tie, ("1" if kind == "VCC" else "0") * 16, {})
            for port in ports:
                move_port(context, name, port, tie)
                pins += 1
    return len(flops), pins


def split_shared_luts(context, cells):
    """Gives every shell flip-flop on a LUT shared with other flip-flops a LUT of its own.

    The packer pairs a LUT with only one of the flip-flops on its output, the
    first it meets, and which one depends on the whole netlist. The other
    flip-flops then take the signal on M, so a flip-flop locked beside its
    LUT in one variant could be left without its dedicated path in the other.
    The first flip-flop by name keeps the LUT, each other one gets a copy.
    """
    copies = 0
    for name in sorted(cells):
        lut = cells[name]
        if lut.type != "LUT4" or not is_shell(name):
            continue
        net = port_net(lut, "Z")
        if net is None:
            continue
        flops = []
        for user in net.users:
            if str(user.port) == "DI" and user.cell.type == "TRELLIS_FF" and is_shell(user.cell.name):
                flops.append(user.cell.name)
        inputs = {pin: port_net(lut, pin) for pin in "ABCD"}
        for index, flop in enumerate(sorted(flops)[1:], 1):
            own_lut(context, flop, f"{name}$copy{index}", cell_param(lut, "INIT"), inputs)
            copies += 1
    return copies


def apply(context):
    cells = nextpnr_cells(context)
    if any(cell.type in ("LUT4", "GND", "VCC") for cell in cells.values()):
        flops, pins = tie_constants(context, cells)
        copies = split_shared_luts(context, nextpnr_cells(context))
        print(f"floorplan: {flops} flip-flops and {pins} multiplier and carry-in pins given a tie LUT, "
              f"{copies} shell flip-flops a copy of a shared LUT")
        return
    canonical = nextpnr_canonical(cells)
    lock_path = os.environ.get("SHELL_LOCK", "")
    seed_path = os.environ.get("SHELL_SEED", "")

    if lock_path:
        bound, partners = apply_lock(context, cells, canonical, lock_path)
        print(f"floorplan: {bound} shell cells bound from {lock_path}, {partners} pair partners beside them")

    anchors = cube_anchors(context)
    multipliers = mult_anchors(context, cells)
    anchored = 0
    for name, cell in cells.items():
        if cell.type not in PLACEABLE or cell.bel is not None:
            continue
        match = CUBE_EBR.match(canonical[name])
        if match:
            context.bindBel(anchors[(int(match.group(1)), int(match.group(2)))], cell, STRENGTH_USER)  # noqa: F821
            anchored += 1
        elif name in multipliers:
            context.bindBel(multipliers[name], cell, STRENGTH_USER)  # noqa: F821
    if not lock_path and anchored != LANES * CUBE_BANKS:
        raise FloorplanError(f"{anchored} cube EBRs anchored, expected {LANES * CUBE_BANKS}")
    lane_ebrs, tables = bind_lane_ebrs(context, cells)
    # The engine stub of the shell comparison has no lanes and no table RAM
    lanes = any(LANE_EBR.match(canonical[name]) for name in cells)
    if lanes and tables != LANES:
        raise FloorplanError(f"{tables} table RAMs anchored, expected {LANES}")
    print(f"floorplan: {anchored} cube EBRs, {lane_ebrs} lane EBRs, {tables} table RAMs and "
          f"{len(multipliers)} lane multipliers anchored")

    prior_path = os.environ.get("SHELL_PRIOR", "")
    if prior_path and not lock_path and not seed_path:
        bound, left = apply_prior(context, cells, canonical, prior_path)
        print(f"floorplan: {bound} shell cells bound at their place in {prior_path}, {left} left to the placer")
    if os.environ.get("SHELL_REPAIR") and not lock_path and not seed_path:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import detour_repair
        limit = int(os.environ.get("DETOUR_LIMIT", detour_repair.detour.DETOUR_LIMIT))
        for number in range(1, REPAIR_ROUNDS + 1):
            found, moved, fixed, stuck, left = detour_repair.Repair(context, shell=True).run(limit)
            print(f"floorplan: repair round {number}, {found} shell cells more than {limit} tiles outside the box "
                  f"of their shell neighbours, {moved} moved, {fixed} on a chain or paired with the engine, "
                  f"{len(stuck)} without a free valid slot, {left} left")
            if not moved:
                break
        # The cells with no valid slot nearer their box, for the lock check
        held_path = os.environ.get("SHELL_REPAIR_HELD", "")
        if held_path:
            with open(held_path, "w") as handle:
                handle.write("".join(f"{canonical[name]}\n" for name in sorted(stuck)))
    if seed_path:
        kept, moved = seed_shell(context, cells, canonical, seed_path)
        print(f"floorplan: shell seeded from {seed_path}, {kept} packed groups kept, {moved} moved into their region")
    if seed_path or lock_path:
        registers, shared = place_boundary_registers(context, cells)
        print(f"floorplan: {registers} engine registers into shell flip-flops bound, {shared} in their flip-flop's "
              f"tile, {registers - shared} more than {BOUNDARY_REACH} tiles from it")
        blocked, constrained = keep_ramw_clear(context, cells)
        print(f"floorplan: {constrained} RAMW cells kept out of {blocked} tiles with a bound SLICEC flip-flop on M")
        reach, constrained = keep_reset_reach(context, cells)
        print(f"floorplan: {constrained} engine registers on the proc reset kept within {reach} tiles of it")


if "ctx" in globals():
    apply(ctx)  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
