# ----------------------------------------------------------------------
# patch_netlist.py
# Functional patch of the routed database from the new netlist
# ----------------------------------------------------------------------

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlists import (ONES, ZEROS, Netlist, compare, cone_size, database_name, endpoints, fail,  # noqa: E402
                      key_of, netlist_from_block, netlist_from_verilog, plain_name, prove, random_word,
                      read_cells, same, signature, simulate)

FANOUT = 8
PREFIX = "eco1"


# ======================================================================
# Patch
# ======================================================================

class Patch:
    """Edits of the database: new cells and nets, reconnected pins and
    swept cells, with every net whose pins changed."""

    def __init__(self, block, cells, old, new, old_values, new_values):
        self.block = block
        self.cells = cells
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.masters = {master.getName(): master for lib in block.getDataBase().getLibs()
                        for master in lib.getMasters()}
        self.added = []
        self.removed = []
        self.changed_nets = set()
        self.realized = {}
        self.fresh = set()
        self.taps = []
        self.dead = set()
        self.count = defaultdict(int)

        self.index = defaultdict(list)
        for net, word in old_values.items():
            driver = old.driver.get(net)
            if driver is None or driver[0] != "port" and old.role(driver[0]) == "gate":
                continue
            self.index[signature(word)].append(net)

    # Database access
    def inst(self, name):
        return self.block.findInst(self.old.database_names.get(name, database_name(name)))

    def net(self, name):
        return self.block.findNet(self.old.database_names.get(name, database_name(name)))

    def location(self, name):
        inst = self.inst(name)
        if inst is not None:
            box = inst.getBBox()
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        bterm = self.block.findBTerm(name)
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def driver_location(self, net):
        driver = self.old.driver.get(net)
        if driver is None:
            return None
        return self.location(driver[1] if driver[0] == "port" else driver[0])

    def loads(self, net):
        dbnet = self.net(net)
        return [iterm for iterm in dbnet.getITerms()
                if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]

    def new_name(self, kind="cell"):
        self.count[kind] += 1
        return f"{PREFIX}_{kind}_{self.count[kind]}"

    def create_inst(self, master, anchor):
        name = self.new_name()
        inst = odb.dbInst_create(self.block, self.masters[master], name)
        inst.setLocation(*anchor)
        inst.setPlacementStatus("PLACED")
        self.added.append((name, master))
        return inst

    def create_net(self, name=None):
        net = odb.dbNet_create(self.block, database_name(name) if name else self.new_name("net"))
        self.changed_nets.add(plain_name(net.getName()))
        return net

    def connect(self, iterm, net):
        if iterm.getNet() is not None:
            self.changed_nets.add(plain_name(iterm.getNet().getName()))
            iterm.disconnect()
        iterm.connect(net)
        self.changed_nets.add(plain_name(net.getName()))

    # Candidates
    def nearest(self, nets, anchor, room=True):
        def cost(net):
            where = self.driver_location(net) or anchor
            spare = len(self.loads(net)) < FANOUT
            return (not spare if room else False,
                    abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]))
        return min(nets, key=cost)

    # Cones
    def realize(self, net, anchor):
        """A database net with the function of the new netlist's net: an
        equal existing net, an inverter on a complementary one, or a copy
        of the net's driver on realized inputs."""
        word = self.new_values[net]
        equal = [name for name in self.index.get(signature(word), []) if name not in self.dead]
        if net in self.realized:
            # A tapped net that has run out of room hands on to an equal one
            result = self.realized[net]
            name = plain_name(result.getName())
            roomy = [other for other in equal if len(self.loads(other)) < FANOUT]
            if name not in equal or len(self.loads(name)) < FANOUT or not roomy:
                return result
            del self.realized[net]
        constant = same(word, ZEROS) or same(word, ONES)
        driver = self.new.driver.get(net)
        if equal and not constant:
            chosen = self.nearest(equal, anchor)
            self.taps.append((net, chosen))
            result = self.net(chosen)
        elif driver is None or driver[0] == "port" or self.new.role(driver[0]) != "logic":
            fail(f"no equal net for {net}, driven by {driver}")
        else:
            inst, pin = driver
            copy = self.create_inst(self.new.masters[inst], anchor)
            result = self.create_net()
            self.fresh.add(result.getName())
            copy.findITerm(pin).connect(result)
            for input_pin, input_net in self.new.pins[inst].items():
                if input_pin == pin:
                    continue
                self.connect(copy.findITerm(input_pin), self.realize(input_net, anchor))
        self.realized[net] = result
        return result

    # Sweep
    def sweep(self, start):
        work = list(start)
        while work:
            name = work.pop()
            inst = self.block.findInst(name)
            if inst is None or inst.getMaster().getName() not in self.cells:
                continue
            cell = self.cells[inst.getMaster().getName()]
            if cell["role"] != "logic":
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if any(iterm.getNet() is not None and
                   (self.loads(iterm.getNet().getName()) or iterm.getNet().getBTerms())
                   for iterm in outputs):
                continue
            for iterm in outputs:
                net = iterm.getNet()
                if net is None:
                    continue
                for diode in list(net.getITerms()):
                    if diode.getInst().getMaster().getName().startswith("sg13g2_antenna"):
                        self.removed.append((plain_name(diode.getInst().getName()), "antenna diode on a swept net"))
                        odb.dbInst_destroy(diode.getInst())
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            nets = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None]
            self.removed.append((plain_name(name), "logic left without loads"))
            odb.dbInst_destroy(inst)
            for net in nets:
                self.changed_nets.discard(plain_name(net.getName()))
                odb.dbNet_destroy(net)
            for net in inputs:
                self.changed_nets.add(plain_name(net.getName()))
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        work.append(iterm.getInst().getName())


