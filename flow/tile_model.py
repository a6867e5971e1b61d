# ============================================================================
# tile_model.py
# Hold and setup with clock skew between tiles
# ============================================================================

"""Hold and setup slack of a routed run with the primary clock skew between tiles.

Two slice registers of one PLC tile on one clock and edge share a clock
arrival, and every other pair of clocked cells gets the whole assumed skew in
the direction that reduces slack. The paths come from the hold check's
OpenSTA session, with ideal clocks and no uncertainty.
"""

import collections
import re


class TileError(Exception):
    pass


SLICE_CLOCKS = {"TRELLIS_FF": "CLK", "TRELLIS_COMB": "WCK"}

# The shell's own cells carry no prefix, the engine's are flattened under it
ENGINE_PREFIX = "u_engine."

# Path enumeration limits of the OpenSTA session; a count that reaches one of
# them means paths were left out, and the check fails
GROUP_PATH_LIMIT = 1000000
ENDPOINT_PATH_LIMIT = 1000


# ----------------------------------------------------------------------------
# Placement of launch and capture
# ----------------------------------------------------------------------------

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")


def arrival(cells, name):
    """Key of the clock arrival of a clocked cell; equal keys share an arrival."""
    cell = cells.get(name)
    if cell is None:
        raise TileError(f"{name} is not in the routed netlist")
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = BEL.match(bel)
    if not match:
        raise TileError(f"{name} has no placed BEL ({bel or 'none'})")
    clock_pin = SLICE_CLOCKS.get(cell["type"])
    clock = cell.get("connections", {}).get(clock_pin or "", [])
    if clock_pin and clock and isinstance(clock[0], int):
        inverted = cell.get("parameters", {}).get(f"{clock_pin}MUX", clock_pin) == "INV"
        if not inverted:
            return ("tile", int(match.group(1)), int(match.group(2)), clock[0])
    return ("cell", name)


def shares_arrival(cells, launch, capture):
    first, second = arrival(cells, launch), arrival(cells, capture)
    return first[0] == "tile" and first == second


def scope(name):
    return "engine" if name.startswith(ENGINE_PREFIX) else "shell"


def path_class(launch, capture):
    """Engine, shell, or one of the two boundary directions."""
    first, second = scope(launch), scope(capture)
    if first == second:
        return first
    return f"{first} to {second}"


CLASSES = ("engine", "shell", "engine to shell", "shell to engine")


def signal(name):
    """RTL-level name of a cell: indices folded and packer suffixes removed."""
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(_TRELLIS_FF_Q|_TRELLIS_FF|\$DPRAM_COMB\d|\$RAMW_SLICE|_DP16KD|_LUT4_|\$).*$", "", name)
    name = re.sub(r"\.\d+\.\d+$", "", name)
    return name


def pin_kind(cell_type, pin):
    return f"{cell_type} {pin.rstrip('0123456789')}"


# ----------------------------------------------------------------------------
# OpenSTA path listing
# ----------------------------------------------------------------------------

def listing_script(clocks, skew):
    """Tcl that lists every path per endpoint below the skew, for hold and setup."""
    names = " ".join(f"{{{name}}}" for name in clocks)
    lines = ["set_clock_uncertainty -hold 0 [all_clocks]",
             "set_clock_uncertainty -setup 0 [all_clocks]",
             'puts "CHECK_SETUP_BEGIN"',
             "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks",
             'puts "CHECK_SETUP_END"']
    for delay, label in (("min", "HOLD"), ("max", "SETUP")):
        lines.append(f"foreach clock [list {names}] {{")
        lines.append(f"  set paths [find_timing_paths -path_delay {delay} -path_group $clock "
                     f"-group_path_count {GROUP_PATH_LIMIT} -endpoint_path_count {ENDPOINT_PATH_LIMIT} "
                     f"-unique_paths_to_endpoint -slack_max {skew:.4f}]")
        lines.append(f'  puts "TILE_{label}_GROUP\\t$clock\\t[llength $paths]"')
        lines.append("  foreach path $paths {")
        lines.append(f'    puts "TILE_{label}_PATH\\t$clock\\t[get_full_name [get_property $path startpoint]]\\t'
                     '[get_full_name [get_property $path endpoint]]\\t[get_property $path slack]"')
        lines.append("  }")
        lines.append("}")
    return lines


PIN = re.compile(r"^(c\d+)/(\w+)$")
SLACK = re.compile(r"^-?\d+(?:\.\d+)?(?:e-?\d+)?$")
LISTING_LINE = re.compile(r"^TILE_(HOLD|SETUP)_(GROUP|PATH)\t")


