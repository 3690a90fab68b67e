#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile


class CheckError(Exception):
    pass


# liberty functions

def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]|\s+", text)
    if "".join(tokens) != text:
        raise CheckError(f"unreadable liberty function '{text}'")
    return [token for token in tokens if not token.isspace()] + [None]


def parse_function(text):
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"unbalanced liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unreadable liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if peek() is not None:
        raise CheckError(f"unreadable liberty function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def depends_on(tree, variable, constants):
    free = sorted(v for v in function_variables(tree) if v not in constants and v != variable)
    if variable not in function_variables(tree) or variable in constants:
        return False
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = dict(constants)
        values.update(zip(free, assignment))
        values[variable] = 0
        low = evaluate(tree, values)
        values[variable] = 1
        if evaluate(tree, values) != low:
            return True
    return False


def constant_value(tree, constants):
    free = sorted(v for v in function_variables(tree) if v not in constants)
    results = set()
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = dict(constants)
        values.update(zip(free, assignment))
        results.add(evaluate(tree, values))
        if len(results) > 1:
            return None
    return results.pop()


# liberty cells

LIBERTY_ITEM = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attribute>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]+?)\s*;'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;',
    re.S,
)


def read_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_args").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "ff": None, "latch": False, "statetable": False}
                cells[name] = cell
            elif cell is not None and "test_cell" not in [k for k, _ in stack]:
                if kind == "pin" and stack[-2][0] == "cell":
                    cell["pins"][name] = {}
                elif kind == "ff" and stack[-2][0] == "cell":
                    cell["ff"] = {"state": [n.strip().strip('"') for n in name.split(",")]}
                elif kind == "latch" and stack[-2][0] == "cell":
                    cell["latch"] = True
                elif kind == "statetable" and stack[-2][0] == "cell":
                    cell["statetable"] = True
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
        elif match.group("attribute") and cell is not None and len(stack) == 3:
            if "test_cell" in [k for k, _ in stack]:
                continue
            kind, name = stack[-1]
            attribute = match.group("attribute")
            value = match.group("value").strip().strip('"')
            if kind == "pin" and attribute in ("direction", "function", "clock_gate_clock_pin", "state_function"):
                cell["pins"][name][attribute] = value
            elif kind == "ff" and attribute in ("next_state", "clocked_on", "clear", "preset"):
                cell["ff"][attribute] = value
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if not cells:
        raise CheckError(f"{path}: no cells read")
    for cell in cells.values():
        for pin in cell["pins"].values():
            if "function" in pin:
                pin["tree"] = parse_function(pin["function"])
        if cell["ff"]:
            for attribute in ("next_state", "clocked_on", "clear", "preset"):
                if attribute in cell["ff"]:
                    cell["ff"][attribute + "_tree"] = parse_function(cell["ff"][attribute])
    return cells


# netlist

def read_netlist(path, liberty_paths, top):
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as work:
        json_path = os.path.join(work, "netlist.json")
        script = "".join(f'read_liberty -lib "{p}"; ' for p in liberty_paths)
        script += f'read_verilog "{path}"; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; flatten -noscopeinfo; write_json "{json_path}"'
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
        with open(json_path) as handle:
            design = json.load(handle)
    if top not in design["modules"]:
        raise CheckError(f"{path}: no module {top}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.library = cells
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or net.get("hide_name", 0) == 0):
                    self.names.setdefault(bit, name)
        self.drivers = {}
        self.sinks = {}
        for port, data in self.ports.items():
            for index, bit in enumerate(data["bits"]):
                if data["direction"] == "input":
                    self.drivers[bit] = ("port", port, index)
        for instance, data in self.cells.items():
            for pin, bits in data["connections"].items():
                direction = self.direction(instance, pin)
                for bit in bits:
                    if direction == "output":
                        if bit in self.drivers and isinstance(bit, int):
                            raise CheckError(f"net {self.names.get(bit, bit)} has two drivers")
                        self.drivers[bit] = ("cell", instance, pin)
                    elif direction == "input":
                        self.sinks.setdefault(bit, []).append((instance, pin))
                    else:
                        raise CheckError(f"{instance} ({data['type']}) pin {pin} has no known direction")

    def direction(self, instance, pin):
        data = self.cells[instance]
        cell = self.library.get(data["type"])
        if cell and pin in cell["pins"]:
            return cell["pins"][pin].get("direction")
        return data.get("port_directions", {}).get(pin)

    def port_bit(self, port, index):
        if port not in self.ports or index >= len(self.ports[port]["bits"]):
            raise CheckError(f"no port {port}[{index}]")
        return self.ports[port]["bits"][index]

    def pin_bit(self, instance, pin):
        bits = self.cells[instance]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance} pin {pin} is not one bit")
        return bits[0]

    def label(self, bit):
        return bit if isinstance(bit, str) else self.names.get(bit, f"bit {bit}")


