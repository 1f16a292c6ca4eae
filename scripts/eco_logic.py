#!/usr/bin/env python3
# Logic of a metal-only ECO

import argparse
import collections
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

import liberty_function

NAME = "eco_logic"
SPARE_MASTERS = (
    "INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NAND3x1_ASAP7_75t_L "
    "NOR3x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L"
)
WIDTH = 16384
ROUNDS = 4
CONFIRM_ROUNDS = 8
CHECK_ROUNDS = 4
PROOF_SECONDS = 300
REFINEMENTS = 30
MOST_CHANGED = 64
TEMPORARY = None

START = time.time()


class Refusal(Exception):
    pass


def progress(text):
    print(f"{NAME}: [{time.time() - START:6.1f} s] {text}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Boolean functions of the Liberty files
def parse_function(text):
    try:
        return liberty_function.parse_function(text)
    except ValueError as error:
        raise Refusal(str(error))


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            variables(term, found)
    return found


def substitute(node, mapping):
    kind = node[0]
    if kind == "var":
        return mapping.get(node[1], node)
    if kind == "const":
        return node
    if kind == "not":
        return ("not", substitute(node[1], mapping))
    return (kind, [substitute(term, mapping) for term in node[1]])


# Spellings of a constant 1, a constant 0 and an inversion
PYTHON_SPELLING = ("M", "0", "(M ^ {})")
VERILOG_SPELLING = ("1'b1", "1'b0", "~{}")


def expression_text(node, names, spelling):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return spelling[0] if node[1] else spelling[1]
    if kind == "not":
        return spelling[2].format(expression_text(node[1], names, spelling))
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(expression_text(term, names, spelling) for term in node[1]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


COMPILED = {}


def compile_function(node, count):
    key = (repr(node), count)
    if key not in COMPILED:
        arguments = [f"a{i}" for i in range(count)]
        text = expression_text(node, {f"${i}": arguments[i] for i in range(count)}, PYTHON_SPELLING)
        COMPILED[key] = eval(f"lambda {', '.join(arguments)}: {text}", {"M": MASK})
    return COMPILED[key]


MASK = (1 << WIDTH) - 1


# Liberty reader
class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.clock_gate = False
        self.asynchronous = False
        self.text = ""
        self.source = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.gate_enable = False
        self.gate_test = False
        self.bus_type = None
        self.width = 1


GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*)\s*;")
CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([^)\s\"]+)\"?\s*\)\s*\{")


def read_liberty(paths, wanted):
    # Parse only the cells that the netlists or the spare list name, since the kit's files hold about 380 MB of
    # timing tables.
    masters = {}
    headers = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        header = text[:starts[0][0]] if starts else text
        headers[path] = re.sub(r"/\*.*?\*/", "", header, flags=re.S)
        types = {}
        for group, argument, body in top_groups(headers[path]):
            if group == "type":
                types[argument] = dict(re.findall(r"(\w+)\s*:\s*([^;]*?)\s*;", body))
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in masters:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            master = parse_cell(re.sub(r"/\*.*?\*/", "", text[start:end], flags=re.S), name, types)
            master.source = path
            masters[name] = master
    return masters, headers


def top_groups(header):
    opening = re.search(r"library\s*\([^)]*\)\s*\{", header)
    if opening is None:
        return
    position = opening.end()
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(header, position)
        if match is None:
            return
        depth = 1
        cursor = match.end()
        while depth and cursor < len(header):
            character = header[cursor]
            depth += (character == "{") - (character == "}")
            cursor += 1
        yield match.group(1), match.group(2).strip().strip('"'), header[match.start():cursor]
        position = cursor


def parse_cell(text, name, types):
    master = Master(name)
    stack = []
    pin = None
    for match in GROUP.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if len(stack) == 2 and group in ("pin", "bus"):
                pin = Pin(argument)
                if group == "bus":
                    master.buses[argument] = pin
                else:
                    master.pins[argument] = pin
            elif len(stack) == 2 and group == "ff":
                master.ff = {"state": [item.strip() for item in argument.split(",")]}
            elif len(stack) == 2 and group == "latch":
                master.latch = True
        elif attribute:
            value = value.strip().strip('"')
            depth = len(stack)
            if depth == 1 and attribute == "clock_gating_integrated_cell":
                master.clock_gate = True
            elif depth == 2 and stack[-1] in ("pin", "bus") and pin is not None:
                if attribute == "direction":
                    pin.direction = value
                elif attribute == "function":
                    pin.function = value
                elif attribute == "clock":
                    pin.clock = value == "true"
                elif attribute == "clock_gate_enable_pin":
                    pin.gate_enable = value == "true"
                elif attribute == "clock_gate_test_pin":
                    pin.gate_test = value == "true"
                elif attribute == "bus_type":
                    pin.bus_type = value
                    pin.width = int(types.get(value, {}).get("bit_width", "1"))
            elif depth == 2 and stack[-1] == "ff":
                if attribute in ("clear", "preset"):
                    master.asynchronous = True
                else:
                    master.ff[attribute] = value
        elif stack:
            stack.pop()
            if len(stack) == 1:
                pin = None
            if not stack:
                master.text = text[text.index("cell"):match.end()]
                break
    return master


# Verilog netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = collections.OrderedDict()
        self.assigns = []
        self.spelling = {}


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[position:position + 8])
            raise Refusal(f"{path}: expected '{value}' near token {position}: {context}")
        position += 1

    def bits(name):
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def remember(token, name):
        netlist.spelling.setdefault(name, token)
        return name

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        if re.match(r"\d+'", token):
            position += 1
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b1" if (number >> i) & 1 else "1'b0" for i in reversed(range(int(size)))]
        position += 1
        name = net_name(token)
        if position < count and tokens[position] == "[" and not token.startswith("\\"):
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [remember(f"{name}[{i}]", f"{name}[{i}]") for i in range(high, low + step, step)]
            position += 3
            return [remember(f"{name}[{high}]", f"{name}[{high}]")]
        if name in netlist.widths:
            return bits(name)
        return [remember(token, name)]

    while position < count:
        token = tokens[position]
        if token == "module":
            position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = net_name(tokens[position])
                position += 1
                if width:
                    netlist.widths[name] = width
                if token in ("input", "output", "inout"):
                    target = netlist.inputs if token == "input" else netlist.outputs
                    target.extend(bits(name))
                    for bit in bits(name):
                        netlist.spelling.setdefault(bit, bit)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise Refusal(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
        else:
            master = token
            position += 1
            if tokens[position] == "#":
                raise Refusal(f"{path}: parameterized instance of {master} is not supported")
            instance = net_name(tokens[position])
            spelled = tokens[position]
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                if tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin] = expression()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[instance] = (master, pins)
            netlist.spelling.setdefault(("instance", instance), spelled)
    return netlist