def parse_listing(text, clocks, reverse):
    """Paths by check: {'hold'|'setup': [(clock, launch, capture, pin, slack)]}."""
    groups = {"hold": {}, "setup": {}}
    paths = {"hold": [], "setup": []}
    for line in text.splitlines():
        if not line.startswith("TILE_"):
            continue
        if not LISTING_LINE.match(line):
            raise TileError(f"OpenSTA line not understood: {line.strip()}")
        fields = line.split("\t")
        check = "hold" if fields[0].startswith("TILE_HOLD") else "setup"
        if fields[0].endswith("_GROUP"):
            if len(fields) != 3 or not fields[2].isdigit() or fields[1] in groups[check]:
                raise TileError(f"OpenSTA line not understood: {line.strip()}")
            groups[check][fields[1]] = int(fields[2])
            continue
        start = PIN.match(fields[2]) if len(fields) == 5 else None
        end = PIN.match(fields[3]) if len(fields) == 5 else None
        if not (start and end and SLACK.match(fields[4]) and fields[1] in groups[check]):
            raise TileError(f"OpenSTA line not understood: {line.strip()}")
        for instance in (start.group(1), end.group(1)):
            if instance not in reverse:
                raise TileError(f"OpenSTA names {instance}, which the hold check's netlist does not hold")
        paths[check].append((fields[1], reverse[start.group(1)], reverse[end.group(1)], end.group(2),
                             float(fields[4])))

    for check in ("hold", "setup"):
        if sorted(groups[check]) != sorted(clocks):
            raise TileError(f"OpenSTA listed {check} paths of clocks {sorted(groups[check])}, "
                            f"the check has {sorted(clocks)}")
        listed = collections.Counter(path[0] for path in paths[check])
        for clock, count in groups[check].items():
            if listed[clock] != count:
                raise TileError(f"OpenSTA found {count} {check} paths of {clock} and printed {listed[clock]}")
            if count >= GROUP_PATH_LIMIT:
                raise TileError(f"{count} {check} paths of {clock} reach OpenSTA's group limit, so some were left out")
        per_endpoint = collections.Counter((capture, pin) for _, _, capture, pin, _ in paths[check])
        if per_endpoint and max(per_endpoint.values()) >= ENDPOINT_PATH_LIMIT:
            (capture, pin), count = per_endpoint.most_common(1)[0]
            raise TileError(f"{count} {check} paths end at {capture}.{pin}, OpenSTA's endpoint limit, "
                            f"so some were left out")
    return paths


# ----------------------------------------------------------------------------
# Unconstrained and unclocked endpoints
# ----------------------------------------------------------------------------

CHECK_SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")
ENDPOINT_LINE = re.compile(r"^  (c\d+)/(\w+)$")

# Cells whose outputs have no clocked origin: input pads, the pad's path
# through the I/O logic, and PLL lock
ASYNCHRONOUS_SOURCES = {("TRELLIS_IO", "O"), ("IOLOGIC", "INDD"), ("EHXPLLL", "LOCK")}

REGISTER_CLOCKS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK"}

# Combinational cells whose outputs carry no arc when their inputs are open
OPEN_INPUT_CELLS = {"TRELLIS_COMB", "TRELLIS_RAMW"}


def parse_check_setup(text, reverse):
    """(warning, [(instance, pin)]) of every group that check_setup printed."""
    if "CHECK_SETUP_BEGIN" not in text or "CHECK_SETUP_END" not in text:
        raise TileError("OpenSTA printed no check_setup section")
    body = text.split("CHECK_SETUP_BEGIN", 1)[1].split("CHECK_SETUP_END", 1)[0]
    groups = []
    for line in body.splitlines():
        if not line.strip():
            continue
        warning = CHECK_SETUP_WARNING.match(line.strip())
        endpoint = ENDPOINT_LINE.match(line)
        if warning:
            groups.append((warning.group(2), int(warning.group(1)), []))
        elif endpoint and groups and endpoint.group(1) in reverse:
            groups[-1][2].append((reverse[endpoint.group(1)], endpoint.group(2)))
        else:
            raise TileError(f"check_setup line not understood: {line.strip()}")
    for warning, count, members in groups:
        if count != len(members):
            raise TileError(f"check_setup reports {count} {warning} and lists {len(members)}")
    return [(warning, members) for warning, _, members in groups]


