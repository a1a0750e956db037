#!/usr/bin/env python3
"""Changed endpoints between a layout netlist and a new synthesis, and the cones to copy in."""

import argparse
import gzip
import hashlib
import json
import re
import sys
import tomllib

WIDTH = 256
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": 1}


class Failure(Exception):
    pass


def wildcard(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")


def plain(name):
    return name.replace("\\", "")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.enable_pin = None
        self.state = None
        self.reset_pins = set()
        self.buses = {}
        self.memory = False

    def finish(self):
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction != "output")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction != "input")
        if self.state in ("ff", "latch"):
            self.kind = "register"
        elif self.enable_pin:
            self.kind = "gate"
        elif self.state or self.memory or any(self.functions.get(pin) is None for pin in self.outputs):
            self.kind = "macro"
        else:
            self.kind = "logic"
        self.compiled = {}
        if self.kind == "logic":
            self.compiled = {pin: compile_function(self.functions[pin], self.name) for pin in self.outputs}


HEADER = re.compile(r"\b(cell|pin|bus|ff|latch|statetable|type|memory)\s*\(([^(){};]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b(direction|function|clock|clock_gate_enable_pin|bus_type|clear|preset"
                       r"|bit_from|bit_to)\s*:\s*(\"[^\"]*\"|[^;\n]*);")