# Design model
# Each net of a netlist gets a number. Register outputs, primary inputs and macro outputs are free
# variables, shared by key between the two netlists. Compare points are register next states, clock-gate
# enables, macro inputs and primary outputs.
class Design:
    def __init__(self, netlist, masters, hold, ignored_outputs, label):
        self.netlist = netlist
        self.label = label
        self.ids = {}
        self.names = []
        self.entries = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.free = {}
        self.constants = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.points = {}
        self.undriven = []
        self.inactive_pins = set()

        self.constants[self.net("1'b0")] = 0
        self.constants[self.net("1'b1")] = 1

        # Bind the ports
        for name in netlist.inputs:
            net = self.net(name)
            if name in hold:
                self.constants[net] = hold[name]
            else:
                self.free[net] = "port:" + name
        for name in netlist.outputs:
            self.net(name)
        for left, right in netlist.assigns:
            self.add_entry(self.net(left), ("var", "$0"), [self.net(right)], None, None)

        # Bind the instances
        for instance, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            signal_pins = {pin: nets for pin, nets in pins.items() if nets}
            if master is None:
                if signal_pins:
                    raise Refusal(f"{label}: {instance} is a {master_name}, which no Liberty file describes")
                continue
            if not signal_pins:
                continue
            self.add_instance(instance, master, pins)

        self.finish(ignored_outputs)

    def net(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.ids[name] = number
            self.names.append(name)
        return number

    def add_entry(self, output, function, inputs, instance, pin):
        if output in self.driver or output in self.free or output in self.constants:
            raise Refusal(f"{self.label}: net {self.names[output]} has more than one driver")
        index = len(self.entries)
        self.entries.append((output, function, inputs, instance, pin))
        self.driver[output] = index
        for net in inputs:
            self.loads[net].append((instance, pin))

    def pin_nets(self, instance, master, pins):
        scalar = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if pin in master.buses:
                width = len(nets)
                for i, name in enumerate(nets):
                    scalar[f"{pin}[{width - 1 - i}]"] = (self.net(name), master.buses[pin])
            elif pin in master.pins:
                if len(nets) != 1:
                    raise Refusal(f"{self.label}: {instance}.{pin} takes one bit, not {len(nets)}")
                scalar[pin] = (self.net(nets[0]), master.pins[pin])
            else:
                raise Refusal(f"{self.label}: {instance} has no pin {pin} on {master.name}")
        return scalar

    def add_instance(self, instance, master, pins):
        scalar = self.pin_nets(instance, master, pins)
        if master.latch or master.asynchronous:
            raise Refusal(f"{self.label}: {instance} ({master.name}) is a latch or has an asynchronous set or clear")

        # Clock gate
        if master.clock_gate:
            inputs = [pin for pin, (net, info) in scalar.items()
                      if info.direction == "input" and (info.gate_enable or info.gate_test)]
            clock = [net for pin, (net, info) in scalar.items() if info.clock]
            outputs = [net for pin, (net, info) in scalar.items() if info.direction == "output"]
            for net in outputs:
                self.constants[net] = 0
            for pin, (net, info) in scalar.items():
                if info.direction == "input":
                    self.loads[net].append((instance, pin))
            self.gates[instance] = {"master": master, "pins": {pin: net for pin, (net, info) in scalar.items()},
                                    "enable": inputs, "clock": clock, "outputs": outputs}
            function = ("or", [("var", f"${i}") for i in range(len(inputs))]) if len(inputs) > 1 else ("var", "$0")
            self.points["gate:" + instance] = (function, [scalar[pin][0] for pin in inputs], instance, "ENA")
            return

        # Register
        if master.ff is not None:
            state = master.ff["state"]
            next_state = parse_function(master.ff.get("next_state", "0"))
            polarity = data_polarity(next_state, "D")
            key = "reg:" + instance
            free_net = self.net("\0" + key)
            self.free[free_net] = key
            stored = ("var", "$0") if polarity == 0 else ("not", ("var", "$0"))
            mapping = {state[0]: stored}
            if len(state) > 1:
                mapping[state[1]] = ("not", stored)
            for pin, (net, info) in scalar.items():
                if info.direction == "output" and info.function:
                    function = substitute(parse_function(info.function), mapping)
                    self.add_entry(net, function, [free_net], instance, pin)
            names = [name for name in variables(next_state)]
            function = substitute(next_state, {name: ("var", f"${i}") for i, name in enumerate(names)})
            if polarity:
                function = ("not", function)
            inputs = [scalar[name][0] for name in names]
            for pin, (net, info) in scalar.items():
                if info.direction == "input":
                    self.loads[net].append((instance, pin))
            clock = [net for pin, (net, info) in scalar.items() if info.clock]
            self.registers[instance] = {"master": master, "pins": {pin: net for pin, (net, info) in scalar.items()},
                                        "free": free_net, "clock": clock, "data": "D" if "D" in scalar else names[0],
                                        "next_state": next_state}
            self.points[key] = (function, inputs, instance, self.registers[instance]["data"])
            return

        # Logic cell
        outputs = [(pin, net, info) for pin, (net, info) in scalar.items() if info.direction == "output"]
        logic = [info for info in master.pins.values() if info.direction == "output"]
        if logic and all(info.function for info in logic) and not master.buses:
            for pin, net, info in outputs:
                node = parse_function(info.function)
                names = variables(node)
                missing = [name for name in names if name not in scalar]
                if missing:
                    raise Refusal(f"{self.label}: {instance} leaves input {missing[0]} of {master.name} open")
                function = substitute(node, {name: ("var", f"${i}") for i, name in enumerate(names)})
                self.add_entry(net, function, [scalar[name][0] for name in names], instance, pin)
            return

        # Macro
        self.macros[instance] = {"master": master, "pins": {pin: net for pin, (net, info) in scalar.items()}}
        for pin, (net, info) in scalar.items():
            if info.direction == "output":
                if net in self.driver or net in self.free:
                    raise Refusal(f"{self.label}: net {self.names[net]} has more than one driver")
                self.free[net] = f"macro:{instance}/{pin}"
            elif not info.clock:
                self.loads[net].append((instance, pin))
                self.points[f"macro:{instance}/{pin}"] = (("var", "$0"), [net], instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def trace_constant(self, net):
        # Follow buffers and inverters back from a pin to a held port or a tie.
        inverted = 0
        for _ in range(200):
            if net in self.constants:
                return self.constants[net] ^ inverted
            entry = self.driver.get(net)
            if entry is None:
                return None
            output, function, inputs, instance, pin = self.entries[entry]
            if function[0] == "const":
                return function[1] ^ inverted
            if len(inputs) != 1:
                return None
            if function == ("not", ("var", "$0")):
                inverted ^= 1
            elif function != ("var", "$0"):
                return None
            net = inputs[0]
        return None

    def finish(self, ignored_outputs):
        # Drive what nothing drives
        used = set()
        for output, function, inputs, instance, pin in self.entries:
            used.update(inputs)
        for function, inputs, instance, pin in self.points.values():
            used.update(inputs)
        for net in sorted(used):
            if net not in self.driver and net not in self.free and net not in self.constants:
                self.free[net] = "open:" + self.names[net]
                self.undriven.append(self.names[net])

        # Output ports
        for name in self.netlist.outputs:
            base = name.split("[")[0]
            if base in ignored_outputs:
                continue
            net = self.ids[name]
            self.points["port:" + name] = (("var", "$0"), [net], None, name)
        self.ignored = set(name for name in self.netlist.outputs if name.split("[")[0] in ignored_outputs)

        # Find the register pins that the held inputs switch off (scan inputs)
        for instance, register in self.registers.items():
            next_state = register["next_state"]
            held = {}
            for pin in variables(next_state):
                value = self.trace_constant(register["pins"][pin])
                if value is not None:
                    held[pin] = value
            for pin in variables(next_state):
                if pin not in held and not depends_under(next_state, pin, held):
                    self.inactive_pins.add((instance, pin))

        # Order the logic
        waiting = [0] * len(self.entries)
        followers = collections.defaultdict(list)
        for index, (output, function, inputs, instance, pin) in enumerate(self.entries):
            for net in set(inputs):
                if net in self.driver:
                    waiting[index] += 1
                    followers[net].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for follower in followers[self.entries[index][0]]:
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(self.entries):
            stuck = [self.entries[i][3] for i, count in enumerate(waiting) if count][:3]
            raise Refusal(f"{self.label}: combinational loop through {', '.join(str(name) for name in stuck)}")
        self.order = order
        self.level = {}
        for index in order:
            output, function, inputs, instance, pin = self.entries[index]
            self.level[output] = 1 + max((self.level.get(net, 0) for net in inputs), default=0)
        self.compiled = []
        for index in order:
            output, function, inputs, instance, pin = self.entries[index]
            self.compiled.append((output, compile_function(function, len(inputs)), inputs))
        self.point_functions = {}
        for key, (function, inputs, instance, pin) in self.points.items():
            self.point_functions[key] = (compile_function(function, len(inputs)), inputs)

    def simulate(self, patterns):
        values = [0] * len(self.names)
        for net, value in self.constants.items():
            values[net] = MASK if value else 0
        for net, key in self.free.items():
            values[net] = patterns(key)
        for output, function, inputs in self.compiled:
            values[output] = function(*[values[i] for i in inputs])
        return values

    def point_values(self, values, keys=None):
        keys = self.points if keys is None else keys
        result = {}
        for key in keys:
            function, inputs = self.point_functions[key]
            result[key] = function(*[values[i] for i in inputs])
        return result

    def clock_domain(self, instance):
        nets = self.registers[instance]["clock"]
        if not nets:
            return None
        net = nets[0]
        for _ in range(200):
            if net in self.free:
                return self.free[net]
            entry = self.driver.get(net)
            if entry is None:
                for name, gate in self.gates.items():
                    if net in gate["outputs"]:
                        return "gate:" + name
                return "net:" + self.names[net]
            output, function, inputs, owner, pin = self.entries[entry]
            if len(inputs) != 1:
                return "logic:" + str(owner)
            net = inputs[0]
        return None


def data_polarity(node, pin):
    names = variables(node)
    if pin not in names:
        return 0
    others = [name for name in names if name != pin]
    rises = falls = False
    for code in range(1 << len(others)):
        values = {name: (code >> i) & 1 for i, name in enumerate(others)}
        low = evaluate(node, dict(values, **{pin: 0}))
        high = evaluate(node, dict(values, **{pin: 1}))
        rises |= high > low
        falls |= high < low
    return 1 if falls and not rises else 0


def depends_under(node, pin, held):
    names = [name for name in variables(node) if name != pin and name not in held]
    for code in range(1 << len(names)):
        values = dict(held)
        values.update({name: (code >> i) & 1 for i, name in enumerate(names)})
        if evaluate(node, dict(values, **{pin: 0})) != evaluate(node, dict(values, **{pin: 1})):
            return True
    return False


# Random patterns
# Every free variable gets its own stream from the seed, the round and its key, so that both netlists see
# the same values. Rounds after the first bias each variable towards 0 or 1, to reach wide AND and OR terms.
class Patterns:
    def __init__(self, seed):
        self.seed = seed
        self.directed = []

    def round(self, number):
        directed = self.directed if number == 0 else []

        def values(key):
            generator = random.Random(f"{self.seed}/{number}/{key}")
            value = generator.getrandbits(WIDTH)
            if number > 0:
                mode = generator.randrange(5)
                if mode == 1:
                    value &= generator.getrandbits(WIDTH)
                elif mode == 2:
                    value |= generator.getrandbits(WIDTH)
                elif mode == 3:
                    value &= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
                elif mode == 4:
                    value |= generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
            for bit, pattern in enumerate(directed):
                if key in pattern:
                    value = (value & ~(1 << bit)) | (pattern[key] << bit)
            return value

        return values


# Formal proofs with ABC
# Each side of a pair is a net or a compare point of one design. Both cones go into one BLIF model with
# the free variables as shared inputs, and every pair gives one miter output.
class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.outputs = []
        self.counter = 0
        self.done = set()

    def temporary(self):
        self.counter += 1
        return f"t{self.counter}"

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"x{len(self.inputs)}"
        return self.inputs[key]

    def node(self, node, names):
        kind = node[0]
        if kind == "var":
            return names[node[1]]
        name = self.temporary()
        if kind == "const":
            self.lines.append(f".names {name}\n{'1' if node[1] else '0'}")
            return name
        if kind == "not":
            source = self.node(node[1], names)
            self.lines.append(f".names {source} {name}\n0 1")
            return name
        sources = [self.node(term, names) for term in node[1]]
        if kind == "and":
            self.lines.append(f".names {' '.join(sources)} {name}\n{'1' * len(sources)} 1")
        elif kind == "or":
            rows = ["-" * i + "1" + "-" * (len(sources) - i - 1) + " 1" for i in range(len(sources))]
            self.lines.append(f".names {' '.join(sources)} {name}\n" + "\n".join(rows))
        else:
            current = sources[0]
            for source in sources[1:]:
                following = self.temporary()
                self.lines.append(f".names {current} {source} {following}\n10 1\n01 1")
                current = following
            self.lines.append(f".names {current} {name}\n1 1")
        return name

    def design_net(self, design, prefix, net):
        name = f"{prefix}{net}"
        if (prefix, net) in self.done:
            return name
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (prefix, current) in self.done:
                continue
            entry = design.driver.get(current)
            if entry is not None and not expanded:
                stack.append((current, True))
                for source in design.entries[entry][2]:
                    if (prefix, source) not in self.done:
                        stack.append((source, False))
                continue
            self.done.add((prefix, current))
            target = f"{prefix}{current}"
            if current in design.constants:
                self.lines.append(f".names {target}\n{'1' if design.constants[current] else '0'}")
            elif current in design.free:
                self.lines.append(f".names {self.input(design.free[current])} {target}\n1 1")
            else:
                output, function, inputs, instance, pin = design.entries[entry]
                names = {f"${i}": f"{prefix}{source}" for i, source in enumerate(inputs)}
                result = self.node(function, names)
                self.lines.append(f".names {result} {target}\n1 1")
        return name

    def side(self, design, prefix, kind, item):
        if kind == "net":
            return self.design_net(design, prefix, item)
        function, inputs, instance, pin = design.points[item]
        names = {f"${i}": self.design_net(design, prefix, net) for i, net in enumerate(inputs)}
        return self.node(function, names)

    def pair(self, label, first, second, inverted):
        left = self.side(*first)
        right = self.side(*second)
        name = f"m{len(self.outputs)}"
        rows = "11 1\n00 1" if inverted else "10 1\n01 1"
        self.lines.append(f".names {left} {right} {name}\n{rows}")
        self.outputs.append((name, label))

    def pair_expression(self, label, first, design, prefix, expression, nets):
        left = self.side(*first)
        names = {f"${i}": self.design_net(design, prefix, net) for i, net in enumerate(nets)}
        right = self.node(expression, names)
        name = f"m{len(self.outputs)}"
        self.lines.append(f".names {left} {right} {name}\n10 1\n01 1")
        self.outputs.append((name, label))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_logic.py\n.model miter\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(name for name, label in self.outputs) + "\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def prove(miter, folder, stem, seconds):
    # Prove the miter output by output: each counterexample names the outputs that it breaks, which then leave
    # the next round.
    outputs = list(miter.outputs)
    failed = {}
    while outputs:
        partial = Miter()
        partial.lines, partial.inputs, partial.outputs = miter.lines, miter.inputs, outputs
        blif = os.path.join(folder, f"{stem}.blif")
        cex = os.path.join(folder, f"{stem}.cex")
        partial.write(blif)
        if os.path.exists(cex):
            os.remove(cex)
        command = f"read_blif {blif}; strash; iprove; write_cex -n {cex}"
        try:
            result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=seconds,
                                    env=dict(os.environ, TMPDIR=TEMPORARY))
        except subprocess.TimeoutExpired:
            return "timeout", failed
        log = result.stdout + result.stderr
        with open(os.path.join(folder, f"{stem}.log"), "a") as handle:
            handle.write(log)
        if "UNSATISFIABLE" in log:
            return "proved", failed
        if "SATISFIABLE" not in log or not os.path.exists(cex):
            return "undecided", failed
        assignment = {}
        names = {name: key for key, name in miter.inputs.items()}
        with open(cex) as handle:
            for line in handle:
                match = re.match(r"(\S+)@0=([01])", line.strip())
                if match and match.group(1) in names:
                    assignment[names[match.group(1)]] = int(match.group(2))
        falsified = set()
        with open(cex) as handle:
            for line in handle:
                if line.startswith("# FALSIFYING OUTPUTS:"):
                    falsified.update(line.split(":", 1)[1].split())
        if not falsified:
            return "undecided", failed
        for name, label in outputs:
            if name in falsified:
                failed[label] = assignment
        outputs = [(name, label) for name, label in outputs if name not in falsified]
    return "proved", failed


# Placement from the DEF
def read_placement(path):
    places = {}
    if not path:
        return places
    progress(f"reading placement from {path}")
    inside = False
    scale = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units:
                scale = float(units.group(1))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    progress(f"{len(places)} placed instances")
    return places


# Spare flops for new registers
def register_neighbours(design, name):
    # Registers that feed the new register's next state, and those whose next state reads it
    found = set()
    function, inputs, instance, pin = design.points["reg:" + name]
    stack = list(inputs)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = design.free.get(net, "")
        if key.startswith("reg:"):
            found.add(key[4:])
        entry = design.driver.get(net)
        if entry is not None:
            output, function, sources, owner, pin = design.entries[entry]
            if owner in design.registers:
                found.add(owner)
            else:
                stack.extend(sources)
    outputs = collections.defaultdict(list)
    for output, function, sources, owner, pin in design.entries:
        outputs[owner].append(output)
    stack = list(outputs[name])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in design.loads.get(net, []):
            if owner in design.registers or owner in design.gates:
                if owner != name:
                    found.add(owner)
            elif owner is not None:
                stack.extend(outputs[owner])
    found.discard(name)
    return sorted(found)


def netlist_drivers(netlist, masters):
    drivers = {}
    for instance, (master_name, pins) in netlist.instances.items():
        master = masters.get(master_name)
        if master is None:
            continue
        for pin, nets in pins.items():
            info = master.pins.get(pin)
            if info is not None and info.direction == "output" and len(nets) == 1:
                drivers[nets[0]] = instance
    return drivers


def scan_source(netlist, masters, drivers, net):
    # Follow a scan input back through buffers and inverters to the flop or port that drives it
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None:
            return None
        master_name, pins = netlist.instances[instance]
        if master_name.startswith("SDF"):
            return instance
        inputs = [nets[0] for pin, nets in pins.items()
                  if len(nets) == 1 and masters[master_name].pins.get(pin) is not None
                  and masters[master_name].pins[pin].direction == "input"]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def free_spare_flop(name, master_name, pins):
    # A free spare flop has D, SI and SE on its cluster's tie-low net and QN open
    if not name.startswith("spare_"):
        return False
    for pin in ("D", "SI", "SE"):
        nets = pins.get(pin, [])
        if len(nets) != 1 or not re.match(r"spare_\d+_\d+_low$", nets[0]):
            return False
    return not pins.get("QN")


def assign_spare_flops(netlist, new, masters, places, arguments):
    added = sorted(name for name in new.registers if name not in netlist.instances)
    if not added:
        return []
    if not arguments.spare_flop:
        raise Refusal(f"the new netlist adds {plural(len(added), 'register')}, such as {added[0]}, and no spare flop "
                      f"master was given")
    if not places:
        raise Refusal("a new register needs the routed DEF (--def) to find its spare flop")
    free = {name: places[name] for name, (master, pins) in netlist.instances.items()
            if master == arguments.spare_flop and free_spare_flop(name, master, pins) and name in places}
    progress(f"{len(free)} free spare flops ({arguments.spare_flop}) for {plural(len(added), 'new register')}")
    drivers = netlist_drivers(netlist, masters)
    chain = []
    for instance, (master_name, pins) in netlist.instances.items():
        if (master_name.startswith("SDF") and not instance.startswith("spare_") and instance in places
                and len(pins.get("SI", [])) == 1 and len(pins.get("SE", [])) == 1):
            source = scan_source(netlist, masters, drivers, pins["SI"][0])
            if source is not None and source in places:
                chain.append((instance, source))

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    flops = []
    for number, name in enumerate(added):
        neighbours = [other for other in register_neighbours(new, name) if other in places]
        if not neighbours:
            raise Refusal(f"new register {name} talks to no placed register, so no spare flop can be chosen for it")
        centre = (sum(places[other][0] for other in neighbours) / len(neighbours),
                  sum(places[other][1] for other in neighbours) / len(neighbours))
        if not free:
            raise Refusal(f"no free spare flop ({arguments.spare_flop}) is left for new register {name}")
        spare = min(free, key=lambda other: (distance(free[other], centre), other))
        reach = distance(free[spare], centre)
        if reach > arguments.reach:
            raise Refusal(f"no free spare flop ({arguments.spare_flop}) lies within {arguments.reach:g} um of the "
                          f"{plural(len(neighbours), 'register')} that new register {name} talks to; the nearest, "
                          f"{spare}, is {reach:.1f} um away")
        place = free.pop(spare)

        # Stitch it into the chain whose link passes nearest
        if not chain:
            raise Refusal("the old netlist has no scan chain to stitch a new register into")
        after, before = min(chain, key=lambda link: (distance(places[link[1]], place) + distance(place, places[link[0]]),
                                                     link[0]))
        chain = [link for link in chain if link[0] != after]
        master_name, pins = netlist.instances.pop(spare)
        output = f"eco_net_flop_{number}"
        link_net = netlist.instances[after][1]["SI"][0]
        enable_net = netlist.instances[after][1]["SE"][0]
        pins = dict(pins, QN=[output], SI=[link_net], SE=[enable_net])
        netlist.instances[name] = (master_name, pins)
        netlist.spelling[("instance", name)] = netlist.spelling.get(("instance", spare), spare)
        follower_master, follower_pins = netlist.instances[after]
        netlist.instances[after] = (follower_master, dict(follower_pins, SI=[output]))
        places[name] = place
        spelled = netlist.spelling.get
        flop = {"register": name, "spare": spelled(("instance", spare), spare), "master": master_name,
                "location_um": place, "neighbours": len(neighbours),
                "neighbour_centre_um": [round(value, 3) for value in centre], "distance_um": round(reach, 3),
                "output": output, "scan_in": spelled(link_net, link_net), "scan_enable": spelled(enable_net, enable_net),
                "scan_before": spelled(("instance", before), before), "scan_after": spelled(("instance", after), after),
                "scan_wire_um": round(distance(places[before], place) + distance(place, places[after]), 3)}
        flops.append(flop)
        progress(f"new register {name} on spare flop {spare}, {reach:.2f} um from the centre of "
                 f"{plural(len(neighbours), 'register')} that it talks to; scan link {before} -> {spare} -> {after}")
    return flops


# Patch from the nets nearest the old D inputs
# The walk stops at the first nets of the new netlist that the old one has, which may lie far back in the cone. The
# other search writes each changed function over old nets that lie at the changed pin: its old D net, the D nets
# of its sibling and neighbouring registers and the nets just behind its old D, with the walk's own nets kept only
# where they are needed. The support is cut down on random patterns, the function is read from them as a sum of
# products, and each result is proved before it is used.
NEAR_ROUNDS = 4
NEAR_CANDIDATES = 64
NEAR_REFINEMENTS = 40
NEAR_CUBES = 64
NEAR_SUPPORT = 20
NEAR_GROUPS = 256
NEAR_NEIGHBOURS = 96
TAP_SLACK_PS = 80.0


def register_base(name):
    return re.sub(r"\[\d+\]", "[]", name)


def near_candidates(old, target, walk_nets, candidate_set, places, targets):
    ranked = []

    def add(net, rank):
        if net in candidate_set and net not in old.constants and all(net != item for item, _ in ranked):
            ranked.append((net, rank))

    add(target["old_net"], 0)
    here = places.get(target["instance"])
    base = register_base(target["instance"])
    neighbours = []
    for name, register in old.registers.items():
        if name == target["instance"] or name.startswith("spare_"):
            continue
        there = places.get(name)
        distance = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else float("inf")
        if register_base(name) == base or distance <= 10.0:
            neighbours.append((register_base(name) != base, distance, name))
    for other in targets:
        add(other["old_net"], 1)
    siblings = {target["old_net"]}
    for other_base, distance, name in sorted(neighbours)[:NEAR_CANDIDATES // 3]:
        register = old.registers[name]
        add(register["pins"][register["data"]], 1)
        if not other_base:
            siblings.add(register["pins"][register["data"]])

    # Take the cone behind the old D, nearest first, and the register outputs that it reads
    front = [target["old_net"]]
    seen = set(front)
    for level in range(2, 8):
        following = []
        for net in front:
            entry = old.driver.get(net)
            if entry is None:
                continue
            if old.entries[entry][3] in old.registers:
                add(net, 2)
                continue
            for source in old.entries[entry][2]:
                if source not in seen:
                    seen.add(source)
                    if level <= 3:
                        add(source, level)
                    following.append(source)
        front = following
    for net in walk_nets:
        add(net, 4)
    return ranked[:NEAR_CANDIDATES] + [item for item in ranked[NEAR_CANDIDATES:] if item[1] == 4], siblings


def conflicts(groups, values, mask):
    # Pairs of patterns that share a group but not a value
    return sum((group & values).bit_count() * (group & ~values & mask).bit_count() for group in groups)


def pattern_bits(signal, total):
    return [character == "1" for character in format(signal, f"0{total}b")]


def key_conflicts(keys, bits):
    counts = collections.Counter()
    ones = collections.Counter()
    for key, bit in zip(keys, bits):
        counts[key] += 1
        ones[key] += bit
    return sum(ones[key] * (counts[key] - ones[key]) for key in counts)


def forward_support(signals, ranks, values, total):
    # Add the net that leaves the fewest pairs of patterns in conflict, nearest first on a tie, then drop what the
    # rest already decides. The patterns are kept as bit-parallel groups while there are few, and as one key per
    # pattern once the groups grow many.
    mask = (1 << total) - 1
    groups = [mask]
    keys = None
    columns = {}
    value_bits = None
    chosen = []
    current = conflicts(groups, values, mask)
    while current and len(chosen) < NEAR_SUPPORT:
        best = None
        if keys is None and len(groups) > NEAR_GROUPS:
            value_bits = pattern_bits(values, total)
            keys = [0] * total
            for i in chosen:
                columns[i] = pattern_bits(signals[i], total)
                keys = [key * 2 + bit for key, bit in zip(keys, columns[i])]
        for i, signal in enumerate(signals):
            if i in chosen:
                continue
            if keys is None:
                following = []
                for group in groups:
                    for part in (group & signal, group & ~signal & mask):
                        if part:
                            following.append(part)
                score = conflicts(following, values, mask)
            else:
                if i not in columns:
                    columns[i] = pattern_bits(signal, total)
                following = [key * 2 + bit for key, bit in zip(keys, columns[i])]
                score = key_conflicts(following, value_bits)
            if best is None or (score, ranks[i], i) < best[:3]:
                best = (score, ranks[i], i, following)
        if best is None or best[0] >= current:
            if os.environ.get("ECO_NEAR_VERBOSE"):
                progress(f"    support stops at {len(chosen)} nets with {current} pairs in conflict")
            return None
        current, rank, i, following = best
        if keys is None:
            groups = following
        else:
            keys = following
        chosen.append(i)
    if current:
        if os.environ.get("ECO_NEAR_VERBOSE"):
            progress(f"    support reaches {len(chosen)} nets with {current} pairs in conflict: {chosen}")
        return None

    # Drop what the rest decides
    value_bits = value_bits or pattern_bits(values, total)
    for i in list(chosen):
        trial = [j for j in chosen if j != i]
        keys = [0] * total
        for j in trial:
            if j not in columns:
                columns[j] = pattern_bits(signals[j], total)
            keys = [key * 2 + bit for key, bit in zip(keys, columns[j])]
        if not key_conflicts(keys, value_bits):
            chosen = trial
    return chosen


def reduce_support(signals, chosen, values, total):
    # Keep a given support only where it decides the value, less what the rest decides
    value_bits = pattern_bits(values, total)
    columns = {i: pattern_bits(signals[i], total) for i in chosen}

    def clash(trial):
        keys = [0] * total
        for j in trial:
            keys = [key * 2 + bit for key, bit in zip(keys, columns[j])]
        return key_conflicts(keys, value_bits)

    if len(chosen) > NEAR_SUPPORT or clash(chosen):
        return None
    for i in list(chosen):
        trial = [j for j in chosen if j != i]
        if trial and not clash(trial):
            chosen = trial
    return chosen


def observed_minterms(signals, chosen, values, total):
    columns = [pattern_bits(signals[i], total) for i in chosen]
    value_bits = pattern_bits(values, total)
    ones = set()
    zeros = set()
    for position, value in enumerate(value_bits):
        minterm = 0
        for bit, column in enumerate(columns):
            if column[position]:
                minterm |= 1 << bit
        (ones if value else zeros).add(minterm)
    return ones, zeros


def sum_of_products(ones, zeros, count):
    # Grow each cube from an observed minterm, dropping every literal that lets it cover no minterm seen with the
    # other value. The proof that follows catches a cube grown over a case that the patterns missed.
    cubes = []
    covered = set()
    full = (1 << count) - 1
    for minterm in sorted(ones):
        if minterm in covered:
            continue
        mask = full
        for bit in reversed(range(count)):
            trial = mask & ~(1 << bit)
            value = minterm & trial
            if any((other & trial) == value for other in zeros):
                continue
            mask = trial
        value = minterm & mask
        cubes.append((mask, value))
        if len(cubes) > NEAR_CUBES:
            return None
        covered.update(other for other in ones if (other & mask) == value)
    # Drop each cube whose minterms the others cover as well
    members = [[minterm for minterm in ones if (minterm & mask) == value] for mask, value in cubes]
    counts = collections.Counter(minterm for group in members for minterm in group)
    kept = []
    for (mask, value), group in zip(cubes, members):
        if all(counts[minterm] > 1 for minterm in group):
            for minterm in group:
                counts[minterm] -= 1
        else:
            kept.append((mask, value))
    return kept


def cube_expression(cubes, count, inverted):
    terms = []
    for mask, value in cubes:
        literals = []
        for bit in range(count):
            if (mask >> bit) & 1:
                variable = ("var", f"${bit}")
                literals.append(variable if (value >> bit) & 1 else ("not", variable))
        terms.append(("and", literals) if len(literals) > 1 else literals[0] if literals else ("const", 1))
    expression = ("or", terms) if len(terms) > 1 else terms[0] if terms else ("const", 0)
    return ("not", expression) if inverted else expression


def literal_count(cubes):
    return sum(bin(mask).count("1") for mask, value in cubes)


def near_patch(old, new, targets, walk_inputs, candidate_set, places, patterns, scratch, seconds):
    results = {}
    pending = list(range(len(targets)))
    for refinement in range(NEAR_REFINEMENTS):
        rounds = []
        for number in range(NEAR_ROUNDS):
            generator = patterns.round(number)
            rounds.append((old.simulate(generator), new.simulate(generator)))
        found = {}
        total = NEAR_ROUNDS * WIDTH
        for index in pending:
            target = targets[index]
            ranked, siblings = near_candidates(old, target, walk_inputs[index], candidate_set, places, targets)
            signals = []
            for net, rank in ranked:
                signals.append(sum(old_values[net] << (number * WIDTH) for number, (old_values, new_values) in
                                   enumerate(rounds)))
            values = sum(new_values[target["new_net"]] << (number * WIDTH) for number, (old_values, new_values) in
                         enumerate(rounds))
            # Take the smaller support of the D nets alone and of the whole neighbourhood
            ranks = [rank for net, rank in ranked]
            near_d = [i for i, rank in enumerate(ranks) if rank <= 1]
            alone = forward_support([signals[i] for i in near_d], [ranks[i] for i in near_d], values, total)
            supports = [[near_d[i] for i in alone]] if alone is not None else []
            bus = [i for i, (net, rank) in enumerate(ranked) if net in siblings]
            if len(bus) > 1:
                whole_bus = reduce_support(signals, bus, values, total)
                if whole_bus is not None:
                    supports.append(whole_bus)
            whole = forward_support(signals, ranks, values, total)
            if whole is not None:
                supports.append(whole)
            chosen = min(supports, key=len) if supports else None
            if chosen is None:
                progress(f"  {target['key']}: no support of at most {NEAR_SUPPORT} nets near its old D")
                continue
            ones, zeros = observed_minterms(signals, chosen, values, total)
            nets = [net for net, rank in ranked]
            direct = sum_of_products(ones, zeros, len(chosen))
            inverse = sum_of_products(zeros, ones, len(chosen))
            if direct is None and inverse is None:
                progress(f"  {target['key']}: more than {NEAR_CUBES} cubes over {len(chosen)} nets")
                continue
            inverted = direct is None or (inverse is not None and literal_count(inverse) < literal_count(direct))
            expression = cube_expression(inverse if inverted else direct, len(chosen), inverted)
            found[index] = (expression, [nets[i] for i in chosen])
            if os.environ.get("ECO_NEAR_VERBOSE"):
                names = ", ".join(old.names[nets[i]] for i in chosen)
                progress(f"  {target['key']}: {len(ones)} ones, {len(zeros)} zeros over {names}; "
                         f"{len(inverse if inverted else direct)} cubes")
        if not found:
            break

        # Prove each function against the new netlist
        miter = Miter()
        for index, (expression, support) in found.items():
            miter.pair_expression(index, (new, "n", "net", targets[index]["new_net"]), old, "o", expression, support)
        status, failed = prove(miter, scratch, "near", seconds)
        if status != "proved":
            progress(f"near search: proof {status}, the walk's patch stands")
            return {}
        # Keep each counterexample and some neighbours of it, which one bit of its cone tells apart, so that a rare
        # case is seen with its borders
        for index, assignment in failed.items():
            patterns.directed.append(assignment)
            generator = random.Random(f"{refinement}/{index}")
            keys = sorted(assignment)
            for number in range(NEAR_NEIGHBOURS):
                neighbour = dict(assignment)
                for key in generator.sample(keys, k=1 + number % 3):
                    neighbour[key] ^= 1
                patterns.directed.append(neighbour)
        for index, result in found.items():
            if index not in failed:
                results[index] = result
        pending = [index for index in found if index in failed]
        progress(f"near search {refinement + 1}: {len(results)} of {len(targets)} functions proved, "
                 f"{len(pending)} refuted and searched again")
        if not pending:
            break
        if len(patterns.directed) > WIDTH:
            break
    return results


# Combinational fan-out of a net
def fanout(design, net):
    followers = getattr(design, "followers", None)
    if followers is None:
        followers = collections.defaultdict(list)
        for output, function, inputs, instance, pin in design.entries:
            if instance not in design.registers:
                for source in inputs:
                    followers[source].append(output)
        design.followers = followers
    reached = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for following in followers.get(current, []):
            if following not in reached:
                reached.add(following)
                stack.append(following)
    return reached


# Gating of a net in the cones of changed points
# A net in the cones of changed points, such as the sample flag that every lane's on bit reads, can be gated
# once and given back to all of its loads, or one input of the cell that drives it can be gated, which leaves the
# other inputs' paths as long as they were. A net qualifies only where no unchanged point reads it.
SHARED_LEVELS = 5
SHARED_CANDIDATES = 400
SHARED_ROUNDS = 4
GATINGS = (
    ("and", ("and", [("var", "$0"), ("var", "$1")])),
    ("and-not", ("and", [("var", "$0"), ("not", ("var", "$1"))])),
    ("or", ("or", [("var", "$0"), ("var", "$1")])),
    ("or-not", ("or", [("var", "$0"), ("not", ("var", "$1"))])),
)


def shared_substitutions(old, new, targets, near, common, patterns, candidate_set):
    generator = patterns.round(0)
    base = old.simulate(generator)
    new_points = new.point_values(new.simulate(generator), common)
    changed = {target["key"] for target in targets}
    controls = sorted({net for expression, support in near.values() for net in support})
    reached = collections.Counter()
    for target in targets:
        function, inputs, instance, pin = old.points[target["key"]]
        front = list(inputs)
        seen = set(front)
        for level in range(SHARED_LEVELS):
            following = []
            for net in front:
                entry = old.driver.get(net)
                if entry is None or old.entries[entry][3] in old.registers:
                    continue
                for source in old.entries[entry][2]:
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            front = following
        for net in seen:
            if net in candidate_set:
                reached[net] += 1
    point_inputs = {key: set(old.points[key][1]) for key in common}
    overlay = {}
    applied = []
    remaining = set(changed)
    for step in range(3 * len(targets)):
        best = None
        for net, count in reached.most_common(SHARED_CANDIDATES):
            if any(net == item[0] for item in applied):
                continue
            cone = fanout(old, net) | {net}
            affected = [key for key in common if point_inputs[key] & cone]
            if not affected or any(key not in changed for key in affected):
                continue
            order = [(output, function, inputs) for output, function, inputs in old.compiled
                     if output in cone and output != net]

            # Gate the net itself, or one input of the cell that drives it, the earliest first on a tie
            entry = old.driver.get(net)
            options = [None]
            if entry is not None and old.entries[entry][3] not in old.registers:
                driver_inputs = old.entries[entry][2]
                options += [source for source in dict.fromkeys(driver_inputs)
                            if source not in old.constants and source not in cone]
                driver_function = compile_function(old.entries[entry][1], len(driver_inputs))
            for source in options:
                for control in controls:
                    if control in cone or control == source:
                        continue
                    for label, gating in GATINGS:
                        values = dict(overlay)
                        if source is None:
                            value = compile_function(gating, 2)(values.get(net, base[net]),
                                                                values.get(control, base[control]))
                        else:
                            gated = compile_function(gating, 2)(values.get(source, base[source]),
                                                                values.get(control, base[control]))
                            value = driver_function(*[gated if item == source else values.get(item, base[item])
                                                      for item in driver_inputs])
                        values[net] = value
                        for output, function, inputs in order:
                            values[output] = function(*[values.get(i, base[i]) for i in inputs])
                        covered = []
                        for key in affected:
                            function, inputs = old.point_functions[key]
                            if function(*[values.get(i, base[i]) for i in inputs]) == new_points[key]:
                                covered.append(key)
                        fixed = [key for key in covered if key in remaining]
                        broken = [key for key in affected if key not in covered and key not in remaining]
                        if broken or not fixed:
                            continue
                        early = -old.level.get(source, 0) if source is not None else -old.level.get(net, 0) - 1
                        score = (len(fixed), early, -count)
                        if best is None or score > best[0]:
                            best = (score, net, control, label, gating, values, fixed, source)
        if best is None:
            break
        score, net, control, label, gating, values, fixed, source = best
        overlay = values
        remaining -= set(fixed)
        applied.append((net, control, label, gating, fixed, source))
        where = f"net {old.names[net]}" if source is None else f"input {old.names[source]} of the driver of {old.names[net]}"
        progress(f"  shared {where} gated with {old.names[control]} ({label}) fixes "
                 f"{plural(len(fixed), 'changed point')}")
        if not remaining:
            break
    return applied


# Candidate nets of the old netlist
def candidate_nets(design):
    excluded = set(design.constants)

    # Drop the clock network
    stack = []
    for info in list(design.registers.values()) + list(design.gates.values()):
        stack.extend(info["clock"])
    for macro in design.macros.values():
        for pin, net in macro["pins"].items():
            info = macro["master"].pins.get(pin)
            if info is not None and info.clock:
                stack.append(net)
    clock = set()
    while stack:
        net = stack.pop()
        if net in clock:
            continue
        clock.add(net)
        entry = design.driver.get(net)
        if entry is None:
            continue
        output, function, inputs, instance, pin = design.entries[entry]
        if len(inputs) == 1 and instance not in design.registers:
            stack.append(inputs[0])
    excluded |= clock

    # Drop scan-only nets
    # A net whose every load is a register pin that the held inputs switch off (a scan input), an ignored
    # output, or logic that feeds only such loads carries the chain alone.
    ignored_ports = {design.ids[name] for name in design.ignored}
    used_ports = {design.ids[name] for name in design.netlist.outputs} - ignored_ports
    followers = collections.defaultdict(list)
    for index, (output, function, inputs, instance, pin) in enumerate(design.entries):
        if instance not in design.registers:
            for net in inputs:
                followers[net].append(output)
    active = collections.Counter()
    passive = collections.Counter()
    for net, loads in design.loads.items():
        for instance, pin in loads:
            if instance in design.registers:
                if (instance, pin) in design.inactive_pins:
                    passive[net] += 1
                elif not design.registers[instance]["master"].pins[pin].clock:
                    active[net] += 1
            elif instance in design.gates or instance in design.macros:
                active[net] += 1
    for net in ignored_ports:
        passive[net] += 1
    for net in used_ports:
        active[net] += 1
    scan_only = set()
    register_outputs = {entry[0] for entry in design.entries if entry[3] in design.registers}
    nets = [design.entries[index][0] for index in reversed(design.order)] + list(design.free)
    for net in nets:
        if net in register_outputs or active[net]:
            continue
        after = followers.get(net, [])
        if (passive[net] or after) and all(output in scan_only for output in after):
            scan_only.add(net)
    excluded |= scan_only

    # Drop spare cells and their tie nets
    spare = set()
    for instance, (master, pins) in design.netlist.instances.items():
        if instance.startswith("spare_"):
            for names in pins.values():
                spare.update(design.ids[name] for name in names if name in design.ids)
    excluded |= spare

    # A patched pin is a register or clock-gate input, so no net lies in its fan-out within the cycle, and the old
    # net of the pin stays a candidate.
    candidates = [net for net in range(len(design.names))
                  if net not in excluded and not design.names[net].startswith("\0")
                  and (net in design.driver or net in design.free)]
    return candidates, {"clock": len(clock), "scan only": len(scan_only), "spare": len(spare)}


def normal(value):
    return value ^ MASK if value & 1 else value


def main():
    global WIDTH, MASK, TEMPORARY
    parser = argparse.ArgumentParser(description="Work out the logic of a metal-only ECO from a patched netlist.")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files, or a text file that lists them")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--spare-masters", nargs="+", default=[SPARE_MASTERS], help="masters that the patch may use")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the places of drivers")
    parser.add_argument("--spare-flop", help="master of the spare flops, which a new register takes")
    parser.add_argument("--timing", help="setup slack and arrival of the old netlist's nets (net_timing.tcl)")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="largest distance in um from a spare flop to the registers that its new register talks to")
    parser.add_argument("--ignore-output", action="append", default=None, help="output port left out of the comparison")
    parser.add_argument("--out", required=True, help="JSON file of the patch")
    parser.add_argument("--scratch", help="folder for generated files, by default eco_logic beside --out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=WIDTH, help="patterns in one simulation round")
    parser.add_argument("--rounds", type=int, default=ROUNDS, help="rounds that look for changed points")
    parser.add_argument("--proof-seconds", type=int, default=PROOF_SECONDS)
    arguments = parser.parse_args()
    WIDTH = arguments.width
    MASK = (1 << WIDTH) - 1

    # Give yosys and ABC a short private TMPDIR, because ABC hangs on a long one, and remove it at the end.
    TEMPORARY = tempfile.mkdtemp(prefix="eco", dir="/tmp")
    try:
        run(arguments)
    except Refusal as error:
        print(f"{NAME}: {error}", flush=True)
        print(f"FAIL {NAME}: {str(error).splitlines()[0]}", flush=True)
        sys.exit(1)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"FAIL {NAME}: {error}", flush=True)
        sys.exit(1)
    finally:
        shutil.rmtree(TEMPORARY, ignore_errors=True)


