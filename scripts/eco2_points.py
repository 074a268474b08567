#!/usr/bin/env python3
"""Finds the points of ECO 2 in a layout's netlist by function and plans the change on spare cells."""

import argparse
import collections
import itertools
import re
import subprocess
import sys

import numpy as np

PATTERNS = 1 << 14
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    sys.exit(f"eco2_points: {message}")


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return disjunction()


def evaluate(node, env, ones):
    kind = node[0]
    if kind == "pin":
        return env[node[1]]
    if kind == "const":
        return ones if node[1] else ~ones
    if kind == "not":
        return ~evaluate(node[1], env, ones)
    left = evaluate(node[1], env, ones)
    right = evaluate(node[2], env, ones)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def smt(node, env):
    kind = node[0]
    if kind == "pin":
        return env[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], env)})"
    return f"({kind} {smt(node[1], env)} {smt(node[2], env)})"


def read_liberty(path):
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "sequential": False})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            match = re.match(r"\s*direction\s*:\s*\"?input", line)
            if match and pin:
                cell["inputs"].append(pin)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and pin:
                cell["outputs"][pin] = parse_function(match.group(1))
    return cells


# Netlist

def layout_name(token):
    """The database's name of a Verilog identifier: escaped names keep their brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        for master, name, body in CELL.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: layout_name(net) for pin, net in PIN.findall(body) if net}
            name = layout_name(name)
            self.insts[name] = (master, pins)
            outputs = library.get(master, {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_gate(self, inst):
        cell = self.library.get(self.insts[inst][0])
        return cell is not None and not cell["sequential"] and bool(cell["outputs"])

    def gate_inputs(self, inst):
        master, pins = self.insts[inst]
        outputs = self.library[master]["outputs"]
        return {pin: net for pin, net in pins.items() if pin not in outputs}

    def cone(self, roots):
        """Nets of the combinational fan-in in evaluation order, and the nets where it stops."""
        order, leaves, seen = [], set(), set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None or not self.is_gate(driver[0]):
                    leaves.add(net)
                    continue
                stack.append((net, True))
                for source in self.gate_inputs(driver[0]).values():
                    if source not in seen:
                        stack.append((source, False))
        return order, leaves

    def function(self, net):
        inst, pin = self.driver[net]
        return self.library[self.insts[inst][0]]["outputs"][pin]


class Registers:
    """Register instances of the synthesized netlist, by the register's RTL name."""

    def __init__(self, path, netlist):
        self.netlist = netlist
        self.instance = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[1] == "kept":
                    self.instance[fields[0].replace("/", ".")] = re.sub(r"([\[\]])", r"\\\1", fields[2])

    def inst(self, register):
        name = self.instance.get(register)
        if name is None or name not in self.netlist.insts:
            fail(f"register {register} is not in the layout")
        return name

    def net(self, register, pin="Q"):
        net = self.netlist.insts[self.inst(register)][1].get(pin)
        if net is None:
            fail(f"{register}/{pin} is not connected")
        return net


# Sources of a pin: an existing net, a tie ("tie:low", "tie:high") or a planned spare cell ("cell:NAME").

def source_values(source, values, ones):
    if source == "tie:low":
        return ~ones
    if source == "tie:high":
        return ones
    return values[source]


