#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate-level netlist, from its cells' Liberty views."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$")
SCAN_PINS = {"SCD", "SCE"}
RESET_PIN = "RESET_B"
TIE_HIGH = {"1'b1", "1'h1"}
CONSTANTS = TIE_HIGH | {"1'b0", "1'h0"}


def net_name(text):
    return text.strip().lstrip("\\")


class Library:
    """Pin directions and sequential cells, read from Liberty."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.clocks = defaultdict(set)
        self.sequential = set()
        self.constant_high = set()
        self.constant = set()
        self.asynchronous = defaultdict(set)
        self.gating = set()
        self.gate_enables = defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as liberty:
            for line in liberty:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and cell:
                    pin = match.group(2)
                if cell and re.match(r"(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(|memory\s*\{", stripped):
                    self.sequential.add(cell)
                if cell and "clock_gating_integrated_cell" in stripped:
                    self.sequential.add(cell)
                    self.gating.add(cell)
                match = re.match(r"(clear|preset)\s*:\s*\"([^\"]*)\"", stripped)
                if cell and match:
                    self.asynchronous[cell].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                if cell and pin:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        if match.group(1) == "output":
                            self.outputs[cell].add(pin)
                        else:
                            self.inputs[cell].add(pin)
                    if re.match(r"clock\s*:\s*\"?true", stripped):
                        self.clocks[cell].add(pin)
                    if re.match(r"function\s*:\s*\"1\"", stripped):
                        self.constant_high.add(cell)
                    if re.match(r"function\s*:\s*\"[01]\"", stripped):
                        self.constant.add(cell)
                    if re.match(r"clock_gate_enable_pin\s*:\s*\"?true", stripped):
                        self.gate_enables[cell].add(pin)
                depth += stripped.count("{") - stripped.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None

    def known(self, cell):
        return cell in self.outputs or cell in self.inputs


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    instances = []
    for statement in text.split(";"):
        match = PORT.match(statement.replace("\n", " "))
        if match:
            ports[net_name(match.group(4))] = match.group(1)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "assign", "input", "output"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        instances.append((cell, net_name(name), pins))
    return ports, instances


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    def __init__(self, library, ports, instances, synchronizers):
        self.library = library
        self.ports = ports
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.synchronizers = synchronizers
        unknown = set()
        for cell, name, pins in instances:
            if not pins:
                continue
            if not library.known(cell):
                unknown.add(cell)
                continue
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if bus_base(pin) in library.outputs[cell] or pin in library.outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise SystemExit(f"reset_crossings: cells without a Liberty view: {' '.join(sorted(unknown))}")

    def is_sequential(self, name):
        return self.instances[name][0] in self.library.sequential

    def output_nets(self, name):
        cell, pins = self.instances[name]
        outputs = self.library.outputs[cell]
        return [net for pin, net in pins.items() if pin in outputs or bus_base(pin) in outputs]

    def input_pins(self, name):
        cell, pins = self.instances[name]
        outputs = self.library.outputs[cell]
        return [(pin, net) for pin, net in pins.items() if not (pin in outputs or bus_base(pin) in outputs)]

    def clock_pin(self, name):
        cell, pins = self.instances[name]
        clocks = [pin for pin in pins if pin in self.library.clocks[cell] or bus_base(pin) in self.library.clocks[cell]]
        return clocks[0] if clocks else None

    def tied_high(self, net):
        if net in TIE_HIGH:
            return True
        driver = self.driver.get(net)
        return driver is not None and self.instances[driver[0]][0] in self.library.constant_high

    def data_pin(self, name, pin):
        return pin not in SCAN_PINS and pin != RESET_PIN and pin != self.clock_pin(name)

    def reset_net(self, name):
        net = self.instances[name][1].get(RESET_PIN)
        if net is None or self.tied_high(net):
            return None
        return net

    def constant(self, net):
        for _ in range(50):
            if net in CONSTANTS:
                return True
            driver = self.driver.get(net)
            if driver is None or self.is_sequential(driver[0]):
                return False
            if self.instances[driver[0]][0] in self.library.constant:
                return True
            inputs = self.input_pins(driver[0])
            if len(inputs) != 1:
                return False
            net = inputs[0][1]
        return False

    def asynchronous_reset(self, name):
        """The first non-constant net on an asynchronous set or reset pin, or None."""
        cell, pins = self.instances[name]
        pins_of_cell = self.library.asynchronous[cell]
        for pin, net in sorted(pins.items()):
            if pin in pins_of_cell and not self.constant(net):
                return net
        return None

    def clock_gates(self, name):
        """Clock gates on the way from an instance's clock pin to its clock port."""
        gates = []
        pin = self.clock_pin(name)
        net = self.instances[name][1][pin] if pin else None
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                break
            source = driver[0]
            if self.is_sequential(source):
                if self.instances[source][0] not in self.library.gating:
                    break
                gates.append(source)
                net = self.instances[source][1].get(self.clock_pin(source))
                continue
            inputs = self.input_pins(source)
            if len(inputs) != 1:
                break
            net = inputs[0][1]
        return gates

    def synchronizer_input(self, name):
        return self.synchronizer_of(name) is not None and ".stage1" in name

    def synchronizer_of(self, name):
        for prefix in self.synchronizers:
            if name.startswith(prefix + "."):
                return prefix
        return None

    def clock_domain(self, name):
        """The clock port behind an instance's clock pin, through buffers, inverters and clock gates."""
        pin = self.clock_pin(name)
        if pin is None:
            return None
        net = self.instances[name][1][pin]
        for _ in range(200):
            if net in self.ports:
                return net
            driver = self.driver.get(net)
            if driver is None:
                return f"undriven {net}"
            source = driver[0]
            if self.is_sequential(source):
                gate_clock = self.clock_pin(source)
                if gate_clock is None:
                    return f"register output {net}"
                net = self.instances[source][1][gate_clock]
                continue
            inputs = self.input_pins(source)
            if len(inputs) != 1:
                return f"logic {source}"
            net = inputs[0][1]
        return f"loop at {net}"


