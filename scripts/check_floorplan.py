# ----------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, layer and scan targets of the block
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# ======================================================================
# Targets
# ======================================================================

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SOUTH_CHANNEL = 80.0
COLUMN_CHANNEL = 160.0
NWELL_SPACING = 1.8
TOP_SIGNAL_LAYER = "Metal5"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_CHAINS = 8

# Each level's line buffers: macro, read data pins, and either an L of a
# south row and two column pairs or a column of three pairs. The
# derivative's core is frozen here, the base's by its own flow settings.
LEVELS = {
    "velvetleaf_lsc": {
        "macro": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
        "read_pins": "B_DOUT",
        "arrangement": "L",
        "core": None,
    },
    "velvetleaf_lsc_1p": {
        "macro": "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "read_pins": "A_DOUT",
        "arrangement": "column",
        "column_channel": 315.36,
        "core": (1312.80, 2101.68),
    },
}

WEST_RAW = ["raw_tvalid", "raw_tready", "raw_tuser[0]", "raw_tuser[1]", "raw_tlast"] + \
    [f"raw_tdata[{bit}]" for bit in range(24)]
WEST_MAIN = ["main_tvalid", "main_tready", "main_tuser", "main_tlast"] + \
    [f"main_tdata[{bit}]" for bit in range(60)]
NORTH = ["clk", "rst_n", "test_mode", "scan_en"] + \
    [f"scan_in[{bit}]" for bit in range(7, -1, -1)] + \
    [f"scan_out[{bit}]" for bit in range(7, -1, -1)] + \
    ["sts_tready", "sts_tvalid", "sts_tlast"] + \
    [f"sts_tdata[{bit}]" for bit in range(31, -1, -1)] + ["fault"]

failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


# ======================================================================
# Inputs
# ======================================================================


def read_settings(path):
    settings = dict(os.environ)

    # A derivative's settings include the base's and override them
    def read(path):
        for line in open(path):
            include = re.match(r"^include\s+(\S+)\s*$", line)
            match = re.match(r"^\s*([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if include:
                read(include.group(1).replace("$(FLOW_DIR)", os.path.dirname(os.path.abspath(path))))
            elif match:
                settings[match.group(1)] = match.group(2)

    read(path)

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda found: expand(settings.get(found.group(1), "")), text)

    return {name: expand(value) for name, value in settings.items()}


def load(path, settings, keep):
    tech = Tech()
    design = Design(tech)
    if path.endswith(".def"):
        for lef in [settings["TECH_LEF"], settings["CELL_LEF"]] + settings["MACRO_LEFS"].split():
            tech.readLef(lef)
        design.readDef(path)
    else:
        design.readDb(path)
    keep.append((tech, design))
    return design.getBlock()


parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="placed database (.odb) or DEF")
parser.add_argument("--floorplan", required=True, help="floorplan database (.odb) or DEF")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--level", default="velvetleaf_lsc", choices=sorted(LEVELS))
parser.add_argument("--lef", help="abstract LEF of the block, held to the placed pins")
args = parser.parse_args()
level = LEVELS[args.level]
MACRO_MASTER = level["macro"]

settings = read_settings(args.config)
keep = []
floorplan = load(args.floorplan, settings, keep)
block = load(args.placed, settings, keep)
dbu = block.getDbUnitsPerMicron()
tech = block.getTech()

# ======================================================================
# Flow settings
# ======================================================================