def fan_in_sources(cells, timing, instance, pin, drivers):
    """(cell, pin) of every source of the combinational cone ending at instance.pin.

    The cone stops at a register output, which is a clocked source whatever
    clocks the register.
    """
    sources, seen, stack = set(), set(), [(instance, pin)]
    while stack:
        name, port = stack.pop()
        bits = cells[name]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            sources.add(("constant", "value"))
            continue
        if bits[0] not in drivers:
            sources.add(("undriven", "net"))
            continue
        driver, driver_pin = drivers[bits[0]]
        if (driver, driver_pin) in seen:
            continue
        seen.add((driver, driver_pin))
        clocks = {clock for _, _, clock, _, _, _ in timing.cells.get(driver, {}).get("checks", [])}
        inputs = [source for source, target, _ in timing.cells.get(driver, {}).get("iopath", [])
                  if target == driver_pin]
        if clocks & set(inputs) or any(source in REGISTER_CLOCKS for source in inputs):
            sources.add(("register", driver_pin, driver))
            continue
        connected = [source for source in inputs if cells[driver]["connections"].get(source)
                     and isinstance(cells[driver]["connections"][source][0], int)]
        if connected:
            stack += [(driver, source) for source in connected]
        else:
            sources.add((cells[driver]["type"], driver_pin, driver))
    return sources


def named_reason(cells, timing, instance, pin, drivers):
    """Reason that the specification names for an unconstrained endpoint, or None."""
    sources = fan_in_sources(cells, timing, instance, pin, drivers)
    kinds = set()
    for source in sources:
        if source[0] == "constant":
            kinds.add("constant")
        elif source[0] == "undriven":
            return None
        elif source[0] in OPEN_INPUT_CELLS:
            # A LUT with no input is a tie cell, and the write port cell of a
            # LUT RAM has no arc to an output whose input is open
            kinds.add("constant")
        elif source[:2] in ASYNCHRONOUS_SOURCES:
            kinds.add("asynchronous")
        else:
            return None
    if kinds == {"constant"}:
        return "tied to a constant"
    if kinds:
        return "asynchronous input (pad or PLL lock) into a synchronizer or a sampled pin"
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def evaluate(paths, cells, skew):
    """Tile-model figures of every listed path: dicts with slack and skew applied."""
    rows = []
    for clock, launch, capture, pin, slack in paths:
        same = shares_arrival(cells, launch, capture)
        rows.append({"clock": clock, "launch": launch, "capture": capture, "pin": pin, "slack": slack,
                     "same": same, "tile_slack": slack - (0.0 if same else skew),
                     "class": path_class(launch, capture),
                     "kind": f"{pin_kind(cells[launch]['type'], 'Q')} to "
                             f"{pin_kind(cells[capture]['type'], pin)}",
                     "signals": f"{signal(launch)} to {signal(capture)}"})
    return rows


def worst_by_endpoint(rows):
    """Row of the worst tile-model slack of every endpoint."""
    worst = {}
    for row in rows:
        key = (row["capture"], row["pin"])
        if key not in worst or row["tile_slack"] < worst[key]["tile_slack"]:
            worst[key] = row
    return worst


def check_report(label, rows, clocks, skew, bound):
    """Lines of one check and its verdict (slack, clock, violations)."""
    endpoints = worst_by_endpoint(rows)
    failing = [row for row in endpoints.values() if row["tile_slack"] < 0]
    lines = [f"  {label} with the tile model", "",
             f"  {'clock':<28} {'paths':>8} {'endpoints':>10} {'violations':>11} {'worst slack ns':>15}"]
    worst = None
    for clock in clocks:
        members = [row for row in endpoints.values() if row["clock"] == clock]
        count = sum(row["tile_slack"] < 0 for row in members)
        listed = sum(row["clock"] == clock for row in rows)
        if members:
            low = min(members, key=lambda row: row["tile_slack"])
            figure = f"{low['tile_slack']:.3f}"
            if worst is None or low["tile_slack"] < worst["tile_slack"]:
                worst = low
        else:
            figure = f"> {bound:.3f}"
        lines.append(f"  {clock:<28} {listed:>8} {len(members):>10} {count:>11} {figure:>15}")

    lines += ["", f"  {'class':<18} {'violations':>11} {'worst slack ns':>15}"]
    for name in CLASSES:
        members = [row for row in failing if row["class"] == name]
        figure = f"{min(row['tile_slack'] for row in members):.3f}" if members else "-"
        lines.append(f"  {name:<18} {len(members):>11} {figure:>15}")

    kinds = collections.Counter(row["kind"] for row in failing)
    lines += ["", f"  {'kind of path, violations':<56} {'count':>6} {'worst slack ns':>15}"]
    for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
        low = min(row["tile_slack"] for row in failing if row["kind"] == kind)
        lines.append(f"  {kind:<56} {count:>6} {low:>15.3f}")
    if not kinds:
        lines.append("  none")

    # Endpoints whose every path below the skew comes from its own tile
    crossing = {(row["capture"], row["pin"]) for row in rows if not row["same"]}
    sheltered = [key for key, row in endpoints.items() if key not in crossing]
    if label == "Hold":
        by_kind = collections.Counter(f"{endpoints[key]['class']:<16} {endpoints[key]['kind']}" for key in sheltered)
        lines += ["", f"  {'passing only by sharing a tile, by class and kind':<56} {'count':>6}"]
        for kind, count in sorted(by_kind.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"  {kind:<56} {count:>6}")
        lines.append(f"  {'all':<56} {len(sheltered):>6}")

    lines += ["", f"  Worst {label.lower()} violators"]
    for row in sorted(failing, key=lambda row: (row["tile_slack"], row["capture"], row["pin"]))[:8]:
        lines.append(f"  {row['tile_slack']:7.3f}  {row['clock']}  {row['launch']}")
        lines.append(f"  {'':7}  {'':{len(row['clock'])}}  to {row['capture']}.{row['pin']}")
    if not failing:
        lines.append("  none")
    return lines, worst, len(failing)