def reach(design, domains, start_net, memo):
    """Bit mask of the clock domains whose sequential data inputs a net reaches through logic. Scan, clock and
    reset pins are left out, and so is the first stage of a listed synchronizer."""
    stack = [(start_net, False)]
    while stack:
        net, expanded = stack.pop()
        if net in memo:
            continue
        if not expanded:
            stack.append((net, True))
            for name, _ in design.loads.get(net, []):
                if not design.is_sequential(name):
                    stack.extend((load, False) for load in design.output_nets(name) if load not in memo)
            continue
        mask = 0
        for name, pin in design.loads.get(net, []):
            if design.is_sequential(name):
                if design.data_pin(name, pin) and not design.synchronizer_input(name):
                    mask |= 1 << domains[name]
            else:
                for load in design.output_nets(name):
                    mask |= memo.get(load, 0)
        memo[net] = mask
    return memo[start_net]


def reset_sources(design, net, memo):
    """Registers and ports behind a reset net, through logic."""
    if net in memo:
        return memo[net]
    sources = set()
    seen = set()
    nets = [net]
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            if current in design.ports:
                sources.add(current)
            continue
        if design.is_sequential(driver[0]):
            sources.add(driver[0])
            continue
        nets.extend(load for _, load in design.input_pins(driver[0]))
    memo[net] = frozenset(sources)
    return memo[net]


def data_loads(design, net):
    """Sequential cells and their data pins reached from a net through logic."""
    found = set()
    seen = set()
    nets = [net]
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, []):
            if design.is_sequential(name):
                if design.data_pin(name, pin):
                    found.add((name, pin))
            else:
                nets.extend(design.output_nets(name))
    return found