def read_timing(path):
    # Net, setup slack and arrival in ps, as scripts/net_timing.tcl writes them
    if not path:
        return {}
    timing = {}
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.rstrip("\n").split("\t")
            if number == 0:
                if fields != ["net", "slack_ps", "arrival_ps"]:
                    raise Refusal(f"{path} is not a timing table of net_timing.tcl")
                continue
            if len(fields) != 3:
                raise Refusal(f"{path} line {number + 1} cannot be read: {line.strip()}")
            name = fields[0].replace("\\", "")
            timing[name] = (float(fields[1]), float(fields[2]))
    progress(f"{len(timing)} nets with their slack and arrival in {path}")
    return timing


def liberty_paths(items):
    paths = []
    for item in items:
        if item.endswith(".txt"):
            with open(item) as handle:
                paths.extend(line.strip() for line in handle if line.strip() and not line.startswith("#"))
        else:
            paths.append(item)
    for path in paths:
        if not os.path.exists(path):
            raise Refusal(f"no Liberty file {path}")
    return paths


def parse_hold(items):
    hold = {}
    for item in items:
        if "=" not in item:
            raise Refusal(f"--hold takes PORT=VALUE, not {item}")
        port, value = item.split("=", 1)
        hold[port] = int(value, 0) & 1
    return hold


