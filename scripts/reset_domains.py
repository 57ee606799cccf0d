#!/usr/bin/env python3
"""Reset crossings of a flat netlist: reset_domains.py NETLIST --reset PORT:CLOCK... --liberty LIB..."""
import argparse
import gzip
import re
import sys
from collections import deque


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.storage = []
        self.gate = {}
        self.integrated_gate = False
        self.memory = False

    def finish(self, widths):
        inputs = [pin for pin, info in self.pins.items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in self.pins.items() if info.get("direction") == "output"]
        for bus, info in self.buses.items():
            width = widths.get(info.get("bus_type"))
            if width is None:
                raise CheckError(f"bus {bus} of {self.name} has no known type")
            info["bits"] = [f"{bus}[{bit}]" for bit in width]
            (inputs if info.get("direction") == "input" else outputs).extend(info["bits"])
        self.inputs = set(inputs)
        self.outputs = outputs

        clocks = {pin for pin, info in self.pins.items() if info.get("clock") == "true"}
        asynchronous = set()
        for group, _, attributes in self.storage:
            clocks |= names(attributes.get("clocked_on" if group == "ff" else "enable", ""))
            asynchronous |= names(attributes.get("clear", "")) | names(attributes.get("preset", ""))
        if self.integrated_gate:
            clocks |= {pin for pin, info in self.pins.items() if info.get("clock_gate_clock_pin") == "true"}
        self.clock_pins = clocks & self.inputs
        self.asynchronous_pins = asynchronous & self.inputs

        if self.integrated_gate:
            self.kind = "clock gate"
        elif any(group == "ff" for group, _, _ in self.storage):
            self.kind = "flop"
        elif self.storage:
            self.kind = "latch"
        elif self.memory or self.clock_pins:
            self.kind = "macro"
        else:
            self.kind = None
        self.sequential = self.kind is not None

        # outputs reached without a clock
        self.fanout = {pin: [] for pin in self.inputs}
        if self.sequential:
            for pin in self.asynchronous_pins:
                self.fanout[pin] = list(outputs)
            if self.integrated_gate:
                out = [pin for pin, info in self.pins.items() if info.get("clock_gate_out_pin") == "true"]
                if len(out) != 1 or len(self.clock_pins) != 1:
                    raise CheckError(f"clock gate {self.name} has no single clock input and output")
                self.gate = {out[0]: next(iter(self.clock_pins))}
            return
        self.sources = {}
        for pin in outputs:
            function = self.pins.get(pin, {}).get("function")
            if function is None:
                raise CheckError(f"output {pin} of {self.name} has no function")
            self.sources[pin] = sorted(names(function) & self.inputs)
            for source in self.sources[pin]:
                self.fanout[source].append(pin)

    def role(self, pin):
        if pin in self.clock_pins:
            return "clock"
        if pin in self.asynchronous_pins:
            return "asynchronous"
        return "data"


def names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression.strip('"')))


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;"{}\n]*?)\s*;',
                           re.S)
PIN_ATTRIBUTES = {"direction", "clock", "function", "state_function", "bus_type", "clock_gate_clock_pin",
                  "clock_gate_out_pin", "clock_gate_enable_pin", "clock_gate_test_pin"}


def read_liberty(path, cells, types):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"can't read Liberty {path}: {error}")

    stack = []
    cell = pin = storage = bus_type = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, arguments, close, attribute, value = match.groups()
        if group:
            arguments = arguments.strip().strip('"')
            stack.append(group)
            depth = len(stack)
            if depth == 2 and group == "cell":
                cell = False if arguments in cells else Cell(arguments)
                if cell:
                    cells[arguments] = cell
                    found += 1
            elif depth == 2 and group == "type":
                bus_type = types.setdefault(arguments, {})
            elif cell and depth == 3 and group in ("pin", "bus"):
                listed = cell.pins if group == "pin" else cell.buses
                pin = [listed.setdefault(name.strip(), {}) for name in arguments.split(",")]
            elif cell and depth == 3 and group in ("ff", "latch", "statetable"):
                storage = (group, arguments, {})
                cell.storage.append(storage)
            elif cell and depth == 3 and group == "memory":
                cell.memory = True
        elif close:
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
            stack.pop()
            if len(stack) == 2:
                pin = storage = None
            elif len(stack) == 1:
                cell = bus_type = None
        elif attribute:
            value = value.strip().strip('"')
            depth = len(stack)
            if cell and depth == 3 and pin is not None and attribute in PIN_ATTRIBUTES:
                for entry in pin:
                    entry[attribute] = value
            elif cell and depth == 3 and storage is not None:
                storage[2][attribute] = value
            elif cell and depth == 2 and attribute == "clock_gating_integrated_cell":
                cell.integrated_gate = True
            elif bus_type is not None and depth == 2 and attribute in ("bit_from", "bit_to"):
                bus_type[attribute] = int(value)
    if stack:
        raise CheckError(f"{path} ends inside a group")
    if not found:
        raise CheckError(f"no cell in Liberty {path}")