def kept_destinations(design, macros, pattern):
    """Input pins of state that a reset keeps: every pin of the macros but their clocks, the data pins of the
    registers that match the pattern, and the enables of the clock gates in front of those registers."""
    library = design.library
    pins = {"macro": [], "register": [], "gate": []}
    found = set()
    gates = set()
    for name in sorted(design.instances):
        cell = design.instances[name][0]
        if cell in macros:
            found.add(cell)
            clocks = library.clocks[cell]
            pins["macro"] += [(name, pin, net) for pin, net in design.input_pins(name)
                              if pin not in clocks and bus_base(pin) not in clocks]
        elif pattern and design.is_sequential(name) and cell not in library.gating and pattern.search(name):
            skipped = SCAN_PINS | library.asynchronous[cell] | {design.clock_pin(name)}
            pins["register"] += [(name, pin, net) for pin, net in design.input_pins(name) if pin not in skipped]
            gates.update(design.clock_gates(name))
    for gate in sorted(gates):
        cell, connections = design.instances[gate]
        pins["gate"] += [(gate, pin, net) for pin, net in connections.items() if pin in library.gate_enables[cell]]
    missing = sorted(set(macros) - found)
    if missing:
        raise SystemExit(f"reset_crossings: no instance of {' '.join(missing)}")
    if pattern and not pins["register"]:
        raise SystemExit(f"reset_crossings: no register matches {pattern.pattern}")
    return pins


def asynchronous_sources(design, start, memo, resets):
    """Registers behind a net, through logic only, whose asynchronous set or reset is not constant."""
    stack = [(start, False)]
    open_nets = set()
    while stack:
        net, expanded = stack.pop()
        if net in memo:
            continue
        driver = design.driver.get(net)
        if driver is None:
            memo[net] = frozenset()
            continue
        name = driver[0]
        if design.is_sequential(name):
            if name not in resets:
                resets[name] = design.asynchronous_reset(name)
            memo[net] = frozenset([name]) if resets[name] else frozenset()
            continue
        inputs = [input_net for _, input_net in design.input_pins(name)]
        if not expanded:
            open_nets.add(net)
            stack.append((net, True))
            stack.extend((input_net, False) for input_net in inputs
                         if input_net not in memo and input_net not in open_nets)
            continue
        memo[net] = frozenset().union(*(memo.get(input_net, frozenset()) for input_net in inputs))
        open_nets.discard(net)
    return memo[start]