class Simulation:
    def __init__(self, netlist, order, leaves, rng):
        self.netlist = netlist
        self.order = order
        self.ones = np.ones(PATTERNS, bool)
        self.sources = {net: self.leaf_value(net, rng) for net in leaves}

    def leaf_value(self, net, rng):
        driver = self.netlist.driver.get(net)
        if driver:
            master = self.netlist.insts[driver[0]][0]
            node = self.netlist.library.get(master, {}).get("outputs", {}).get(driver[1])
            if node is not None and node[0] == "const":
                return self.ones.copy() if node[1] else ~self.ones
        return rng.integers(0, 2, PATTERNS).astype(bool)

    def set_register(self, registers, register, value):
        """A register's value on its Q leaf, and the complement on QN where that is read."""
        pins = self.netlist.insts[registers.inst(register)][1]
        for pin, polarity in (("Q", value), ("QN", ~value)):
            if pins.get(pin) in self.sources:
                self.sources[pins[pin]] = polarity

    def set_net(self, net, value):
        if net not in self.sources:
            fail(f"{net} is not a source of the cone")
        self.sources[net] = value

    def run(self, cells=(), rewired=None):
        """Every net's values; the planned cells read the nets as they were, and rewired pins read them."""
        rewired = rewired or {}
        values = dict(self.sources)
        for net in self.order:
            inst, _ = self.netlist.driver[net]
            inputs = {pin: values[source] for pin, source in self.netlist.gate_inputs(inst).items()}
            values[net] = evaluate(self.netlist.function(net), inputs, self.ones)
        if not cells and not rewired:
            return values
        for name, master, inputs in cells:
            node = next(iter(self.netlist.library[master]["outputs"].values()))
            env = {pin: source_values(source, values, self.ones) for pin, source in inputs.items()}
            values["cell:" + name] = evaluate(node, env, self.ones)
        changed = dict(values)
        for net in self.order:
            inst, _ = self.netlist.driver[net]
            inputs = {pin: source_values(rewired.get((inst, pin), source), changed, self.ones)
                      for pin, source in self.netlist.gate_inputs(inst).items()}
            changed[net] = evaluate(self.netlist.function(net), inputs, self.ones)
        return changed


def bits(values, width):
    return [((values >> i) & 1).astype(bool) for i in range(width)]


def signatures(values, nets):
    table = {}
    for net in nets:
        table.setdefault(values[net].tobytes(), (net, False))
        table.setdefault((~values[net]).tobytes(), (net, True))
    return table


def downstream(netlist, order, rewired):
    """Nets of the cone that a rewired pin reaches."""
    reached = set()
    for net in order:
        inst, _ = netlist.driver[net]
        if any((inst, pin) in rewired or source in reached for pin, source in netlist.gate_inputs(inst).items()):
            reached.add(net)
    return reached


# Smallest logic on spare cells
#
# A function of a few variables is a truth table (bit k is its value at input pattern k). The search takes
# an existing net or a tie first, then one spare cell on existing nets, then two.

def truth_table(values, variables):
    """The table, and the mask of the input patterns that occur; None if the net is no function of them."""
    index = sum(variable.astype(int) << k for k, variable in enumerate(variables))
    table = care = 0
    for pattern in range(1 << len(variables)):
        chosen = values[index == pattern]
        if len(chosen) == 0:
            continue
        care |= 1 << pattern
        if chosen.all():
            table |= 1 << pattern
        elif chosen.any():
            return None, care
    return table, care


def synthesize(target, care, pool, library, group, width):
    """Cells for the target on the input patterns in care, fewest first, and among two cells a pair that one
    spare group holds."""
    full = (1 << (1 << width)) - 1
    for table, source in pool.items():
        if table & care == target & care:
            return source, []
    gates = []
    for master in sorted(group):
        cell = library.get(master)
        if cell and not cell["sequential"] and len(cell["outputs"]) == 1:
            gates.append((master, cell["inputs"], next(iter(cell["outputs"].values()))))

    def tables_of(sources):
        for master, pins, node in gates:
            for choice in itertools.product(sources, repeat=len(pins)):
                table = evaluate(node, {pin: item[0] for pin, item in zip(pins, choice)}, full) & full
                yield table, master, {pin: item[1] for pin, item in zip(pins, choice)}

    existing = list(pool.items())
    first_level = collections.defaultdict(dict)
    for table, master, inputs in tables_of(existing):
        if table not in pool:
            first_level[table].setdefault(master, inputs)
    for table, firsts in first_level.items():
        if table & care == target & care:
            master, inputs = next(iter(firsts.items()))
            return "cell:1", [(master, inputs)]
    fallback = None
    for first_table, firsts in first_level.items():
        for table, master, inputs in tables_of(existing + [(first_table, "cell:1")]):
            if table & care != target & care or "cell:1" not in inputs.values():
                continue
            for first_master, first_inputs in firsts.items():
                cells = [(first_master, first_inputs), (master, inputs)]
                if first_master != master or group[master] > 1:
                    return "cell:2", cells
                fallback = fallback or cells
    return ("cell:2", fallback) if fallback else (None, [])


# Proof on the netlist cone, by the SMT solver

