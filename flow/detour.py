#!/usr/bin/env python3
# ============================================================================
# detour.py
# Cells placed outside the box of the cells they are wired to
# ============================================================================

"""Finds placed cells that lie outside the box of the cells they are wired to.

A cell's neighbours are the other cells on each of its nets that have at
most FANOUT_LIMIT pins, clock pins left out. Its detour is the number of
tiles, columns plus rows, from its own tile to the nearest tile of the
smallest box that holds all its placed neighbours. A placer that shortens
wires never leaves a cell outside that box unless a wider net pulls it
away, and such a cell lengthens every path through it: the scheduler LUT of
the sample strobe's path to the cube write enables that release 1.5's lock
put 57 tiles from the strobe and 42 from the enables had a detour of 24.

I/O cells sit on their pins and are counted but never flagged.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

PLACED_KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# Block RAMs and multipliers have sites only in their own rows, so they are
# listed but not flagged
SLICE_KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# A flip-flop straight behind a block RAM output without the RAM's output
# register has 4.07 to 4.26 ns of clock to output in front of it, which leaves
# 2.4 ns of routing at the 150 MHz out-of-context target. The repair after
# placement moves it within this many columns and rows of the RAM, and this
# report counts those beyond.
RAM_REACH = 5

# Tiles beyond the box that a cell may lie. The release 1.4 lock, whose shell
# paths met setup with the tile model, had 30 shell cells above 10 and 181
# above 5; release 1.5's lock had 402 above 10.
DETOUR_LIMIT = 8


def load(path):
    """Tiles and kinds of the cells by canonical name, the pins of every net and the unregistered RAMs."""
    placed = floorplan.PlacedNetlist(path)
    cells = {placed.canonical[name]: cell for name, cell in placed.cells.items()}
    tiles, kinds, pins, unregistered = {}, {}, collections.defaultdict(list), set()
    for name, cell in cells.items():
        kinds[name] = cell["type"]
        parameters = cell.get("parameters", {})
        if cell["type"] == "DP16KD" and "NOREG" in (str(parameters.get("REGMODE_A", "NOREG")).strip(),
                                                    str(parameters.get("REGMODE_B", "NOREG")).strip()):
            unregistered.add(name)
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            tiles[name] = floorplan.bel_location(bel)
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((name, port))
    packed = {}
    for flop, lut in placed.partner.items():
        packed[placed.canonical[flop]] = placed.canonical[lut]
        packed[placed.canonical[lut]] = placed.canonical[flop]
    return tiles, kinds, pins, unregistered, packed


def outside(tile, box):
    """Tiles, columns plus rows, from a tile to the nearest tile of a box."""
    x, y = tile
    return max(0, box[0] - x, x - box[2]) + max(0, box[1] - y, y - box[3])


def ram_box(tile):
    x, y = tile
    return (x - RAM_REACH, y - RAM_REACH, x + RAM_REACH, y + RAM_REACH)


def ram_reach(tiles, kinds, pins, unregistered, select=None):
    """(tiles outside the RAM's box, name, kind, tile, box, 1) of every flip-flop on an unregistered RAM output."""
    found = {}
    for members in pins.values():
        ram = [name for name, port in members if name in unregistered and port.startswith("DO")]
        if not ram or ram[0] not in tiles:
            continue
        box = ram_box(tiles[ram[0]])
        for name, port in members:
            if kinds[name] != "TRELLIS_FF" or port not in ("DI", "M") or name not in tiles or \
                    (select is not None and not select(name)):
                continue
            found[name] = (outside(tiles[name], box), name, kinds[name], tiles[name], box, 1)
    return sorted(found.values(), key=lambda row: (-row[0], row[1]))


def detours(tiles, kinds, pins, packed, select=None):
    """(detour, name, kind, tile, box, neighbour count) of every selected placed cell with a selected neighbour.

    Only selected cells count as neighbours, so the shell's boxes do not
    depend on where a run puts the engine. A flip-flop and the LUT packed
    on its DI input share one slot and one box, that of both their
    neighbours.
    """
    neighbours = collections.defaultdict(set)
    for members in pins.values():
        if len(members) > floorplan.FANOUT_LIMIT or any(port == "CLK" for _, port in members):
            continue
        names = {name for name, _ in members if select is None or select(name)}
        for name in names:
            neighbours[name] |= names - {name}
    for flop, lut in list(packed.items()):
        if kinds.get(flop) == "TRELLIS_FF":
            union = (neighbours.get(flop, set()) | neighbours.get(lut, set())) - {flop, lut}
            neighbours[flop] = neighbours[lut] = union
    found = []
    for name, others in neighbours.items():
        if name not in tiles or kinds[name] not in PLACED_KINDS + ("TRELLIS_IO",):
            continue
        if select is not None and not select(name):
            continue
        placed = [tiles[other] for other in others if other in tiles]
        if not placed:
            continue
        box = (min(p[0] for p in placed), min(p[1] for p in placed), max(p[0] for p in placed),
               max(p[1] for p in placed))
        found.append((outside(tiles[name], box), name, kinds[name], tiles[name], box, len(placed)))
    found.sort(key=lambda row: (-row[0], row[1]))
    return found


def summary(rows, limit):
    """Flagged cells and the detour bands."""
    flagged = [row for row in rows if row[0] > limit and row[2] in SLICE_KINDS]
    bands = collections.Counter(min(row[0] // 5 * 5, 40) for row in rows)
    return flagged, bands


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True, help="nextpnr --write JSON with NEXTPNR_BEL attributes")
    parser.add_argument("--cells", choices=("shell", "engine", "all"), default="all")
    parser.add_argument("--limit", type=int, default=DETOUR_LIMIT, help="tiles beyond the box a cell may lie")
    parser.add_argument("--out", help="report, written only when no cell is flagged")
    parser.add_argument("--held", help="cells that the repair found no valid slot for nearer their box, one name "
                        "per line, or a lock whose header lists them")
    args = parser.parse_args(argv)

    select = {"shell": floorplan.is_shell, "engine": lambda name: not floorplan.is_shell(name),
              "all": None}[args.cells]
    try:
        tiles, kinds, pins, unregistered, packed = load(args.placed)
        rows = detours(tiles, kinds, pins, packed, select=select)
        ram_rows = ram_reach(tiles, kinds, pins, unregistered, select=select)
    except (OSError, ValueError, KeyError) as error:
        print(f"detour: error: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"detour: error: {args.placed} holds no placed {args.cells} cell with a placed neighbour",
              file=sys.stderr)
        return 1
    held = set()
    if args.held:
        try:
            with open(args.held) as handle:
                for line in handle:
                    if line.startswith("# held "):
                        held.add(line[len("# held "):].strip())
                    elif line.strip() and not line.startswith("#"):
                        held.add(line.strip())
        except OSError as error:
            print(f"detour: error: {error}", file=sys.stderr)
            return 1
    flagged, bands = summary(rows, args.limit)
    outside = [row for row in rows if row[0] > args.limit and row[2] in SLICE_KINDS]
    stuck = [row for row in flagged if row[1] in held]
    flagged = [row for row in flagged if row[1] not in held]
    far = [row for row in ram_rows if row[0] > 0]
    lines = [f"Cells outside the box of their neighbours, {args.cells} cells of {args.placed}",
             f"  nets of at most {floorplan.FANOUT_LIMIT} pins, clock pins left out, limit {args.limit} tiles",
             "  detour tiles  cells"]
    lines += [f"  {band:>3} to {band + 4:<3}   {bands[band]:>6}" if band < 40 else f"  40 or more    {bands[band]:>6}"
              for band in sorted(bands)]
    lines += [f"  {row[0]:>3}  {row[1]}  {row[2]} at X{row[3][0]}/Y{row[3][1]}, neighbours in "
              f"X{row[4][0]}..{row[4][2]}/Y{row[4][1]}..{row[4][3]} ({row[5]})" for row in outside[:30]]
    if len(outside) > 30:
        lines.append(f"  ... {len(outside) - 30} more")
    lines.append(f"  note: {len(ram_rows)} flip-flops straight behind block RAM outputs without the output "
                 f"register, {len(far)} more than {RAM_REACH} columns or rows from the RAM")
    lines += [f"  {row[0]:>3}  {row[1]}  {row[2]} at X{row[3][0]}/Y{row[3][1]}, RAM box "
              f"X{row[4][0]}..{row[4][2]}/Y{row[4][1]}..{row[4][3]}" for row in far[:10]]
    if len(far) > 10:
        lines.append(f"  ... {len(far) - 10} more")
    if stuck:
        lines.append(f"  {len(stuck)} of these with no valid slot nearer their box within "
                     f"{2 * floorplan.BOX_GROWTH} tiles of it (slice control sets), listed in {args.held}")
    verdict = "FAIL" if flagged else "PASS"
    largest = max((row[0] for row in rows if row[2] in SLICE_KINDS), default=0)
    lines.append(f"{verdict}: {len(flagged)} of {len(rows)} cells more than {args.limit} tiles outside the box "
                 f"of their neighbours and movable, {len(stuck)} held by slice rules, largest {largest}")
    text = "\n".join(lines) + "\n"
    if args.out:
        if os.path.exists(args.out):
            os.remove(args.out)
        if verdict == "PASS":
            with open(args.out, "w") as handle:
                handle.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