def pin_groups(pins):
    counts = defaultdict(int)
    for pin in pins:
        name, _, pin_name = pin.rpartition("/")
        counts[re.sub(r"\[\d+\]", "", name.split("$")[0]) + "/" + bus_base(pin_name)] += 1
    return " ".join(group if count == 1 else f"{group} ({count})" for group, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, one a domain")
    parser.add_argument("--synchronizers", required=True, help="instance and module, a line each")
    parser.add_argument("--report", help="file for the list of crossing registers")
    parser.add_argument("--kept-macro", action="append", default=[], metavar="CELL",
                        help="memory cell whose contents every reset keeps")
    parser.add_argument("--kept-registers", metavar="PATTERN",
                        help="regular expression for the instance names of registers that every reset keeps")
    args = parser.parse_args()

    library = Library(args.lib)
    ports, instances = read_netlist(args.netlist)
    synchronizers = []
    with open(args.synchronizers) as listing:
        for line in listing:
            if line.strip():
                synchronizers.append(line.split()[0])
    design = Design(library, ports, instances, synchronizers)
    for clock in args.clock:
        if clock not in ports:
            raise SystemExit(f"reset_crossings: no port {clock}")

    failures = []
    domains = {}
    for name in design.instances:
        if design.is_sequential(name):
            domain = design.clock_domain(name)
            if domain not in args.clock:
                failures.append(f"{name}: clock not traced to a clock port ({domain})")
                continue
            domains[name] = args.clock.index(domain)
    if failures:
        print("\n".join(failures[:20]))
        print(f"reset_crossings: FAIL, {len(failures)} sequential cells without a clock domain")
        return 1

    # Registers that launch into the other clock domain take a synchronous reset
    memo = {}
    lines = []
    crossing = defaultdict(int)
    for name in sorted(domains):
        cell = design.instances[name][0]
        home = domains[name]
        mask = 0
        for net in design.output_nets(name):
            mask |= reach(design, domains, net, memo)
        foreign = [index for index in range(len(args.clock)) if index != home and mask >> index & 1]
        if not foreign:
            continue
        direction = f"{args.clock[home]} -> {','.join(args.clock[index] for index in foreign)}"
        crossing[direction] += 1
        reset_net = design.reset_net(name)
        if reset_net is None:
            lines.append(f"{name}\t{cell}\t{direction}\tsynchronous reset")
        else:
            lines.append(f"{name}\t{cell}\t{direction}\tasynchronous reset {reset_net}")
            failures.append(f"{name} launches {direction} and is reset asynchronously by {reset_net}")

    # A register reset from the other clock domain changes at any time, so only registers of the same reset
    # may read it
    source_memo = {}
    foreign_reset = 0
    for name, home in sorted(domains.items()):
        reset_net = design.reset_net(name)
        if reset_net is None:
            continue
        sources = reset_sources(design, reset_net, source_memo)
        other = sorted({args.clock[domains[source]] for source in sources
                        if source in domains and domains[source] != home})
        if not other:
            continue
        foreign_reset += 1
        readers = set()
        for net in design.output_nets(name):
            for load, pin in data_loads(design, net):
                if design.synchronizer_input(load):
                    continue
                load_reset = design.reset_net(load)
                if load_reset is None or reset_sources(design, load_reset, source_memo) != sources:
                    readers.add(load)
        if readers:
            groups = sorted({re.sub(r"\[\d+\]", "", reader.split("$")[0]) for reader in readers})
            failures.append(f"{name} is reset from the other clock domain and read by {len(readers)} registers "
                            f"of another reset, in {len(groups)} groups: {' '.join(groups)}")
            lines.append(f"{name}\t{design.instances[name][0]}\treset from {','.join(other)}\t"
                         f"read by {' '.join(sorted(readers))}")

    # Registers with a non-constant asynchronous set or reset reach no pin of kept state through logic alone
    kept = args.kept_macro or args.kept_registers
    if kept:
        pattern = re.compile(args.kept_registers) if args.kept_registers else None
        destinations = kept_destinations(design, set(args.kept_macro), pattern)
        memo = {}
        resets = {}
        reached = defaultdict(set)
        for group in destinations.values():
            for name, pin, net in group:
                for source in asynchronous_sources(design, net, memo, resets):
                    reached[source].add(f"{name}/{pin}")
        for source in sorted(reached):
            pins = reached[source]
            origin = " ".join(sorted(reset_sources(design, resets[source], source_memo)))
            reset = f"{resets[source]} (from {origin})" if origin else resets[source]
            failures.append(f"{source} is reset asynchronously by {reset} and reaches {len(pins)} "
                            f"pin{'' if len(pins) == 1 else 's'} of kept state: {pin_groups(pins)}")
            lines.append(f"{source}\t{design.instances[source][0]}\tkept state\tasynchronous reset "
                         f"{resets[source]}, reaches {' '.join(sorted(pins))}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("# register\tcell\tdirection\treset\n")
            report.write("\n".join(lines) + "\n")
    total = sum(crossing.values())
    for direction in sorted(crossing):
        print(f"reset_crossings: registers launching {direction}: {crossing[direction]}")
    print(f"reset_crossings: registers reset from the other clock domain: {foreign_reset}")
    if kept:
        print(f"reset_crossings: pins of kept state: {len(destinations['macro'])} at macros, "
              f"{len(destinations['register'])} at registers, {len(destinations['gate'])} at clock gate enables")
        print(f"reset_crossings: registers reset asynchronously and reaching kept state: {len(reached)}")
    for text in failures[:40]:
        print(f"  {text}")
    if total == 0:
        print("reset_crossings: FAIL, no register launches into another clock domain, so the netlist was not read")
        return 1
    if failures:
        print(f"reset_crossings: FAIL, registers that break the reset rules: {len(failures)}")
        return 1
    print("reset_crossings: PASS, every launching register is reset synchronously, and registers reset from "
          "the other domain are read only by registers of the same reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
