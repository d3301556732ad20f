# ----------------------------------------------------------------------
# share_ties.py
# Tie cells shared by clusters of nearby loads
# ----------------------------------------------------------------------

import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
max_fanout = int(os.environ["TIE_MAX_FANOUT"])
max_span = float(os.environ["TIE_MAX_SPAN"]) * dbu

# TIEHI_CELL_AND_PORT and TIELO_CELL_AND_PORT hold "cell port"
kinds = {}
for setting in ("TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT"):
    cell, port = os.environ[setting].split()
    kinds[cell] = port

masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def macro_side(inst, iterm):
    # On the macro edge that holds the pin, level with the pin, so that
    # legalization puts the tie in the channel in front of it
    box = inst.getBBox()
    x, y = centre(iterm.getBBox())
    if y > (box.yMin() + box.yMax()) // 2:
        return x, box.yMax()
    return x, box.yMin()


def position(load):
    if isinstance(load, odb.dbBTerm):
        return centre(load.getBBox())
    inst = load.getInst()
    if inst.getMaster().isBlock():
        return macro_side(inst, load)
    return centre(inst.getBBox())


# ======================================================================
# Tie nets by query
# ======================================================================

# Every net driven by a tie cell, whatever the step that made it
loads = {cell: [] for cell in kinds}
old_ties = []
for inst in list(block.getInsts()):
    cell = inst.getMaster().getName()
    if cell not in kinds:
        continue
    net = inst.findITerm(kinds[cell]).getNet()
    if net is not None:
        loads[cell].extend(iterm for iterm in net.getITerms() if iterm.getInst() != inst)
        loads[cell].extend(net.getBTerms())
    old_ties.append((inst, net))

for inst, net in old_ties:
    odb.dbInst_destroy(inst)
    if net is not None:
        for load in list(net.getITerms()) + list(net.getBTerms()):
            load.disconnect()
        odb.dbNet_destroy(net)

# ======================================================================
# Clusters
# ======================================================================


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def split(points, groups):
    # Halve the longer side at the point that keeps whole clusters on
    # each side, so that every cluster holds at most max_fanout loads. A
    # cluster that is still wider than max_span is halved once more.
    if groups == 1 and (half_perimeter(points) <= max_span or len(points) == 1):
        return [points]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    groups = max(groups, 2)
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda point: (point[axis], point[1 - axis]))
    first = groups // 2
    cut = round(len(points) * first / groups)
    return split(points[:cut], first) + split(points[cut:], groups - first)


# ======================================================================
# New ties
# ======================================================================

count = 0
for cell, port in kinds.items():
    master = masters[cell]
    points = [position(load) + (index,) for index, load in enumerate(loads[cell])]
    if not points:
        continue
    clusters = split(points, -(-len(points) // max_fanout))
    longest = 0
    for cluster in clusters:
        x = sum(point[0] for point in cluster) // len(cluster)
        y = sum(point[1] for point in cluster) // len(cluster)
        tie = odb.dbInst_create(block, master, f"tie_{cell[-2:]}_{count}")
        net = odb.dbNet_create(block, f"tie_{cell[-2:]}_net_{count}")
        tie.findITerm(port).connect(net)
        for point in cluster:
            load = loads[cell][point[2]]
            load.connect(net)
        tie.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
        tie.setPlacementStatus("PLACED")
        longest = max(longest, half_perimeter(cluster))
        count += 1
    print(f"share_ties: {cell} {len(points):5d} loads on {len(clusters):4d} ties, "
          f"largest cluster half-perimeter {longest / dbu:.1f} um")

print(f"share_ties: {len(old_ties)} tie cells replaced by {count}, at most {max_fanout} loads each")
odb.write_db(db, target)