def run(arguments):
    scratch = arguments.scratch or os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "eco_logic")
    os.makedirs(scratch, exist_ok=True)
    spare_names = " ".join(arguments.spare_masters).replace(",", " ").split()
    hold = parse_hold(arguments.hold)
    ignored = set(arguments.ignore_output or ["scan_out"])
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise Refusal(f"{tool} is not on the PATH")

    # Read the netlists
    progress(f"reading the old netlist {arguments.old}")
    old_netlist = read_verilog(arguments.old)
    progress(f"reading the new netlist {arguments.new}")
    new_netlist = read_verilog(arguments.new)

    # Read the libraries
    paths = liberty_paths(arguments.liberty)
    wanted = set(spare_names)
    for netlist in (old_netlist, new_netlist):
        wanted.update(master for master, pins in netlist.instances.values())
    progress(f"reading {len(wanted)} masters from {plural(len(paths), 'Liberty file')}")
    masters, headers = read_liberty(paths, wanted)
    missing = [name for name in spare_names if name not in masters]
    if missing:
        raise Refusal(f"no Liberty file describes the spare master {missing[0]}")
    classes = completeness(masters, spare_names)
    if classes:
        raise Refusal(f"the spare masters ({', '.join(spare_names)}) cannot build every function, because all of "
                      f"them are {' and '.join(classes)}")
    progress(f"{len(masters)} masters read")
    for port in hold:
        if port not in old_netlist.inputs or port not in new_netlist.inputs:
            raise Refusal(f"held port {port} is not an input of both netlists")
    new = Design(new_netlist, masters, hold, ignored, "new netlist")
    places = read_placement(arguments.def_file)
    flops = assign_spare_flops(old_netlist, new, masters, places, arguments)
    old = Design(old_netlist, masters, hold, ignored, "old netlist")
    for design in (old, new):
        progress(f"{design.label}: {len(design.netlist.instances)} instances, {len(design.entries)} logic outputs, "
                 f"{len(design.registers)} registers, {len(design.gates)} clock gates, {len(design.macros)} macros, "
                 f"{len(design.points)} compare points")
        if design.undriven:
            progress(f"{design.label}: {len(design.undriven)} undriven nets taken as free inputs, "
                     f"such as {design.undriven[0]}")

    # Match the registers, gates and macros
    spare_registers = {name for name in old.registers if name.startswith("spare_")}
    added = sorted(set(new.registers) - set(old.registers))
    if added:
        raise Refusal(f"the new netlist adds {plural(len(added), 'register')}, such as {added[0]}, and no spare flop "
                      f"was given for it")
    for group, label in ((new.gates, "clock gate"), (new.macros, "macro")):
        own = old.gates if group is new.gates else old.macros
        extra = sorted(set(group) - set(own))
        if extra:
            raise Refusal(f"the new netlist adds the {label} {extra[0]}, which a metal-only ECO cannot add")
    dropped = sorted(set(old.registers) - set(new.registers) - spare_registers)
    if dropped:
        progress(f"{plural(len(dropped), 'register')} of the old netlist are not in the new one and stay as they are, "
                 f"such as {dropped[0]}")
    moved = []
    for name in new.registers:
        if old.clock_domain(name) != new.clock_domain(name):
            moved.append(name)
    if moved:
        raise Refusal(f"{moved[0]} would move onto or off a gated clock: it is clocked from "
                      f"{new.clock_domain(moved[0])} in the new netlist and from {old.clock_domain(moved[0])} in the "
                      f"old one, and a metal-only change cannot move a register between clocks")
    common = sorted(key for key in new.points if key in old.points)
    lost = sorted(key for key in new.points if key not in old.points)
    if lost:
        raise Refusal(f"the compare point {lost[0]} of the new netlist has no partner in the old one")

    # Find the changed points by simulation
    patterns = Patterns(arguments.seed)
    changed = set()
    total = 0
    for number in range(arguments.rounds):
        generator = patterns.round(number)
        old_points = old.point_values(old.simulate(generator), common)
        new_points = new.point_values(new.simulate(generator), common)
        for key in common:
            if old_points[key] != new_points[key]:
                changed.add(key)
        total += WIDTH
        progress(f"round {number + 1}: {total} patterns, {plural(len(changed), 'changed point')}")

    # Prove the rest equal
    # Random patterns miss a change that shows for one input word in millions, so the unchanged points are also
    # proved, and a counterexample adds its point to the changed ones.
    rest = [key for key in common if key not in changed]
    progress(f"proving {len(rest)} unchanged points with ABC (limit {arguments.proof_seconds} s)")
    miter = Miter()
    for key in rest:
        miter.pair(key, (new, "n", "point", key), (old, "o", "point", key), False)
    status, failed = prove(miter, scratch, "unchanged", arguments.proof_seconds)
    for key, assignment in failed.items():
        changed.add(key)
        patterns.directed.append(assignment)
    detection = {"patterns": total, "proof": status, "found_by_proof": sorted(failed)}
    progress(f"proof: {len(rest) - len(failed)} points equal ({status}), {len(failed)} changed by counterexample")

    # Refuse what a D-pin patch cannot reach
    changed = sorted(changed)
    listed = ", ".join(changed[:8]) + (" ..." if len(changed) > 8 else "")
    progress(f"{plural(len(changed), 'changed point')}: {listed}")
    if not changed:
        raise Refusal("the two netlists agree at every compare point; there is nothing to patch")
    if len(changed) > MOST_CHANGED:
        raise Refusal(f"{len(changed)} points changed, more than the {MOST_CHANGED} that a spare-cell ECO can take; "
                      f"check --hold and that both netlists come from the same design")
    outside = [key for key in changed if key.startswith(("macro:", "port:"))]
    if outside:
        raise Refusal(f"the change reaches {outside[0]}; a change to a macro input or an output port is not supported")

    # Changed pins and their places
    targets = []
    for key in changed:
        function, inputs, instance, pin = new.points[key]
        if key.startswith("reg:"):
            new_net = new.registers[instance]["pins"][new.registers[instance]["data"]]
            old_pin = old.registers[instance]["data"]
            old_net = old.registers[instance]["pins"][old_pin]
        else:
            enable = new.gates[instance]["enable"]
            functional = [pin for pin in enable if not new.gates[instance]["master"].pins[pin].gate_test]
            if len(functional) != 1:
                raise Refusal(f"clock gate {instance} has no single enable pin")
            old_pin = functional[0]
            new_net = new.gates[instance]["pins"][old_pin]
            old_net = old.gates[instance]["pins"][old_pin]
        targets.append({"key": key, "instance": instance, "pin": old_pin, "new_net": new_net, "old_net": old_net})

    # Candidate nets
    candidates, dropped_counts = candidate_nets(old)
    progress(f"{len(candidates)} candidate nets in the old netlist (left out: " +
             ", ".join(f"{count} {label}" for label, count in dropped_counts.items()) + ")")
    old_driver_instance = {}
    for index, (output, function, inputs, instance, pin) in enumerate(old.entries):
        old_driver_instance[output] = instance
    for net, key in old.free.items():
        if key.startswith("macro:"):
            old_driver_instance[net] = key[6:].split("/")[0]

    def reported(value):
        return None if value == float("inf") else round(value, 3)

    def distance(net, target):
        here = places.get(target["instance"])
        there = places.get(old_driver_instance.get(net))
        if here is None or there is None:
            return float("inf")
        return abs(here[0] - there[0]) + abs(here[1] - there[1])

    # Walk the new cones back to old nets
    # A match is confirmed with fresh patterns and then proved; a counterexample joins the patterns and the walk
    # starts again.
    for refinement in range(REFINEMENTS):
        generator = patterns.round(0)
        old_values = old.simulate(generator)
        new_values = new.simulate(generator)
        index = collections.defaultdict(list)
        for net in candidates:
            value = old_values[net]
            if value != 0 and value != MASK:
                index[normal(value)].append(net)
        patch = {}
        cut = {}
        order = []
        for target in targets:
            stack = [target["new_net"]]
            while stack:
                net = stack.pop()
                if net in patch or net in cut:
                    continue
                value = new_values[net]
                choices = index.get(normal(value)) if value not in (0, MASK) else None
                if choices:
                    best = min(choices, key=lambda candidate: (old_values[candidate] != value,
                                                               distance(candidate, target),
                                                               old.level.get(candidate, 0), old.names[candidate]))
                    cut[net] = (best, old_values[best] != value)
                    continue
                entry = new.driver.get(net)
                if entry is None:
                    if value in (0, MASK):
                        cut[net] = (None, value == MASK)
                        continue
                    origin = new.free.get(net, "undriven")
                    raise Refusal(f"net {new.names[net]} of the new netlist ({origin}) has no equal in the old netlist")
                patch[net] = entry
                order.append(net)
                stack.extend(new.entries[entry][2])
        progress(f"walk {refinement + 1}: {plural(len(patch), 'logic output')} of the new netlist, "
                 f"{plural(len(cut), 'cut net')}")

        # Confirm the matches with fresh patterns
        # A pattern that refutes a match is kept for the next walk, so that the walk passes the refuted net.
        bad = set()
        keys = sorted(set(old.free.values()) | set(new.free.values()))
        for number in range(CONFIRM_ROUNDS):
            confirm = patterns.round(1000 + refinement * CONFIRM_ROUNDS + number)
            old_check = old.simulate(confirm)
            new_check = new.simulate(confirm)
            for net, (old_net, inverted) in cut.items():
                expected = MASK if inverted else 0
                if old_net is not None:
                    expected ^= old_check[old_net]
                difference = new_check[net] ^ expected
                if difference and net not in bad:
                    bad.add(net)
                    bit = (difference & -difference).bit_length() - 1
                    patterns.directed.append({key: (confirm(key) >> bit) & 1 for key in keys})
        progress(f"confirmed {len(cut) - len(bad)} of {len(cut)} matches with {CONFIRM_ROUNDS * WIDTH} fresh patterns")

        # Prove the matches
        proof = "not run"
        if not bad:
            miter = Miter()
            for net, (old_net, value) in cut.items():
                if old_net is None:
                    constant = new.ids["1'b1" if value else "1'b0"]
                    miter.pair(net, (new, "n", "net", net), (new, "n", "net", constant), False)
                else:
                    miter.pair(net, (new, "n", "net", net), (old, "o", "net", old_net), value)
            proof, failed = prove(miter, scratch, "matches", arguments.proof_seconds)
            bad.update(failed)
            for net, assignment in failed.items():
                patterns.directed.append(assignment)
            progress(f"proof of the matches: {proof}" + (f", {plural(len(failed), 'match')} refuted" if failed else ""))
        if not bad:
            break
        if len(patterns.directed) > WIDTH:
            raise Refusal("too many counterexamples for one simulation round")
    else:
        raise Refusal(f"the matches were still refuted after {REFINEMENTS} walks")
    match_status = proof

    # Write the changed logic
    inputs = {}
    for net, (old_net, inverted) in cut.items():
        if old_net is not None and old_net not in inputs:
            inputs[old_net] = f"i{len(inputs)}"
    lines = []
    for net in reversed(order):
        output, function, sources, instance, pin = new.entries[patch[net]]
        names = {}
        for i, source in enumerate(sources):
            if source in cut:
                old_net, inverted = cut[source]
                if old_net is None:
                    names[f"${i}"] = "1'b1" if inverted else "1'b0"
                else:
                    names[f"${i}"] = ("~" if inverted else "") + inputs[old_net]
            else:
                names[f"${i}"] = f"n{source}"
        lines.append(f"  assign n{net} = {expression_text(function, names, VERILOG_SPELLING)};")
    sources = []
    walk_inputs = []
    for number, target in enumerate(targets):
        net = target["new_net"]
        if net in cut:
            old_net, inverted = cut[net]
            if old_net is None:
                source = "1'b1" if inverted else "1'b0"
            else:
                source = ("~" if inverted else "") + inputs[old_net]
        else:
            source = f"n{net}"
        sources.append(source)

        # List the old nets that the walk's patch of this pin reads
        reached = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in cut:
                if cut[current][0] is not None:
                    reached.append(cut[current][0])
            elif current in patch:
                stack.extend(new.entries[patch[current]][2])
        walk_inputs.append(reached)

    inverted_ports = set()

    def write_patch(path, sources):
        outputs = [f"o{number}" for number in range(len(sources))]
        with open(path, "w") as handle:
            handle.write("// Generated by scripts/eco_logic.py\n")
            ports = list(inputs.values()) + outputs
            handle.write(f"module eco_patch ({', '.join(ports)});\n")
            for name in inputs.values():
                handle.write(f"  input {name};\n")
            for name in outputs:
                handle.write(f"  output {name};\n")
            for net in order:
                handle.write(f"  wire n{net};\n")
            body = lines + [f"  assign o{number} = {source};" for number, source in enumerate(sources)]
            text = "\n".join(body)
            for port in inverted_ports:
                text = re.sub(rf"~{port}\b", "\0", text)
                text = re.sub(rf"(?<![\w~]){port}\b", f"(~{port})", text)
                text = text.replace("\0", port)
            handle.write(text + "\nendmodule\n")

    patch_verilog = os.path.join(scratch, "patch.v")
    write_patch(patch_verilog, sources)
    changed_cells = len({new.entries[patch[net]][3] for net in order})
    progress(f"changed logic: {plural(changed_cells, 'cell')} of the new netlist on {plural(len(inputs), 'old net')}, "
             f"in {patch_verilog}")

    # Search again from the nets nearest the old D inputs
    progress("searching the changed functions from the nets nearest the old D inputs")
    near = near_patch(old, new, targets, walk_inputs, set(candidates), places, patterns, scratch,
                      arguments.proof_seconds)
    # Gate a net that several changed points share, and give it back to all of its loads
    shared = shared_substitutions(old, new, targets, near, common, patterns, set(candidates)) if near else []
    covered = {key for item in shared for key in item[4]}
    near_targets = []
    near_map = {}
    for number, target in enumerate(targets):
        if target["key"] not in covered:
            near_map[number] = len(near_targets)
            near_targets.append(target)
    near_sources = [sources[number] for number in near_map]
    near = {near_map[number]: result for number, result in near.items() if number in near_map}
    for net, control, label, gating, fixed, source in shared:
        loads = []
        if source is None:
            instances = dict.fromkeys(instance for instance, pin in old.loads[net] if instance is not None)
            tapped = net
        else:
            instances = [old.entries[old.driver[net]][3]]
            tapped = source
        for instance in instances:
            master_name, pins = old.netlist.instances[instance]
            for pin, nets in pins.items():
                info = masters[master_name].pins.get(pin)
                if old.names[tapped] in nets and info is not None and info.direction == "input":
                    loads.append((instance, pin))
        near[len(near_targets)] = (gating, [tapped, control])
        near_targets.append({"key": "net:" + old.names[tapped], "instance": loads[0][0], "pin": loads[0][1],
                             "extra_pins": loads[1:], "old_net": tapped, "new_net": None, "fixes": fixed})
        near_sources.append(None)
    for number, (expression, support) in sorted(near.items()):
        for net in support:
            if net not in inputs:
                inputs[net] = f"i{len(inputs)}"
        names = {f"${i}": inputs[net] for i, net in enumerate(support)}
        near_sources[number] = expression_text(expression, names, VERILOG_SPELLING)
        cut_names = ", ".join(old.names[net] for net in support[:4]) + (" ..." if len(support) > 4 else "")
        progress(f"  {near_targets[number]['key']}: {plural(len(support), 'net')} near the old D ({cut_names})")

    # Read each value from the copy that can best take the load
    # A patch gate clusters away loads the net that it reads with its wire. Of the nets of the old netlist that
    # carry the same value or its complement, the patch reads one whose paths keep at least TAP_SLACK_PS of
    # setup slack in the base layout, the earliest of those, or else the one with the most slack. Without a
    # timing table, a flop's output is read from a cell that copies it, the one with the fewest loads. Each
    # pair is proved.
    timing = read_timing(arguments.timing)
    taps = {}
    taken = set(inputs)
    for old_net in list(inputs):
        value = old_values[old_net]
        options = [old_net] + [net for net in index.get(normal(value), [])
                               if net != old_net and net not in taken]
        if timing:
            known = [net for net in options if old.names[net] in timing]
            if old_net not in known:
                continue

            def tap_key(net):
                slack, arrival = timing[old.names[net]]
                safe = slack >= TAP_SLACK_PS
                return (not safe, arrival if safe else -slack, old_values[net] != value, old.names[net])

            best = min(known, key=tap_key)
        else:
            if old_driver_instance.get(old_net) not in old.registers:
                continue
            copies = [net for net in options if old_driver_instance.get(net) not in old.registers]
            if not copies:
                continue
            best = min(copies, key=lambda net: (len(old.loads.get(net, [])), old_values[net] != value,
                                                old.level.get(net, 0), old.names[net]))
        if best != old_net:
            taps[old_net] = (best, old_values[best] != value)
            taken.add(best)
    if taps:
        miter = Miter()
        for old_net, (best, inverted) in taps.items():
            miter.pair(old_net, (old, "o", "net", old_net), (old, "o", "net", best), inverted)
        status, failed = prove(miter, scratch, "taps", arguments.proof_seconds)
        for old_net, (best, inverted) in taps.items():
            if status != "proved" or old_net in failed:
                continue
            port = inputs.pop(old_net)
            inputs[best] = port
            if inverted:
                inverted_ports.add(port)
            progress(f"  the patch reads {old.names[old_net]} from {old.names[best]}"
                     f"{' (its complement)' if inverted else ''}")
    write_patch(patch_verilog, sources)
    near_verilog = os.path.join(scratch, "patch_near.v")
    write_patch(near_verilog, near_sources)

    # Map both onto the spare masters and keep the smaller
    spare_liberty = os.path.join(scratch, "spares.lib")
    write_spare_liberty(spare_liberty, masters, headers, spare_names)
    walk_mapped = map_patch(scratch, patch_verilog, spare_liberty, spare_names, "walk")
    progress(f"patch from the nearest existing nets: {plural(len(walk_mapped[0]), 'cell')} ({walk_mapped[3]})")
    choice = "nearest existing nets"
    mapped = walk_mapped
    near_count = None
    if near:
        near_mapped = map_patch(scratch, near_verilog, spare_liberty, spare_names, "near")
        near_count = len(near_mapped[0])
        progress(f"patch from the nets nearest the old D inputs ({len(near)} of {len(targets)} functions): "
                 f"{plural(near_count, 'cell')} ({near_mapped[3]})")
        if near_count < len(walk_mapped[0]):
            mapped = near_mapped
            choice = "nets nearest the old D inputs"
            targets = near_targets
    else:
        progress("no function was found near the old D inputs")
    gates, aliases, count_by_master, script = mapped
    progress(f"the patch from the {choice} stands: {plural(len(gates), 'cell')}")

    # Absorb input inverters
    # An inverter on a patch input goes when the old netlist already carries the complement of that net. The
    # complement is proved like the matches.
    port_of = {name: net for net, name in inputs.items()}
    absorbed = {}
    miter = Miter()
    for instance, (master, pins) in sorted(gates.items()):
        info = masters[master]
        outputs = [pin for pin in pins if info.pins[pin].direction == "output"]
        sources = [pin for pin in pins if info.pins[pin].direction == "input"]
        if len(outputs) != 1 or len(sources) != 1:
            continue
        if parse_function(info.pins[outputs[0]].function) != ("not", ("var", sources[0])):
            continue
        source = pins[sources[0]][0]
        while source in aliases:
            source = aliases[source]
        if source not in port_of:
            continue
        value = old_values[port_of[source]] ^ MASK
        choices = [net for net in index.get(normal(value), []) if old_values[net] == value]
        if not choices:
            continue
        best = min(choices, key=lambda candidate: (min(distance(candidate, target) for target in targets),
                                                   old.names[candidate]))
        name = f"c{len(absorbed)}"
        absorbed[instance] = (pins[outputs[0]][0], name, best, source)
        miter.pair(instance, (old, "o", "net", port_of[source]), (old, "o", "net", best), True)
    if absorbed:
        status, failed = prove(miter, scratch, "complements", arguments.proof_seconds)
        for instance in list(absorbed):
            if instance in failed or status != "proved":
                del absorbed[instance]
        for instance, (output, name, best, source) in absorbed.items():
            del gates[instance]
            aliases[output] = name
        progress(f"absorbed {plural(len(absorbed), 'input inverter')} into complement nets of the old netlist "
                 f"(proof: {status})")
    count_by_master = collections.Counter(master for master, pins in gates.values())
    counts = ", ".join(f"{master} {count}" for master, count in sorted(count_by_master.items()))
    progress(f"patch: {plural(len(gates), 'cell')} ({counts})")

    # Compare with the spares of the old netlist
    available = collections.Counter(master for instance, (master, pins) in old_netlist.instances.items()
                                    if instance.startswith("spare_") and master in spare_names)
    if not available:
        progress("the old netlist has no spare cells, so the counts are not held to a supply")
    else:
        short = [master for master, count in count_by_master.items() if count > available[master]]
        if short:
            raise Refusal(f"the patch needs {count_by_master[short[0]]} {short[0]} but the old netlist has "
                          f"{available[short[0]]} spares of it")
        progress(f"spares in the old netlist: {sum(available.values())}, enough of every master")

    # Name the patch nets
    port_nets = {name: old.netlist.spelling.get(old.names[net], old.names[net]) for net, name in inputs.items()}
    for instance, (output, name, best, source) in absorbed.items():
        port_nets[name] = old.netlist.spelling.get(old.names[best], old.names[best])
    local = {}

    def patch_net(name):
        if name in port_nets:
            return port_nets[name]
        if name not in local:
            local[name] = f"eco_net_{len(local)}"
        return local[name]

    for name, source in aliases.items():
        if source in ("1'b0", "1'b1"):
            raise Refusal(f"the patch output {name} is the constant {source}, which needs a tie cell")
    patch_gates = []
    for number, (instance, (master, pins)) in enumerate(sorted(gates.items())):
        connections = {}
        for pin, nets in pins.items():
            name = nets[0]
            while name in aliases:
                name = aliases[name]
            if name in ("1'b0", "1'b1"):
                raise Refusal(f"the mapped patch ties {instance}.{pin} to {name}, which needs a tie cell")
            connections[pin] = patch_net(name)
        patch_gates.append({"name": f"eco_{number}", "master": master, "pins": connections})
    for number, target in enumerate(targets):
        name = f"o{number}"
        while name in aliases:
            name = aliases[name]
        target["patch_net"] = patch_net(name)

    # Name the registers that each cell feeds, for the choice of spares
    drivers = {}
    for gate in patch_gates:
        for pin, net in gate["pins"].items():
            if masters[gate["master"]].pins[pin].direction == "output":
                drivers[net] = gate
    for target in targets:
        stack = [target["patch_net"]]
        seen = set()
        while stack:
            gate = drivers.get(stack.pop())
            if gate is None or gate["name"] in seen:
                continue
            seen.add(gate["name"])
            feeds = gate.setdefault("feeds", [])
            register = old.netlist.spelling.get(("instance", target["instance"]), target["instance"])
            if register not in feeds:
                feeds.append(register)
            info = masters[gate["master"]].pins
            stack.extend(net for pin, net in gate["pins"].items() if info[pin].direction == "input")

    # List the old nets that feed the patch
    used = {net for gate in patch_gates for net in gate["pins"].values()} | {target["patch_net"] for target in targets}
    matched = collections.defaultdict(list)
    for net, (old_net, inverted) in sorted(cut.items()):
        if old_net is not None:
            matched[old_net].append({"new_net": new.names[net], "inverted": inverted})
    patch_inputs = []

    registers = {}
    for target in targets:
        registers[old.netlist.spelling.get(("instance", target["instance"]), target["instance"])] = target

    def nearest(spelled, net):
        fed = {register for gate in patch_gates if spelled in gate["pins"].values() for register in gate["feeds"]}
        fed |= {register for register, target in registers.items() if target["patch_net"] == spelled}
        return reported(min((distance(net, registers[register]) for register in fed), default=float("inf")))

    for old_net, port in inputs.items():
        if port_nets[port] in used:
            patch_inputs.append({"net": port_nets[port], "matches": matched[old_net],
                                 "driver_distance_um": nearest(port_nets[port], old_net)})
    for instance, (output, name, best, source) in absorbed.items():
        patch_inputs.append({"net": port_nets[name], "complement_of": port_nets[source],
                             "driver_distance_um": nearest(port_nets[name], best)})

    # Check old plus patch against new
    progress("checking the old netlist with the patch against the new netlist")
    check = check_patch(old, masters, hold, ignored, targets, set(changed), patch_gates, new, common, patterns, arguments,
                        scratch)

    # Write the result
    summary = {
        "patterns": detection["patterns"],
        "changed_points": len(changed),
        "unchanged_points_proof": detection["proof"],
        "changed_points_found_by_proof": len(detection["found_by_proof"]),
        "candidates": len(candidates),
        "cut_nets": len(cut),
        "matches_confirmed": f"{CONFIRM_ROUNDS * WIDTH} fresh patterns and ABC iprove: {match_status}",
        "changed_logic_cells": changed_cells,
        "gates": len(patch_gates),
        "gates_by_master": dict(sorted(count_by_master.items())),
        "spares_available": dict(sorted(available.items())),
        "mapping": script,
        "walk_gates": len(walk_mapped[0]),
        "near_gates": near_count,
        "near_functions": len(near),
        "patch_from": choice,
        "check": check,
    }
    result = {
        "old": arguments.old,
        "new": arguments.new,
        "changed": [{"instance": old.netlist.spelling.get(("instance", instance), instance),
                     "pin": pin, "net": target["patch_net"], "location_um": places.get(instance),
                     "old_net": old.netlist.spelling.get(old.names[target["old_net"]], old.names[target["old_net"]])}
                    for target in targets
                    for instance, pin in [(target["instance"], target["pin"])] + target.get("extra_pins", [])],
        "covered_points": sorted(set(changed) - {target["key"] for target in targets}),
        "inputs": patch_inputs,
        "flops": flops,
        "gates": patch_gates,
        "summary": summary,
    }
    text = json.dumps(result, indent=2)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write('{\n  "generated_by": "scripts/eco_logic.py",\n' + text[2:] + "\n")
    progress(f"wrote {arguments.out}")
    for target in targets:
        progress(f"  {target['instance']} pin {target['pin']} <- {target['patch_net']}")
    if check["failures"]:
        print(f"FAIL {NAME}: the patched netlist fails {plural(check['failures'], 'check')} (simulation or proof)",
              flush=True)
        sys.exit(1)
    counts = ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(count_by_master.items()))
    flop_text = f", {plural(len(flops), 'spare flop')}" if flops else ""
    print(f"PASS {NAME}: {plural(len(targets), 'changed point')}{flop_text}, "
          f"{plural(len(patch_gates), 'spare gate')} ({counts})", flush=True)