# ======================================================================
# Steps
# ======================================================================

def buffer_root(netlist, net):
    """The net above a buffer tree, and the pins at the tree's leaves."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        cell = netlist.cells.get(netlist.masters[driver[0]])
        if cell is None or cell["kind"] != "buffer":
            break
        net = netlist.pins[driver[0]][cell["inputs"][0]]
    tree, leaves, work = [net], [], [net]
    while work:
        for inst, pin in netlist.loads.get(work.pop(), []):
            if inst == "port":
                leaves.append((inst, pin))
                continue
            cell = netlist.cells.get(netlist.masters[inst])
            if cell is not None and cell["kind"] == "buffer":
                output = netlist.pins[inst][next(iter(cell["outputs"]))]
                tree.append(output)
                work.append(output)
            elif cell is None or not netlist.masters[inst].startswith("sg13g2_antenna"):
                leaves.append((inst, pin))
    return tree, leaves


def pin_of(netlist, key):
    kind, inst = key[0], key[1]
    if kind == "data":
        return inst, netlist.cells[netlist.masters[inst]]["data_pin"]
    if kind == "reset":
        return inst, "RESET_B"
    if kind == "enable":
        return inst, "GATE"
    if kind == "macro":
        return inst, key[2]
    fail(f"endpoint {key} cannot be patched")


def scan_twin(patch, master):
    prefix, _, rest = master.partition("_")
    twin = f"{prefix}_s{rest}"
    if twin not in patch.masters or patch.masters[twin].findMTerm("SCD") is None:
        fail(f"{master} has no scan flop")
    return twin


def chosen_sink_net(patch, signature_word, pin, anchor):
    """The nearest net of the given function that already drives that pin
    of a register and has room for another load. For the clock this is a
    leaf of the register tree, never one of the clock gates' tree."""
    def register_pin(iterm):
        cell = patch.cells.get(iterm.getInst().getMaster().getName())
        return iterm.getMTerm().getName() == pin and cell is not None and cell["role"] == "flop"

    candidates = []
    for name in patch.index.get(signature(signature_word), []):
        loads = patch.loads(name)
        if any(register_pin(iterm) for iterm in loads) and len(loads) < FANOUT:
            candidates.append(name)
    if not candidates:
        fail(f"no net with room drives a {pin} pin of a register")
    return patch.net(patch.nearest(candidates, anchor))