class Proof:
    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.names = {}
        self.lines = ["(set-logic QF_BV)"]
        for net in sorted(leaves):
            self.lines.append(f"(declare-const {self.name(net)} Bool)")

    def name(self, net):
        if net not in self.names:
            self.names[net] = f"n{len(self.names)}"
        return self.names[net]

    def reference(self, source, suffix):
        if source == "tie:low":
            return "false"
        if source == "tie:high":
            return "true"
        if source.startswith("cell:"):
            return self.name(source)
        return self.name(source) + (suffix if source in self.defined_new else "")

    def define(self, order, cells=(), rewired=None):
        """The cone as it is, then a copy (suffix _new) with the planned cells and rewired pins."""
        for net in order:
            inst, _ = self.netlist.driver[net]
            env = {pin: self.name(source) for pin, source in self.netlist.gate_inputs(inst).items()}
            self.lines.append(f"(define-fun {self.name(net)} () Bool {smt(self.netlist.function(net), env)})")
        self.defined_new = set()
        for name, master, inputs in cells:
            node = next(iter(self.netlist.library[master]["outputs"].values()))
            env = {pin: self.reference(source, "") for pin, source in inputs.items()}
            self.lines.append(f"(define-fun {self.name('cell:' + name)} () Bool {smt(node, env)})")
        rewired = rewired or {}
        for net in order:
            inst, _ = self.netlist.driver[net]
            env = {pin: self.reference(rewired.get((inst, pin), source), "_new")
                   for pin, source in self.netlist.gate_inputs(inst).items()}
            self.lines.append(f"(define-fun {self.name(net)}_new () Bool {smt(self.netlist.function(net), env)})")
            self.defined_new.add(net)

    def new(self, net):
        return self.reference(net, "_new")

    def vector(self, literals, width):
        terms = [f"(ite {item} #b1 #b0)" for item in reversed(literals)]
        value = terms[0] if len(terms) == 1 else f"(concat {' '.join(terms)})"
        return f"((_ zero_extend {width - len(literals)}) {value})" if width > len(literals) else value

    def holds(self, claim, label):
        text = "\n".join(self.lines + [f"(assert (not {claim}))", "(check-sat)", ""])
        result = subprocess.run(["z3", "-in", "-T:900"], input=text, capture_output=True, text=True)
        if result.stdout.strip().splitlines()[:1] != ["unsat"]:
            fail(f"no proof of {label}: {result.stdout.strip()[:300]} {result.stderr.strip()[:300]}")
        print(f"eco2_points: proved {label}")


def literal(proof, source):
    net, inverted = source
    return f"(not {proof.name(net)})" if inverted else proof.name(net)


def add_cells(plan, region, cells):
    """Plan names of the synthesized cells, with their references to one another."""
    names = {}
    for k, (master, inputs) in enumerate(cells, start=1):
        name = f"{region}_{len(plan['cells']) + 1}"
        names[f"cell:{k}"] = f"cell:{name}"
        plan["cells"].append((name, region, master, {pin: names.get(source, source) for pin, source in inputs.items()}))
    return names


# The recovery-limit comparison