check(abs(float(settings["CORE_UTILIZATION"]) - UTILIZATION) < 1e-9,
      f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']} (target {UTILIZATION})")
check(abs(float(settings["CORE_ASPECT"]) - ASPECT) < 1e-9,
      f"CORE_ASPECT is {settings['CORE_ASPECT']} (target {ASPECT})")
if level["arrangement"] == "L":
    check(float(settings["SOUTH_CHANNEL"]) >= SOUTH_CHANNEL,
          f"SOUTH_CHANNEL is {settings['SOUTH_CHANNEL']} um (at least {SOUTH_CHANNEL:.0f})")
    check(float(settings["COLUMN_CHANNEL"]) >= COLUMN_CHANNEL,
          f"COLUMN_CHANNEL is {settings['COLUMN_CHANNEL']} um (at least {COLUMN_CHANNEL:.0f})")
else:
    check(settings["MACRO_MASTER"] == MACRO_MASTER,
          f"MACRO_MASTER is {settings['MACRO_MASTER']} (target {MACRO_MASTER})")
    check(int(settings["SOUTH_ROW"]) == 0 and int(settings["COLUMN_PAIRS"]) == 3,
          f"SOUTH_ROW is {settings['SOUTH_ROW']} and COLUMN_PAIRS {settings['COLUMN_PAIRS']} (targets 0 and 3)")
    check(float(settings["COLUMN_CHANNEL"]) >= level["column_channel"],
          f"COLUMN_CHANNEL is {settings['COLUMN_CHANNEL']} um (at least {level['column_channel']:.2f})")
check(settings["MAX_ROUTING_LAYER"] == TOP_SIGNAL_LAYER,
      f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']} (target {TOP_SIGNAL_LAYER})")
for name in ("WEST_PIN_LAYER", "NORTH_PIN_LAYER"):
    check(settings[name] in PIN_LAYERS, f"{name} is {settings[name]} (Metal2 to Metal5)")
check(int(settings["SCAN_CHAINS"]) == SCAN_CHAINS,
      f"SCAN_CHAINS is {settings['SCAN_CHAINS']} (target {SCAN_CHAINS})")

# ======================================================================
# Outline and utilization
# ======================================================================


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


core = floorplan.getCoreArea()
core_area = core.dx() * core.dy()
used = sum(area(inst) for inst in floorplan.getInsts())
utilization = used / core_area
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization at floorplan {100 * utilization:.2f} % (target {100 * UTILIZATION:.0f} %)")

core = block.getCoreArea()
aspect = core.dy() / core.dx()
check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE and core.dy() > core.dx(),
      f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, height/width {aspect:.4f} "
      f"(target {ASPECT}, long edge west)")
fp_core = floorplan.getCoreArea()
check((fp_core.xMin(), fp_core.yMin(), fp_core.xMax(), fp_core.yMax()) ==
      (core.xMin(), core.yMin(), core.xMax(), core.yMax()),
      "placed core equals the floorplan's")
if level["core"]:
    core_width, core_height = level["core"]
    check(core.dx() == round(core_width * dbu) and core.dy() == round(core_height * dbu),
          f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um "
          f"(frozen outline {core_width:.2f} x {core_height:.2f})")

# ======================================================================
# Line-buffer SRAMs
# ======================================================================

macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO_MASTER]
check(len(macros) == 6, f"{len(macros)} {MACRO_MASTER} macros (target 6)")


