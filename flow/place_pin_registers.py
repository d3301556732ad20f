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


def spot(macro, pin, cell):
    # Just outside the macro edge that holds the pin, centred on the pin
    box = macro.getBBox()
    shape = pin.getBBox()
    x = (shape.xMin() + shape.xMax()) // 2 - cell.getMaster().getWidth() // 2
    if (shape.yMin() + shape.yMax()) // 2 > (box.yMin() + box.yMax()) // 2:
        y = box.yMax()
    else:
        y = box.yMin() - cell.getMaster().getHeight()
    return x, y


# The SRAM read access leaves about 0.6 ns for the wire to the read data
# register, and the SRAM inputs need up to 1.38 ns of hold, so both sets
# of registers belong at the pins rather than with the logic they serve.
moved = {"read": 0, "write": 0}
for macro in macros:
    for pin in macro.getITerms():
        net = pin.getNet()
        if net is None or pin.getSigType() != "SIGNAL":
            continue
        if pin.isOutputSignal():
            cells = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "D" and sequential(iterm.getInst())]
            kind = "read"
        else:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            loads = {iterm.getInst() for iterm in net.getITerms() if not iterm.isOutputSignal()}
            if len(drivers) != 1 or loads != {macro} or not sequential(drivers[0].getInst()):
                continue
            cells = [drivers[0].getInst()]
            kind = "write"
        for cell in cells:
            cell.setLocation(*spot(macro, pin, cell))
            moved[kind] += 1

print(f"place_pin_registers: {moved['read']} read data and {moved['write']} input registers "
      f"moved to the pins of {len(macros)} macros")
odb.write_db(db, target)
