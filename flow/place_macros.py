# ----------------------------------------------------------------------
# place_macros.py
# Line-buffer SRAMs in rows and pairs with channels
# ----------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


core = block.getCoreArea()
south_row = int(os.environ["SOUTH_ROW"])
south_channel = to_dbu(float(os.environ["SOUTH_CHANNEL"]))
pairs = int(os.environ["COLUMN_PAIRS"])
column_channel = to_dbu(float(os.environ["COLUMN_CHANNEL"]))
pair_gap = to_dbu(float(os.environ["PAIR_GAP"]))
halo = to_dbu(float(os.environ["MACRO_HALO"]))
reserve = to_dbu(float(os.environ["CHANNEL_RESERVE"])) if os.environ.get("CHANNEL_RESERVE") else None

macros = sorted(
    (inst for inst in block.getInsts()
     if fnmatch.fnmatch(inst.getMaster().getName(), os.environ["MACRO_MASTER"])),
    key=lambda inst: natural_key(inst.getName()))
if len(macros) != south_row + 2 * pairs:
    sys.exit(f"place_macros: expected {south_row + 2 * pairs} {os.environ['MACRO_MASTER']} macros, "
             f"found {len(macros)}")

master = macros[0].getMaster()
width = master.getWidth()
height = master.getHeight()

# ======================================================================
# Orientation
# ======================================================================

# Edge of the unrotated macro that holds its signal pins, from their shapes
pin_heights = [(box.yMin() + box.yMax()) / 2
               for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
               for mpin in mterm.getMPins() for box in mpin.getGeometry()]
if all(y < height / 2 for y in pin_heights):
    facing = {"N": "MX", "S": "R0"}
elif all(y > height / 2 for y in pin_heights):
    facing = {"N": "R0", "S": "MX"}
else:
    sys.exit(f"place_macros: {master.getName()} has signal pins on more than one long edge")

# ======================================================================
# Positions
# ======================================================================

# The south row stands flush with the east edge, its pins facing north
# into a channel. Above it, or from the south edge where there is no row,
# each pair's lower macro faces north and its upper macro south, into one
# channel. Each entry is (x, y, orientation, pin side).
east = core.xMax() - width
south = core.yMin()
column = south + height + south_channel if south_row else south
slots = [(east - index * width, south, facing["N"], "N") for index in reversed(range(south_row))]
for pair in range(pairs):
    lower = column + pair * (2 * height + column_channel + pair_gap)
    slots.append((east, lower, facing["N"], "N"))
    slots.append((east, lower + height + column_channel, facing["S"], "S"))

if slots[-1][1] + height > core.yMax() or min(slot[0] for slot in slots) < core.xMin():
    sys.exit("place_macros: the SRAMs do not fit the core")

for inst, (x, y, orient, side) in zip(macros, slots):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"place_macros: {inst.getName():40s} {orient:3s} at "
          f"({x / dbu:9.3f}, {y / dbu:9.3f}) pins {side}")

# ======================================================================
# Keep-outs and channels
# ======================================================================

def outline(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(rect):
    return (rect[0] >= core.xMin() and rect[1] >= core.yMin()
            and rect[2] <= core.xMax() and rect[3] <= core.yMax())


boxes = [outline(inst) for inst in macros]


keepouts = 0
for inst, box, (x, y, orient, side) in zip(macros, boxes, slots):
    left, bottom, right, top = box
    sides = {
        "W": (left - halo, bottom, left, top),
        "E": (right, bottom, right + halo, top),
        "S": (left, bottom - halo, right, bottom),
        "N": (left, top, right, top + halo),
    }
    for name, rect in sides.items():
        if name == side or not inside(rect) or any(overlap(rect, other) for other in boxes):
            continue
        odb.dbBlockage_create(block, *rect)
        keepouts += 1

# The channels in front of the pin rows are kept for the SRAM registers.
# A soft blockage keeps global placement out of them, while legalization
# and repair may still use their rows. Where a channel is deep enough for
# logic too, only CHANNEL_RESERVE in front of each pin row is kept.
channels = []
if south_row:
    channels.append((east - (south_row - 1) * width, south + height, core.xMax(), column))
for pair in range(pairs):
    lower = column + pair * (2 * height + column_channel + pair_gap)
    channels.append((east, lower + height, core.xMax(), lower + height + column_channel))
reserved = []
for left, bottom, right, top in channels:
    if reserve is None or 2 * reserve >= top - bottom:
        reserved.append((left, bottom, right, top))
    else:
        reserved.append((left, bottom, right, bottom + reserve))
        reserved.append((left, top - reserve, right, top))
for rect in reserved:
    blockage = odb.dbBlockage_create(block, *rect)
    blockage.setSoft()

top = slots[-1][1] + height
west = min(slot[0] for slot in slots)
if south_row:
    print(f"place_macros: L {south_row * width / dbu:.2f} um wide, {(top - south) / dbu:.2f} um high, "
          f"{(core.yMax() - top) / dbu:.2f} um of core above it, "
          f"{(west - core.xMin()) / dbu:.2f} um west of the south row")
else:
    print(f"place_macros: column {width / dbu:.2f} um wide, {(top - south) / dbu:.2f} um high, "
          f"{(core.yMax() - top) / dbu:.2f} um of core above it, "
          f"{(west - core.xMin()) / dbu:.2f} um west of it")
print(f"place_macros: {keepouts} keep-outs of {halo / dbu:.1f} um, {len(reserved)} soft channel blockages")

# Rows under the macros and their keep-outs go, so that the rails stop
# at the macro edges.
design.evalTclString(f"cut_rows -halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")

design.writeDb(target)