def write_spare_liberty(path, masters, headers, names):
    # Start from the header of the first spare master's library, add the templates that the other libraries
    # define, and give every cell unit area so that the mapper counts cells.
    sources = []
    for name in names:
        if masters[name].source not in sources:
            sources.append(masters[name].source)
    header = headers[sources[0]]
    opening = re.search(r"library\s*\([^)]*\)\s*\{", header)
    groups = {(group, argument) for group, argument, body in top_groups(header)}
    extra = []
    for source in sources[1:]:
        for group, argument, body in top_groups(headers[source]):
            if (group, argument) not in groups:
                groups.add((group, argument))
                extra.append(body)
    with open(path, "w") as handle:
        handle.write("/* Generated by scripts/eco_logic.py from the kit's Liberty files */\n")
        handle.write("library (eco_spares) {" + header[opening.end():].rstrip() + "\n")
        for text in extra:
            handle.write("  " + text + "\n")
        for name in names:
            text = re.sub(r"(\n\s*area\s*:\s*)[0-9.eE+-]+\s*;", r"\g<1>1;", masters[name].text, count=1)
            handle.write("  " + text + "\n")
        handle.write("}\n")


ABC_SCRIPTS = (
    ("default script", None),
    ("area flow", "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put"),
    ("area mapper", "+strash;dc2;dch,-f;amap"),
    ("area mapper after resynthesis", "+strash;&get,-n;&fraig,-x;&put;dc2;balance;rewrite;refactor;balance;rewrite;"
                                      "rewrite,-z;balance;refactor,-z;rewrite,-z;balance;dch,-f;amap"),
    ("area flow after resynthesis", "+strash;dc2;balance;rewrite;refactor;balance;rewrite,-z;refactor,-z;rewrite,-z;"
                                    "balance;&get,-n;&dch,-f;&nf,-R,1000;&put"),
)


