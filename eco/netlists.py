# ----------------------------------------------------------------------
# netlists.py
# Cell functions, netlist simulation and cone proofs
# ----------------------------------------------------------------------

import re
import subprocess
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_flush import INSTANCE, classify, plain, read_liberty, read_netlist  # noqa: E402

CONCATENATION = re.compile(r"\.(\w+)\(\{([^{}]*)\}\)")

WORDS = 64
ONES  = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ======================================================================
# Cells
# ======================================================================

def compile_function(function):
    constants = {"0": "ZEROS", "1": "ONES"}
    expression = constants.get(function, function.replace("!", "~").replace("*", "&").replace("+", "|"))
    return compile(expression, function, "eval")


def read_cells(paths):
    cells = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            classify(cell)
            data_pins = [pin for pin, info in cell["pins"].items() if info.get("nextstate_type") == "data"]
            if cell["register"] and cell["register"]["kind"] == "ff":
                cell["role"] = "flop"
                cell["data_pin"] = data_pins[0] if data_pins else "D"
            elif any(info.get("clock_gate_enable_pin") == "true" for info in cell["pins"].values()):
                cell["role"] = "gate"
            elif cell["register"] or not cell["outputs"] and cell["inputs"]:
                cell["role"] = "other"
            elif all(function and not function.startswith("I") for function in cell["outputs"].values()):
                cell["role"] = "logic"
            else:
                cell["role"] = "other"
            cell["code"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                            if cell["role"] == "logic"}
            cells[name] = cell
    return cells


# ======================================================================
# Netlists
# ======================================================================

class Netlist:
    """Cells with their pins' nets, the driver and loads of each net, and
    the ports. Supply pins and cells without signal pins are left out."""

    macro_outputs = {}

    def __init__(self, cells):
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = {}

    def index(self):
        self.driver = {net: ("port", net) for net in self.inputs}
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            cell = self.cells.get(self.masters[inst])
            outputs = cell["outputs"] if cell is not None else self.macro_outputs.get(self.masters[inst], ())
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, net in self.outputs.items():
            self.loads[net].append(("port", port))

    def role(self, inst):
        cell = self.cells.get(self.masters[inst])
        return "macro" if cell is None else cell["role"]


def netlist_from_verilog(path, cells):
    text = Path(path).read_text()
    ports, _, instances, _ = read_netlist(text, cells)
    netlist = Netlist(cells)
    for name, (master, pins) in instances.items():
        netlist.masters[name] = master
        netlist.pins[name] = dict(pins)

    # Bus pins of the macros, most significant bit first
    for statement in text.split(";"):
        instance = INSTANCE.match(statement)
        if not instance or "({" not in statement:
            continue
        name = plain(instance.group(2))
        for pin, body in CONCATENATION.findall(instance.group(3)):
            bits = [plain(net.strip()) for net in body.split(",")]
            for index, net in enumerate(bits):
                netlist.pins[name][f"{pin}[{len(bits) - 1 - index}]"] = net
    netlist.inputs = {net for net, kind in ports.items() if kind == "input"}
    netlist.outputs = {net: net for net, kind in ports.items() if kind == "output"}
    netlist.index()
    return netlist


def netlist_from_block(block, cells):
    netlist = Netlist(cells)
    netlist.database_names = {}
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = plain_name(net.getName())
            netlist.database_names[plain_name(net.getName())] = net.getName()
        if pins:
            name = plain_name(inst.getName())
            netlist.database_names[name] = inst.getName()
            netlist.masters[name] = inst.getMaster().getName()
            netlist.pins[name] = pins
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        netlist.database_names[plain_name(net.getName())] = net.getName()
        if bterm.getIoType() == "INPUT":
            netlist.inputs.add(plain_name(net.getName()))
        else:
            netlist.outputs[bterm.getName()] = plain_name(net.getName())
    netlist.index()
    return netlist


# ======================================================================
# Simulation
# ======================================================================

def random_word(key):
    generator = np.random.default_rng(zlib.crc32(repr(key).encode()))
    return generator.integers(0, 2**64, WORDS, dtype=np.uint64, endpoint=False)


def simulate(netlist):
    """Values of every net on random register, macro and port values. The
    same leaf gets the same value in every netlist, keyed by instance and
    register state, so that equal functions give equal values."""
    values = {}

    def leaf(inst, pin):
        cell = netlist.cells.get(netlist.masters[inst])
        function = cell["outputs"].get(pin, "") if cell else ""
        if function in ("IQ", "IQN"):
            word = random_word(("state", inst))
            return ~word if function == "IQN" else word
        return random_word(("output", inst, pin))

    def value(net):
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            result = ZEROS
        elif driver[0] == "port":
            result = random_word(("port", net))
        else:
            inst, pin = driver
            cell = netlist.cells.get(netlist.masters[inst])
            if cell is None or cell["role"] != "logic":
                result = leaf(inst, pin)
            else:
                pins = netlist.pins[inst]
                arguments = {name: value(pins[name]) if name in pins else ZEROS for name in cell["inputs"]}
                arguments.update(ONES=ONES, ZEROS=ZEROS)
                result = eval(cell["code"][pin], {}, arguments)
        values[net] = result
        return result

    sys.setrecursionlimit(200000)
    for net in list(netlist.driver) + list(netlist.loads):
        value(net)
    return values


