#!/usr/bin/env python3
"""Functional patch of a routed design from a new synthesized netlist.

Usage: eco_patch.py [--keep PORT_PATTERN]... ROUTED.v NEW.v PATCH_OUT LIBERTY...

Nets of both netlists are numbered by structure from the leaves up
(register and clock-gate outputs by instance name, ports, macro outputs,
constants): a gate's output number follows from its function and the
numbers at its inputs, with symmetric inputs sorted, buffers passed through
and inverter pairs removed. Where structure differs, simulation proposes an
old net and an SMT solver proves it equal. Every sink of the new netlist
(register, clock-gate and macro inputs, output ports) whose function
changed either keeps its old gate, with only the inputs that differ moved,
or is reconnected to a copy of the new cone. The routed netlist is matched
directly, because its repairs copied inverters and moved loads between
them, so that the synthesized netlist's gate names no longer tell its logic.
"""
import gzip
import re
import sys
from collections import defaultdict

PREFIX = "eco1_"
TREES = {}


# cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                cell["pins"].setdefault(pin, {"direction": None, "bus": match.group(1) == "bus"})
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                cell["pins"][pin]["direction"] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    def expr_xor():
        node = expr_and()
        while peek() == "^":
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_and():
        node = expr_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, expr_not())
        return node

    def expr_not():
        if peek() == "!":
            take()
            return ("not", expr_not())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = expr_or()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    return expr_or()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        table |= evaluate(tree, values) << row
    return table


def describe_cells(liberty):
    """kind, inputs, outputs, and per output its function key and symmetric input groups"""
    described = {}
    for name, cell in liberty.items():
        inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
        outputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "output")
        entry = {"inputs": inputs, "outputs": outputs, "bus": {p for p, d in cell["pins"].items() if d["bus"]}}
        if any(data["bus"] for data in cell["pins"].values()):
            entry["kind"] = "macro"
        elif cell["sequential"]:
            entry["kind"] = "sequential"
        elif not outputs:
            entry["kind"] = "physical"
        else:
            entry["kind"] = "logic"
            entry["function"] = {}
            for output in outputs:
                tree = parse_function(cell["functions"].get(output, "0"))
                table = truth_table(tree, inputs)
                groups = []
                for pin in inputs:
                    for group in groups:
                        other = group[0]
                        swapped = truth_table(tree, [other if p == pin else pin if p == other else p for p in inputs])
                        if swapped == table:
                            group.append(pin)
                            break
                    else:
                        groups.append([pin])
                width = len(inputs)
                if width == 0:
                    shape = ("const", table & 1)
                elif width == 1 and table == 0b10:
                    shape = ("buffer",)
                elif width == 1 and table == 0b01:
                    shape = ("inverter",)
                else:
                    shape = ("gate", tuple(inputs), table)
                    TREES.setdefault(shape, tree)
                entry["function"][output] = (shape, groups)
        described[name] = entry
    return described