def propagate_constants(netlist, case_values):
    constants = {}
    pending = []

    def settle(bit, value):
        if not isinstance(bit, int):
            return
        if bit in constants:
            if constants[bit] != value:
                raise CheckError(f"net {netlist.label(bit)} is driven to both 0 and 1")
            return
        constants[bit] = value
        pending.append(bit)

    for port, value in case_values.items():
        for bit in netlist.ports[port]["bits"]:
            settle(bit, value)
    for instance, data in netlist.cells.items():
        cell = netlist.library.get(data["type"])
        if not cell:
            continue
        for pin, bits in data["connections"].items():
            info = cell["pins"].get(pin, {})
            if info.get("direction") == "output" and "tree" in info and not function_variables(info["tree"]):
                settle(bits[0], evaluate(info["tree"], {}))

    while pending:
        bit = pending.pop()
        for instance, _ in netlist.sinks.get(bit, []):
            data = netlist.cells[instance]
            cell = netlist.library.get(data["type"])
            if not cell:
                continue
            known = pin_constants(netlist, instance, constants)
            for pin, info in cell["pins"].items():
                if info.get("direction") != "output" or "tree" not in info or pin not in data["connections"]:
                    continue
                if function_variables(info["tree"]) - set(cell["pins"]):
                    continue
                value = constant_value(info["tree"], known)
                if value is not None:
                    settle(data["connections"][pin][0], value)
    return constants


def pin_constants(netlist, instance, constants):
    known = {}
    for pin, bits in netlist.cells[instance]["connections"].items():
        bit = bits[0]
        if bit in ("0", "1"):
            known[pin] = int(bit)
        elif bit in constants:
            known[pin] = constants[bit]
    return known


# paths from scan_in

def trace_scan_in(netlist, constants, port, index):
    start = netlist.port_bit(port, index)
    seen = {start}
    frontier = [start]
    blocked = []
    passed = []
    faults = []
    while frontier:
        bit = frontier.pop()
        for output_port, data in netlist.ports.items():
            if data["direction"] == "output" and bit in data["bits"]:
                faults.append(f"reaches the output port {output_port}")
        for instance, pin in netlist.sinks.get(bit, []):
            data = netlist.cells[instance]
            cell = netlist.library.get(data["type"])
            where = f"{instance} ({data['type']}) pin {pin}"
            if not cell:
                faults.append(f"reaches {where}, a cell without a liberty function")
                continue
            known = pin_constants(netlist, instance, constants)
            if cell["latch"] or cell["statetable"]:
                faults.append(f"reaches {where}, a latch or clock gate")
                continue
            if cell["ff"]:
                for attribute in ("next_state", "clocked_on", "clear", "preset"):
                    tree = cell["ff"].get(attribute + "_tree")
                    if tree is not None and depends_on(tree, pin, known):
                        faults.append(f"reaches {where}, which sets the flop's {attribute} with {known}")
                        break
                else:
                    blocked.append((instance, pin))
                continue
            outputs = [(p, info) for p, info in cell["pins"].items() if info.get("direction") == "output" and p in data["connections"]]
            if not outputs:
                continue
            for output, info in outputs:
                if "tree" not in info:
                    faults.append(f"reaches {where}, whose output {output} has no function")
                elif depends_on(info["tree"], pin, known):
                    passed.append(instance)
                    target = data["connections"][output][0]
                    if isinstance(target, int) and target not in seen:
                        seen.add(target)
                        frontier.append(target)
    return blocked, passed, faults


# drivers of scan_out

def clock_source(netlist, constants, bit, depth=0):
    if depth > 200:
        raise CheckError(f"clock trace from {netlist.label(bit)} does not end")
    driver = netlist.drivers.get(bit)
    if driver is None:
        return None
    if driver[0] == "port":
        return driver[1]
    instance, pin = driver[1], driver[2]
    data = netlist.cells[instance]
    cell = netlist.library.get(data["type"])
    if not cell:
        return None
    if cell["statetable"]:
        clock_pins = [p for p, info in cell["pins"].items() if info.get("clock_gate_clock_pin") == "true"]
        if len(clock_pins) != 1:
            return None
        return clock_source(netlist, constants, netlist.pin_bit(instance, clock_pins[0]), depth + 1)
    info = cell["pins"].get(pin, {})
    if "tree" not in info:
        return None
    known = pin_constants(netlist, instance, constants)
    inputs = [v for v in function_variables(info["tree"]) if v in cell["pins"] and depends_on(info["tree"], v, known)]
    if len(inputs) != 1:
        return None
    return clock_source(netlist, constants, netlist.pin_bit(instance, inputs[0]), depth + 1)


