# ----------------------------------------------------------------------
# place_pin_registers.py
# Registers of the SRAM ports moved to the pin rows
# ----------------------------------------------------------------------

import fnmatch
import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

macros = [inst for inst in block.getInsts()
          if fnmatch.fnmatch(inst.getMaster().getName(), os.environ["MACRO_MASTER"])]


def sequential(inst):
    return inst.getMaster().isSequential()


def spot(macro, pins, cell):
    # Just outside the macro edge that holds the pins, centred on them
    box = macro.getBBox()
    shapes = [pin.getBBox() for pin in pins]
    x = sum((shape.xMin() + shape.xMax()) // 2 for shape in shapes) // len(shapes) \
        - cell.getMaster().getWidth() // 2
    if (shapes[0].yMin() + shapes[0].yMax()) // 2 > (box.yMin() + box.yMax()) // 2:
        y = box.yMax()
    else:
        y = box.yMin() - cell.getMaster().getHeight()
    return x, y


def read_cone(macro):
    # Registers whose D input a read data pin reaches through at most
    # READ_DEPTH gates, and the gates on those paths, each with the pins
    # that reach it
    registers = {}
    gates = {}
    for pin in macro.getITerms():
        if pin.getNet() is None or pin.getSigType() != "SIGNAL" or not pin.isOutputSignal():
            continue
        nets = [pin.getNet()]
        seen = set()
        for depth in range(READ_DEPTH + 1):
            level = []
            for net in nets:
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if iterm.isOutputSignal() or inst == macro or inst.getMaster().isBlock():
                        continue
                    if sequential(inst):
                        if iterm.getMTerm().getName() == "D":
                            registers.setdefault(inst.getName(), (inst, []))[1].append(pin)
                    elif inst.getName() not in seen:
                        seen.add(inst.getName())
                        gates.setdefault(inst.getName(), (inst, []))[1].append(pin)
                        level.append(inst)
            nets = [output.getNet() for gate in level for output in gate.getITerms()
                    if output.isOutputSignal() and output.getNet() is not None]

    # Only the gates that lead to one of those registers
    on_path = set()
    pending = [inst for inst, pins in registers.values()]
    while pending:
        inst = pending.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() or net is None:
                continue
            driver = net.getFirstOutput()
            if driver is not None and driver.getInst().getName() in gates \
                    and driver.getInst().getName() not in on_path:
                on_path.add(driver.getInst().getName())
                pending.append(driver.getInst())
    return registers, {name: gates[name] for name in gates if name in on_path}


def own_fanin(macro, placed):
    # Cells up to FANIN_DEPTH levels back from the input pins and from the
    # read cone whose every load is a pin of this macro or a cell already
    # moved to its pins, each with the pins that it serves. Clock gates
    # are left to the clock tree.
    found = {}
    pins_of = lambda name: (placed.get(name) or found.get(name))[1]
    nets = [pin.getNet() for pin in macro.getITerms()
            if pin.getNet() is not None and pin.getSigType() == "SIGNAL" and pin.isInputSignal()]
    nets += [iterm.getNet() for cell, pins in placed.values() for iterm in cell.getITerms()
             if iterm.isInputSignal() and iterm.getNet() is not None]
    for level in range(FANIN_DEPTH):
        cells = []
        for net in nets:
            driver = net.getFirstOutput()
            if driver is None:
                continue
            cell = driver.getInst()
            name = cell.getName()
            if name in found or name in placed or cell.getMaster().isBlock() or cell.getMaster().getName() == CLOCK_GATE:
                continue
            if not any(iterm.isInputSignal() for iterm in cell.getITerms()):
                continue
            pins = []
            for output in cell.getITerms():
                if not output.isOutputSignal() or output.getNet() is None:
                    continue
                for load in output.getNet().getITerms():
                    if load.isOutputSignal():
                        continue
                    if load.getInst() == macro:
                        pins.append(load)
                    elif load.getInst().getName() in placed or load.getInst().getName() in found:
                        pins.extend(pins_of(load.getInst().getName()))
                    else:
                        pins = None
                        break
                if pins is None:
                    break
            if pins:
                found[name] = (cell, pins)
                cells.append(cell)
        nets = [iterm.getNet() for cell in cells for iterm in cell.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None]
    return found


# The SRAM read access leaves little time for the wire to the read data
# register, and the SRAM inputs need about a nanosecond of hold, so both
# sets of registers belong at the pins rather than with the logic they
# serve. A read register may sit behind the selects of its own update or
# forwarding, which then move with it, and one that two pins reach stands
# between them. Six gates reach every read register of the single-port
# wrapper, whose pair register takes the writes and whose beat register
# takes forwarded beats. Where a wrapper drives the inputs through selects
# rather than registers, and forwards into its read registers, the logic
# that serves only one macro (SRAM_FANIN_DEPTH levels of it) moves to its
# pins too, or placement leaves it wherever the channel's soft blockage
# pushes it, often across another macro.
READ_DEPTH = 6
FANIN_DEPTH = int(os.environ["SRAM_FANIN_DEPTH"])
CLOCK_GATE = os.environ["CLOCK_GATE_CELL"]
moved = {"read": 0, "write": 0, "gates": 0, "fanin": 0}
for macro in macros:
    reads, gates = read_cone(macro)
    for gate, pins in gates.values():
        gate.setLocation(*spot(macro, pins, gate))
        moved["gates"] += 1
    reached = dict(gates)
    reached.update(reads)
    for cell, pins in own_fanin(macro, reached).values():
        cell.setLocation(*spot(macro, pins, cell))
        moved["fanin"] += 1
    for pin in macro.getITerms():
        net = pin.getNet()
        if net is None or pin.getSigType() != "SIGNAL":
            continue
        if pin.isOutputSignal():
            for cell, pins in reads.values():
                if pins[0].getId() == pin.getId():
                    cell.setLocation(*spot(macro, pins, cell))
                    moved["read"] += 1
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = {iterm.getInst() for iterm in net.getITerms() if not iterm.isOutputSignal()}
        if len(drivers) != 1 or loads != {macro} or not sequential(drivers[0].getInst()):
            continue
        cell = drivers[0].getInst()
        cell.setLocation(*spot(macro, [pin], cell))
        moved["write"] += 1

print(f"place_pin_registers: {moved['read']} read data and {moved['write']} input registers "
      f"moved to the pins of {len(macros)} macros")
if moved["gates"] or moved["fanin"]:
    print(f"place_pin_registers: {moved['gates']} gates between read data pins and registers and "
          f"{moved['fanin']} cells that serve only one macro moved with them")
odb.write_db(db, target)