def completeness(masters, names):
    # Check Post's five classes: a set of gates builds every function only if, for each class, one gate lies
    # outside it.
    outside = set()
    for name in names:
        for info in masters[name].pins.values():
            if info.direction != "output" or not info.function:
                continue
            node = parse_function(info.function)
            pins = variables(node)
            table = [evaluate(node, {pin: (code >> i) & 1 for i, pin in enumerate(pins)})
                     for code in range(1 << len(pins))]
            full = (1 << len(pins)) - 1
            if table[0] != 0:
                outside.add("zero-preserving")
            if table[full] != 1:
                outside.add("one-preserving")
            if any(table[code] != 1 - table[full ^ code] for code in range(full + 1)):
                outside.add("self-dual")
            if any(table[code] > table[code | (1 << i)] for code in range(full + 1) for i in range(len(pins))):
                outside.add("monotone")
            linear = [table[0] ^ table[1 << i] for i in range(len(pins))]
            for code in range(full + 1):
                value = table[0]
                for i in range(len(pins)):
                    if (code >> i) & 1:
                        value ^= linear[i]
                if value != table[code]:
                    outside.add("linear")
                    break
    classes = ("zero-preserving", "one-preserving", "self-dual", "monotone", "linear")
    return [label for label in classes if label not in outside]


