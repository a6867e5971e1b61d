# ============================================================================
# move_block.py
# nextpnr pre-route script, binds the block RAM far away
# ============================================================================

# Distances are taken to the median range of the neighbours' columns and
# rows, which for an even count spans the two middle values, so any reading
# of "the median" gives at least the printed distance.

import os

REACH = 60
FANOUT_LIMIT = 32


def tile(bel):
    location = ctx.getBelLocation(bel)  # noqa: F821
    return location.x, location.y


def median_range(values):
    values = sorted(values)
    return values[(len(values) - 1) // 2], values[len(values) // 2]


def distance(where, columns, rows):
    x, y = where
    return max(0, columns[0] - x, x - columns[1]) + max(0, rows[0] - y, y - rows[1])


# Block RAM and its neighbours
rams = [cell for _, cell in list(ctx.cells) if cell.type == "DP16KD"]  # noqa: F821
if len(rams) != 1:
    raise RuntimeError(f"{len(rams)} block RAMs, expected one")
ram = rams[0]
neighbours = {}
for _, port in list(ram.ports):
    net = port.net
    if net is None:
        continue
    pins = list(net.users)
    if net.driver.cell is not None:
        pins.append(net.driver)
    if len(pins) > FANOUT_LIMIT or [pin for pin in pins if str(pin.port) == "CLK"]:
        continue
    neighbours.update({pin.cell.name: pin.cell for pin in pins if pin.cell.name != ram.name})
tiles = [tile(cell.bel) for cell in neighbours.values() if cell.bel is not None]
if not tiles:
    raise RuntimeError(f"{ram.name} has no placed neighbours")
columns = median_range(x for x, _ in tiles)
rows = median_range(y for _, y in tiles)
print(f"detour_case: {ram.name} placed at {ram.bel}, distance {distance(tile(ram.bel), columns, rows)}")

# Nearest free site at least REACH tiles from the median
strength = STRENGTH_USER if os.environ["DETOUR_CASE_STRENGTH"] == "user" else STRENGTH_LOCKED  # noqa: F821
sites = sorted((distance(tile(bel), columns, rows), tile(bel)[1], tile(bel)[0], str(bel), bel)
               for bel in list(ctx.getBels())  # noqa: F821
               if str(ctx.getBelType(bel)) == "DP16KD" and ctx.checkBelAvail(bel))  # noqa: F821
ctx.unbindBel(ram.bel)  # noqa: F821
target = None
for far, _, _, name, bel in sites:
    if far < REACH:
        continue
    ctx.bindBel(bel, ram, strength)  # noqa: F821
    if ctx.isBelLocationValid(bel, False):  # noqa: F821
        target = name
        break
    ctx.unbindBel(bel)  # noqa: F821
if target is None:
    raise RuntimeError(f"no free block RAM site {REACH} tiles from the median of {ram.name}")
print(f"detour_case: {ram.name} bound at {ram.bel}, distance {distance(tile(ram.bel), columns, rows)}, "
      f"median columns {columns[0]} to {columns[1]}, rows {rows[0]} to {rows[1]}")
