# ----------------------------------------------------------------------
# scan_replace.py
# Swap flops for their scan twins before the grid
# ----------------------------------------------------------------------

import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}


def scan_twin(master):
    # sg13g2_dfrbp_1 has sg13g2_sdfrbp_1 as its twin
    name = master.getName()
    prefix, _, rest = name.partition("_")
    twin = masters.get(f"{prefix}_s{rest}")
    if twin is None or twin.findMTerm("SCD") is None or twin.findMTerm("SCE") is None:
        return None
    return twin


enable = block.findBTerm(os.environ["SCAN_ENABLE_PORT"]).getNet()
reset = block.findBTerm(os.environ["RESET_PORT"]).getNet()

swapped = 0
kept = []
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.isSequential():
        continue
    twin = scan_twin(master)
    if twin is None:
        continue

    # The synchronizer's flops take rst_n straight from the pin. They stay
    # off the chains, since test_mode bypasses them and a chain through the
    # first stage would break the synchronizer.
    connections = {iterm.getMTerm().getName(): iterm.getNet()
                   for iterm in inst.getITerms() if iterm.getNet() is not None}
    if connections.get("RESET_B") == reset:
        kept.append(inst.getName())
        continue

    name = inst.getName()
    odb.dbInst_destroy(inst)
    replacement = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        replacement.findITerm(pin).connect(net)
    replacement.findITerm("SCE").connect(enable)
    swapped += 1

print(f"scan_replace: {swapped} flops swapped for scan flops, {len(kept)} kept plain: {' '.join(kept)}")
odb.write_db(db, target)