# netlists
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    widths = {}
    instances = {}
    assigns = []
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in split_names(match.group(5)):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        name = unescape(name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            pins[pin] = expression.strip()
        instances[name] = (master, pins)
    return {"ports": ports, "widths": widths, "instances": instances, "assigns": assigns}


def split_statements(text):
    statement = []
    escaped = False
    for character in text:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
            continue
        if character == ";":
            yield "".join(statement)
            statement = []
            continue
        statement.append(character)


def split_names(text):
    return [unescape(part) for part in tokenize_concat(text) if part.strip()]


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand(expression, widths):
    """bits of a connection, most significant first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        bits = []
        for part in tokenize_concat(inner):
            bits.extend(expand(part, widths))
        return bits
    match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
    if match:
        size = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.match(r"([\w$.]+)\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def tokenize_concat(text):
    parts, depth, current, escaped = [], 0, [], False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Design:
    """a netlist's nets, their drivers and loads, as pins of single bits"""

    def __init__(self, netlist, cells, physical_ok=False):
        if physical_ok:
            netlist["instances"] = {name: item for name, item in netlist["instances"].items() if item[0] in cells}
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        widths = netlist["widths"]
        for name, (master, pins) in netlist["instances"].items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty cell {master} for {name}")
            for pin, expression in pins.items():
                bits = expand(expression, widths)
                if pin in cell["bus"]:
                    keys = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                elif len(bits) == 1:
                    keys = [pin]
                elif not bits:
                    continue
                else:
                    raise SystemExit(f"eco_patch: {name}/{pin} has {len(bits)} bits")
                direction = "output" if pin in cell["outputs"] else "input"
                for key, net in zip(keys, bits):
                    self.pin_net[(name, key)] = net
                    if direction == "output":
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        for port, kind in netlist["ports"].items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for left, right in netlist["assigns"]:
            for target, source in zip(expand(left, widths), expand(right, widths)):
                self.driver[target] = ("assign", source)

    def kind(self, instance):
        return self.cells[self.netlist["instances"][instance][0]]["kind"]

    def master(self, instance):
        return self.netlist["instances"][instance][0]


class Numbering:
    """structural numbers shared by both netlists"""

    def __init__(self):
        self.table = {}
        self.keys = []

    def number(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.keys)
            self.table[key] = found
            self.keys.append(key)
        return found

    def label(self, design, net, memo, found=None):
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, pending = self.key_of(design, current, memo)
            if pending:
                if current in expanded:
                    raise SystemExit(f"eco_patch: combinational loop through {current}")
                expanded.add(current)
                for item in pending:
                    if item in expanded and item not in memo:
                        raise SystemExit(f"eco_patch: combinational loop through {item}")
                stack.extend(pending)
                continue
            memo[current] = found(key) if found else key
            stack.pop()
        return memo[net]

    def key_of(self, design, net, memo):
        """(number, nets still to label)"""
        if net.startswith("const:"):
            return self.number(("const", int(net[6:]))), []
        driver = design.driver.get(net)
        if driver is None:
            return self.number(("undriven", net)), []
        instance, pin = driver
        if instance == "port":
            return self.number(("port", pin)), []
        if instance == "assign":
            if pin in memo:
                return memo[pin], []
            return None, [pin]
        master = design.master(instance)
        cell = design.cells[master]
        if cell["kind"] != "logic":
            return self.number(("leaf", instance, pin)), []
        shape, groups = cell["function"][pin]
        if shape[0] == "const":
            return self.number(("const", shape[1])), []
        inputs = {input_pin: design.pin_net.get((instance, input_pin)) for input_pin in cell["inputs"]}
        pending = [n for n in inputs.values() if n is not None and n not in memo]
        if pending:
            return None, pending
        numbers = {p: (memo[n] if n is not None else self.number(("open",))) for p, n in inputs.items()}
        if shape[0] == "buffer":
            return numbers[cell["inputs"][0]], []
        if shape[0] == "inverter":
            inner = numbers[cell["inputs"][0]]
            inner_key = self.keys[inner]
            if inner_key[0] == "inverter":
                return inner_key[1], []
            return self.number(("inverter", inner)), []
        signature = tuple(tuple(sorted(numbers[p] for p in group)) for group in groups)
        return self.number(("gate", shape, tuple(map(tuple, groups)), signature)), []


class Values:
    """simulated values of each number; the leaves are shared by both netlists

    Four random batches (uniform, leaves mostly copying one common bit so that
    wide compares match, leaves mostly high, mostly low), and above them the
    solver's counterexamples."""

    def __init__(self, numbering, batch, seed):
        import random
        self.numbering = numbering
        self.batch = batch
        self.random = random.Random(seed)
        self.common = self.random.getrandbits(batch)
        self.leaves = {}
        self.examples = []
        self.width = 4 * batch
        self.values = []

    def dense(self, ones):
        value = 0
        for _ in range(ones):
            value |= self.random.getrandbits(self.batch)
        return value

    def leaf(self, number, first=None):
        """random bits of a leaf, and its bits in the examples from first on"""
        if number not in self.leaves:
            batch = self.batch
            full = (1 << batch) - 1
            uniform = self.random.getrandbits(batch)
            keep = self.dense(4)
            copied = (self.common & keep) | (self.random.getrandbits(batch) & ~keep & full)
            high = self.dense(3)
            low = ~self.dense(3) & full
            self.leaves[number] = uniform | copied << batch | high << 2 * batch | low << 3 * batch
        value = self.leaves[number]
        bits = 0
        for index in range(first or 0, len(self.examples)):
            bit = self.examples[index].get(number)
            if bit is None:
                bit = (value >> (index * 7 % (4 * self.batch))) & 1
            bits |= bit << (index - (first or 0))
        return bits if first is not None else value | bits << 4 * self.batch

    def add_example(self, example):
        self.examples.append(example)

    def refresh(self):
        """the examples added since the last refresh, simulated alone and put on top"""
        first = self.width - 4 * self.batch
        count = len(self.examples) - first
        if count <= 0:
            return
        keys = self.numbering.keys
        mask = (1 << count) - 1
        bits = []
        for number in range(len(self.values)):
            key = keys[number]
            kind = key[0]
            if kind == "const":
                bits.append(mask if key[1] else 0)
            elif kind == "inverter":
                bits.append(mask ^ bits[key[1]])
            elif kind == "gate":
                pins = {}
                for group, numbers in zip(key[2], key[3]):
                    for pin, n in zip(group, numbers):
                        pins[pin] = bits[n]
                bits.append(simulate(TREES[key[1]], pins, mask))
            else:
                bits.append(self.leaf(number, first))
        shift = self.width
        self.values = [value | extra << shift for value, extra in zip(self.values, bits)]
        self.width += count

    def extend(self):
        keys = self.numbering.keys
        values = self.values
        mask = (1 << self.width) - 1
        first = len(self.examples) - (self.width - 4 * self.batch)
        while len(values) < len(keys):
            key = keys[len(values)]
            kind = key[0]
            if kind == "const":
                values.append(mask if key[1] else 0)
            elif kind == "inverter":
                values.append(mask ^ values[key[1]])
            elif kind == "gate":
                pins = {}
                for group, numbers in zip(key[2], key[3]):
                    for pin, number in zip(group, numbers):
                        pins[pin] = values[number]
                values.append(simulate(TREES[key[1]], pins, mask))
            else:
                number = len(values)
                value = self.leaf(number)
                values.append(value & mask)

    def __getitem__(self, number):
        if number >= len(self.values):
            self.extend()
        return self.values[number]


def simulate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ simulate(node[1], values, mask)
    left, right = simulate(node[1], values, mask), simulate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Prover:
    """equivalence of two numbers by an SMT solver, every number a defined term"""

    def __init__(self, numbering, timeout_ms):
        import subprocess
        self.numbering = numbering
        self.defined = set()
        self.leaves = set()
        self.example = None
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.proved = 0
        self.refuted = 0
        self.unknown = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def term(self, node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.term(node[1], pins)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {self.term(node[1], pins)} {self.term(node[2], pins)})"

    def define(self, number):
        keys = self.numbering.keys
        stack = [number]
        lines = []
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            key = keys[current]
            needed = [key[1]] if key[0] == "inverter" else [n for numbers in key[3] for n in numbers] if key[0] == "gate" else []
            missing = [n for n in needed if n not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            if key[0] == "const":
                lines.append(f"(define-fun k{current} () Bool {'true' if key[1] else 'false'})")
            elif key[0] == "inverter":
                lines.append(f"(define-fun k{current} () Bool (not k{key[1]}))")
            elif key[0] == "gate":
                pins = {}
                for group, numbers in zip(key[2], key[3]):
                    for pin, n in zip(group, numbers):
                        pins[pin] = f"k{n}"
                lines.append(f"(define-fun k{current} () Bool {self.term(TREES[key[1]], pins)})")
            else:
                lines.append(f"(declare-const k{current} Bool)")
                self.leaves.add(current)
            self.defined.add(current)
            stack.pop()
        if lines:
            self.send("\n".join(lines))

    def cone_leaves(self, numbers):
        keys = self.numbering.keys
        seen, stack, found = set(), list(numbers), []
        while stack:
            number = stack.pop()
            if number in seen:
                continue
            seen.add(number)
            key = keys[number]
            if key[0] == "inverter":
                stack.append(key[1])
            elif key[0] == "gate":
                stack.extend(n for group in key[3] for n in group)
            elif key[0] != "const":
                found.append(number)
        return found

    def equal(self, first, second):
        """true only if proved; a counterexample is kept for the simulation"""
        self.define(first)
        self.define(second)
        self.send(f"(push)\n(assert (not (= k{first} k{second})))\n(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "sat":
            self.refuted += 1
            leaves = self.cone_leaves([first, second])
            if leaves:
                self.send("(get-value (" + " ".join(f"k{n}" for n in leaves) + "))")
                self.process.stdin.flush()
                text = ""
                while text.count("(") != text.count(")") or not text:
                    text += self.process.stdout.readline()
                self.example = {int(n): 1 if v == "true" else 0 for n, v in re.findall(r"\(k(\d+) (true|false)\)", text)}
        elif answer == "unsat":
            self.proved += 1
        else:
            self.unknown += 1
        self.send("(pop)")
        return answer == "unsat"


class Reuse:
    """old gates that take a new gate's place, matched from a changed sink down"""

    def __init__(self, old, new, old_memo, new_memo, cells, routed):
        self.old, self.new = old, new
        self.old_memo, self.new_memo = old_memo, new_memo
        self.cells = cells
        self.routed = routed
        self.claimed = set()
        self.rewires = []

    def logic_driver(self, design, net):
        """the gate behind a net, past buffers"""
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None or driver[0] in ("port", "assign"):
                return None
            instance, pin = driver
            cell = self.cells[design.master(instance)]
            if cell["kind"] != "logic":
                return None
            if cell["function"][pin][0][0] != "buffer":
                return instance, pin
            net = design.pin_net.get((instance, cell["inputs"][0]))
            if net is None:
                return None
        return None

    def load_count(self, design, net):
        count = 0
        for instance, pin in design.loads.get(net, []):
            if instance != "port":
                cell = self.cells[design.master(instance)]
                if cell["kind"] == "logic" and cell["function"][cell["outputs"][0]][0][0] == "buffer":
                    count += self.load_count(design, design.pin_net[(instance, cell["outputs"][0])])
                    continue
            count += 1
        return count

    def reference(self, net):
        """the routed design's driver of an old net, past buffers"""
        for _ in range(64):
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "assign":
                break
            instance, pin = driver
            if instance == "port":
                return ("port", pin)
            cell = self.cells[self.old.master(instance)]
            if cell["kind"] == "logic":
                shape = cell["function"][pin][0]
                if shape[0] == "const":
                    return ("const", shape[1])
                if shape[0] == "buffer":
                    net = self.old.pin_net[(instance, cell["inputs"][0])]
                    continue
            return ("old", instance, pin)
        raise SystemExit(f"eco_patch: no driver for old net {net}")

    def match(self, net, old_net):
        if self.new_memo[net] == self.old_memo[old_net]:
            return True
        new_driver = self.logic_driver(self.new, net)
        old_driver = self.logic_driver(self.old, old_net)
        if new_driver is None or old_driver is None:
            return False
        gate, pin = old_driver
        new_gate, new_pin = new_driver
        new_cell = self.cells[self.new.master(new_gate)]
        old_cell = self.cells[self.old.master(gate)]
        if len(old_cell["outputs"]) != 1 or pin != new_pin or new_cell["function"][new_pin][0] != old_cell["function"][pin][0]:
            return False
        if gate in self.claimed or gate not in self.routed:
            return False
        if self.load_count(self.old, self.old.pin_net[(gate, pin)]) != 1:
            return False
        for input_pin in old_cell["inputs"]:
            reference = self.reference(self.old.pin_net[(gate, input_pin)])
            if reference[0] == "old" and reference[1] not in self.routed:
                return False
        self.claimed.add(gate)
        for group in old_cell["function"][pin][1]:
            new_inputs = [self.new.pin_net[(new_gate, p)] for p in group]
            old_inputs = [(p, self.old.pin_net[(gate, p)]) for p in group]
            pairs = []
            for new_input in list(new_inputs):
                for item in old_inputs:
                    if self.old_memo[item[1]] == self.new_memo[new_input]:
                        pairs.append((new_input, item))
                        old_inputs.remove(item)
                        new_inputs.remove(new_input)
                        break
            pairs.extend(zip(new_inputs, old_inputs))
            for new_input, (old_pin, old_input) in pairs:
                if self.new_memo[new_input] == self.old_memo[old_input] or self.match(new_input, old_input):
                    continue
                self.rewires.append((gate, group, old_input, new_input))
        return True


def canonical_source(design, cells, net):
    """a net's source past buffers and inverters, with the number of inversions"""
    inverted = 0
    for _ in range(128):
        driver = design.driver.get(net)
        if driver is None:
            return (inverted, "none", net)
        instance, pin = driver
        if instance == "port":
            return (inverted, "port", pin)
        if instance == "assign":
            net = pin
            continue
        cell = cells[design.master(instance)]
        if cell["kind"] == "logic":
            shape = cell["function"][pin][0]
            if shape[0] == "const":
                return (0, "const", shape[1] ^ inverted)
            if shape[0] in ("buffer", "inverter"):
                inverted ^= shape[0] == "inverter"
                net = design.pin_net.get((instance, cell["inputs"][0]))
                continue
        return (inverted, instance, pin)
    return (inverted, "deep", net)


def net_name(net):
    return PREFIX + re.sub(r"\W", "_", net).strip("_")


def main():
    sys.setrecursionlimit(200000)
    import fnmatch
    arguments = sys.argv[1:]
    kept_ports = []
    while arguments and arguments[0] == "--keep":
        kept_ports.append(arguments[1])
        arguments = arguments[2:]
    routed_path, new_path, out_path = arguments[:3]
    cells = describe_cells(read_liberty(arguments[3:]))
    old = Design(read_netlist(routed_path), cells, physical_ok=True)
    new = Design(read_netlist(new_path), cells)
    routed = set(old.netlist["instances"])

    # old numbers first, by structure
    numbering = Numbering()
    old_memo, new_memo = {}, {}
    for net in list(old.driver) + list(old.loads):
        numbering.label(old, net, old_memo)
    old_count = len(numbering.keys)
    values = Values(numbering, 1024, "eco1")
    values.extend()

    # the routed design's net for a number: the driver of an old net that it kept
    represented = {}
    for net, number in old_memo.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] == "assign":
            continue
        instance, pin = driver
        if instance == "port":
            reference = ("port", pin)
        elif instance in routed:
            if old.kind(instance) == "logic" and cells[old.master(instance)]["function"][pin][0][0] == "buffer":
                continue
            reference = ("old", instance, pin)
        else:
            continue
        if number not in represented or represented[number][0] != "port" and reference[0] == "port":
            represented[number] = reference
    for number, key in enumerate(numbering.keys):
        if key[0] == "const":
            represented[number] = ("const", key[1])

    # old numbers by value, those that the routed design has first; a value
    # shared by many numbers is no guide
    by_value = defaultdict(list)

    def index():
        by_value.clear()
        for number in sorted(range(old_count), key=lambda n: n not in represented):
            if numbering.keys[number][0] != "undriven":
                by_value[values[number]].append(number)

    index()
    prover = Prover(numbering, 5000)
    merged = 0
    pending = []

    def found(number):
        """a new number that the old netlist lacks, merged with an old one proved equal"""
        nonlocal merged
        if number < old_count:
            return number
        candidates = by_value.get(values[number], [])
        if len(candidates) > 16:
            candidates = [c for c in candidates if numbering.keys[c][:2] == numbering.keys[number][:2]]
        for candidate in candidates[:3]:
            if prover.equal(number, candidate):
                merged += 1
                return candidate
            if prover.example is not None:
                pending.append(prover.example)
                prover.example = None
                # new patterns separate the classes that looked alike
                if len(pending) >= 16:
                    for example in pending:
                        values.add_example(example)
                    pending.clear()
                    values.refresh()
                    index()
                if values[number] != values[candidate]:
                    break
        return number

    for net in list(new.driver) + list(new.loads):
        numbering.label(new, net, new_memo, found)

    new_driver_of = {}
    for net, number in new_memo.items():
        driver = new.driver.get(net)
        if driver and driver[0] not in ("port", "assign"):
            instance, pin = driver
            if new.kind(instance) == "logic" and cells[new.master(instance)]["function"][pin][0][0] == "buffer":
                continue
            new_driver_of.setdefault(number, (instance, pin, net))

    lines = []
    created = {}
    copied = []

    def same(first, second):
        if first == second:
            return True
        if values[first] != values[second]:
            return False
        return prover.equal(first, second)

    def resolve(number):
        """a reference to a net that carries this number, copying gates as needed"""
        if number in represented:
            return represented[number]
        if number in created:
            return created[number]
        driver = new_driver_of.get(number)
        if driver is None:
            raise SystemExit(f"eco_patch: nothing drives {numbering.keys[number]}")
        instance, pin, net = driver
        reference = ("net", net_name(net))
        created[number] = reference
        lines.append(f"net {net_name(net)}")
        if new.kind(instance) == "logic":
            name = PREFIX + instance.strip("_")
            lines.append(f"cell {name} {new.master(instance)}")
            copied.append(name)
            lines.append(f"connect {name} {pin} net {net_name(net)}")
            for input_pin in cells[new.master(instance)]["inputs"]:
                input_net = new.pin_net.get((instance, input_pin))
                if input_net is not None:
                    lines.append(f"connect {name} {input_pin} " + " ".join(map(str, resolve(new_memo[input_net]))))
        return reference

    # registers and macros of the new netlist, and their pins whose function changed
    added = []
    for name, (master, pins) in sorted(new.netlist["instances"].items()):
        kind = cells[master]["kind"]
        if kind in ("sequential", "macro") and name not in old.netlist["instances"]:
            if kind != "sequential" or not master.startswith("DFF"):
                raise SystemExit(f"eco_patch: new {kind} {name} ({master}) is not handled")
            added.append(name)
    by_instance = defaultdict(list)
    for (instance, pin), net in new.pin_net.items():
        by_instance[instance].append((pin, net))
    sinks = []
    unchanged_by_proof = 0
    for name in sorted(by_instance):
        cell = cells[new.master(name)]
        if cell["kind"] not in ("sequential", "macro"):
            continue
        for pin, net in sorted(by_instance[name]):
            if pin.split("[")[0] in cell["outputs"]:
                continue
            if name not in added and re.search(r"clk", pin, re.I):
                continue
            number = new_memo[net]
            if name not in added:
                old_net = old.pin_net.get((name, pin))
                if old_net is not None and old_memo.get(old_net) == number:
                    continue
                if old_net is not None and same(number, old_memo[old_net]):
                    unchanged_by_proof += 1
                    continue
            sinks.append((name, pin, number, net, old_net))
    for port, kind in sorted(new.netlist["ports"].items()):
        if kind == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in kept_ports):
            number = new_memo[port]
            if old_memo.get(port) == number:
                continue
            if port in old_memo and same(number, old_memo[port]):
                unchanged_by_proof += 1
                continue
            sinks.append(("port", port, number, port, port if port in old_memo else None))

    # added registers, on the clock of their release peers, scan pins tied
    domains = defaultdict(list)
    for name in old.netlist["instances"]:
        if old.kind(name) == "sequential" and re.match(r"(DFF|SDF)", old.master(name)):
            clock = old.pin_net.get((name, "CLK"))
            if clock is not None:
                domains[old_memo[clock]].append(name)
    used_domains = set()
    for name in added:
        master = new.master(name)
        scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        lines.append(f"cell {name} {scan}")
        qn_net = new.pin_net.get((name, "QN"))
        if qn_net is not None:
            lines.append(f"connect {name} QN " + " ".join(map(str, resolve(new_memo[qn_net]))))
        clock = new_memo[new.pin_net[(name, "CLK")]]
        if not domains.get(clock):
            raise SystemExit(f"eco_patch: no release register shares the clock of {name}")
        used_domains.add(clock)
        lines.append(f"clock {name} CLK domain{clock}")
        if scan != master:
            lines.append(f"tie {name} SE 0")
            lines.append(f"tie {name} SI 0")
    for clock in sorted(used_domains):
        lines.append(f"domain domain{clock} " + " ".join(domains[clock]))

    changed = 0
    # Changed sinks whose old gate has the new gate's function reuse it, with
    # only the inputs that differ moved; the rest get the copied cone.
    reuse = Reuse(old, new, old_memo, new_memo, cells, routed)
    rewired_sinks = set()
    for name, pin, number, net, old_net in sinks:
        if name in added or old_net is None:
            continue
        if reuse.match(net, old_net):
            rewired_sinks.add((name, pin))
    for gate in reuse.claimed:
        output = old.pin_net[(gate, cells[old.master(gate)]["outputs"][0])]
        number = old_memo[output]
        if represented.get(number, ("",))[1:2] == (gate,):
            del represented[number]
    for gate, pins, old_net, net in reuse.rewires:
        old_reference = " ".join(map(str, reuse.reference(old_net)))
        lines.append(f"rewire {gate} {','.join(pins)} {old_reference} to " + " ".join(map(str, resolve(new_memo[net]))))
    sinks = [sink for sink in sinks if (sink[0], sink[1]) not in rewired_sinks]

    for name, pin, number, net, old_net in sinks:
        if name in added and pin == "CLK":
            continue
        reference = " ".join(map(str, resolve(number)))
        if name == "port":
            lines.append(f"sinkport {pin} {reference}")
        elif name in added:
            lines.append(f"connect {name} {pin} {reference}")
        else:
            lines.append(f"sink {name} {pin} {reference}")
            changed += 1

    removed = [name for name in old.netlist["instances"] if old.kind(name) == "sequential" and name not in new.netlist["instances"]]
    for name in removed:
        lines.append(f"unread {name}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    old_gates = sum(1 for name in old.netlist["instances"] if old.kind(name) == "logic")
    new_gates = sum(1 for name in new.netlist["instances"] if new.kind(name) == "logic")
    print(f"eco1: netlists, {old_gates} gates in the routed design and {new_gates} in the new netlist")
    print(f"eco1: solver, {prover.proved} equal, {prover.refuted} different, {prover.unknown} undecided; "
          f"{merged} new nets merged with old ones, {unchanged_by_proof} sinks found unchanged")
    print(f"eco1: reuse, {len(rewired_sinks)} changed sinks kept on their old gates, {len(reuse.claimed)} old gates kept, "
          f"{len(reuse.rewires)} of their inputs moved")
    print(f"eco1: patch, {len(copied)} gates copied, {len(added)} registers added, {len(removed)} registers no longer read, "
          f"{changed} register and macro pins and {sum(1 for s in sinks if s[0] == 'port')} output ports reconnected")


if __name__ == "__main__":
    main()