def run(text, clocks, reverse, cells, timing, drivers, skew, every_pair_worst):
    """Tile-model report lines, failure flag and listed rows of one OpenSTA session."""
    paths = parse_listing(text, clocks, reverse)
    hold_rows = evaluate(paths["hold"], cells, skew)
    setup_rows = evaluate(paths["setup"], cells, skew)

    lines = []
    hold_lines, hold_worst, hold_count = check_report("Hold", hold_rows, clocks, skew, 0.0)
    setup_lines, setup_worst, setup_count = check_report("Setup", setup_rows, clocks, skew, 0.0)
    lines += hold_lines + [""] + setup_lines

    # Both hold figures come from this session, so the tile model can never
    # be below the figure with the skew on every pair
    failed = False
    lines += ["", "  Agreement with the skew on every pair"]
    if hold_rows:
        lowest = min(row["slack"] for row in hold_rows) - skew
        crosses = any(not row["same"] for row in hold_rows if row["slack"] - skew <= lowest + 0.0005)
        agree = abs(lowest - every_pair_worst) <= 0.0015 and hold_worst["tile_slack"] >= lowest - 0.0005 and \
            (not crosses or abs(hold_worst["tile_slack"] - lowest) <= 0.0005)
        lines.append(f"  every pair {every_pair_worst:.3f} ns, listed paths {lowest:.3f} ns, tile model "
                     f"{hold_worst['tile_slack']:.3f} ns, worst path {'crosses tiles' if crosses else 'in one tile'}")
    else:
        agree = every_pair_worst >= 0.0
        lines.append(f"  every pair {every_pair_worst:.3f} ns, no path below {skew:.3f} ns")
    if not agree:
        lines.append("  FAIL  the two hold figures disagree")
        failed = True

    lines += ["", "  Unconstrained and unclocked endpoints"]
    drivers_of = drivers
    for warning, members in parse_check_setup(text, reverse):
        reasons = collections.Counter()
        for instance, pin in members:
            # Only an endpoint without a check can have a named reason; an
            # unclocked register or any other warning fails
            reason = named_reason(cells, timing, instance, pin, drivers_of) \
                if warning in ("unconstrained endpoint", "unconstrained endpoints") else None
            if reason is None:
                lines.append(f"  FAIL  {warning}: {instance}.{pin} is not named in the specification")
                failed = True
            else:
                reasons[f"{pin_kind(cells[instance]['type'], pin)}, {reason}"] += 1
        for reason, count in sorted(reasons.items()):
            lines.append(f"  {warning:<28} {count:>5}  {reason}")
    if lines[-1] == "  Unconstrained and unclocked endpoints":
        lines.append("  none")

    verdicts, broken = [], failed
    for label, worst, count in (("hold", hold_worst, hold_count), ("setup", setup_worst, setup_count)):
        if worst is None:
            verdicts.append(f"{'FAIL' if broken else 'PASS'}: {label} with the tile model, no path below "
                            f"{skew:.3f} ns without skew, 0 violating endpoints")
            continue
        verdicts.append(f"{'FAIL' if count or broken else 'PASS'}: {label} with the tile model, worst "
                        f"{worst['tile_slack']:.3f} ns ({worst['clock']}), {count} violating endpoints")
        failed |= count > 0
    return lines, verdicts, failed, hold_rows, setup_rows


def path_lines(hold_rows, setup_rows):
    lines = ["\t".join(["check", "clock", "slack without skew ns", "tile-model slack ns", "one tile", "class",
                        "launch", "capture", "pin"])]
    for check, rows in (("hold", hold_rows), ("setup", setup_rows)):
        for row in sorted(rows, key=lambda row: (row["tile_slack"], row["capture"], row["pin"], row["launch"])):
            lines.append("\t".join([check, row["clock"], f"{row['slack']:.4f}", f"{row['tile_slack']:.4f}",
                                    "yes" if row["same"] else "no", row["class"], row["launch"], row["capture"],
                                    row["pin"]]))
    return lines
