# ----------------------------------------------------------------------
# place_pins.py
# Tap pins on the west edge, the rest on the north
# ----------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb

# West edge, south to north, in the main pipe's output pin order. A bus
# runs from bit 0 upward.
RAW_GROUP = ["raw_tvalid", "raw_tready", "raw_tuser[*]", "raw_tlast", "raw_tdata[*]"]
MAIN_GROUP = ["main_tvalid", "main_tready", "main_tuser", "main_tlast", "main_tdata[*]"]

# North edge, west to east. A bus runs from its top bit down, as written
# in the port list.
NORTH_GROUP = ["clk", "rst_n", "test_mode", "scan_en", "scan_in[*]", "scan_out[*]",
               "sts_tready", "sts_tvalid", "sts_tlast", "sts_tdata[*]", "fault"]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


signals = {bterm.getName(): bterm for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND")}
placed = set()


def expand(patterns, descending):
    names = []
    for pattern in patterns:
        found = sorted((name for name in signals
                        if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))),
                       key=bit_index, reverse=descending)
        if not found:
            sys.exit(f"place_pins: no port matches {pattern}")
        names.extend(found)
    return names


def snap(value, pitch, origin=0):
    return origin + int(round((value - origin) / pitch)) * pitch


die = block.getDieArea()
core = block.getCoreArea()
length = to_dbu(float(os.environ["PIN_LENGTH"]))


def place(names, layer_name, edge, start, pitch):
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    track = to_dbu(0.42) if edge == "W" else to_dbu(0.48)
    position = snap(start, track)
    for name in names:
        bterm = signals[name]
        pin = odb.dbBPin_create(bterm)
        if edge == "W":
            odb.dbBox_create(pin, layer, die.xMin(), position - half,
                             die.xMin() + length, position + half)
        else:
            odb.dbBox_create(pin, layer, position - half, die.yMax() - length,
                             position + half, die.yMax())
        pin.setPlacementStatus("FIRM")
        placed.add(name)
        position += pitch
    return position


# ======================================================================
# West edge
# ======================================================================

west_layer = os.environ["WEST_PIN_LAYER"]
west_pitch = to_dbu(float(os.environ["WEST_PIN_PITCH"]))
macros = [inst for inst in block.getInsts()
          if fnmatch.fnmatch(inst.getMaster().getName(), os.environ["MACRO_MASTER"])]


def faces_north(inst):
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    return sum(pin.yMin() + pin.yMax() for pin in pins) / (2 * len(pins)) > (box.yMin() + box.yMax()) / 2


# Raw pins start level with the middle of the lowest channel that SRAM
# pins face
lowest = min(inst.getBBox().yMax() for inst in macros if faces_north(inst))
above = min(inst.getBBox().yMin() for inst in macros if inst.getBBox().yMin() >= lowest)
raw = expand(RAW_GROUP, descending=False)
raw_start = (lowest + above) // 2
raw_end = place(raw, west_layer, "W", raw_start, west_pitch)

# Main pins are centred in the north half
main = expand(MAIN_GROUP, descending=False)
main_start = core.yMin() + 3 * core.dy() // 4 - len(main) * west_pitch // 2
main_end = place(main, west_layer, "W", main_start, west_pitch)

# ======================================================================
# North edge
# ======================================================================

north_layer = os.environ["NORTH_PIN_LAYER"]
north_pitch = to_dbu(float(os.environ["NORTH_PIN_PITCH"]))
logic_east = max(inst.getBBox().xMin() for inst in macros)

# Centred over the logic west of the SRAM column
north = expand(NORTH_GROUP, descending=True)
north_start = (core.xMin() + logic_east) // 2 - len(north) * north_pitch // 2
north_end = place(north, north_layer, "N", north_start, north_pitch)

missing = sorted(set(signals) - placed)
if missing:
    sys.exit(f"place_pins: ports without a side: {' '.join(missing)}")

print(f"place_pins: west raw  {len(raw):3d} pins, y {raw_start / dbu:8.2f} to {raw_end / dbu:8.2f} um on {west_layer}")
print(f"place_pins: west main {len(main):3d} pins, y {main_start / dbu:8.2f} to {main_end / dbu:8.2f} um on {west_layer}")
print(f"place_pins: north     {len(north):3d} pins, x {north_start / dbu:8.2f} to {north_end / dbu:8.2f} um on {north_layer}")

odb.write_db(db, target)