def map_patch(scratch, patch_verilog, liberty, spare_names, prefix):
    best = None
    errors = []
    for label, script in ABC_SCRIPTS:
        stem = os.path.join(scratch, f"mapped_{prefix}_" + label.replace(" ", "_"))
        commands = [
            f"read_verilog {patch_verilog}",
            "synth -flatten -top eco_patch",
            f"abc -liberty {liberty}" + (f" -script {script}" if script else ""),
            "opt_clean -purge",
            f"write_verilog -noattr -noexpr {stem}.v",
        ]
        environment = dict(os.environ, TMPDIR=TEMPORARY)
        try:
            result = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-p", "; ".join(commands)],
                                    capture_output=True, text=True, env=environment, timeout=600)
        except subprocess.TimeoutExpired:
            errors.append(f"{label}: timed out")
            continue
        if result.returncode != 0 or not os.path.exists(stem + ".v"):
            lines = (result.stdout + result.stderr).strip().splitlines()
            reasons = [line for line in lines if line.startswith("ABC: Error")] or lines[-1:] or ["yosys failed"]
            errors.append(f"{label}: {reasons[0]}")
            progress(f"  {errors[-1]}")
            continue
        try:
            netlist = read_verilog(stem + ".v")
        except Refusal as error:
            errors.append(f"{label}: {error}")
            progress(f"  {errors[-1]}")
            continue
        cells = {}
        for name, (master, pins) in netlist.instances.items():
            cells[name] = (master, {pin: nets for pin, nets in pins.items() if nets})
        foreign = sorted({master for master, pins in cells.values() if master not in spare_names})
        if foreign:
            errors.append(f"{label}: uses {', '.join(foreign)}, which is not a spare master")
            continue
        aliases = {left: right for left, right in netlist.assigns}
        counts = collections.Counter(master for master, pins in cells.values())
        progress(f"  {label}: {plural(len(cells), 'cell')}")
        if best is None or len(cells) < len(best[0]):
            best = (cells, aliases, counts, label)
    if best is None:
        raise Refusal("the spare masters cannot implement the changed logic: " + "; ".join(errors))
    return best