def endpoints(netlist, values):
    """Next state of each register, gate enables, reset pins, macro inputs
    and outputs, each as (key, net)."""
    points = {}
    for inst, pins in netlist.pins.items():
        role = netlist.role(inst)
        cell = netlist.cells.get(netlist.masters[inst])
        if role == "flop":
            points[("data", inst)] = pins.get(cell["data_pin"])
            if "RESET_B" in pins:
                points[("reset", inst)] = pins["RESET_B"]
        elif role == "gate":
            points[("enable", inst)] = pins.get("GATE")
        elif role == "macro":
            for pin, net in pins.items():
                if netlist.driver.get(net) != (inst, pin):
                    points[("macro", inst, pin)] = net
    for port, net in netlist.outputs.items():
        if not port.startswith("scan_out"):
            points[("port", port)] = net
    return points


def same(first, second):
    return np.array_equal(first, second)


def signature(word):
    return word.tobytes()


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ======================================================================
# Proof
# ======================================================================

TOKEN = re.compile(r"[A-Za-z_][\w]*|[!*+^()']|[01]")


def function_term(function, arguments):
    """A Liberty function as an SMT-LIB term over the pins' terms."""
    tokens = TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def both():
        terms = [unary()]
        while peek() == "*" or peek() not in (None, "+", "^", ")", "*"):
            if peek() == "*":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def unary():
        if peek() == "!":
            take()
            return f"(not {unary()})"
        token = take()
        if token == "(":
            term = either()
            take()
        else:
            term = {"0": "false", "1": "true"}.get(token) or arguments[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    return either()


def leaf_symbol(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return "false"
    if driver[0] == "port":
        return f"|port {net}|"
    inst, pin = driver
    cell = netlist.cells.get(netlist.masters[inst])
    function = cell["outputs"].get(pin, "") if cell else ""
    if function == "IQN":
        return f"(not |state {inst}|)"
    if function == "IQ":
        return f"|state {inst}|"
    return f"|output {inst} {pin}|"


def cone_terms(netlist, net, tag, definitions, leaves):
    """Defines the net's cone down to registers, macros and ports, and
    returns the net's term."""
    symbol = f"|{tag} {net}|"
    if symbol in definitions:
        return symbol
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port" or netlist.role(driver[0]) != "logic":
        term = leaf_symbol(netlist, net)
        if term.startswith("|") or term.startswith("(not |"):
            leaves.add(term.removeprefix("(not ").removesuffix(")"))
        definitions[symbol] = term
        return symbol
    inst, pin = driver
    cell = netlist.cells[netlist.masters[inst]]
    arguments = {name: cone_terms(netlist, netlist.pins[inst][name], tag, definitions, leaves)
                 if name in netlist.pins[inst] else "false" for name in cell["inputs"]}
    definitions[symbol] = function_term(cell["outputs"][pin], arguments)
    return symbol


def prove(pairs, folder):
    """Proves each pair (netlist, net, netlist, net) equal with z3. Returns
    the pairs that are not proved."""
    definitions = {}
    leaves = set()
    goals = []
    tags = {}
    for first, first_net, second, second_net in pairs:
        for netlist in (first, second):
            tags.setdefault(id(netlist), f"n{len(tags)}")
        goals.append((cone_terms(first, first_net, tags[id(first)], definitions, leaves),
                      cone_terms(second, second_net, tags[id(second)], definitions, leaves)))
    lines = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    lines += [f"(define-fun {symbol} () Bool {term})" for symbol, term in definitions.items()]
    for first, second in goals:
        lines += ["(push 1)", f"(assert (not (= {first} {second})))", "(check-sat)", "(pop 1)"]
    path = Path(folder) / "proof.smt2"
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True, timeout=600)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"z3 gave {result.stdout.strip()[:200]!r} {result.stderr.strip()[:200]!r} for {len(pairs)} proofs")
    return [pair for pair, answer in zip(pairs, answers) if answer != "unsat"]


# ======================================================================
# Comparison
# ======================================================================

def key_of(netlist, inst, pin):
    if inst == "port":
        return ("port", pin)
    role = netlist.role(inst)
    if role == "flop":
        return ("data", inst) if pin == netlist.cells[netlist.masters[inst]]["data_pin"] else \
            ("reset", inst) if pin == "RESET_B" else None
    if role == "gate":
        return ("enable", inst) if pin == "GATE" else None
    if role == "macro":
        return ("macro", inst, pin)
    return None


def compare(old, new, old_values, new_values):
    old_points = endpoints(old, old_values)
    new_points = endpoints(new, new_values)
    missing = sorted(key for key in old_points if key not in new_points)
    changed = [key for key, net in new_points.items()
               if key not in old_points
               or not same(new_values.get(net, ZEROS), old_values.get(old_points[key], ZEROS))]
    return new_points, missing, changed


def cone_size(netlist, nets):
    """Logic cells and nets in the fan-in cones of the nets, down to
    registers, macros and ports: what copying the cones would add."""
    cells, seen, work = set(), set(), list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.role(driver[0]) != "logic":
            continue
        cells.add(driver[0])
        work += [input_net for pin, input_net in netlist.pins[driver[0]].items() if pin != driver[1]]
    return len(cells), len(seen)
