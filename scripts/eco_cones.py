#!/usr/bin/env python3
"""Logic cones that a functional ECO brings from a resynthesized netlist into a routed one."""
import argparse
import collections
import gzip
import re
import sys

import ast

import numpy as np
from pysat.solvers import Solver

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
SCAN_PINS = ("SE", "SI")


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}                  # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                 # net -> (instance, pin) or ("", port)
        self.loads = collections.defaultdict(list)
        self.read(path)
        self.index(directions)

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, statement)
                continue
            if head == "assign":
                raise SystemExit(f"eco cones: {path} has an assign statement, which is not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco cones: unread statement in {path}: {statement[:80]}")
            master, instance, pins = match.group(1), self.name(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                net = self.name(net)
                if net:
                    connections[pin] = net
            self.cells[instance] = (master, connections)

    def declare(self, kind, statement):
        statement = statement[len(kind):].strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", statement, re.S)
        names = [self.name(n) for n in (width.group(3) if width else statement).split(",")]
        for base in names:
            bits = [base]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def index(self, directions):
        for port in self.inputs:
            self.driver[port] = ("", port)
        for instance, (master, connections) in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise SystemExit(f"eco cones: no LEF for {master} ({instance})")
            for pin, net in connections.items():
                if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    raise SystemExit(f"eco cones: constant on {instance}/{pin} is not read")
                if pins.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco cones: {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_boundary(self, instance):
        master = self.cells[instance][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def registers(self):
        return {i for i, (m, _) in self.cells.items() if re.match(r"^(DFF|SDF)", m)}


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# CELL FUNCTIONS
def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    trees = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
                    trees.setdefault(cell, {})[pin] = ast.parse(expression.strip(), mode="eval").body
    return functions, trees


# SIGNATURES
# Random values on the registers, ports and macro outputs that both netlists share give every net a
# signature. A net of the new cone whose signature equals a net of the start layout is taken to carry the
# same function, so the cone stops there; the equivalence checks of the result decide.
class Simulator:
    def __init__(self, netlist, functions, words, seed):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.seed = seed
        self.values = {}

    # A third of the words are uniform, a third mostly 0 and a third mostly 1 (each bit the AND or OR of
    # three uniform ones), so that counters and compares against small constants meet their rare cases.
    def boundary(self, key):
        digest = int.from_bytes(key.encode(), "little") % (2 ** 32)
        generator = np.random.default_rng([self.seed, digest, len(key)])
        draws = generator.integers(0, 2 ** 64, (3, self.words), dtype=np.uint64)
        third = self.words // 3
        values = draws[0].copy()
        values[third:2 * third] &= draws[1][third:2 * third] & draws[2][third:2 * third]
        values[2 * third:] |= draws[1][2 * third:] | draws[2][2 * third:]
        return values

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco cones: {current} has no driver in {self.netlist.path}")
            instance, pin = driver
            if instance == "":
                self.values[current] = self.boundary("port:" + pin)
                stack.pop()
                continue
            master, connections = self.netlist.cells[instance]
            if self.netlist.is_boundary(instance):
                self.values[current] = self.boundary(f"cell:{instance}:{pin}")
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.values[current] = np.full(self.words, np.uint64(2 ** 64 - 1))
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = np.zeros(self.words, dtype=np.uint64)
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.netlist.driver.get(n) != (instance, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco cones: no function for {master}/{pin}")
            self.values[current] = eval(function, {"v": {p: self.values[n] for p, n in inputs.items()}})
            stack.pop()
        return self.values[net]


# PROOF OF A MATCH
# Equal signatures can hide a difference that random states seldom reach, so each match is proved: both
# nets' logic, down to the registers, ports and macro outputs that the netlists share, goes into one SAT
# problem whose only solutions would set the two nets apart.
class Miter:
    def __init__(self, trees):
        self.trees = trees
        self.clauses = []
        self.count = 0
        self.keys = {}
        self.true = self.new()
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count

    def key(self, name):
        if name not in self.keys:
            self.keys[name] = self.new()
        return self.keys[name]

    def gate(self, node, inputs):
        if isinstance(node, ast.Subscript):
            return inputs[node.slice.value]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.gate(node.operand, inputs)
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.BitAnd, ast.BitOr)):
            a = self.gate(node.left, inputs)
            b = self.gate(node.right, inputs)
            z = self.new()
            if isinstance(node.op, ast.BitAnd):
                self.clauses += [[-z, a], [-z, b], [z, -a, -b]]
            else:
                self.clauses += [[z, -a], [z, -b], [-z, a, b]]
            return z
        raise SystemExit(f"eco cones: unread cell function {ast.dump(node)}")

    def net(self, netlist, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            if instance == "":
                cache[current] = self.key("port:" + pin)
                stack.pop()
                continue
            master, connections = netlist.cells[instance]
            if netlist.is_boundary(instance):
                cache[current] = self.key(f"cell:{instance}:{pin}")
                stack.pop()
                continue
            if master.startswith("TIEHI") or master.startswith("TIELO"):
                cache[current] = self.true if master.startswith("TIEHI") else -self.true
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if netlist.driver.get(n) != (instance, p)}
            missing = [n for n in inputs.values() if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = self.gate(self.trees[master][pin], {p: cache[n] for p, n in inputs.items()})
            stack.pop()
        return cache[net]


def proved_equal(trees, old, old_net, new, new_net, budget):
    """True when SAT shows the two nets equal; False when they differ or the proof runs out of budget."""
    miter = Miter(trees)
    a = miter.net(old, old_net, {})
    b = miter.net(new, new_net, {})
    differ = miter.new()
    miter.clauses += [[-differ, a, b], [-differ, -a, -b], [differ]]
    with Solver(name="cadical153", bootstrap_with=miter.clauses) as solver:
        solver.conf_budget(budget)
        return solver.solve_limited() is False


# SINGLE-POINT REPAIR
# A net of the changed registers' old logic is a repair point when some function driven onto it gives
# every register behind it the new next state. Per random state the two values forced onto the net show
# which one each register needs, and a net of the new netlist that gives exactly those values (where one
# matters) becomes the point's new driver. SAT then proves every register behind the point.
def fanout(netlist, net):
    """Nets behind a net up to the registers, and the registers whose data they reach; None if they reach
    anything else that holds state or leaves the block."""
    nets = {net}
    queue = [net]
    registers = set()
    while queue:
        current = queue.pop()
        if current in netlist.outputs:
            return None
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.cells[instance][0]
            if netlist.is_boundary(instance):
                if re.match(r"^(DFF|SDF)", master) and pin == "D":
                    registers.add(instance)
                    continue
                return None
            for output_pin, output in netlist.cells[instance][1].items():
                if netlist.driver.get(output) == (instance, output_pin) and output not in nets:
                    nets.add(output)
                    queue.append(output)
    return nets, registers


def forced_values(simulator, nets, point, value, registers):
    """Data values of the registers with the point held at a value, the rest as simulated."""
    trial = Simulator(simulator.netlist, simulator.functions, simulator.words, simulator.seed)
    trial.values = {net: bits for net, bits in simulator.values.items() if net not in nets}
    trial.values[point] = value
    return {register: trial.value(data_pin_net(simulator.netlist, register)) for register in registers}


def needed_values(old_simulator, new_simulator, point):
    """The values that the point needs for every register behind it: (value, care mask, registers), or None."""
    reach = fanout(old_simulator.netlist, point)
    if reach is None:
        return None
    nets, registers = reach
    if not registers or any(r not in new_simulator.netlist.cells for r in registers):
        return None
    words = old_simulator.words
    zero = np.zeros(words, dtype=np.uint64)
    ones = ~zero
    low = forced_values(old_simulator, nets, point, zero, registers)
    high = forced_values(old_simulator, nets, point, ones, registers)
    need_high = zero.copy()
    need_low = zero.copy()
    for register in registers:
        wanted = new_simulator.value(data_pin_net(new_simulator.netlist, register))
        wrong_low = low[register] ^ wanted
        wrong_high = high[register] ^ wanted
        if (wrong_low & wrong_high).any():
            return None
        need_high |= wrong_low
        need_low |= wrong_high
    if (need_high & need_low).any() or not (need_high | need_low).any():
        return None
    return need_high, need_high | need_low, sorted(registers)


def proved_repair(trees, old, point, new, replacement, registers, budget):
    for register in registers:
        miter = Miter(trees)
        driven = miter.net(new, replacement, {})
        a = miter.net(old, data_pin_net(old, register), {point: driven})
        b = miter.net(new, data_pin_net(new, register), {})
        differ = miter.new()
        miter.clauses += [[-differ, a, b], [-differ, -a, -b], [differ]]
        with Solver(name="cadical153", bootstrap_with=miter.clauses) as solver:
            solver.conf_budget(budget)
            if solver.solve_limited() is not False:
                return False
    return True


# CONES
def cone(netlist, start_nets, stop=None):
    """Combinational cells behind the nets, and the boundary pins (register, macro or port) they start from."""
    cells = set()
    boundary = set()
    queue = list(start_nets)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco cones: {net} has no driver in {netlist.path}")
        instance, pin = driver
        if instance == "" or netlist.is_boundary(instance):
            boundary.add(driver)
            continue
        if stop and net not in start_nets and stop(net):
            boundary.add(("net", net))
            continue
        if instance in cells:
            continue
        cells.add(instance)
        for input_pin, input_net in netlist.cells[instance][1].items():
            if (instance, input_pin) != driver:
                if netlist.driver.get(input_net) != (instance, input_pin):
                    queue.append(input_net)
    return cells, boundary


def data_pin_net(netlist, register):
    connections = netlist.cells[register][1]
    if "D" not in connections:
        raise SystemExit(f"eco cones: {register} has no D connection")
    return connections["D"]


def matches(register, pattern):
    """A register's RTL name (its instance name up to the first $) against a pattern with * alone."""
    rtl_name = register.split("$")[0]
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), rtl_name) is not None


def register_polarity(path):
    polarity = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            polarity[fields[2]] = (fields[3], fields[4])
    return polarity


def odb_name(instance):
    """A cell's name as odb holds it, with the brackets of the escaped Verilog name escaped."""
    return instance.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--old-registers", required=True, help="register table of the start layout's synthesis")
    parser.add_argument("--new-registers", required=True, help="register table of the patched synthesis")
    parser.add_argument("--changed", required=True, help="patterns of the registers whose next state the patch changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random values for each signature")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L", help="cell that feeds several new loads of one net")
    parser.add_argument("--buffer-loads", type=int, default=3, help="new loads of a net from which they take a buffer")
    parser.add_argument("--candidates", type=int, default=64, help="start layout nets tried for each new net")
    parser.add_argument("--proof-budget", type=int, default=200000, help="SAT conflicts allowed for each proof")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [p for p in patterns if p]
    old_registers = old.registers()
    new_registers = new.registers()
    added_registers = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        raise SystemExit(f"eco cones: registers of the start layout missing from the new netlist: {dropped[:5]}")
    changed = sorted(r for r in new_registers & old_registers if any(matches(r, p) for p in patterns))
    unmatched = [p for p in patterns if not any(matches(r, p) for r in new_registers)]
    if unmatched:
        raise SystemExit(f"eco cones: patterns that match no register: {unmatched}")
    for register in added_registers:
        if not any(matches(register, p) for p in patterns):
            raise SystemExit(f"eco cones: new register {register} is not named in {args.changed}")

    # The QN of a register means the same in both netlists only if synthesis kept its polarity.
    old_polarity = register_polarity(args.old_registers)
    new_polarity = register_polarity(args.new_registers)

    targets = changed + added_registers

    # MATCHING NETS
    functions, trees = liberty_functions(args.liberty)
    old_simulator = Simulator(old, functions, args.words, 1)
    new_simulator = Simulator(new, functions, args.words, 1)
    signatures = {}
    for net in sorted(old.driver):
        instance = old.driver[net][0]
        if instance and old.is_boundary(instance):
            continue
        signatures.setdefault(old_simulator.value(net).tobytes(), []).append(net)
    target_nets = {data_pin_net(new, r) for r in targets}
    equal_nets = {}

    # Of several equal nets, one driven by logic serves best, then one behind a buffer; a delay cell's
    # output is the last choice, since new loads there slow its slope.
    def rank(net):
        master = old.cells[old.driver[net][0]][0] if old.driver[net][0] else ""
        return (2 if master.startswith("HB") else 1 if master.startswith("BUF") else 0, net)

    refuted = collections.Counter()

    def stop(net):
        signature = new_simulator.value(net).tobytes()
        for candidate in sorted(signatures.get(signature, []), key=rank)[:args.candidates]:
            if proved_equal(trees, old, candidate, new, net, args.proof_budget):
                equal_nets[net] = candidate
                return True
            refuted[net] += 1
        return False

    # Repair points, each behind its own registers, that together cover every changed register; the
    # changed registers' whole cones come in where no such set is found.
    old_cone_cells, _ = cone(old, [data_pin_net(old, r) for r in changed])
    candidates = sorted({net for c in old_cone_cells for p, net in old.cells[c][1].items()
                         if old.driver.get(net) == (c, p)})
    new_nets = sorted(n for n in new.driver if new.driver[n][0] == "" or not new.is_boundary(new.driver[n][0])
                      or re.match(r"^(DFF|SDF)", new.cells[new.driver[n][0]][0]))
    new_values = np.stack([new_simulator.value(n) for n in new_nets])
    known = lambda n: new_simulator.value(n).tobytes() in signatures
    options = []
    for point in candidates:
        need = needed_values(old_simulator, new_simulator, point)
        if need is None:
            continue
        value, care, registers = need
        covered = set(changed) & set(registers)
        if not covered:
            continue
        hits = np.nonzero(np.all((new_values & care) == (value & care), axis=1))[0]
        if len(hits) == 0 or len(hits) > args.candidates:
            continue
        for hit in hits:
            size = len(cone(new, [new_nets[hit]], known)[0])
            options.append((-len(covered), size, point, new_nets[hit], tuple(registers)))
    repairs = []
    taken = set()
    for _, size, point, replacement, registers in sorted(options):
        if set(registers) & taken or not set(changed) & set(registers) - taken:
            continue
        if proved_repair(trees, old, point, new, replacement, registers, args.proof_budget):
            repairs.append((point, replacement, registers))
            taken |= set(registers)
    if not set(changed) <= taken:
        repairs = []
    if repairs:
        import_nets = [r[1] for r in repairs] + [data_pin_net(new, r) for r in added_registers]
    else:
        import_nets = [data_pin_net(new, r) for r in targets]
    cells, boundary = cone(new, import_nets, stop)

    # BOUNDARY IN THE START LAYOUT
    mapped = {}
    for instance, pin in sorted(boundary):
        if instance == "net":
            mapped[(instance, pin)] = ("net", equal_nets[pin])
            continue
        if instance == "":
            if pin not in old.inputs:
                raise SystemExit(f"eco cones: input {pin} is not a port of the start layout")
            mapped[("", pin)] = ("port", pin)
            continue
        if instance in added_registers:
            mapped[(instance, pin)] = ("new", instance, pin)
            continue
        if instance not in old.cells:
            raise SystemExit(f"eco cones: boundary {instance}/{pin} has no cell of that name in the start layout")
        if SEQUENTIAL.match(new.cells[instance][0]) and not MACRO.match(new.cells[instance][0]):
            if old_polarity.get(instance) != new_polarity.get(instance):
                raise SystemExit(f"eco cones: {instance} changed polarity: {old_polarity.get(instance)} "
                                 f"-> {new_polarity.get(instance)}")
            if new.cells[instance][0].startswith("ICG"):
                raise SystemExit(f"eco cones: a clock gate output {instance}/{pin} feeds data")
        if pin not in old.cells[instance][1]:
            mapped[(instance, pin)] = ("open", instance, pin)
        else:
            mapped[(instance, pin)] = ("net", old.cells[instance][1][pin])

    # START LAYOUT CELLS THAT THE NEW CONES LEAVE WITHOUT LOADS
    reused = {kind[1] for kind in mapped.values() if kind[0] == "net"}
    if repairs:
        old_cells, _ = cone(old, [r[0] for r in repairs])
        old_cells |= {old.driver[r[0]][0] for r in repairs}
        removed_pins = {load for r in repairs for load in old.loads.get(r[0], [])}
    else:
        old_cells = old_cone_cells
        removed_pins = {(r, "D") for r in changed}
    dead = set()
    progress = True
    while progress:
        progress = False
        for instance in sorted(old_cells - dead):
            outputs = [net for pin, net in old.cells[instance][1].items()
                       if directions[old.cells[instance][0]].get(pin) == "OUTPUT"]
            alive = False
            for net in outputs:
                if net in old.outputs or net in reused:
                    alive = True
                for load in old.loads.get(net, []):
                    if load[0] not in dead and load not in removed_pins:
                        alive = True
            if not alive:
                dead.add(instance)
                progress = True

    # TCL
    net_names = {}
    index = collections.Counter()

    def new_net(net):
        if net not in net_names:
            index["net"] += 1
            net_names[net] = f"{args.prefix}_net_{index['net']}"
        return net_names[net]

    cell_names = {}
    for instance in sorted(cells):
        index["cell"] += 1
        cell_names[instance] = f"{args.prefix}_cell_{index['cell']}"

    lines = []
    emit = lines.append
    emit("# Generated by scripts/eco_cones.py; do not edit.")
    emit(f"# start {args.old}")
    emit(f"# new   {args.new}")
    emit("")

    # A start layout net that would take several new loads takes one buffer instead, so that its own paths
    # keep their delay.
    old_loads = collections.Counter()
    for instance in cells:
        for pin, net in new.cells[instance][1].items():
            if new.driver.get(net) != (instance, pin):
                old_net = equal_nets.get(net) or (mapped.get(new.driver[net], ("",))[1]
                                                  if mapped.get(new.driver[net], ("",))[0] == "net" else None)
                if old_net:
                    old_loads[old_net] += 1
    buffered = {}

    def old_net_for(name):
        if old_loads[name] < args.buffer_loads:
            return f"[eco_old_net {{{name}}}]"
        if name not in buffered:
            index["buffer"] += 1
            buffered[name] = f"{args.prefix}_buffer_{index['buffer']}"
        return f"[eco_buffered_net {{{name}}} {buffered[name]} {args.buffer}]"

    def net_for(net):
        """The start layout's net for a net of the new cone, made on first use."""
        if net in equal_nets:
            return old_net_for(equal_nets[net])
        driver = new.driver[net]
        if driver in mapped:
            kind = mapped[driver]
            if kind[0] == "net":
                return old_net_for(kind[1])
            if kind[0] == "port":
                return f"[eco_port_net {{{kind[1]}}}]"
            if kind[0] == "new":
                return f"[eco_output_net {{{odb_name(kind[1])}}} {kind[2]} {new_net(net)}]"
            return f"[eco_output_net {{{odb_name(kind[1])}}} {kind[2]} {new_net(net)}]"
        return f"[eco_new_net {new_net(net)}]"

    emit("# NEW REGISTERS")
    emit("# Each comes with the start layout's registers on its clock net, of which the nearest gives its clock.")
    for register in added_registers:
        master = new.cells[register][0]
        clock_net = new.cells[register][1].get("CLK")
        siblings = sorted(i for i, _ in new.loads.get(clock_net, []) if i in old.cells and i != register)
        if not siblings:
            raise SystemExit(f"eco cones: {register} shares its clock with no register of the start layout")
        emit(f"eco_register {{{odb_name(register)}}} {master} "
             f"{{{' '.join('{' + odb_name(s) + '}' for s in siblings)}}}")
    emit("")
    emit("# NEW CONES")
    for instance in sorted(cells):
        master, connections = new.cells[instance]
        emit(f"set cell [eco_cell {cell_names[instance]} {master}]")
        for pin, net in sorted(connections.items()):
            emit(f"eco_connect $cell {pin} {net_for(net)}")
    emit("")
    if repairs:
        emit("# REPAIR POINTS")
        emit("# Every load of each point moves to the new logic, which gives the registers behind it their new")
        emit("# next state.")
        for point, replacement, registers in repairs:
            emit(f"eco_move_loads {{{point}}} {net_for(replacement)}")
        emit("")
        emit("# DATA INPUTS")
        for register in added_registers:
            emit(f"eco_data {{{odb_name(register)}}} {net_for(data_pin_net(new, register))}")
    else:
        emit("# DATA INPUTS")
        for register in targets:
            emit(f"eco_data {{{odb_name(register)}}} {net_for(data_pin_net(new, register))}")
    emit("")
    emit("# CELLS LEFT WITHOUT LOADS")
    for instance in sorted(dead):
        emit(f"eco_remove {{{odb_name(instance)}}}")
    emit("")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines))

    # REPORT
    added_masters = collections.Counter(new.cells[c][0] for c in cells)
    removed_masters = collections.Counter(old.cells[c][0] for c in dead)
    with open(args.report, "w") as out:
        out.write(f"start netlist {args.old}: {len(old.cells)} cells\n")
        out.write(f"new netlist {args.new}: {len(new.cells)} cells\n")
        out.write(f"registers with a changed next state: {len(changed)}\n")
        for register in changed:
            out.write(f"  {register}\n")
        out.write(f"new registers: {len(added_registers)}\n")
        for register in added_registers:
            out.write(f"  {register}\n")
        if repairs:
            for point, replacement, registers in repairs:
                out.write(f"repair point: {point} of the start layout, driven anew by the logic of {replacement}; "
                          f"proved for the {len(registers)} registers behind it\n")
        else:
            out.write("repair point: no set found; the changed registers' cones come in whole\n")
        out.write(f"repair points: {len(options)} pairs of a start layout net and a matching new net, "
                  f"from {len(candidates)} nets\n")
        out.write(f"cells of the new cones: {len(cells)}\n")
        for master, count in sorted(added_masters.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"boundary pins of the new cones: {len(boundary)}, of which {len(equal_nets)} nets of the start "
                  f"layout proved equal (signatures over {64 * args.words} random states, then SAT)\n")
        out.write(f"signature matches that the proof refuted or left undecided: {sum(refuted.values())} "
                  f"on {len(refuted)} nets\n")
        out.write(f"start layout cells left without loads: {len(dead)}\n")
        for master, count in sorted(removed_masters.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"nets of the new cones: {len(net_names)}\n")
        out.write(f"start layout nets that feed the new cones through a buffer of their own: {len(buffered)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