def decision_change(netlist, registers, group, rng, plan):
    recover_d = registers.net("u_sequencer.u_decision.recover", "D")
    censored_d = registers.net("u_sequencer.u_decision.weak_censored", "D")
    order, leaves = netlist.cone([recover_d, censored_d])
    simulation = Simulation(netlist, order, leaves, rng)
    plan["points"] += [("recover_d", recover_d), ("weak_censored_d", censored_d)]

    # Operands. A quarter of the patterns sit at the limit, a quarter one off it and a quarter at a
    # difference of the limit less 2^14, which only the high bits tell apart.
    strong = rng.integers(0, 1 << 14, PATTERNS)
    weak = rng.integers(0, 1 << 14, PATTERNS)
    table_bank = [rng.integers(0, 1 << 12, PATTERNS), rng.integers(0, 1 << 12, PATTERNS)]
    case = rng.integers(0, 4, PATTERNS)
    table_bank[1] = np.where(case > 0, table_bank[0], table_bank[1])
    offset = np.select([case == 2, case == 3], [rng.choice([-1, 1], PATTERNS), -(1 << 14)], 0)
    difference = table_bank[0] + offset
    low = np.maximum(0, -difference)
    high = np.minimum((1 << 14) - 1, (1 << 14) - 1 - difference)
    chosen = (case > 0) & (low <= high)
    weak = np.where(chosen, low + rng.integers(0, 1 << 30, PATTERNS) % np.maximum(1, high - low + 1), weak)
    strong = np.where(chosen, weak + difference, strong)
    for i in range(14):
        simulation.set_register(registers, f"u_sequencer.u_decision.strong_log_q[{i}]", bits(strong, 14)[i])
        simulation.set_register(registers, f"u_sequencer.u_decision.weak_log_q[{i}]", bits(weak, 14)[i])
    for bank in range(2):
        for i in range(12):
            simulation.set_register(registers, f"u_regs.recovery_table[{12 * bank + i}]", bits(table_bank[bank], 12)[i])
    values = simulation.run()
    table = signatures(values, order + sorted(leaves))

    # the chosen bank's limit, and the net that chooses the bank
    limit_nets = None
    for select in order + sorted(leaves):
        found = []
        for i in range(12):
            target = np.where(values[select], bits(table_bank[1], 12)[i], bits(table_bank[0], 12)[i])
            found.append(table.get(target.tobytes()))
        if all(found):
            limit_nets, bank_select = found, select
            break
    if limit_nets is None:
        fail("no nets carry the chosen bank's recovery limit")
    limit = np.where(values[bank_select], table_bank[1], table_bank[0])
    equal = (strong - weak) == limit
    plan["points"].append(("bank_select", bank_select))
    plan["points"] += [(f"limit[{i}]" + ("_n" if inverted else ""), net) for i, (net, inverted) in enumerate(limit_nets)]

    # Bit 0 of the comparison. It is the sign of ~strong + weak + limit + 1, whose bit-0 column
    # (n = !strong[0] + weak[0] + limit[0]) reaches the carry chain only as floor((n + 1) / 2). Revision 3
    # drops the + 1, which gives floor(n / 2), so the column's outputs take the values they had at n - 1
    # (n = 0 keeps its own).
    column_inputs = [registers.net("u_sequencer.u_decision.strong_log_q[0]"),
                     registers.net("u_sequencer.u_decision.weak_log_q[0]"), limit_nets[0][0]]
    variables = [values[column_inputs[0]], values[column_inputs[1]], values[column_inputs[2]] ^ limit_nets[0][1]]
    column = set(column_inputs)
    for net in order:
        inst, _ = netlist.driver[net]
        if all(source in column for source in netlist.gate_inputs(inst).values()):
            column.add(net)
    in_cone = set(order)
    boundary = collections.defaultdict(list)
    for net in sorted(column):
        for inst, pin in netlist.loads[net]:
            if not netlist.is_gate(inst):
                continue
            output = next(netlist.insts[inst][1][p] for p in netlist.library[netlist.insts[inst][0]]["outputs"])
            if output in in_cone and output not in column:
                boundary[net].append((inst, pin))
    # Copies of one input (buffers, inverters) may be read elsewhere, by the floor test for one.
    for net in list(boundary):
        table_value = truth_table(values[net], variables)[0]
        if table_value in (0x55, 0xAA, 0x33, 0xCC, 0x0F, 0xF0):
            del boundary[net]
    if not boundary:
        fail("no bit-0 column in the comparison")

    def column_sum(pattern):
        return 1 - (pattern & 1) + ((pattern >> 1) & 1) + ((pattern >> 2) & 1)

    pool = {0: "tie:low", 0xFF: "tie:high"}
    for net in sorted(column, key=lambda item: (item not in column_inputs, item)):
        table_value, care = truth_table(values[net], variables)
        if table_value is None or care != 0xFF:
            fail(f"{net} of the bit-0 column is no function of its inputs")
        pool.setdefault(table_value, net)
    rewired = {}
    for net, loads in sorted(boundary.items()):
        old = truth_table(values[net], variables)[0]
        by_sum = collections.defaultdict(set)
        for pattern in range(8):
            by_sum[column_sum(pattern)].add((old >> pattern) & 1)
        if any(len(seen) > 1 for seen in by_sum.values()):
            fail(f"{net} of the bit-0 column is not a function of the column's sum")
        new = sum(1 << pattern for pattern in range(8) if by_sum[max(column_sum(pattern) - 1, 0)] == {1})
        if new == old:
            continue
        source, cells = synthesize(new, 0xFF, pool, netlist.library, group, 3)
        if source is None:
            fail(f"no spare cells give the new function of {net}")
        source = add_cells(plan, "decision", cells).get(source, source)
        for inst, pin in loads:
            plan["connect"].append(("decision", inst, pin, source))
            rewired[(inst, pin)] = source
        print(f"eco2_points: bit-0 net {net} ({len(loads)} loads) becomes {new:08b}, was {old:08b}, "
              f"with {len(cells)} spare cells")
    cells = [(name, master, inputs) for name, region, master, inputs in plan["cells"] if region == "decision"]

    # the change on the patterns, then its proof
    reached = downstream(netlist, order, rewired)
    for name, master, inputs in cells:
        if any(source in reached for source in inputs.values()):
            fail(f"spare cell {name} reads a net that the change reaches")
    new = simulation.run(cells, rewired)
    misses = (new[recover_d] != (values[recover_d] & ~equal)) | (new[censored_d] != (values[censored_d] | (values[recover_d] & equal)))
    if misses.any():
        fail(f"the change misses revision 3 on {int(misses.sum())} of {PATTERNS} patterns")
    print(f"eco2_points: the change gives revision 3 on {PATTERNS} patterns, {int(equal.sum())} at the limit")

    proof = Proof(netlist, leaves)
    proof.define(order, cells, rewired)
    for i, source in enumerate(limit_nets):
        proof.lines.append(f"(define-fun limit_{i} () Bool {literal(proof, source)})")
    strong_bits = [proof.name(registers.net(f"u_sequencer.u_decision.strong_log_q[{i}]")) for i in range(14)]
    weak_bits = [proof.name(registers.net(f"u_sequencer.u_decision.weak_log_q[{i}]")) for i in range(14)]
    proof.lines.append(f"(define-fun equal () Bool (= (bvsub {proof.vector(strong_bits, 18)} "
                       f"{proof.vector(weak_bits, 18)}) {proof.vector([f'limit_{i}' for i in range(12)], 18)}))")
    recover, censored = proof.name(recover_d), proof.name(censored_d)
    proof.holds(f"(and (= {proof.new(recover_d)} (and {recover} (not equal))) "
                f"(= {proof.new(censored_d)} (or {censored} (and {recover} equal))))",
                "recover_d and not equal, weak_censored_d or recover_d and equal")
    claims = []
    for i in range(12):
        table_bits = [proof.name(registers.net(f"u_regs.recovery_table[{12 * bank + i}]")) for bank in range(2)]
        claims.append(f"(= limit_{i} (ite {proof.name(bank_select)} {table_bits[1]} {table_bits[0]}))")
    proof.holds(f"(and {' '.join(claims)})", "the limit nets as the chosen bank's recovery table")