def outline(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_side(inst):
    # Side of the macro on which its signal pins lie, by their placed shapes
    left, bottom, right, top = outline(inst)
    heights = [iterm.getBBox().yMin() for iterm in inst.getITerms()
               if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getName().startswith(level["read_pins"])]
    middle = sum(heights) / len(heights)
    return "N" if middle > (bottom + top) / 2 else "S"


def check_orientations(insts, orients, sides):
    for inst, orient, side in zip(insts, orients, sides):
        check(inst.getOrient() == orient and pin_side(inst) == side,
              f"{inst.getName()} {inst.getOrient()} with pins {pin_side(inst)} "
              f"(target {orient}, pins {'north' if side == 'N' else 'south'})")


def check_pair_gap(gap):
    pair_gap = round(float(settings["PAIR_GAP"]) * dbu)
    check(gap == pair_gap and gap >= NWELL_SPACING * dbu,
          f"pairs back to back, gap {gap / dbu:.2f} um (setting {pair_gap / dbu:.2f}, "
          f"at least {NWELL_SPACING})")


def check_keepouts(west_edges, channels):
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in west_edges:
        left, bottom, right, top = outline(inst)
        found = any(box.xMax() == left and box.yMin() <= bottom + 1 and box.yMax() >= top - 1
                    for box in (blockage.getBBox() for blockage in hard))
        check(found, f"keep-out on the west edge of {inst.getName()}")
    for rect in channels:
        covered = any(box.xMin() <= rect[0] and box.yMin() <= rect[1] and box.xMax() >= rect[2]
                      and box.yMax() >= rect[3]
                      for box in (blockage.getBBox() for blockage in soft))
        check(covered, f"channel ({rect[0] / dbu:.1f}, {rect[1] / dbu:.1f}) to "
                       f"({rect[2] / dbu:.1f}, {rect[3] / dbu:.1f}) under a soft blockage")


# An L: two macros on the south edge, four in a column above them
if len(macros) == 6 and level["arrangement"] == "L":
    south = sorted((inst for inst in macros if inst.getBBox().yMin() == core.yMin()),
                   key=lambda inst: inst.getBBox().xMin())
    column = sorted((inst for inst in macros if inst not in south),
                    key=lambda inst: inst.getBBox().yMin())
    check(len(south) == 2, f"{len(south)} macros on the south edge (target 2)")
    if len(south) == 2:
        check(outline(south[1])[2] == core.xMax() and outline(south[0])[2] == outline(south[1])[0],
              "south macros side by side, flush with the east edge")
        for inst in south:
            check(pin_side(inst) == "N" and inst.getOrient() == "MX",
                  f"{inst.getName()} {inst.getOrient()} with pins {pin_side(inst)} (target MX, pins north)")
    check(len(column) == 4 and all(outline(inst)[2] == core.xMax() for inst in column),
          "four macros in a column flush with the east edge")
    if len(column) == 4 and len(south) == 2:
        south_top = outline(south[0])[3]
        gaps = [outline(column[0])[1] - south_top] + \
            [outline(upper)[1] - outline(lower)[3] for lower, upper in zip(column, column[1:])]
        check(gaps[0] >= SOUTH_CHANNEL * dbu - 1,
              f"channel above the south row {gaps[0] / dbu:.2f} um (at least {SOUTH_CHANNEL:.0f})")
        check(gaps[1] >= COLUMN_CHANNEL * dbu - 1 and gaps[3] >= COLUMN_CHANNEL * dbu - 1,
              f"pair channels {gaps[1] / dbu:.2f} and {gaps[3] / dbu:.2f} um (at least {COLUMN_CHANNEL:.0f})")
        check_pair_gap(gaps[2])
        check_orientations(column, ["MX", "R0", "MX", "R0"], "NSNS")
        check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in macros), "macros fixed")
        check_keepouts(column + south[:1],
                       [(outline(south[0])[0], south_top, core.xMax(), outline(column[0])[1]),
                        (outline(column[0])[0], outline(column[0])[3], core.xMax(), outline(column[1])[1]),
                        (outline(column[2])[0], outline(column[2])[3], core.xMax(), outline(column[3])[1])])

# A column of three pairs from the south edge, each pair facing one channel
if len(macros) == 6 and level["arrangement"] == "column":
    column = sorted(macros, key=lambda inst: inst.getBBox().yMin())
    check(all(outline(inst)[2] == core.xMax() for inst in column) and outline(column[0])[1] == core.yMin(),
          "six macros in a column flush with the east and south edges")
    gaps = [outline(upper)[1] - outline(lower)[3] for lower, upper in zip(column, column[1:])]
    channel = level["column_channel"]
    check(all(gap >= channel * dbu - 1 for gap in gaps[0::2]),
          f"pair channels {', '.join(f'{gap / dbu:.2f}' for gap in gaps[0::2])} um (at least {channel:.2f})")
    for gap in gaps[1::2]:
        check_pair_gap(gap)
    check_orientations(column, ["MX", "R0"] * 3, "NS" * 3)
    check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in macros), "macros fixed")
    channels = [(outline(lower)[0], outline(lower)[3], core.xMax(), outline(upper)[1])
                for lower, upper in zip(column[0::2], column[1::2])]
    reserve = round(float(settings["CHANNEL_RESERVE"]) * dbu) if settings.get("CHANNEL_RESERVE") else None
    if reserve is not None:
        channels = [band for left, bottom, right, top in channels
                    for band in ((left, bottom, right, bottom + reserve), (left, top - reserve, right, top))]
    check_keepouts(column, channels)

