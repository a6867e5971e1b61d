# ============================================================================
# move_far.py
# nextpnr pre-route script, binds one cell far from its neighbours
# ============================================================================

# The flow's repair runs after this as a second pre-route script, exactly as
# it does in every place-and-route run. Containers of the nextpnr API are
# copied with list() first because their iterators cannot be iterated again.

import os
import re

REACH = 40
FANOUT_LIMIT = 32


def tile(cell):
    location = ctx.getBelLocation(cell.bel)  # noqa: F821
    return location.x, location.y


def pins_of(net):
    pins = list(net.users)
    if net.driver.cell is not None:
        pins.append(net.driver)
    return pins


def detour(cell, group):
    """Tiles from the cell to the box of the group's neighbours."""
    names = [member.name for member in group]
    xs, ys = [], []
    for member in group:
        for _, port in list(member.ports):
            if port.net is None:
                continue
            pins = pins_of(port.net)
            if len(pins) > FANOUT_LIMIT or [pin for pin in pins if str(pin.port) == "CLK"]:
                continue
            for pin in pins:
                if pin.cell.name not in names and pin.cell.bel is not None:
                    x, y = tile(pin.cell)
                    xs.append(x)
                    ys.append(y)
    x, y = tile(cell)
    return max(min(xs) - x, 0, x - max(xs)) + max(min(ys) - y, 0, y - max(ys))


def source_type(cell, ports):
    for key, port in list(cell.ports):
        if str(key) in ports and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver.cell.type
    return None


def feeds_only_luts(cell):
    for key, port in list(cell.ports):
        if str(key) == "F" and port.net is not None:
            users = list(port.net.users)
            return len(users) > 0 and len([user for user in users if user.cell.type != "TRELLIS_COMB"]) == 0
    return False


def driver_of(cell, port):
    for key, value in list(cell.ports):
        if str(key) == port and value.net is not None:
            return value.net.driver.cell
    return None


def parameter(cell, key):
    for name, value in list(cell.params):
        if str(name) == key:
            return str(value).strip()
    return ""


# Cells to move
cells = []
for name, cell in list(ctx.cells):  # noqa: F821
    cells.append((str(name), cell))
cells.sort(key=lambda pair: pair[0])
kind = os.environ["DETOUR_CASE_CELL"]
if kind == "ram":
    groups = [[cell] for _, cell in cells
              if cell.type == "TRELLIS_FF" and source_type(cell, ("DI", "M")) == "DP16KD"]
elif kind == "pair":
    groups = [[driver_of(cell, "DI"), cell] for _, cell in cells
              if cell.type == "TRELLIS_FF" and parameter(cell, "SD") == "1"
              and source_type(cell, ("DI",)) == "TRELLIS_COMB"]
else:
    groups = [[cell] for _, cell in cells if cell.type == "TRELLIS_COMB" and feeds_only_luts(cell)]
group = groups[0]
for cell in group:
    print(f"detour_case: {cell.name} placed at {cell.bel}, detour {detour(cell, group)}")

# Free valid slots REACH columns away, one slot index of one slice
strength = STRENGTH_USER if os.environ["DETOUR_CASE_STRENGTH"] == "user" else STRENGTH_LOCKED  # noqa: F821
x, y = tile(group[0])
column = x + REACH if x + REACH < 120 else x - REACH
sites = {}
for bel in list(ctx.getBels()):  # noqa: F821
    where = ctx.getBelLocation(bel)  # noqa: F821
    if where.x == column and abs(where.y - y) <= 10 and ctx.checkBelAvail(bel):  # noqa: F821
        sites[str(bel)] = bel
for cell in group:
    ctx.unbindBel(cell.bel)  # noqa: F821
slots = sorted({re.sub(r"\.(K|FF)([01])$", r"/\2", name) for name in sites if re.search(r"SLICE[A-D]\.", name)})
target = None
for slot in slots:
    site, index = slot.rsplit("/", 1)
    wanted = [f"{site}.{'K' if cell.type == 'TRELLIS_COMB' else 'FF'}{index}" for cell in group]
    if [bel for bel in wanted if bel not in sites]:
        continue
    for cell, bel in zip(group, wanted):
        ctx.bindBel(sites[bel], cell, strength)  # noqa: F821
    if not [bel for bel in wanted if not ctx.isBelLocationValid(sites[bel], False)]:  # noqa: F821
        target = site
        break
    for bel in wanted:
        ctx.unbindBel(sites[bel])  # noqa: F821
if target is None:
    raise RuntimeError(f"no free valid slot in column {column}")
for cell in group:
    print(f"detour_case: {cell.name} bound at {cell.bel}, detour {detour(cell, group)}")