# The ID register's bit 0

def id_change(netlist, registers, group, rng, plan):
    rdata = registers.inst("u_regs.s_axi_rdata[0]")
    data_d = registers.net("u_regs.s_axi_rdata[0]", "D")
    order, leaves = netlist.cone([data_d])
    simulation = Simulation(netlist, order, leaves, rng)
    plan["points"].append(("rdata0_d", data_d))

    # An ID read loads s_axi_rdata when no read finishes and no write is complete. Half of the patterns
    # hold each term of that condition true.
    def biased(value):
        return np.where(rng.integers(0, 2, PATTERNS).astype(bool), value, rng.integers(0, 2, PATTERNS).astype(bool))

    terms = {}
    for register, wanted in (("u_regs.s_axi_rvalid", False), ("u_regs.ar_held", True), ("u_regs.read_started", False),
                             ("u_regs.aw_held", False), ("u_regs.w_held", False), ("u_regs.write_started", True)):
        terms[register] = biased(np.full(PATTERNS, wanted))
        simulation.set_register(registers, register, terms[register])
    target_id = rng.integers(0, 2, PATTERNS).astype(bool)
    target = np.where(target_id, 0, rng.integers(0, 16, PATTERNS))
    for i in range(4):
        simulation.set_register(registers, f"u_regs.ar_target[{i}]", bits(target, 4)[i])
    ready_net = next((net for net in leaves if net == "s_axi_rready"), None)
    if ready_net is None:
        fail("s_axi_rready is not a source of the read data")
    simulation.set_net(ready_net, biased(np.zeros(PATTERNS, bool)))
    values = simulation.run()
    id_read = (~(terms["u_regs.s_axi_rvalid"] & values[ready_net]) & terms["u_regs.ar_held"]
               & ~terms["u_regs.read_started"]
               & ~(terms["u_regs.aw_held"] & terms["u_regs.w_held"] & ~terms["u_regs.write_started"]) & (target == 0))
    wanted = values[data_d] | id_read
    print(f"eco2_points: {int(id_read.sum())} of {PATTERNS} patterns read ID")

    # The cheapest net or cells that give the ID read a 1 in bit 0. An ID read always found ECO 1's D low,
    # so that input pattern never occurs.
    variables = [values[data_d], id_read]
    target, care = truth_table(wanted, variables)
    pool = {0: "tie:low", 0xF: "tie:high"}
    for net in [data_d] + [net for net in order + sorted(leaves) if net != data_d]:
        table_value, net_care = truth_table(values[net], variables)
        if table_value is not None:
            pool.setdefault(table_value, net)
    source, cells = synthesize(target, care, pool, netlist.library, group, 2)
    if source is None:
        fail("no spare cells give ID reads their bit 0")
    source = add_cells(plan, "id", cells).get(source, source)
    plan["connect"].append(("id", rdata, "D", source))
    plan["points"].append(("rdata0_d_new", source))
    print(f"eco2_points: s_axi_rdata[0] takes {source} with {len(cells)} spare cells")
    cells = [(name, master, inputs) for name, region, master, inputs in plan["cells"] if region == "id"]

    new = simulation.run(cells)
    if not np.array_equal(source_values(source, new, simulation.ones), wanted):
        fail("the new data of s_axi_rdata[0] misses revision 3")
    proof = Proof(netlist, leaves)
    proof.define(order, cells)
    names = {register: proof.name(registers.net(register)) for register in terms}
    target_bits = [proof.name(registers.net(f"u_regs.ar_target[{i}]")) for i in range(4)]
    condition = (f"(and (not (and {names['u_regs.s_axi_rvalid']} {proof.name(ready_net)})) {names['u_regs.ar_held']} "
                 f"(not {names['u_regs.read_started']}) (not (and {names['u_regs.aw_held']} {names['u_regs.w_held']} "
                 f"(not {names['u_regs.write_started']}))) (not (or {' '.join(target_bits)})))")
    proof.holds(f"(= {proof.reference(source, '')} (or {proof.name(data_d)} {condition}))",
                "s_axi_rdata[0] of revision 3 at its D pin")