# ======================================================================
# Pins and layers
# ======================================================================

die = block.getDieArea()
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        check(False, f"pin {bterm.getName()} placed")
        continue
    box = boxes[0]
    layers = {item.getTechLayer().getName() for item in boxes}
    if box.xMin() == die.xMin():
        edge, position = "W", (box.yMin() + box.yMax()) // 2
    elif box.yMax() == die.yMax():
        edge, position = "N", (box.xMin() + box.xMax()) // 2
    else:
        edge, position = "other", 0
    pins[bterm.getName()] = (edge, position, layers)

west = [name for name, (edge, position, layers) in sorted(pins.items(), key=lambda item: item[1][1])
        if edge == "W"]
north = [name for name, (edge, position, layers) in sorted(pins.items(), key=lambda item: item[1][1])
         if edge == "N"]
check(west == WEST_RAW + WEST_MAIN, f"west edge order, south to north ({len(west)} pins)")
check(north == NORTH, f"north edge order, west to east ({len(north)} pins)")
check(all(pins[name][0] in ("W", "N") for name in pins), "every signal pin on the west or north edge")
bad_layers = sorted(name for name, (edge, position, layers) in pins.items() if not layers <= PIN_LAYERS)
check(not bad_layers, "signal pins on Metal2 to Metal5 only" + "".join(f", {name}" for name in bad_layers[:5]))

if len(macros) == 6 and west == WEST_RAW + WEST_MAIN:
    south_top = max(outline(inst)[3] for inst in macros if outline(inst)[1] == core.yMin())
    raw_low = min(pins[name][1] for name in WEST_RAW)
    raw_high = max(pins[name][1] for name in WEST_RAW)
    main_low = min(pins[name][1] for name in WEST_MAIN)
    middle = (core.yMin() + core.yMax()) // 2
    if level["arrangement"] == "L":
        check(raw_low > south_top, f"raw pins start at {raw_low / dbu:.2f} um, above the south row "
                                   f"({south_top / dbu:.2f} um)")
    else:
        check(raw_high < middle, f"raw pins end at {raw_high / dbu:.2f} um, in the south half "
                                 f"(below {middle / dbu:.2f} um)")
    check(main_low > middle, f"main pins start at {main_low / dbu:.2f} um, in the north half "
                             f"(above {middle / dbu:.2f} um)")

top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
if args.placed.endswith(".def"):
    print("note  a DEF holds no routing layer range, so MAX_ROUTING_LAYER stands for it")
else:
    check(0 < block.getMaxRoutingLayer() <= top_level,
          f"signal routing up to routing level {block.getMaxRoutingLayer()} ({TOP_SIGNAL_LAYER} is {top_level})")
routed = sum(1 for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
if routed:
    print(f"note  {routed} signal nets carry wires; their layers are not judged here")

# ======================================================================
# Scan chains
# ======================================================================


def transparent(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def scan_loads(net, seen):
    # SCD pins and output ports reached from the net, through buffers
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or inst in seen:
            continue
        if iterm.getMTerm().getName() == "SCD":
            found.append(iterm)
        elif transparent(inst):
            seen.add(inst)
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_loads(output.getNet(), seen))
    found.extend(net.getBTerms())
    return found


scan_flops = {inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}


def tied(bterm):
    net = bterm.getNet()
    return net is None or any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                              for iterm in net.getITerms())


