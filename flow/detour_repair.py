# ============================================================================
# detour_repair.py
# Moves placed cells that lie outside the box of their neighbours
# ============================================================================

"""Run by nextpnr as its pre-route script, after placement.

Three steps, each on the cells that the placer left astray. A block RAM
more than BLOCK_LIMIT tiles from the median tile of its neighbours moves to
the free block RAM site nearest that tile. A flip-flop straight behind a
block RAM output without the RAM's output register moves within
detour.RAM_REACH columns and rows of the RAM. A slice cell more than
detour.DETOUR_LIMIT tiles outside the box of the cells it is wired to
(flow/detour.py gives the measure) moves to the free slot nearest the middle
of that box where the slice stays valid, a flip-flop packed with the LUT on
its DI input together with it. Cells bound by the floorplan or the lock
(user strength), carry chains and LUT RAM stay where they are. Cells are
taken largest detour first, each measured with its neighbours where they
are at that moment.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import detour  # noqa: E402
import floorplan  # noqa: E402

# A movable block RAM farther than this many tiles (columns plus rows) from
# the median tile of its neighbours is moved to the free site nearest it
BLOCK_LIMIT = 16


class Repair:
    """Slice cells and their neighbours.

    With shell set, only shell cells count, as neighbours and as cells to
    move, whatever their strength: the lock run moves the shell before the
    engine is placed.
    """

    def __init__(self, context, shell=False):
        self.context = context
        self.shell = shell
        self.cells = floorplan.nextpnr_cells(context)
        canonical = floorplan.nextpnr_canonical(self.cells)
        self.chosen = {name for name in self.cells if not shell or floorplan.is_shell(canonical[name])}
        self.sites = floorplan.slice_sites(context)
        self.neighbours = {name: set() for name in self.cells}
        for _, net in context.nets:
            pins = []
            if net.driver.cell is not None:
                pins.append((net.driver.cell.name, str(net.driver.port)))
            for user in net.users:
                pins.append((user.cell.name, str(user.port)))
                if len(pins) > floorplan.FANOUT_LIMIT:
                    break
            if len(pins) > floorplan.FANOUT_LIMIT or any(port == "CLK" for _, port in pins):
                continue
            names = {name for name, _ in pins if name in self.chosen}
            for name in names:
                self.neighbours[name] |= names - {name}

        # A packed pair shares one slot and the box of both its cells' neighbours
        for name in list(self.cells):
            partner = floorplan.lut_partner_any(self.cells[name])
            if partner is not None:
                union = (self.neighbours[name] | self.neighbours[partner.name]) - {name, partner.name}
                self.neighbours[name] = union
                self.neighbours[partner.name] = set(union)

    def tile(self, name):
        bel = self.cells[name].bel
        return None if bel is None else floorplan.bel_location(str(bel))

    def neighbour_tiles(self, name):
        tiles = [self.tile(other) for other in self.neighbours[name]]
        return [tile for tile in tiles if tile is not None]

    def box(self, name):
        tiles = self.neighbour_tiles(name)
        if not tiles:
            return None
        return (min(t[0] for t in tiles), min(t[1] for t in tiles), max(t[0] for t in tiles),
                max(t[1] for t in tiles))

    def detour(self, name):
        box, here = self.box(name), self.tile(name)
        if box is None or here is None:
            return 0, None
        return detour.outside(here, box), box

    def movable(self, cell):
        if cell.bel is None or cell.name not in self.chosen:
            return False
        # The strength names are globals only of the script that nextpnr runs
        if not self.shell and cell.belStrength.value >= type(cell.belStrength).STRENGTH_USER.value:
            return False
        if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
            return False
        if floorplan.cell_param(cell, "MODE") in ("CCU2", "DPRAM", "RAMW"):
            return False
        return all(floorplan.port_net(cell, port) is None for port in ("FCI", "FCO", "WCK", "WRE"))

    def group(self, name):
        """The cell and the cell packed with it in one slot, or None when they cannot move."""
        cell = self.cells[name]
        if not self.movable(cell):
            return None
        partner = None
        if cell.type == "TRELLIS_FF":
            partner = floorplan.lut_partner_any(cell)
        else:
            net = floorplan.port_net(cell, "F")
            if net is not None:
                for user in net.users:
                    if str(user.port) == "DI" and user.cell.type == "TRELLIS_FF" and \
                            floorplan.cell_param(user.cell, "SD") == "1":
                        partner = user.cell
        if partner is not None and not self.movable(partner):
            return None
        return [cell] + ([partner] if partner is not None else [])

    def outside_box(self, name, box):
        return detour.outside(self.tile(name), box)

    def place(self, group, box, limit=None):
        """Moves the group nearer the middle of its box, widened twice if full, or leaves it.

        The move stands only when it brings the cell closer to its box. A
        single cell with no free valid slot may swap with a cell of its
        kind that the swap keeps within limit of its own box.
        """
        name = group[0].name
        before = self.outside_box(name, box)
        old = [(cell, str(cell.bel), cell.belStrength) for cell in group]
        for _, bel, _ in old:
            self.context.unbindBel(bel)
        for growth in (0, floorplan.BOX_GROWTH, 2 * floorplan.BOX_GROWTH):
            wider = (box[0] - growth, box[1] - growth, box[2] + growth, box[3] + growth)
            bels = floorplan.bind_in_box(self.context, group, wider, old[0][2], self.sites)
            if bels and self.outside_box(name, box) < before:
                return True
            for bel in bels:
                self.context.unbindBel(bel)
        for cell, bel, strength in old:
            self.context.bindBel(bel, cell, strength)
        if len(group) == 1 and limit is not None:
            return self.swap(group[0], box, before, limit)
        return False

    def swap(self, cell, box, before, limit):
        """Swaps a single cell with the cell of its kind nearest its box's middle that can take its place."""
        home = str(cell.bel)
        middle_x, middle_y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        growth = 2 * floorplan.BOX_GROWTH
        tiles = sorted((abs(x - middle_x) + abs(y - middle_y), y, x)
                       for x in range(box[0] - growth, box[2] + growth + 1)
                       for y in range(box[1] - growth, box[3] + growth + 1))
        for _, y, x in tiles:
            for flop_site, lut_site in floorplan.SLICE_FLOPS:
                target = f"X{x}/Y{y}/{flop_site if cell.type == 'TRELLIS_FF' else lut_site}"
                if target not in self.sites or target == home:
                    continue
                other = self.context.getBoundBelCell(target)
                if other is None or other.type != cell.type or self.group(other.name) != [other]:
                    continue
                strength, other_strength = cell.belStrength, other.belStrength
                self.context.unbindBel(home)
                self.context.unbindBel(target)
                self.context.bindBel(target, cell, strength)
                self.context.bindBel(home, other, other_strength)
                valid = self.context.isBelLocationValid(target, False) and \
                    self.context.isBelLocationValid(home, False)
                if valid and self.outside_box(cell.name, box) < before and self.detour(other.name)[0] <= limit:
                    return True
                self.context.unbindBel(target)
                self.context.unbindBel(home)
                self.context.bindBel(home, cell, strength)
                self.context.bindBel(target, other, other_strength)
        return False

    def unregistered_ram_boxes(self):
        """Box of every flip-flop straight behind an output of a block RAM without its output register."""
        boxes = {}
        for name, cell in self.cells.items():
            if cell.type != "DP16KD" or cell.bel is None:
                continue
            if "NOREG" not in (floorplan.cell_param(cell, "REGMODE_A") or "NOREG",
                               floorplan.cell_param(cell, "REGMODE_B") or "NOREG"):
                continue
            box = detour.ram_box(self.tile(name))
            for port, info in cell.ports:
                if not str(port).startswith("DO") or info.net is None:
                    continue
                for user in info.net.users:
                    if user.cell.type == "TRELLIS_FF" and str(user.port) in ("DI", "M"):
                        boxes[user.cell.name] = box
        return boxes

    def middle(self, name):
        """Median column and row of a cell's placed neighbours, or None."""
        tiles = self.neighbour_tiles(name)
        if not tiles:
            return None
        columns, rows = sorted(t[0] for t in tiles), sorted(t[1] for t in tiles)
        return columns[len(columns) // 2], rows[len(rows) // 2]

    def run_blocks(self):
        """Moves every movable block RAM far from the middle of its neighbours to the free site nearest it.

        Block RAM sites lie in four rows, so the box rule does not fit them,
        and a RAM that the placer left between two groups of its neighbours
        lies inside their box however long its nets are. The median tile of
        its neighbours is the middle instead.
        """
        sites = []
        for bel in self.context.getBels():
            if self.context.getBelType(bel) == "DP16KD":
                location = self.context.getBelLocation(bel)
                sites.append((location.x, location.y, str(bel)))
        found, moved = 0, 0
        for name in sorted(self.chosen):
            cell = self.cells[name]
            if cell.type != "DP16KD" or cell.bel is None:
                continue
            if cell.belStrength.value >= type(cell.belStrength).STRENGTH_USER.value:
                continue
            middle = self.middle(name)
            if middle is None:
                continue
            here = self.tile(name)
            distance = abs(here[0] - middle[0]) + abs(here[1] - middle[1])
            if distance <= BLOCK_LIMIT:
                continue
            found += 1
            home, strength = str(cell.bel), cell.belStrength
            self.context.unbindBel(home)
            for nearer, _, _, bel in sorted((abs(x - middle[0]) + abs(y - middle[1]), y, x, bel)
                                            for x, y, bel in sites):
                if nearer > distance - detour.DETOUR_LIMIT:
                    break
                if not self.context.checkBelAvail(bel):
                    continue
                self.context.bindBel(bel, cell, strength)
                if self.context.isBelLocationValid(bel, False):
                    moved += 1
                    break
                self.context.unbindBel(bel)
            if cell.bel is None:
                self.context.bindBel(home, cell, strength)
        return found, moved

    def run_ram(self):
        """Moves every movable flip-flop on an unregistered RAM output into the RAM's box."""
        boxes = self.unregistered_ram_boxes()
        found = [name for name, box in boxes.items() if self.outside_box(name, box) > 0]
        moved, fixed, stuck = 0, 0, 0
        for name in sorted(found, key=lambda key: (-self.outside_box(key, boxes[key]), key)):
            if self.outside_box(name, boxes[name]) == 0:
                continue
            group = self.group(name)
            if group is None:
                fixed += 1
            elif self.place(group, boxes[name]):
                moved += 1
            else:
                stuck += 1
        left = sum(1 for name, box in boxes.items() if self.outside_box(name, box) > 0)
        return len(boxes), len(found), moved, fixed, stuck, left

    def run(self, limit):
        found = []
        for name in self.chosen:
            if self.cells[name].type not in detour.SLICE_KINDS:
                continue
            distance, _ = self.detour(name)
            if distance > limit:
                found.append((distance, name))
        moved, stuck, fixed = 0, [], 0
        for _, name in sorted(found, key=lambda row: (-row[0], row[1])):
            distance, box = self.detour(name)
            if distance <= limit:
                continue
            group = self.group(name)
            if group is None:
                fixed += 1
                continue
            if self.place(group, box, limit):
                moved += 1
            else:
                stuck.append(name)
        left = sum(1 for name in self.chosen if self.cells[name].type in detour.SLICE_KINDS
                   and self.detour(name)[0] > limit)
        return len(found), moved, fixed, stuck, left


def apply(context):
    limit = int(os.environ.get("DETOUR_LIMIT", detour.DETOUR_LIMIT))
    repair = Repair(context)
    found, moved = repair.run_blocks()
    lines = [f"detour_repair: {found} block RAMs more than {BLOCK_LIMIT} tiles from the middle of their "
             f"neighbours, {moved} moved nearer"]
    total, found, moved, fixed, stuck, left = repair.run_ram()
    lines += [f"detour_repair: {found} of {total} flip-flops on unregistered block RAM outputs more than "
             f"{detour.RAM_REACH} columns or rows from the RAM, {moved} moved, {fixed} bound left, "
             f"{stuck} without a free valid site, {left} still beyond"]
    found, moved, fixed, stuck, left = repair.run(limit)
    lines.append(f"detour_repair: {found} cells more than {limit} tiles outside the box of their neighbours, "
                 f"{moved} moved, {fixed} bound or on a chain left, {len(stuck)} without a free valid site, "
                 f"{left} still beyond the limit")
    print("\n".join(lines))
    # The run's folder keeps the counts, because nextpnr's log does not
    report = os.environ.get("DETOUR_REPORT", "")
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if "ctx" in globals():
    apply(ctx)  # noqa: F821