TABLES = re.compile(r"\b(values|index_1|index_2|index_3)\s*\([^)]*\)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        text = TABLES.sub("", text)

        # Each group's own attributes lie between its header and the next one, since the groups
        # in between (timing, power) hold none of those read here.
        types = {}
        headers = list(HEADER.finditer(text))
        cell = None
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = {}
            for match in ATTRIBUTE.finditer(text, header.end(), end):
                body.setdefault(match.group(1), match.group(2).strip().strip('"'))
            group = header.group(1)
            name = header.group(2).strip().strip('"')
            if group == "type":
                types[name] = (int(body.get("bit_from", 0)), int(body.get("bit_to", 0)))
            elif group == "cell":
                if cell:
                    cell.finish()
                cell = cells[name] = Cell(name)
            elif cell is None:
                continue
            elif group == "memory":
                cell.memory = True
            elif group in ("pin", "bus"):
                direction = body.get("direction")
                if direction not in ("input", "output", "inout"):
                    continue
                pins = [name]
                if group == "bus":
                    first, last = types[body["bus_type"]]
                    step = -1 if first > last else 1
                    pins = cell.buses[name] = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                for pin in pins:
                    cell.directions[pin] = direction
                    if direction != "input":
                        cell.functions[pin] = body.get("function")
                    if body.get("clock") == "true":
                        cell.clock_pins.add(pin)
                    if body.get("clock_gate_enable_pin") == "true":
                        cell.enable_pin = pin
            else:
                cell.state = group
                for key in ("clear", "preset"):
                    cell.reset_pins.update(re.findall(r"[A-Za-z_]\w*", body.get(key, "")))
        if cell:
            cell.finish()
    for cell in cells.values():
        if cell.kind == "register" and "D" not in cell.directions:
            raise Failure(f"register cell {cell.name} has no D pin")
    return cells


# functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text, where):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"{where}: cannot read function {text!r}")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else ""

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise Failure(f"{where}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            tree = ("pin", names.index(token))
        else:
            raise Failure(f"{where}: cannot read function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    # A space between two factors is an AND.
    def conjunction():
        tree = unary()
        while peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, unary())
        return tree

    def exclusive():
        tree = conjunction()
        while peek() == "^":
            take()
            tree = ("xor", tree, conjunction())
        return tree

    def disjunction():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"{where}: cannot read function {text!r}")

    def words(node):
        if node[0] == "const":
            return "-1" if node[1] else "0"
        if node[0] == "pin":
            return f"v{node[1]}"
        if node[0] == "not":
            return f"(~{words(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return f"({words(node[1])} {operator} {words(node[2])})"

    def diagrams(node):
        if node[0] == "const":
            return "T" if node[1] else "F"
        if node[0] == "pin":
            return f"v{node[1]}"
        if node[0] == "not":
            return f"N({diagrams(node[1])})"
        operator = {"and": "A", "or": "O", "xor": "X"}[node[0]]
        return f"{operator}({diagrams(node[1])}, {diagrams(node[2])})"

    arguments = "".join(f", v{index}" for index in range(len(names)))
    word = eval(f"lambda _{arguments}: {words(tree)}")
    diagram = eval(f"lambda A, O, X, N, T, F{arguments}: {diagrams(tree)}")
    return names, word, diagram


# Verilog

INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
REFERENCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*$")
NUMBER = re.compile(r"\s*(\d*)'[sS]?([bBhHoOdD])([0-9a-fA-F_xXzZ]+)\s*$")


def identifier(token):
    # Names as the database holds them: brackets inside an escaped name are escaped.
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_list(text):
    parts = []
    current = []
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        depth += {"{": 1, "}": -1}.get(char, 0)
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.insts = {}
        self.alias = {}
        self.read(cells)
        self.link(cells)

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise Failure(f"{self.path}: cannot read {text[:80]!r}")
            return [bit for part in split_list(text[1:-1]) for bit in self.bits(part)]
        number = NUMBER.match(text)
        if number:
            size, base, digits = number.groups()
            if re.search(r"[xXzZ]", digits):
                raise Failure(f"{self.path}: undefined constant {text!r}")
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "o": 8, "d": 10}[base.lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(size or 32)))]
        reference = REFERENCE.match(text)
        if not reference:
            raise Failure(f"{self.path}: cannot read {text[:80]!r}")
        name, first, last = reference.groups()
        name = identifier(name)
        if first is None and name not in self.buses:
            return [name]
        if first is None:
            first, last = self.buses[name]
        elif last is None:
            last = first
        first, last = int(first), int(last)
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def read(self, cells):
        with open(self.path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", text, re.S)
        if not module or text.count("endmodule") != 1:
            raise Failure(f"{self.path}: expected exactly one module")
        for statement in text[module.end():text.index("endmodule")].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                declaration = DECLARATION.match(statement)
                for name in split_list(declaration.group(4)):
                    name = identifier(name)
                    if declaration.group(2) is not None:
                        self.buses[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if keyword != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = keyword
                            self.port_order.append(bit)
            elif keyword == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                targets, sources = self.bits(left), self.bits(right)
                if len(targets) != len(sources):
                    raise Failure(f"{self.path}: assign of unequal widths: {statement[:80]!r}")
                self.alias.update(zip(targets, sources))
            else:
                instance = INSTANCE.match(statement)
                if not instance:
                    raise Failure(f"{self.path}: cannot read statement {statement[:80]!r}")
                master, name = identifier(instance.group(1)), identifier(instance.group(2))
                if name in self.insts:
                    raise Failure(f"{self.path}: instance {name} appears twice")
                cell = cells.get(master)
                pins = {}
                for connection in CONNECTION.finditer(instance.group(3)):
                    pin, nets = identifier(connection.group(1)), self.bits(connection.group(2))
                    if cell and pin in cell.buses:
                        if len(nets) != len(cell.buses[pin]):
                            raise Failure(f"{self.path}: {name}/{pin} has {len(nets)} bits")
                        pins.update(zip(cell.buses[pin], nets))
                    elif len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        raise Failure(f"{self.path}: {name}/{pin} is not a bus of {master}")
                if pins and cell is None:
                    raise Failure(f"{self.path}: {name} is a {master}, which no Liberty file holds")
                self.insts[name] = (master, pins)

    def net(self, name):
        seen = set()
        while name in self.alias:
            if name in seen:
                raise Failure(f"{self.path}: assign loop at {name}")
            seen.add(name)
            name = self.alias[name]
        return name

    def link(self, cells):
        self.driver = dict((constant, ("const", value)) for constant, value in CONSTANTS.items())
        self.loads = {}
        for name in sorted(self.insts):
            master, pins = self.insts[name]
            for pin in pins:
                if pin not in cells[master].directions:
                    raise Failure(f"{self.path}: {name} ({master}) has no pin {pin}")
                pins[pin] = self.net(pins[pin])
                if cells[master].directions[pin] == "input":
                    self.loads.setdefault(pins[pin], []).append((name, pin))
        for port in self.port_order:
            if self.ports[port] == "input":
                self.add_driver(self.net(port), ("port", port))
            else:
                self.loads.setdefault(self.net(port), []).append(("", port))

        # spares: left out while their outputs drive nothing
        self.spares = set()
        for name in sorted(self.insts):
            master, pins = self.insts[name]
            outputs = [pins[pin] for pin in cells[master].outputs if pin in pins] if pins else []
            if name.startswith("spare_") and not any(self.loads.get(net) for net in outputs):
                self.spares.add(name)
        for name in sorted(self.spares):
            for net in self.insts[name][1].values():
                if net in self.loads:
                    self.loads[net] = [load for load in self.loads[net] if load[0] != name]

        for name in sorted(self.insts):
            master, pins = self.insts[name]
            if not pins or name in self.spares:
                continue
            kind = "gate" if cells[master].kind == "logic" else "leaf"
            for pin in cells[master].outputs:
                if pin in pins:
                    self.add_driver(pins[pin], (kind, name, pin))

    def add_driver(self, net, driver):
        if net in CONSTANTS:
            raise Failure(f"{self.path}: {driver[1]} drives a constant")
        if net in self.driver:
            raise Failure(f"{self.path}: net {net} has two drivers, {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def endpoints(self, cells, skip_ports):
        points = {}
        registers = set()
        for name in sorted(self.insts):
            master, pins = self.insts[name]
            cell = cells.get(master)
            if not pins or name in self.spares:
                continue
            if cell.kind == "register":
                registers.add(name)
                for pin in sorted({"D"} | cell.reset_pins):
                    points[f"{name}/{pin}"] = ("register", name, pin, pins.get(pin))
            elif cell.kind == "gate":
                points[f"{name}/{cell.enable_pin}"] = ("gate", name, cell.enable_pin, pins.get(cell.enable_pin))
            elif cell.kind == "macro":
                for pin in cell.inputs:
                    if pin not in cell.clock_pins:
                        points[f"{name}/{pin}"] = ("macro", name, pin, pins.get(pin))
        skipped = []
        for port in self.port_order:
            if self.ports[port] == "input":
                continue
            if any(pattern.match(port) for pattern in skip_ports):
                skipped.append(port)
            else:
                points[port] = ("output", "", port, self.net(port))
        return points, registers, skipped


# evaluation

def leaf_name(source):
    return source[1] if source[0] == "port" else f"{source[1]}/{source[2]}"


def leaf_word(name):
    return int.from_bytes(hashlib.sha256(f"leaf {name}".encode()).digest(), "big")


class Overflow(Exception):
    pass


class Diagrams:
    def __init__(self, node_limit, table_limit):
        self.node_limit = node_limit
        self.table_limit = table_limit
        self.clear()

    def clear(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.created = 0

    def variable(self, index):
        key = (index, 0, 1)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            self.created += 1
            if self.created > self.node_limit:
                raise Overflow
            found = self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return found

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1 or left == right:
                return right
            if right == 1:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0 or left == right:
                return right
            if right == 0:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        found = self.cache.get(key)
        if found is not None:
            return found
        left_variable, left_low, left_high = self.nodes[left]
        right_variable, right_low, right_high = self.nodes[right]
        variable = min(left_variable, right_variable)
        if left_variable != variable:
            left_low = left_high = left
        if right_variable != variable:
            right_low = right_high = right
        found = self.node(variable, self.apply(operator, left_low, right_low),
                          self.apply(operator, left_high, right_high))
        self.cache[key] = found
        return found

    def operators(self):
        return (lambda a, b: self.apply("and", a, b), lambda a, b: self.apply("or", a, b),
                lambda a, b: self.apply("xor", a, b), lambda a: self.apply("xor", a, 1), 1, 0)


class Evaluator:
    """Values of nets in one domain: simulation words, supports or decision diagrams."""

    def __init__(self, netlist, cells, leaf, gate, constant):
        self.netlist = netlist
        self.cells = cells
        self.leaf = leaf
        self.gate = gate
        self.constant = constant
        self.values = {}
        self.undriven = set()

    def value(self, net):
        if net is None:
            return self.constant(0)
        values = self.values
        driver = self.netlist.driver
        insts = self.netlist.insts
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = driver.get(current)
            if source is None or source[0] != "gate":
                if source is None:
                    self.undriven.add(current)
                    values[current] = self.constant(0)
                elif source[0] == "const":
                    values[current] = self.constant(source[1])
                else:
                    values[current] = self.leaf(source)
                stack.pop()
                continue
            master, pins = insts[source[1]]
            names, word, diagram = self.cells[master].compiled[source[2]]
            inputs = [pins.get(name) for name in names]
            missing = [item for item in inputs if item is not None and item not in values]
            if missing:
                if current in active:
                    raise Failure(f"{self.netlist.path}: combinational loop through {source[1]}")
                active.add(current)
                stack.extend(missing)
                continue
            active.discard(current)
            arguments = [values[item] if item is not None else self.constant(0) for item in inputs]
            values[current] = self.gate(word, diagram, arguments)
            stack.pop()
        return values[net]


def word_domain(netlist, cells, held):
    def leaf(source):
        if source[0] == "port" and source[1] in held:
            return MASK * held[source[1]]
        return leaf_word(leaf_name(source))

    return Evaluator(netlist, cells, leaf, lambda word, diagram, arguments: word(0, *arguments) & MASK,
                     lambda value: MASK * value)


def support_domain(netlist, cells, held, indices, limit):
    def leaf(source):
        if source[0] == "port" and source[1] in held:
            return 0
        return 1 << indices.setdefault(leaf_name(source), len(indices))

    def gate(word, diagram, arguments):
        if None in arguments:
            return None
        result = 0
        for argument in arguments:
            result |= argument
        return result if result.bit_count() <= limit else None

    return Evaluator(netlist, cells, leaf, gate, lambda value: 0)


def diagram_domain(netlist, cells, held, indices, manager):
    operators = manager.operators()

    def leaf(source):
        if source[0] == "port" and source[1] in held:
            return held[source[1]]
        return manager.variable(indices[leaf_name(source)])

    def gate(word, diagram, arguments):
        if None in arguments:
            return None
        try:
            return diagram(*operators, *arguments)
        except Overflow:
            return None

    return Evaluator(netlist, cells, leaf, gate, lambda value: value)


# cones

def cone(netlist, cells, net):
    gates = set()
    leaves = set()
    stack = [net] if net else []
    while stack:
        current = stack.pop()
        source = netlist.driver.get(current)
        if source is None or source[0] != "gate":
            leaves.add(current)
        elif source[1] not in gates:
            gates.add(source[1])
            master, pins = netlist.insts[source[1]]
            stack.extend(pins[pin] for pin in cells[master].inputs if pin in pins)
    return gates, leaves


def reached_endpoints(netlist, cells, start, endpoint_nets):
    master, pins = netlist.insts[start]
    nets = [pins[pin] for pin in cells[master].outputs if pin in pins]
    reached = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        reached.update(endpoint_nets.get(net, ()))
        for name, pin in netlist.loads.get(net, ()):
            if name and cells[netlist.insts[name][0]].kind == "logic":
                load_pins = netlist.insts[name][1]
                nets.extend(load_pins[out] for out in cells[netlist.insts[name][0]].outputs if out in load_pins)
    return reached


# comparison

def compare(args, cells, layout, synth, held, skip_ports):
    layout_points, layout_registers, skipped = layout.endpoints(cells, skip_ports)
    synth_points, synth_registers, _ = synth.endpoints(cells, skip_ports)
    problems = []
    for name in sorted(layout_registers ^ synth_registers):
        problems.append(f"register {name} only in the {'layout' if name in layout_registers else 'synthesis'}")
    for key in sorted(set(layout_points) ^ set(synth_points)):
        problems.append(f"endpoint {key} only in the {'layout' if key in layout_points else 'synthesis'}")
    if problems:
        for problem in problems[:50]:
            print(f"error: {problem}", file=sys.stderr)
        raise Failure(f"{len(problems)} registers or endpoints are in one netlist only")
    keys = sorted(layout_points)

    # simulation signatures
    layout_words = word_domain(layout, cells, held)
    synth_words = word_domain(synth, cells, held)
    changed = {}
    for key in keys:
        difference = layout_words.value(layout_points[key][3]) ^ synth_words.value(synth_points[key][3])
        if difference:
            changed[key] = f"function, {difference.bit_count()} of {WIDTH} patterns"

    # Random words seldom reach a decode of many bits (a read at one address of one hop), so
    # cones of few leaves are compared exactly as well.
    indices = {}
    layout_support = support_domain(layout, cells, held, indices, args.support_limit)
    synth_support = support_domain(synth, cells, held, indices, args.support_limit)
    manager = Diagrams(args.node_limit, args.table_limit)
    layout_diagrams = diagram_domain(layout, cells, held, indices, manager)
    synth_diagrams = diagram_domain(synth, cells, held, indices, manager)
    proved = 0
    for key in keys:
        layout_net, synth_net = layout_points[key][3], synth_points[key][3]
        if key in changed or layout_support.value(layout_net) is None or synth_support.value(synth_net) is None:
            continue
        manager.created = 0
        before = layout_diagrams.value(layout_net)
        after = synth_diagrams.value(synth_net)
        if before is not None and after is not None:
            if before != after:
                changed[key] = "function, by decision diagram"
            else:
                proved += 1

        # Every cone adds to the tables, so they are dropped now and then to bound memory.
        if len(manager.nodes) > manager.table_limit:
            manager.clear()
            layout_diagrams.values.clear()
            synth_diagrams.values.clear()
        elif len(manager.cache) > manager.table_limit:
            manager.cache.clear()

    # kept cells must reach the layout as cells of their own
    endpoint_nets = ({}, {})
    for key in keys:
        for nets, points in zip(endpoint_nets, (layout_points, synth_points)):
            if points[key][3]:
                nets.setdefault(points[key][3], []).append(key)
    kept = {}
    for pattern in args.keep:
        expression = wildcard(pattern)
        matched = sorted(name for name, (master, pins) in synth.insts.items()
                         if pins and name not in synth.spares and expression.match(plain(name)))
        if not matched:
            raise Failure(f"--keep {pattern} matches no cell of {synth.path}")
        for name in matched:
            reached = reached_endpoints(synth, cells, name, endpoint_nets[1])
            if not reached:
                raise Failure(f"kept cell {name} reaches no endpoint of {synth.path}")
            counterpart = next((candidate for candidate in (name, f"eco_{name}") if candidate in layout.insts
                                and layout.insts[candidate][0] == synth.insts[name][0]), None)
            present = reached_endpoints(layout, cells, counterpart, endpoint_nets[0]) if counterpart else set()
            kept[name] = (len(reached), counterpart)
            for key in sorted(reached - present):
                changed.setdefault(key, f"kept cell {name}")

    functions = sum(1 for reason in changed.values() if reason.startswith("function"))
    summary = {"endpoints": len(keys), "proved": proved, "simulated": len(keys) - proved - functions,
               "skipped": skipped, "kept": kept,
               "undriven": (len(layout_words.undriven), len(synth_words.undriven))}
    return layout_points, synth_points, changed, summary


# patch

def build_patch(cells, layout, synth, layout_points, synth_points, changed):
    copied = set()
    rows = []
    for key in sorted(changed):
        new_cells, new_leaves = cone(synth, cells, synth_points[key][3])
        old_cells, _ = cone(layout, cells, layout_points[key][3])
        copied |= new_cells
        rows.append((key, len(new_cells), len(old_cells), len(new_leaves), changed[key]))

    # nets of the new cones: their own, or the layout's at the leaves
    leaves = {}
    internal = set()
    needed = [(f"{name}/{pin}", synth.insts[name][1].get(pin))
              for name in copied for pin in cells[synth.insts[name][0]].inputs]
    needed += [(key, synth_points[key][3]) for key in sorted(changed)]
    for where, net in needed:
        source = synth.driver.get(net)
        if net is None or source is None:
            raise Failure(f"{synth.path}: {where} is open or undriven in the new cone")
        if source[0] == "const":
            raise Failure(f"{synth.path}: {where} is tied to a constant, not to a tie cell")
        if source[0] == "gate":
            internal.add(net)
        else:
            leaves[net] = source

    names = {}
    leaf_rows = []
    for net in sorted(leaves):
        source = leaves[net]
        if source[0] == "port":
            if source[1] not in layout.ports:
                raise Failure(f"port {source[1]} is missing from the layout")
            names[net] = layout.net(source[1])
        else:
            if source[1] not in layout.insts or source[2] not in layout.insts[source[1]][1]:
                raise Failure(f"leaf {leaf_name(source)} of a new cone has no net in the layout")
            names[net] = layout.insts[source[1]][1][source[2]]
        leaf_rows.append({"synth": net, "source": leaf_name(source), "net": names[net]})

    # Cells and nets share one name space in a Verilog netlist, so a new name must be free of both.
    taken = set(layout.insts) | set(layout.driver) | set(layout.loads)
    for master, pins in layout.insts.values():
        taken.update(pins.values())

    def fresh(name):
        while name in taken:
            name = f"eco_{name}"
        taken.add(name)
        return name

    new_nets = [fresh(net) for net in sorted(internal)]
    names.update(zip(sorted(internal), new_nets))
    renamed = {name: fresh(name) for name in sorted(copied)}

    # cells after their loads, for placement beside them
    loads = {}
    for name in copied:
        master, pins = synth.insts[name]
        for pin in cells[master].inputs:
            source = synth.driver[pins[pin]]
            if source[0] == "gate":
                loads.setdefault(source[1], set()).add(name)
    depth = {}
    for name in sorted(copied):
        stack = [name]
        while stack:
            current = stack[-1]
            pending = [load for load in loads.get(current, ()) if load not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max((depth[load] for load in loads.get(current, ())), default=-1)
            stack.pop()

    cell_rows = []
    for name in sorted(copied, key=lambda item: (depth[item], item)):
        master, pins = synth.insts[name]
        connections = {pin: names[net] for pin, net in sorted(pins.items())
                       if pin in cells[master].inputs or net in internal}
        cell_rows.append({"name": renamed[name], "synth": name, "master": master, "pins": connections})

    endpoint_rows = []
    for key in sorted(changed):
        kind, inst, pin, _ = layout_points[key]
        row = {"endpoint": key, "kind": kind, "net": names[synth_points[key][3]]}
        row.update({"port": pin} if kind == "output" else {"instance": inst, "pin": pin})
        endpoint_rows.append(row)

    patch = {"layout_sha256": digest(layout.path), "synth_sha256": digest(synth.path),
             "endpoints": endpoint_rows, "cells": cell_rows, "nets": new_nets, "leaves": leaf_rows}
    return patch, rows


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def write_report(path, args, layout, synth, summary, rows, patch):
    lines = [f"layout     {args.layout}", f"synthesis  {args.synthesis}", ""]
    if rows:
        width = max(len(plain(row[0])) for row in rows)
        lines.append(f"{'endpoint':<{width}}  new cone  old cone  leaves  reason")
        for key, new_cells, old_cells, leaf_count, reason in rows:
            lines.append(f"{plain(key):<{width}}  {new_cells:>8}  {old_cells:>8}  {leaf_count:>6}  {reason}")
        lines.append("")
    for name, (reached, counterpart) in sorted(summary["kept"].items()):
        lines.append(f"kept cell {plain(name)} reaches {reached} endpoints; "
                     f"in the layout: {plain(counterpart) if counterpart else 'no'}")
    if summary["kept"]:
        lines.append("")
    undriven = summary["undriven"]
    lines += [f"outputs left out: {len(summary['skipped'])}; spare cells left out: {len(layout.spares)} in the "
              f"layout, {len(synth.spares)} in the synthesis; undriven nets read: {undriven[0]} and {undriven[1]}",
              f"endpoints compared: {summary['endpoints']}, equal by decision diagram {summary['proved']}, "
              f"equal under {WIDTH} random patterns only {summary['simulated']}",
              f"changed endpoints: {len(rows)}",
              f"patch: {len(patch['cells'])} cells, {len(patch['nets'])} nets, {len(patch['leaves'])} leaves, "
              f"{len(patch['endpoints'])} endpoint pins"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--synthesis", "--synth", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lib", "--liberty", nargs="+", required=True, help="Liberty files, gzip or not")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--inserted", metavar="TOML", help="sign-off configuration whose [[inserted]] "
                        "tables give held inputs and the outputs that only the layout drives")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--skip-port", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--keep", action="append", default=[], metavar="PATTERN",
                        help="synthesis cells that must reach the layout as cells of their own")
    parser.add_argument("--support-limit", type=int, default=48, help="most leaves of a cone compared exactly")
    parser.add_argument("--node-limit", type=int, default=20000, help="decision diagram nodes a cone may add")
    parser.add_argument("--table-limit", type=int, default=1000000)
    args = parser.parse_args()
    try:
        run(args)
    except (Failure, OSError, tomllib.TOMLDecodeError) as failure:
        print(f"error: {failure}", file=sys.stderr)
        return 1
    return 0


def run(args):
    held = {}
    skip_patterns = list(args.skip_port)
    if args.inserted:
        with open(args.inserted, "rb") as stream:
            configuration = tomllib.load(stream)
        for table in configuration.get("inserted", []):
            held.update(table.get("hold", {}))
            skip_patterns += table.get("ports", [])
    for item in args.hold:
        port, _, value = item.partition("=")
        held[port] = value
    for port, value in list(held.items()):
        if str(value) not in ("0", "1") or "/" in port:
            raise Failure(f"hold {port} = {value}: only input ports held at 0 or 1 are taken")
        held[port] = int(value)

    cells = read_liberty(args.lib)
    layout = Netlist(args.layout, cells)
    synth = Netlist(args.synthesis, cells)
    for netlist in (layout, synth):
        for port in held:
            if netlist.ports.get(port) != "input":
                raise Failure(f"{netlist.path}: held port {port} is no input")
    skip_ports = [wildcard(pattern) for pattern in skip_patterns]
    for pattern, expression in zip(skip_patterns, skip_ports):
        if not any(expression.match(port) for port in layout.ports):
            raise Failure(f"port pattern {pattern} matches no port of {layout.path}")

    layout_points, synth_points, changed, summary = compare(args, cells, layout, synth, held, skip_ports)
    patch, rows = build_patch(cells, layout, synth, layout_points, synth_points, changed)
    with open(args.patch, "w") as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)
        stream.write("\n")
    write_report(args.report, args, layout, synth, summary, rows, patch)


if __name__ == "__main__":
    sys.exit(main())