def write_plan(plan, path):
    def text(source):
        return source if source.startswith(("tie:", "cell:")) else "net:" + source

    with open(path, "w") as handle:
        handle.write("# kind\tname or region\tfields\n")
        for role, net in plan["points"]:
            handle.write(f"point\t{role}\t{text(net)}\n")
        for name, region, master, inputs in plan["cells"]:
            pins = "\t".join(f"{pin}={text(source)}" for pin, source in sorted(inputs.items()))
            handle.write(f"cell\t{name}\t{region}\t{master}\t{pins}\n")
        for region, inst, pin, source in plan["connect"]:
            handle.write(f"connect\t{region}\t{inst}\t{pin}\t{text(source)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's Verilog netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", required=True, help="registers.tsv of the release's synthesis")
    parser.add_argument("--spares", required=True, help="masters of one spare group's logic cells, space-separated")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("-o", "--output", required=True, help="the plan, read by the netlist stage")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, library)
    registers = Registers(args.registers, netlist)
    group = collections.Counter(args.spares.split())
    rng = np.random.default_rng(args.seed)
    plan = {"points": [], "cells": [], "connect": []}
    decision_change(netlist, registers, group, rng, plan)
    id_change(netlist, registers, group, rng, plan)
    write_plan(plan, args.output)
    print(f"eco2_points: {len(plan['cells'])} spare cells, {len(plan['connect'])} pins connected anew")


if __name__ == "__main__":
    main()
