#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

CHAINS = 16
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.instances = {}
        self.aliases = []
        self.ports = {}

    def fail(self, message):
        start = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, start) + 1
        raise NetlistError(f"line {line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        return value

    # Read a net, a bit of a bus, a constant or a concatenation
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "number":
            return ("const", self.take()[1])
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()[1]
            self.take("]")
            return ("net", f"{name}[{bit}]")
        return ("net", name)

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        names = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        if direction in ("input", "output"):
            for name in names:
                self.ports[name] = (direction, width)

    def instance(self, master):
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek() == ")":
                expression = None
                start = end = self.tokens[self.index][2]
            else:
                start = self.tokens[self.index][2]
                expression = self.expression()
                end = self.tokens[self.index - 1][3]
            self.take(")")
            pins[pin] = (expression, start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.instances[name] = (master, pins)

    def parse(self):
        self.take("module")
        self.top = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "wire", "inout"):
                self.take()
                self.declaration(word)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                self.aliases.append((left, right))
            elif self.tokens[self.index][0] in ("name", "escaped"):
                self.instance(self.identifier())
            else:
                self.fail(f"cannot read a statement at {word!r}")
        if self.index != len(self.tokens):
            self.fail("text after endmodule")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        parser = Parser(self.text)
        parser.parse()
        self.instances = parser.instances
        self.ports = parser.ports

        # Join the nets of each assign
        self.parent = {}
        for left, right in parser.aliases:
            if left[0] != "net" or right[0] not in ("net", "const"):
                raise NetlistError(f"assign of a concatenation: {left} = {right}")
            if right[0] == "net":
                self.join(left[1], right[1])

        # Index the loads of each net
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, (expression, _, _) in pins.items():
                if expression is not None and expression[0] == "net":
                    self.loads.setdefault(self.find(expression[1]), []).append((name, pin))
        self.scan_outputs = {}
        for chain in range(CHAINS):
            self.scan_outputs[self.find(f"scan_out[{chain}]")] = chain

        # Index the input port bits and the outputs of buffers, inverters and clock gates
        self.input_bits = {}
        for name, (direction, width) in self.ports.items():
            if direction != "input":
                continue
            if width is None:
                self.input_bits[self.find(name)] = name
            else:
                for bit in range(min(width), max(width) + 1):
                    self.input_bits[self.find(f"{name}[{bit}]")] = f"{name}[{bit}]"
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            if CLOCK_GATE.match(master):
                output = "GCLK"
            elif BUFFER.match(master) or INVERTER.match(master):
                output = "Y"
            else:
                continue
            if output in pins and pins[output][0] is not None and pins[output][0][0] == "net":
                self.drivers[self.find(pins[output][0][1])] = name

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        if pin not in pins or pins[pin][0] is None or pins[pin][0][0] != "net":
            raise NetlistError(f"{instance} ({master}) has no net on {pin}")
        return self.find(pins[pin][0][1])

    # Follow a net through buffers and inverters to scan inputs and scan outputs
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.scan_outputs:
                found.append(("port", self.scan_outputs[current], inverters))
            for instance, pin in self.loads.get(current, []):
                master = self.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((self.pin_net(instance, "Y"), inverters))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((self.pin_net(instance, "Y"), inverters + 1))
        return found

    # Follow a net back through buffers and inverters to an input port or a clock gate
    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.input_bits:
                return "port", self.input_bits[net]
            instance = self.drivers.get(net)
            if instance is None:
                return "net", net
            if CLOCK_GATE.match(self.instances[instance][0]):
                return "gate", instance
            net = self.pin_net(instance, "A")
        return "loop", net

    # Name the clock group of a flop: its clock gate, or the port that clocks it
    def clock_group(self, flop):
        kind, name = self.source(self.pin_net(flop, "CLK"))
        if kind == "gate":
            return name
        if kind == "port":
            return f"port {name}"
        raise NetlistError(f"the clock of {flop} comes from {kind} {name}, neither a clock gate nor a port")

    def trace(self, chain):
        net = self.find(f"scan_in[{chain}]")
        flops = []
        inverters = 0
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise NetlistError(f"chain {chain}: {len(found)} successors after {where}: {found[:4]}")
            kind, target, link_inverters = found[0]
            inverters += link_inverters
            if kind == "port":
                if target != chain:
                    raise NetlistError(f"chain {chain} ends on scan_out[{target}]")
                return flops, inverters
            if target in visited:
                raise NetlistError(f"chain {chain} loops at {target}")
            visited.add(target)
            flops.append(target)
            net = self.pin_net(target, "QN")
            inverters += 1


def main():
    arguments = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    arguments.add_argument("netlist")
    arguments.add_argument("--chains", required=True, help="chain table to write")
    arguments.add_argument("--swap", help="netlist copy with two chain links swapped")
    arguments.add_argument("--port-ends", choices=("fail", "report"), default="report",
                           help="fail on, or only report, a chain whose last flop samples an input port")
    options = arguments.parse_args()

    print(f"scan chains: reading {options.netlist}", flush=True)
    try:
        netlist = Netlist(options.netlist)
        scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
        other_flops = [name for name, (master, _) in netlist.instances.items() if re.match(r"^(DFF|DHL|DLL)", master)]
        print(f"scan chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
              f"{len(other_flops)} other flops", flush=True)

        # Trace every chain
        orders = []
        rows = []
        for chain in range(CHAINS):
            flops, inverters = netlist.trace(chain)
            orders.append(flops)
            rows.append((chain, len(flops), inverters))
            print(f"scan chains: chain {chain:2d} length {len(flops)}, {inverters} inversions "
                  f"({inverters - len(flops)} inverters on links), {'inverting' if inverters % 2 else 'non-inverting'}",
                  flush=True)
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL {error}", flush=True)
        return 1

    # Every scan flop in exactly one chain
    chained = [flop for order in orders for flop in order]
    missing = scan_flops - set(chained)
    if len(chained) != len(set(chained)) or missing or other_flops:
        print(f"scan chains: FAIL {len(missing)} scan flops outside the chains, "
              f"{len(other_flops)} flops without scan, {len(chained) - len(set(chained))} in two chains", flush=True)
        for name in sorted(missing)[:5] + other_flops[:5]:
            print(f"scan chains:   {name}")
        return 1

    # Find each flop's clock group, and the input port that each chain's last flop samples
    try:
        groups = {flop: netlist.clock_group(flop) for flop in chained}
        end_sources = [netlist.source(netlist.pin_net(order[-1], "D")) for order in orders]
    except NetlistError as error:
        print(f"scan chains: FAIL {error}", flush=True)
        return 1

    # Count the clock-gate group changes along each chain
    total_changes = 0
    for chain, order in enumerate(orders):
        changes = sum(1 for first, second in zip(order, order[1:]) if groups[first] != groups[second])
        total_changes += changes
        print(f"scan chains: chain {chain:2d} group changes {changes}, clock groups "
              f"{len({groups[flop] for flop in order})}", flush=True)
    print(f"scan chains: group changes {total_changes} in {CHAINS} chains, clock groups "
          f"{len(set(groups.values()))}", flush=True)

    # Report or fail the chains that end on a port register
    port_ends = []
    for chain, (order, (kind, name)) in enumerate(zip(orders, end_sources)):
        if kind == "port":
            port_ends.append(f"chain {chain} ends on {order[-1]}, which samples port {name}")
    for line in port_ends:
        print(f"scan chains: {'FAIL ' if options.port_ends == 'fail' else ''}{line}", flush=True)
    print(f"scan chains: chains ending on a port register {len(port_ends)}", flush=True)
    if port_ends and options.port_ends == "fail":
        return 1

    with open(options.chains, "w") as handle:
        for row in rows:
            handle.write("%d %d %d\n" % row)
    lengths = [row[1] for row in rows]
    print(f"scan chains: {len(chained)} flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"table in {options.chains}", flush=True)

    # Swap the scan inputs of a flop in chain 0 and one in chain 1, at different stages
    if options.swap:
        first_stage = len(orders[0]) // 2
        second_stage = len(orders[1]) // 3
        first = orders[0][first_stage]
        second = orders[1][second_stage]
        _, first_start, first_end = netlist.instances[first][1]["SI"]
        _, second_start, second_end = netlist.instances[second][1]["SI"]
        text = netlist.text
        first_text = text[first_start:first_end]
        second_text = text[second_start:second_end]
        if first_start > second_start:
            first_start, first_end, second_start, second_end = second_start, second_end, first_start, first_end
            first_text, second_text = second_text, first_text
        swapped = (text[:first_start] + second_text + text[first_end:second_start] + first_text + text[second_end:])
        with open(options.swap, "w") as handle:
            handle.write(swapped)
        print(f"scan chains: swapped the scan inputs of {first} (chain 0, stage {first_stage + 1}) and "
              f"{second} (chain 1, stage {second_stage + 1}) in {options.swap}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