def read_libraries(paths):
    cells, types = {}, {}
    for path in paths:
        read_liberty(path, cells, types)
    widths = {}
    for name, bits in types.items():
        if "bit_from" in bits and "bit_to" in bits:
            step = 1 if bits["bit_to"] >= bits["bit_from"] else -1
            widths[name] = list(range(bits["bit_from"], bits["bit_to"] + step, step))
    for cell in cells.values():
        if cell:
            cell.finish(widths)
    return {name: cell for name, cell in cells.items() if cell}


VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|\d+|[^\s\w])", re.S)


def tokens(text):
    position = 0
    result = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"can't read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            result.append(match.group(1))
    if position != len(text):
        raise CheckError(f"can't read the netlist near: {text[position:position + 60]!r}")
    return result


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    bits = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits:
        text = "".join("x" * bits if digit in "xz?" else format(int(digit, 16), f"0{bits}b") for digit in digits)
    elif digits.isdigit():
        text = format(int(digits), "b")
    else:
        raise CheckError(f"constant {token} can't be read")
    width = int(size) if size else len(text)
    text = text.rjust(width, text[0] if text[0] == "x" else "0")[-width:]
    return [f"1'b{bit}" for bit in text]


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"can't read netlist {path}: {error}")
        self.path = path
        self.words = tokens(text)
        self.at = 0
        self.modules = {}
        while self.at < len(self.words):
            self.expect("module")
            self.read_module()
        if not self.modules:
            raise CheckError(f"no module in {path}")

    def peek(self):
        if self.at >= len(self.words):
            raise CheckError("the netlist ends inside a statement")
        return self.words[self.at]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise CheckError(f"expected {word!r} in the netlist, found {found!r} after "
                             f"{' '.join(self.words[max(0, self.at - 8):self.at - 1])}")

    def identifier(self):
        word = self.take()
        if not (word[0].isalpha() or word[0] in "_\\"):
            raise CheckError(f"expected a name in the netlist, found {word!r}")
        return word[1:] if word[0] == "\\" else word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise CheckError(f"expected a number in the netlist, found {word!r}")
        return int(word)

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def read_module(self):
        name = self.identifier()
        module = {"ports": [], "directions": {}, "ranges": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise CheckError(f"module {name} declares its ports in the header, which is not read")
                module["ports"].append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri"):
                span = self.read_range()
                while True:
                    net = self.identifier()
                    if span:
                        module["ranges"][net] = span
                    if word not in ("wire", "tri"):
                        module["directions"][net] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                while True:
                    target = self.expression()
                    self.expect("=")
                    module["assigns"].append((target, self.expression()))
                    if self.take() == ";":
                        break
            elif word[0].isalpha() or word[0] in "_\\":
                master = word[1:] if word[0] == "\\" else word
                if self.peek() == "#":
                    raise CheckError(f"instance of {master} with parameters in a gate-level netlist")
                instance = self.identifier()
                self.expect("(")
                connections = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        raise CheckError(f"instance {instance} connects its pins by position")
                    pin = self.identifier()
                    self.expect("(")
                    connections[pin] = self.expression() if self.peek() != ")" else None
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.take()
                self.expect(";")
                module["instances"].append((instance, master, connections))
            else:
                raise CheckError(f"unexpected {word!r} in module {name}")

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            if self.peek().isdigit() and self.words[self.at + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("join", parts)
        if "'" in word:
            self.take()
            return ("constant", constant_bits(word))
        net = self.identifier()
        span = self.read_range() if self.peek() == "[" and self.words[self.at + 2] == ":" else None
        if span:
            return ("slice", net, span)
        if self.peek() == "[":
            self.take()
            bit = self.number()
            self.expect("]")
            return ("bit", net, bit)
        return ("net", net)


def bits_of(expression, ranges):
    kind = expression[0]
    if kind == "net":
        span = ranges.get(expression[1])
        if span is None:
            return [expression[1]]
        return bits_of(("slice", expression[1], span), ranges)
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        high, low = expression[2]
        step = -1 if high >= low else 1
        return [f"{expression[1]}[{bit}]" for bit in range(high, low + step, step)]
    if kind == "constant":
        return expression[1]
    if kind == "repeat":
        return bits_of(expression[2], ranges) * expression[1]
    return [bit for part in expression[1] for bit in bits_of(part, ranges)]


class Design:
    def __init__(self, netlist, cells):
        used = {master for module in netlist.modules.values() for _, master, _ in module["instances"]}
        tops = [name for name in netlist.modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"the netlist has {len(tops)} top modules: {', '.join(tops) or 'none'}")
        module = netlist.modules[tops[0]]
        self.top = tops[0]
        ranges = module["ranges"]

        # assigns as aliases
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for target, source in module["assigns"]:
            left, right = bits_of(target, ranges), bits_of(source, ranges)
            if len(left) != len(right):
                raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
            for bit, value in zip(left, right):
                bit, value = root(bit), root(value)
                if bit != value:
                    alias[bit] = value

        self.ports = {}
        for port in module["ports"]:
            direction = module["directions"].get(port)
            if direction is None:
                raise CheckError(f"port {port} has no direction")
            for bit in bits_of(("net", port), ranges):
                self.ports[bit] = direction

        self.instances = []
        self.driver = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[root(bit)] = ("port", bit)
        errors = []
        for instance, master, connections in module["instances"]:
            cell = cells.get(master)
            if cell is None:
                kind = "a module of the netlist, which is not flat" if master in netlist.modules else "in no Liberty"
                errors.append(f"cell {master} of {instance} is {kind}")
                continue
            pins = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                nets = [root(bit) for bit in bits_of(expression, ranges)]
                if pin in cell.buses:
                    names = cell.buses[pin]["bits"]
                    if len(names) != len(nets):
                        errors.append(f"{instance} connects {len(nets)} bits to bus {pin} of {master}")
                        continue
                    pins.update(zip(names, nets))
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(nets) != 1:
                        errors.append(f"{instance} connects {len(nets)} bits to pin {pin} of {master}")
                        continue
                    pins[pin] = nets[0]
                else:
                    errors.append(f"{instance} connects pin {pin}, which {master} does not have")
            index = len(self.instances)
            self.instances.append((instance, cell, pins))
            for pin, net in pins.items():
                if pin in cell.inputs:
                    self.loads.setdefault(net, []).append((index, pin))
                elif net.startswith("1'b"):
                    errors.append(f"output {pin} of {instance} drives a constant")
                elif net in self.driver:
                    errors.append(f"net {net} has two drivers, one of them {instance} pin {pin}")
                else:
                    self.driver[net] = (index, pin)
        if errors:
            listed = errors[:20] + ([f"{len(errors) - 20} more"] if len(errors) > 20 else [])
            raise CheckError("\nFAIL: ".join(listed))
        self.root = root


# A clock is followed back through buffers, inverters and clock gates alone. Any other cell on the way is reported,
# because the clock that comes out of it can't be told from the structure.
def clock_domains(design, clocks):
    known = {}

    def trace(net):
        walked = []
        while True:
            if net in known:
                result = known[net]
                break
            if net in walked:
                result = (None, f"a loop at net {net}")
                break
            walked.append(net)
            driver = design.driver.get(net)
            if driver is None:
                result = (None, "a constant" if net.startswith("1'b") else f"undriven net {net}")
                break
            if driver[0] == "port":
                result = (driver[1], None) if driver[1] in clocks else (None, f"port {driver[1]}")
                break
            instance, cell, pins = design.instances[driver[0]]
            if cell.gate.get(driver[1]):
                source = cell.gate[driver[1]]
            elif not cell.sequential and len(cell.sources[driver[1]]) == 1:
                source = cell.sources[driver[1]][0]
            else:
                result = (None, f"{instance} ({cell.name} pin {driver[1]})")
                break
            if source not in pins:
                result = (None, f"{instance} with its pin {source} open")
                break
            net = pins[source]
        for step in walked:
            known[step] = result
        return result

    domains = []
    errors = []
    for instance, cell, pins in design.instances:
        if not cell.sequential:
            domains.append(None)
            continue
        found = set()
        for pin in sorted(cell.clock_pins):
            if pin not in pins:
                errors.append(f"{cell.kind} {instance} has its clock pin {pin} open")
                continue
            clock, reason = trace(pins[pin])
            if clock is None:
                errors.append(f"the clock of {cell.kind} {instance} pin {pin} reaches no clock port, but {reason}")
            else:
                found.add(clock)
        if len(found) > 1:
            errors.append(f"{cell.kind} {instance} is clocked by {' and '.join(sorted(found))}")
        domains.append(found.pop() if len(found) == 1 else None)
    return domains, errors


# A flop's output follows its asynchronous clear or preset without a clock, so the trace goes on through it and stops
# at every other input of a sequential cell.
def trace_reset(design, port):
    start = design.root(port)
    came_from = {start: None}
    queue = deque([start])
    endpoints = []
    while queue:
        net = queue.popleft()
        for index, pin in design.loads.get(net, []):
            instance, cell, pins = design.instances[index]
            if cell.sequential:
                endpoints.append((index, pin, cell.role(pin), net))
            for output in cell.fanout.get(pin, []):
                target = pins.get(output)
                if target is not None and target not in came_from:
                    came_from[target] = (net, index, pin, output)
                    queue.append(target)
    return endpoints, came_from


def path_to(design, port, came_from, net):
    steps = []
    while came_from.get(net):
        net, index, pin, output = came_from[net]
        instance, cell, _ = design.instances[index]
        steps.append(f"{instance} ({cell.name} {pin}>{output})")
    return " > ".join([port] + steps[::-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("netlist")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT:CLOCK")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    resets = []
    for pair in arguments.reset:
        port, _, clock = pair.partition(":")
        if not port or not clock:
            parser.error(f"--reset {pair} is not PORT:CLOCK")
        resets.append((port, clock))
    clocks = sorted({clock for _, clock in resets})

    # libraries and netlist
    try:
        cells = read_libraries(arguments.liberty)
        design = Design(Netlist(arguments.netlist), cells)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    failures = []

    # ports
    for port in clocks + [port for port, _ in resets]:
        if design.ports.get(port) != "input":
            failures.append(f"{port} is not an input port of {design.top}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    # clock domains
    domains, errors = clock_domains(design, clocks)
    failures += errors
    sequential = [index for index, (_, cell, _) in enumerate(design.instances) if cell.sequential]
    print(f"netlist {arguments.netlist}: {len(design.instances)} cells, {len(sequential)} sequential")
    for clock in clocks:
        kinds = {}
        for index in sequential:
            if domains[index] == clock:
                kind = design.instances[index][1].kind
                kinds[kind] = kinds.get(kind, 0) + 1
        listed = ", ".join(f"{count} {kind}{'s' if count != 1 else ''}" for kind, count in sorted(kinds.items()))
        print(f"{clock}: {sum(kinds.values())} sequential cells ({listed or 'none'})")
        if not kinds:
            failures.append(f"no sequential cell is clocked by {clock}")

    # each reset to its endpoints
    verdicts = []
    for port, own in resets:
        endpoints, came_from = trace_reset(design, port)
        counts = {}
        crossings = []
        for index, pin, role, net in endpoints:
            instance, cell, _ = design.instances[index]
            clock = domains[index] or "unclocked"
            counts[(clock, role)] = counts.get((clock, role), 0) + 1
            if clock != own or role == "clock":
                where = f"{role} pin {pin}" if role != "data" else f"pin {pin}"
                crossings.append(f"{port} reaches {where} of {clock} {cell.kind} {instance}: "
                                 f"{path_to(design, port, came_from, net)}")
        if not any(clock == own for clock, _ in counts):
            crossings.append(f"{port} reaches no sequential input clocked by {own}")
        failures += crossings
        listed = []
        for clock in [own] + sorted(({clock for clock, _ in counts} | set(clocks)) - {own}):
            parts = [f"{counts.get((clock, role), 0)} {role}" for role in ("data", "asynchronous", "clock")
                     if role == "data" or counts.get((clock, role))]
            listed.append(f"{' and '.join(parts)} on {clock}")
        verdicts.append(f"{port} (own clock {own}): {', '.join(listed)}: {'FAIL' if crossings else 'PASS'}")

    for failure in failures:
        print(f"FAIL: {failure}")
    for verdict in verdicts:
        print(verdict)
    if failures:
        print(f"FAIL: {len(failures)} finding{'s' if len(failures) != 1 else ''}, listed above")
        return 1
    print("PASS: each reset reaches the other clock only through flops of its own clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