def trace_scan_out(netlist, constants, port, index):
    bit = netlist.port_bit(port, index)
    passed = []
    for _ in range(200):
        if bit in ("0", "1"):
            return ("constant", bit), passed
        if bit in constants:
            return ("constant", str(constants[bit])), passed
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise CheckError(f"{port}[{index}] has no driver")
        if driver[0] == "port":
            raise CheckError(f"{port}[{index}] is driven straight from the input {driver[1]}[{driver[2]}]")
        instance, pin = driver[1], driver[2]
        data = netlist.cells[instance]
        cell = netlist.library.get(data["type"])
        if not cell:
            raise CheckError(f"{port}[{index}] is driven by {instance} ({data['type']}), a cell without a liberty function")
        info = cell["pins"].get(pin, {})
        if "tree" not in info:
            raise CheckError(f"{port}[{index}] is driven by {instance} pin {pin}, which has no function")
        if cell["ff"]:
            if function_variables(info["tree"]) - set(cell["ff"]["state"]):
                raise CheckError(f"{port}[{index}] comes from {instance} pin {pin}, which is not a plain flop output")
            clock = clock_source(netlist, constants, netlist.pin_bit(instance, cell["ff"]["clocked_on"]))
            return ("flop", instance, clock), passed
        if cell["latch"] or cell["statetable"]:
            raise CheckError(f"{port}[{index}] is driven by {instance}, a latch or clock gate")
        known = pin_constants(netlist, instance, constants)
        inputs = [v for v in function_variables(info["tree"]) if v in cell["pins"] and depends_on(info["tree"], v, known)]
        if len(inputs) != 1:
            raise CheckError(f"{port}[{index}] passes {instance} ({data['type']}), which combines {len(inputs)} signals in this mode")
        passed.append(instance)
        bit = netlist.pin_bit(instance, inputs[0])
    raise CheckError(f"{port}[{index}] driver trace does not end")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read_case_values(sdc_path):
    values = {}
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if match:
                values[match.group(2)] = int(match.group(1))
    if not values:
        raise CheckError(f"{sdc_path}: no set_case_analysis on a port")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--sdc", default="constraints/hough_finder_func.sdc")
    parser.add_argument("--top", default="hough_finder")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--macro-liberty", action="append", default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")])
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--register-clock", default="reg_clk")
    parser.add_argument("--register-chain", type=int, default=7)
    arguments = parser.parse_args()

    failures = 0
    try:
        case_values = read_case_values(arguments.sdc)
        library = read_liberty(arguments.liberty)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"case values from {arguments.sdc}: " + ", ".join(f"{p}={v}" for p, v in sorted(case_values.items())))

    for path in arguments.netlist:
        print(f"netlist {path}")
        try:
            module = read_netlist(path, [arguments.liberty] + arguments.macro_liberty, arguments.top)
            netlist = Netlist(module, library)
            for port in case_values:
                if port not in netlist.ports:
                    raise CheckError(f"no port {port}")
            constants = propagate_constants(netlist, case_values)
            width = len(netlist.ports["scan_in"]["bits"])
            for index in range(width):
                expected = arguments.register_clock if index == arguments.register_chain else arguments.core_clock
                blocked, passed, faults = trace_scan_in(netlist, constants, "scan_in", index)
                for instance, pin in blocked:
                    cell = netlist.library[netlist.cells[instance]["type"]]
                    clock = clock_source(netlist, constants, netlist.pin_bit(instance, cell["ff"]["clocked_on"]))
                    if clock != expected:
                        faults.append(f"reaches {instance} pin {pin}, clocked by {clock} instead of {expected}")
                for fault in faults:
                    print(f"  FAIL scan_in[{index}] {fault}")
                failures += len(faults)
                if not faults:
                    pins = sorted({p for _, p in blocked})
                    if blocked:
                        print(f"  ok   scan_in[{index}]: {', '.join(pins)} of {plural(len(blocked), 'flop')} on {expected} behind {plural(len(passed), 'buffer')}, not captured in this mode")
                    else:
                        print(f"  ok   scan_in[{index}]: no load")
            for index in range(len(netlist.ports["scan_out"]["bits"])):
                expected = arguments.register_clock if index == arguments.register_chain else arguments.core_clock
                source, passed = trace_scan_out(netlist, constants, "scan_out", index)
                if source[0] == "constant":
                    print(f"  ok   scan_out[{index}]: constant {source[1]}")
                elif source[2] != expected:
                    print(f"  FAIL scan_out[{index}]: from {source[1]} clocked by {source[2]} instead of {expected}")
                    failures += 1
                else:
                    print(f"  ok   scan_out[{index}]: Q of {source[1]} on {source[2]} behind {plural(len(passed), 'buffer')}")
        except (CheckError, OSError, KeyError) as error:
            print(f"  FAIL {error}")
            failures += 1

    print("PASS" if failures == 0 else f"FAIL, {plural(failures, 'fault')}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