outputs = [block.findBTerm(f"scan_out[{bit}]") for bit in range(SCAN_CHAINS)]
if all(tied(bterm) for bterm in outputs):
    print(f"note  scan chains not stitched yet ({len(scan_flops)} scan flops)")
else:
    chained = set()
    complete = 0
    for bit in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{bit}]").getNet()
        length = 0
        while net is not None:
            loads = [item for item in scan_loads(net, set())
                     if not isinstance(item, odb.dbBTerm) or item.getName().startswith("scan_out")]
            ends = [item for item in loads if isinstance(item, odb.dbBTerm)]
            cells = [item for item in loads if not isinstance(item, odb.dbBTerm)]
            if ends and ends[0].getName() == f"scan_out[{bit}]":
                complete += 1
                break
            if len(cells) != 1 or cells[0].getInst() in chained:
                break
            chained.add(cells[0].getInst())
            length += 1
            net = cells[0].getInst().findITerm("Q").getNet()
        print(f"      chain {bit}: {length} flops")
    check(complete == SCAN_CHAINS, f"{complete} complete scan chains (target {SCAN_CHAINS})")
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on the chains")

# ======================================================================
# Abstract
# ======================================================================


def read_lef(path):
    """Macro size, pins (direction, use, layer rectangles) and blockages."""
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro


if args.lef:
    if not os.path.isfile(args.lef):
        check(False, f"abstract {args.lef} exists")
    else:
        abstract = read_lef(args.lef)
        die_um = (die.dx() / dbu, die.dy() / dbu)
        check(abstract["size"] is not None and all(abs(a - b) < 1e-3 for a, b in zip(abstract["size"], die_um)),
              f"abstract size {abstract['size']} equals the die {die_um}")

        # Signal pins where the floorplan put them
        moved = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            placed = sorted((box.getTechLayer().getName(),
                             tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                            for bpin in bterm.getBPins() for box in bpin.getBoxes())
            drawn = sorted((layer, tuple(round(value, 3) for value in rect))
                           for layer, rect in abstract["pins"].get(name, {"shapes": []})["shapes"])
            if placed != drawn:
                moved.append(name)
        check(not moved, "abstract signal pins on the floorplan's sides, layers and places"
                         + "".join(f", {name}" for name in moved[:5]))
        signals = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
        extra = sorted(set(abstract["pins"]) - signals - set(SUPPLY_PINS))
        check(not extra, "abstract has no pin beyond the block's ports" + "".join(f", {name}" for name in extra[:5]))

        # Supply pins on TopMetal1 alone
        for name, use in SUPPLY_PINS.items():
            pin = abstract["pins"].get(name)
            layers = {layer for layer, rect in pin["shapes"]} if pin else set()
            check(pin is not None and pin["use"] == use and layers == {SUPPLY_LAYER},
                  f"abstract supply pin {name}, USE {use}, on {SUPPLY_LAYER} only (found {sorted(layers)})")

        # Blockages over the core on Metal1 to Metal5
        core_um = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
        for layer in BLOCKED_LAYERS:
            covered = any(rect[0] <= core_um[0] and rect[1] <= core_um[1] and rect[2] >= core_um[2]
                          and rect[3] >= core_um[3] for rect in abstract["obs"].get(layer, []))
            check(covered, f"abstract blocks {layer} over the core")

        # Nothing above the supply layer, and no blockage on it
        above = [layer.getName() for layer in tech.getLayers()
                 if layer.getNumber() > tech.findLayer(SUPPLY_LAYER).getNumber()]
        used = set(abstract["obs"]) | {layer for pin in abstract["pins"].values() for layer, rect in pin["shapes"]}
        check(not used & set(above), f"abstract has no shape above {SUPPLY_LAYER} "
                                     f"(found {sorted(used & set(above))})")
        check(SUPPLY_LAYER not in abstract["obs"], f"abstract leaves {SUPPLY_LAYER} to the supply pins")

print(f"check_floorplan: {'FAIL, ' + str(len(failures)) + ' item(s)' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