def cone_anchor(patch, net, depth=0, seen=None):
    """Mean place of the existing registers and ports in a new net's cone."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    driver = patch.new.driver.get(net)
    if driver is None:
        return []
    if driver[0] == "port":
        return [patch.location(driver[1])]
    if patch.new.role(driver[0]) != "logic":
        return [patch.location(driver[0])] if patch.inst(driver[0]) is not None else []
    places = []
    for pin, input_net in patch.new.pins[driver[0]].items():
        if pin != driver[1]:
            places += cone_anchor(patch, input_net, depth + 1, seen)
    return places


def mean(places):
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def estimate_places(patch, names, rounds=8):
    """New cells at the mean place of what they connect to."""
    places = {name: patch.inst(name).getLocation() for name in names}
    for _ in range(rounds):
        for name in names:
            inst = patch.inst(name)
            around = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    other_name = plain_name(other.getInst().getName())
                    if other_name == name:
                        continue
                    around.append(places.get(other_name, other.getInst().getLocation()))
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    around.append((box.xMin(), box.yMin()))
            if around:
                places[name] = mean(around)
    return places


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="release 1.0's final database")
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Path(args.report)
    report.mkdir(parents=True, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    cells = read_cells(args.liberty)
    for lib in db.getLibs():
        for master in lib.getMasters():
            if master.getName() not in cells:
                Netlist.macro_outputs[master.getName()] = {
                    mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"}

    # Changed functions
    old = netlist_from_block(block, cells)
    new = netlist_from_verilog(args.netlist, cells)
    old_values = simulate(old)
    new_values = simulate(new)
    new_points, missing, changed = compare(old, new, old_values, new_values)
    if missing:
        fail(f"{len(missing)} endpoints of the database are not in the new netlist, first {missing[0]}")
    changed_set = set(changed)
    new_flops = sorted({key[1] for key in changed if key[1] not in old.masters})
    existing = [key for key in changed if key[1] in old.masters]
    print(f"patch_netlist: {len(new_points)} endpoints, {len(changed)} changed, "
          f"{len(new_flops)} new registers")

    patch = Patch(block, cells, old, new, old_values, new_values)

    # New registers
    flops = []
    for name in new_flops:
        if new.role(name) != "flop":
            fail(f"new cell {name} is not a register")
        data_pin = cells[new.masters[name]]["data_pin"]
        places = cone_anchor(patch, new.pins[name][data_pin])
        if not places:
            fail(f"no placed cell in the cone of {name}")
        anchor = mean(places)
        master = scan_twin(patch, new.masters[name])
        inst = odb.dbInst_create(block, patch.masters[master], database_name(name))
        inst.setLocation(*anchor)
        inst.setPlacementStatus("PLACED")
        patch.added.append((name, master))
        output = patch.create_net(new.pins[name]["Q"])
        inst.findITerm("Q").connect(output)
        patch.realized[new.pins[name]["Q"]] = output
        flops.append((name, inst, anchor))

    # Buffer trees whose every leaf takes the same new function are
    # driven anew at their root, and keep their buffers and wires
    groups = {}
    single = []
    for key in existing:
        inst, pin = pin_of(old, key)
        tree, leaves = buffer_root(old, old.pins[inst][pin])
        target = new_values[new_points[key]]
        driver = old.driver.get(tree[0])
        whole = driver is not None and driver[0] != "port" and all(
            key_of(old, *leaf) in changed_set and same(new_values[new_points[key_of(old, *leaf)]], target)
            for leaf in leaves)
        if whole:
            groups[tree[0]] = (tree, key)
        else:
            single.append(key)
    patch.dead = {net for tree, _ in groups.values() for net in tree}
    sweep_start = []

    for root, (tree, key) in sorted(groups.items()):
        driver_inst, driver_pin = old.driver[root]
        anchor = patch.location(driver_inst)
        result = patch.realize(new_points[key], anchor)
        root_net = patch.net(root)
        old_driver = patch.inst(driver_inst).findITerm(driver_pin)
        old_driver.disconnect()
        sweep_start.append(patch.inst(driver_inst).getName())
        if result.getName() in patch.fresh and len(list(result.getITerms())) == 1:
            new_driver = next(iter(result.getITerms()))
            new_driver.disconnect()
            new_driver.connect(root_net)
            patch.changed_nets.discard(plain_name(result.getName()))
            odb.dbNet_destroy(result)
            patch.realized[new_points[key]] = root_net
        else:
            for iterm in list(root_net.getITerms()):
                if iterm.isInputSignal():
                    patch.connect(iterm, result)
        patch.changed_nets.add(root)

    for key in single:
        inst, pin = pin_of(old, key)
        result = patch.realize(new_points[key], patch.location(inst))
        iterm = patch.inst(inst).findITerm(pin)
        driver = old.driver.get(old.pins[inst][pin])
        patch.connect(iterm, result)
        if driver is not None and driver[0] != "port":
            sweep_start.append(patch.inst(driver[0]).getName())

    # New registers: cone, reset, clock and scan
    scan_flops = [inst for inst in block.getInsts()
                  if inst.findITerm("SCD") is not None and plain_name(inst.getName()) not in new_flops]
    for name, inst, anchor in flops:
        pins = new.pins[name]
        patch.connect(inst.findITerm(cells[new.masters[name]]["data_pin"]),
                      patch.realize(pins[cells[new.masters[name]]["data_pin"]], anchor))
        patch.connect(inst.findITerm("RESET_B"),
                      chosen_sink_net(patch, new_values[pins["RESET_B"]], "RESET_B", anchor))
        patch.connect(inst.findITerm("CLK"), chosen_sink_net(patch, new_values[pins["CLK"]], "CLK", anchor))
        patch.connect(inst.findITerm("SCE"),
                      chosen_sink_net(patch, random_word(("port", "scan_en")), "SCE", anchor))
        follower = min(scan_flops, key=lambda other: abs(other.getLocation()[0] - anchor[0])
                       + abs(other.getLocation()[1] - anchor[1]))
        patch.connect(inst.findITerm("SCD"), follower.findITerm("SCD").getNet())
        patch.connect(follower.findITerm("SCD"), inst.findITerm("Q").getNet())
        print(f"patch_netlist: {name} ({inst.getMaster().getName()}) placed into the scan chain "
              f"ahead of {plain_name(follower.getName())}")

    # Dead logic
    patch.sweep(sweep_start)

    # The patched database against the new netlist: every endpoint on
    # random values, and the changed endpoints and the taps by proof
    patched = netlist_from_block(block, cells)
    patched_points, missing, left = compare(patched, new, simulate(patched), new_values)
    if missing or left:
        fail(f"the patched database differs from the new netlist at {len(missing) + len(left)} endpoints, "
             f"first {(missing + left)[0]}")
    old_points = endpoints(patched, {})
    pairs = [(new, new_points[key], patched, old_points[key]) for key in changed]
    pairs += [(new, new_net, old, existing) for new_net, existing in patch.taps]
    unproved = prove(pairs, report)
    if unproved:
        fail(f"{len(unproved)} of {len(pairs)} equivalences not proved, first {unproved[0][1]}")
    print(f"patch_netlist: {len(changed)} changed endpoints and {len(patch.taps)} taps proved equal "
          f"to the new netlist")

    # Places
    names = [name for name, _ in patch.added]
    places = estimate_places(patch, names)
    for name, place in places.items():
        patch.inst(name).setLocation(*place)

    odb.write_db(db, args.out)
    cone_cells, cone_nets = cone_size(new, [new_points[key] for key in changed])
    print(f"patch_netlist: the changed endpoints' cones in the new netlist hold {cone_cells} logic cells "
          f"and {cone_nets} nets")

    # Reports
    live = {plain_name(net.getName()): net.getName() for net in block.getNets()}
    changed_nets = sorted(live[net] for net in patch.changed_nets if net in live)
    (report / "changed_nets.txt").write_text("".join(f"{net}\n" for net in changed_nets))
    (report / "new_cells.txt").write_text("".join(f"{patch.inst(name).getName()}\n" for name in names))
    masters = defaultdict(int)
    for _, master in patch.added:
        masters[master] += 1
    summary = {
        "endpoints": len(new_points),
        "changed_endpoints": sorted(" ".join(key) for key in changed),
        "new_registers": new_flops,
        "rewired_trees": len(groups),
        "rewired_pins": len(single),
        "added": [{"name": name, "master": master} for name, master in patch.added],
        "removed": [{"name": name, "reason": reason} for name, reason in patch.removed],
        "cone_cells": cone_cells,
        "cone_nets": cone_nets,
        "taps": [{"new": new_net, "existing": plain_name(existing)} for new_net, existing in patch.taps],
        "changed_nets": len(changed_nets),
    }
    (report / "patch.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"patch_netlist: {len(changed)} endpoints changed ({len(groups)} buffer trees driven anew, "
          f"{len(single)} pins moved), {len(patch.added)} cells added "
          f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}), "
          f"{len(patch.removed)} removed, {len(patch.taps)} nets tapped, "
          f"{len(changed_nets)} nets changed")
    print("patch_netlist: PASS, the patched database equals the new netlist at every endpoint")


if __name__ == "__main__":
    main()
