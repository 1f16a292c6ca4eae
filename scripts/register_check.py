#!/usr/bin/env python3
# Register check of a netlist

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import re
import sys

from liberty_function import parse_function


def fail(message):
    print(f"FAIL register_check: {message}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open_text(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if not brace:
                    break
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "flop": None, "gate": False}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, bus.end())
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(bus.group(1))
                elif direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1)] = None
            flop = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                state, state_inverted, flop_body = flop.groups()
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["flop"] = (state, state_inverted, next_state, clocked_on)
            if re.search(r"clock_gating_integrated_cell", body):
                cell["gate"] = True
            cells[name] = cell
    return cells


# Turn a Liberty function into Python
def compile_function(function, pins):
    def text(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in pins:
                raise ValueError(f"unknown name {node[1]} in {function}")
            return f"v[{pins.index(node[1])}]"
        if kind == "const":
            return str(node[1])
        if kind == "not":
            return f"(1^{text(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return "(" + operator.join(text(term) for term in node[1]) + ")"

    return eval("lambda v: " + text(parse_function(function)))


# Read the flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    body = text.split(";", 1)[1]
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        instances.append((master, name.lstrip("\\"), pins))
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this check does not read")
    return ports, instances


def port_bits(ports):
    bits = set()
    for name, (direction, width) in ports.items():
        if width:
            high, low = [int(value) for value in width.strip("[]").split(":")]
            for index in range(min(high, low), max(high, low) + 1):
                bits.add((f"{name}[{index}]", direction))
        else:
            bits.add((name, direction))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty-list", required=True)
    parser.add_argument("--allowed", help="equal registers kept on purpose, one glob and its reason a line")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    # Read the inputs
    print(f"register_check: reading {arguments.liberty_list}")
    try:
        libraries = [line.strip() for line in open(arguments.liberty_list) if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {arguments.liberty_list}: {error}")
    cells = read_liberty(libraries)
    print(f"register_check: {len(cells)} cells in {len(libraries)} libraries, reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist)
    allowed = []
    if arguments.allowed:
        for line in open(arguments.allowed):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                fail(f"{arguments.allowed}: no reason given for {fields[0]}")
            allowed.append(fields[0])

    # Map every net to its driver and loads
    drivers = {}
    loads = {}
    registers = []
    gates = []
    functions = {}
    for bit, direction in port_bits(ports):
        if direction == "input":
            drivers[bit] = ("port", bit)
        else:
            loads.setdefault(bit, []).append(("port", bit))
    for master, name, pins in instances:
        if master not in cells:
            fail(f"{name} is a {master}, which no library defines")
        cell = cells[master]
        for pin, connection in pins.items():
            nets = [net.strip() for net in connection.strip("{}").split(",")] if connection.startswith("{") else [connection]
            for net in nets:
                if not net:
                    continue
                if pin in cell["outputs"]:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net][1]} and {name}")
                    drivers[net] = ("cell", name)
                elif pin in cell["inputs"]:
                    loads.setdefault(net, []).append(("cell", name))
                else:
                    fail(f"{name} ({master}) has a pin {pin} that its library does not list")
        if cell["flop"]:
            state, state_inverted, next_state, clocked_on = cell["flop"]
            if not re.fullmatch(r"!?\w+", next_state) or not re.fullmatch(r"!?\w+", clocked_on):
                fail(f"{name} is a {master}, a flop with next state {next_state}, which this check does not read")
            registers.append((master, name, pins))
        elif cell["gate"] or any(function is None for function in cell["outputs"].values()):
            pass
        else:
            gates.append((master, name, pins))
            if master not in functions:
                functions[master] = {pin: compile_function(function, cell["inputs"]) for pin, function in cell["outputs"].items()}
    print(f"register_check: {len(instances)} instances, {len(registers)} registers, {len(gates)} gates")
    if not registers:
        fail("no registers found")

    # Describe each register by its data pin, output polarity and clock
    register_info = {}
    output_of = {}
    for master, name, pins in registers:
        state, state_inverted, next_state, clocked_on = cells[master]["flop"]
        data_pin = next_state.lstrip("!")
        data_inverted = next_state.startswith("!")
        clock_pin = clocked_on.lstrip("!")
        register_info[name] = {
            "data": pins.get(data_pin, ""),
            "data_inverted": data_inverted,
            "clock": (pins.get(clock_pin, ""), clocked_on.startswith("!")),
        }
        for pin, function in cells[master]["outputs"].items():
            net = pins.get(pin)
            if net:
                # Describe each output against the data pin, through the state and the pin's own function
                inverted = (function.strip() == state_inverted) != data_inverted
                output_of[net] = (name, inverted)
    gate_of = {}
    for master, name, pins in gates:
        for pin in cells[master]["outputs"]:
            net = pins.get(pin)
            if net:
                gate_of[net] = (master, name, pins, pin)

    # Find constant nets, through registers too
    print("register_check: propagating constants")
    constant = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
    constant_register = {}
    changed = True
    while changed:
        changed = False
        for master, name, pins in gates:
            inputs = cells[master]["inputs"]
            for pin, function in functions[master].items():
                net = pins.get(pin)
                if not net or net in constant:
                    continue
                free = [index for index, input_pin in enumerate(inputs) if pins.get(input_pin) not in constant]
                values = set()
                vector = [constant.get(pins.get(input_pin), 0) for input_pin in inputs]
                for assignment in itertools.product((0, 1), repeat=len(free)):
                    for index, value in zip(free, assignment):
                        vector[index] = value
                    values.add(function(vector))
                    if len(values) > 1:
                        break
                if len(values) == 1:
                    constant[net] = values.pop()
                    changed = True
        for master, name, pins in registers:
            info = register_info[name]
            if name in constant_register or info["data"] not in constant:
                continue
            value = constant[info["data"]]
            constant_register[name] = value
            changed = True
            for net, (owner, inverted) in output_of.items():
                if owner == name:
                    constant[net] = value ^ inverted
    # Split constant registers by what makes them so
    tie_masters = {master for master, cell in cells.items() if not cell["inputs"] and cell["outputs"]}
    direct = []
    for name in constant_register:
        net = register_info[name]["data"]
        driver = drivers.get(net)
        if net.startswith("1'") or (driver and driver[0] == "cell" and gate_of.get(net, ("",))[0] in tie_masters):
            direct.append(name)

    # Find registers that no output can observe
    # A net is observed when it reaches an output port, a macro or a clock gate through gate inputs that can
    # change the gate's output with the constants above in place, or through a register that is observed.
    print("register_check: tracing what the outputs observe")
    register_of_output = {net: owner for net, (owner, inverted) in output_of.items()}
    observed = set()
    work = []
    for bit, direction in port_bits(ports):
        if direction == "output":
            work.append(bit)
    gate_names = {name for master, name, pins in gates}
    register_names = set(register_info)
    for master, name, pins in instances:
        if name in gate_names or name in register_names:
            continue
        for pin, connection in pins.items():
            if pin in cells[master]["inputs"]:
                work.extend(net.strip() for net in connection.strip("{}").split(","))
    observed_registers = set()
    while work:
        net = work.pop()
        if net in observed or net in constant:
            continue
        observed.add(net)
        if net in register_of_output:
            owner = register_of_output[net]
            if owner not in observed_registers:
                observed_registers.add(owner)
                work.append(register_info[owner]["data"])
        elif net in gate_of:
            master, name, pins, pin = gate_of[net]
            inputs = cells[master]["inputs"]
            function = functions[master][pin]
            free = [index for index, input_pin in enumerate(inputs) if pins.get(input_pin) not in constant]
            vector = [constant.get(pins.get(input_pin), 0) for input_pin in inputs]
            for index in free:
                others = [other for other in free if other != index]
                for assignment in itertools.product((0, 1), repeat=len(others)):
                    for other, value in zip(others, assignment):
                        vector[other] = value
                    vector[index] = 0
                    low = function(vector)
                    vector[index] = 1
                    if function(vector) != low:
                        work.append(pins[inputs[index]])
                        break
    unloaded = sorted(name for name in register_info if name not in observed_registers and name not in constant_register)

    # Split registers into classes of equal ones
    # Start from one class for each clock and refine by the structure of the data cone, with the registers
    # in it named by their class, until no class splits.
    print("register_check: refining classes of equal registers")
    class_of = {name: hash(info["clock"]) for name, info in register_info.items() if name not in constant_register}
    symmetric = {}
    for master in functions:
        inputs = cells[master]["inputs"]
        symmetric[master] = True
        for function in functions[master].values():
            for vector in itertools.product((0, 1), repeat=len(inputs)):
                if function(list(vector)) != function(sorted(vector)):
                    symmetric[master] = False
                    break
    rounds = 0
    while True:
        rounds += 1
        memo = {}

        def signature(net, depth=0):
            if net in memo:
                return memo[net]
            if net in constant:
                result = f"c{constant[net]}"
            elif net in output_of:
                owner, inverted = output_of[net]
                result = f"r{class_of[owner]}{'n' if inverted else ''}"
            elif net in gate_of:
                master, name, pins, pin = gate_of[net]
                function_name = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master) + "." + pin
                inputs = [signature(pins.get(input_pin, "")) for input_pin in cells[master]["inputs"]]
                if symmetric[master]:
                    inputs.sort()
                text = function_name + "(" + ",".join(inputs) + ")"
                result = hashlib.sha1(text.encode()).hexdigest()[:16]
            elif net in drivers:
                result = "p" + drivers[net][1] if drivers[net][0] == "port" else "m" + drivers[net][1] + net
            else:
                result = "u" + net
            memo[net] = result
            return result

        sys.setrecursionlimit(100000)
        keys = {}
        for name in class_of:
            info = register_info[name]
            key = (class_of[name], signature(info["data"]), info["data_inverted"])
            keys[name] = hash(key)
        if len(set(keys.values())) == len(set(class_of.values())):
            break
        class_of = keys
    groups = {}
    for name, key in class_of.items():
        groups.setdefault(key, []).append(name)
    equal_groups = [sorted(members) for members in groups.values() if len(members) > 1]
    equal_groups.sort()
    unlisted = []
    for members in equal_groups:
        if not all(any(fnmatch.fnmatchcase(member, pattern) for pattern in allowed) for member in members):
            unlisted.append(members)
    equal_count = sum(len(members) - 1 for members in equal_groups)
    unlisted_count = sum(len(members) - 1 for members in unlisted)

    # Report
    lines = []
    lines.append(f"registers                          {len(registers)}")
    lines.append(f"registers with a constant D        {len(direct)}")
    lines.append(f"registers constant through others  {len(constant_register) - len(direct)}")
    lines.append(f"registers no output observes       {len(unloaded)}")
    lines.append(f"registers equal to another         {equal_count} in {len(equal_groups)} groups, {unlisted_count} without a listed reason")
    lines.append(f"refinement rounds                  {rounds}")
    details = []
    for name in sorted(constant_register):
        details.append(f"constant {constant_register[name]} {name}")
    for name in sorted(unloaded):
        details.append(f"unobserved {name}")
    for members in equal_groups:
        tag = "equal-unlisted" if members in unlisted else "equal-listed"
        details.append(f"{tag} {' '.join(members)}")
    for line in lines:
        print(f"register_check: {line}")
    for line in details[:20]:
        print(f"register_check:   {line}")
    if len(details) > 20:
        print(f"register_check:   ... {len(details) - 20} more lines")
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("# Generated by scripts/register_check.py\n")
            file.write("\n".join(lines + details) + "\n")

    problems = []
    if constant_register:
        problems.append(f"{len(constant_register)} constant registers ({len(direct)} with a constant D)")
    if unloaded:
        problems.append(f"{len(unloaded)} registers that no output observes")
    if unlisted_count:
        problems.append(f"{unlisted_count} registers equal to another without a listed reason")
    if problems:
        fail(", ".join(problems))
    if equal_count:
        equal_text = f"{equal_count} equal to another, each listed with a reason"
    else:
        equal_text = "none equal to another"
    print(f"PASS register_check: {len(registers)} registers, none constant or unobserved, {equal_text}")


if __name__ == "__main__":
    main()