def check_patch(old, masters, hold, ignored, targets, covered, patch_gates, new, common, patterns, arguments, scratch):
    # Build the old netlist with the patch: the patch cells are added and the changed pins move onto their nets.
    source = old.netlist
    patched = Netlist(source.path)
    patched.inputs = source.inputs
    patched.outputs = source.outputs
    patched.widths = source.widths
    patched.assigns = source.assigns
    patched.instances = collections.OrderedDict(source.instances)
    names = {token: name for name, token in source.spelling.items() if not isinstance(name, tuple)}
    for target in targets:
        for instance, pin in [(target["instance"], target["pin"])] + target.get("extra_pins", []):
            master, pins = patched.instances[instance]
            pins = dict(pins)
            pins[pin] = [names.get(target["patch_net"], target["patch_net"])]
            patched.instances[instance] = (master, pins)
    for gate in patch_gates:
        pins = {pin: [names.get(net, net)] for pin, net in gate["pins"].items()}
        patched.instances[gate["name"]] = (gate["master"], pins)
    design = Design(patched, masters, hold, ignored, "patched netlist")

    # Simulate with fresh patterns
    changed_keys = {target["key"] for target in targets} | set(covered)
    others = [key for key in old.points if key not in changed_keys]
    differ = collections.Counter()
    disturbed = collections.Counter()
    for number in range(CHECK_ROUNDS):
        generator = patterns.round(5000 + number)
        values = design.simulate(generator)
        patched_points = design.point_values(values, common)
        expected = new.point_values(new.simulate(generator), common)
        before = old.point_values(old.simulate(generator), others)
        after = design.point_values(values, others)
        for key in common:
            if patched_points[key] != expected[key]:
                differ[key] += 1
        for key in others:
            if before[key] != after[key]:
                disturbed[key] += 1
    examples = f" ({', '.join(sorted(differ | disturbed)[:4])})" if differ or disturbed else ""
    progress(f"simulation: {CHECK_ROUNDS * WIDTH} fresh patterns, {len(differ)} of {len(common)} points differ "
             f"from the new netlist, {len(disturbed)} of {len(others)} other points differ from the old "
             f"netlist{examples}")

    # Prove every point against the new netlist
    miter = Miter()
    for key in common:
        miter.pair(key, (new, "n", "point", key), (design, "o", "point", key), False)
    status, failed = prove(miter, scratch, "patched", arguments.proof_seconds)
    progress(f"proof of the patched netlist against the new netlist at {len(common)} points: {status}" +
             (f", {len(failed)} refuted ({', '.join(sorted(failed)[:4])})" if failed else ""))
    failures = len(differ) + len(disturbed) + len(failed) + (status != "proved")
    return {"patterns": CHECK_ROUNDS * WIDTH, "points": len(common), "differ_from_new": len(differ),
            "other_points": len(others), "differ_from_old": len(disturbed), "proof": status, "refuted": len(failed),
            "failures": failures}


if __name__ == "__main__":
    main()
