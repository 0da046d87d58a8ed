#!/usr/bin/env python3
# Crossing reset structure check

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict, deque

# Keep violations apart from failures to run, so that the planted case can demand a violation.
EXIT_PASS = 0
EXIT_VIOLATION = 1
EXIT_CANNOT_RUN = 2

START = time.monotonic()


class CannotRun(Exception):
    pass


def progress(message):
    print(f"[{time.monotonic() - START:7.1f} s] {message}", flush=True)


# Read Liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\[]+(?:\[[^\]]*\])?|\[[^\]]*\])
''', re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def tokenize_liberty(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unreadable Liberty text {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    if position != len(text):
        raise CannotRun(f"{path}: unreadable Liberty text at the end")
    return tokens


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = tokenize_liberty(handle.read(), path)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < count else ";"
        if following == ":":
            value = unquote(tokens[index + 2])
            stack[-1].attrs[name] = value
            index += 3
        elif following == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise CannotRun(f"{path}: unexpected Liberty token {name!r} before {following!r}")
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if not libraries:
        raise CannotRun(f"{path}: no library group")
    return libraries[0]


# Evaluate Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CannotRun(f"unreadable function {text!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        cursor[0] += 1
        return token

    def starts_factor(token):
        return token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not starts_factor(token):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CannotRun(f"unbalanced function {text!r}")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise CannotRun(f"unreadable function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        raise CannotRun(f"unreadable function {text!r}")
    return tree


def evaluate_tree(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate_tree(node[1], values)
    left = evaluate_tree(node[1], values)
    right = evaluate_tree(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] in ("not", "and", "or", "xor"):
        for child in node[1:]:
            tree_variables(child, found)
    return found


class Function:
    def __init__(self, text):
        self.text = text
        tree = parse_expression(text)
        self.variables = sorted(tree_variables(tree, set()))
        if len(self.variables) > 12:
            raise CannotRun(f"function {text!r} has too many inputs")
        self.table = []
        for row in range(1 << len(self.variables)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.variables)}
            self.table.append(evaluate_tree(tree, values))
        self.cache = {}

    # Return the constant output, if any, and the inputs that still matter
    def under(self, constants):
        key = tuple(sorted(constants.items()))
        if key in self.cache:
            return self.cache[key]
        fixed_mask = 0
        fixed_value = 0
        for bit, name in enumerate(self.variables):
            if name in constants:
                fixed_mask |= 1 << bit
                fixed_value |= constants[name] << bit
        rows = [row for row in range(len(self.table)) if row & fixed_mask == fixed_value]
        outputs = {self.table[row] for row in rows}
        matter = []
        for bit, name in enumerate(self.variables):
            if fixed_mask >> bit & 1:
                continue
            if any(self.table[row] != self.table[row ^ (1 << bit)] for row in rows):
                matter.append(name)
        result = (outputs.pop() if len(outputs) == 1 else None, tuple(matter))
        self.cache[key] = result
        return result


# Model cells from Liberty

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "unknown"
        self.reason = ""
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        self.clock_pins = []
        self.data_pins = []
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.scan_in_pins = set()
        self.icg_clock_pin = None


def bus_width(library_types, bus):
    type_name = bus.attr("bus_type")
    for group in library_types:
        if group.args and group.args[0] == type_name:
            width = group.attr("bit_width")
            if width is not None:
                return int(width)
    raise CannotRun(f"bus {bus.args} has an unknown bus_type {type_name!r}")


def build_model(cell, library_types):
    model = CellModel(cell.args[0])
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = (pin, 1)
    for bus in cell.children("bus"):
        pins[bus.args[0]] = (bus, bus_width(library_types, bus))
    for name, (pin, width) in pins.items():
        direction = pin.attr("direction")
        if direction == "input":
            model.inputs[name] = width
        elif direction == "output":
            model.outputs[name] = width
        if str(pin.attr("clock", "")).strip().lower() == "true":
            model.clock_pins.append(name)
        if str(pin.attr("clock_gate_clock_pin", "")).lower() == "true":
            model.icg_clock_pin = name
    for test_cell in cell.children("test_cell"):
        for pin in test_cell.children("pin"):
            if pin.attr("signal_type") == "test_scan_in":
                model.scan_in_pins.add(pin.args[0])

    flops = cell.children("ff")
    latches = cell.children("latch")
    if cell.attr("clock_gating_integrated_cell"):
        model.kind = "icg"
        if model.icg_clock_pin is None:
            raise CannotRun(f"clock gate {model.name} has no clock pin")
    elif flops:
        flop = flops[0]
        model.kind = "ff"
        model.next_state = Function(flop.attr("next_state"))
        model.clocked_on = Function(flop.attr("clocked_on"))
        model.clear = Function(flop.attr("clear")) if flop.attr("clear") else None
        model.preset = Function(flop.attr("preset")) if flop.attr("preset") else None
    elif latches:
        latch = latches[0]
        model.kind = "latch"
        model.next_state = Function(latch.attr("data_in"))
        model.clocked_on = Function(latch.attr("enable"))
        model.clear = Function(latch.attr("clear")) if latch.attr("clear") else None
        model.preset = Function(latch.attr("preset")) if latch.attr("preset") else None
    elif cell.children("memory") or (model.clock_pins and model.outputs):
        model.kind = "macro"
        model.data_pins = [name for name in model.inputs if name not in model.clock_pins]
    elif not model.outputs:
        model.kind = "sink"
    else:
        model.kind = "comb"
        for name, width in model.outputs.items():
            pin = pins[name][0]
            text = pin.attr("function")
            if text is None or width != 1:
                model.kind = "unknown"
                model.reason = f"output {name} has no function"
                break
            if pin.attr("three_state"):
                model.kind = "unknown"
                model.reason = f"output {name} is three-state"
                break
            function = Function(text)
            extra = [variable for variable in function.variables if variable not in model.inputs]
            if extra:
                model.kind = "unknown"
                model.reason = f"output {name} depends on {extra}"
                break
            model.functions[name] = function
    if cell.children("statetable") and model.kind not in ("icg",):
        model.kind = "unknown"
        model.reason = "state table"
    return model


def load_models(paths):
    models = {}
    for path in paths:
        progress(f"reading Liberty {path}")
        library = parse_liberty(path)
        library_types = library.children("type")
        for cell in library.children("cell"):
            models[cell.args[0]] = build_model(cell, library_types)
    return models


# Flatten and index the netlist

MODULE_LINE = re.compile(r"^\s*module\s+\\?([^\s(;]+)", re.M)
INSTANCE_LINE = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(;]+\s*\(", re.M)
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "always", "endmodule", "supply0",
                 "supply1", "parameter", "localparam", "function", "task", "initial"}


def instantiated_types(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    defined = set(MODULE_LINE.findall(text))
    used = set(INSTANCE_LINE.findall(text)) - VERILOG_WORDS
    return used - defined


def run_yosys(netlist, liberty_paths, work, top, timeout):
    stem = os.path.splitext(os.path.basename(netlist))[0]
    json_path = os.path.join(work, f"{stem}.json")
    log_path = os.path.join(work, f"{stem}.yosys.log")
    if os.path.exists(json_path):
        os.remove(json_path)
    commands = [f"read_liberty -lib {path}" for path in liberty_paths]
    commands.append(f"read_verilog {netlist}")
    commands.append(f"hierarchy -top {top}" if top else "hierarchy -auto-top")
    # Drop keep_hierarchy first, because the hierarchical synthesis result marks every module with it.
    commands.append("setattr -mod -unset keep_hierarchy")
    commands.append("flatten -noscopeinfo")
    commands.append(f"write_json {json_path}")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("yosys is not on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {timeout} s")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        raise CannotRun(f"yosys failed, see {log_path}")
    with open(json_path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if int(module.get("attributes", {}).get("top", "0"), 2) == 1]
    if len(tops) != 1:
        raise CannotRun(f"expected one top module, found {tops}")
    return tops[0], design["modules"][tops[0]]


class Netlist:
    def __init__(self, module, models, held):
        self.cells = {}
        self.driver = {}
        self.fanout = defaultdict(list)
        self.constant = {}
        self.unknown = []
        self.held = {}

        # Index ports
        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                port_name = name if len(bits) == 1 else f"{name}[{index}]"
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("port", port_name)
        for name, value in held.items():
            port = module["ports"].get(name)
            self.held[name] = port is not None
            if port is not None:
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.constant[bit] = value

        # Index cells and their pins
        for name, cell in module["cells"].items():
            model = models.get(cell["type"])
            connections = cell["connections"]
            if model is None or model.kind == "unknown":
                if any(isinstance(bit, int) for bits in connections.values() for bit in bits):
                    reason = "not in the Liberty files" if model is None else model.reason
                    self.unknown.append(f"{name} ({cell['type']}: {reason})")
                continue
            for pin in connections:
                if pin not in model.inputs and pin not in model.outputs:
                    self.unknown.append(f"{name} ({cell['type']}: pin {pin} not in Liberty)")
            self.cells[name] = (model, connections)
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if pin in model.outputs:
                        if bit in self.driver and self.driver[bit][0] == "cell":
                            self.unknown.append(f"{name} drives net {bit} that another cell drives")
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.fanout[bit].append(name)

    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return self.constant.get(bit)

    def held_inputs(self, cell_name, function):
        model, connections = self.cells[cell_name]
        constants = {}
        for variable in function.variables:
            bits = connections.get(variable)
            if not bits:
                continue
            value = self.value(bits[0])
            if value is not None:
                constants[variable] = value
        return function.under(constants)

    # Propagate ties, literals and held ports
    def propagate_constants(self):
        work = deque(name for name, (model, _) in self.cells.items() if model.kind == "comb")
        queued = set(work)
        while work:
            name = work.popleft()
            queued.discard(name)
            model, connections = self.cells[name]
            for pin, function in model.functions.items():
                bit = connections.get(pin, [None])[0]
                if not isinstance(bit, int) or bit in self.constant:
                    continue
                value, _ = self.held_inputs(name, function)
                if value is None:
                    continue
                self.constant[bit] = value
                for reader in self.fanout[bit]:
                    if reader not in queued and self.cells[reader][0].kind == "comb":
                        queued.add(reader)
                        work.append(reader)

    def pin_bits(self, cell_name, pins):
        model, connections = self.cells[cell_name]
        bits = []
        for pin in pins:
            for bit in connections.get(pin, []):
                if isinstance(bit, int) and bit not in self.constant:
                    bits.append(bit)
        return bits

    # Step back through one combinational cell, or through a clock gate on a clock walk
    def inputs_behind(self, bit, clock_walk):
        driver = self.driver.get(bit)
        if driver is None or driver[0] == "port":
            return None
        _, name, pin, _ = driver
        model = self.cells[name][0]
        if model.kind == "comb":
            _, matter = self.held_inputs(name, model.functions[pin])
            return self.pin_bits(name, matter)
        if model.kind == "icg" and clock_walk:
            return self.pin_bits(name, [model.icg_clock_pin])
        return None

    def leaf(self, bit):
        driver = self.driver.get(bit)
        if driver is None:
            return frozenset()
        if driver[0] == "port":
            return frozenset([("port", driver[1])])
        model = self.cells[driver[1]][0]
        if model.kind == "icg":
            return frozenset([("clock", driver[1])])
        return frozenset([("cell", driver[1])])

    def cone(self, root, memo, clock_walk=False):
        if root in self.constant:
            return frozenset()
        if root in memo:
            return memo[root]
        stack = [root]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            inputs = self.inputs_behind(bit, clock_walk)
            if inputs is None:
                memo[bit] = self.leaf(bit)
                stack.pop()
                continue
            pending = [child for child in inputs if child not in memo]
            if pending:
                if bit in open_bits:
                    raise CannotRun(f"combinational loop through net {bit}")
                open_bits.add(bit)
                for child in pending:
                    if child in open_bits:
                        raise CannotRun(f"combinational loop through net {child}")
                stack.extend(pending)
                continue
            memo[bit] = frozenset().union(*(memo[child] for child in inputs))
            open_bits.discard(bit)
            stack.pop()
        return memo[root]

    # Find one combinational path from a source to the given nets
    def path(self, start_bits, source):
        parent = {}
        work = deque()
        for bit in start_bits:
            parent[bit] = None
            work.append(bit)
        while work:
            bit = work.popleft()
            driver = self.driver.get(bit)
            if driver is not None and driver[0] == "cell" and driver[1] == source:
                chain = []
                while bit is not None:
                    owner = self.driver.get(bit)
                    chain.append(owner[1] if owner else f"net {bit}")
                    bit = parent[bit]
                return chain
            if driver is not None and driver[0] == "port" and ("port", driver[1]) == source:
                chain = [f"port {driver[1]}"]
                bit = parent[bit]
                while bit is not None:
                    chain.append(self.driver[bit][1])
                    bit = parent[bit]
                return chain
            for child in self.inputs_behind(bit, False) or []:
                if child not in parent:
                    parent[child] = bit
                    work.append(child)
        return []


# Collect state elements

class Element:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.clock_bits = []
        self.data_bits = []
        self.async_bits = []
        self.clock = frozenset()
        self.data_sources = frozenset()
        self.async_sources = frozenset()
        self.resets = frozenset()


def collect_elements(netlist, problems):
    elements = {}
    for name, (model, connections) in netlist.cells.items():
        if model.kind not in ("ff", "latch", "macro"):
            continue
        element = Element(name, model.kind)
        if model.kind == "macro":
            element.clock_bits = netlist.pin_bits(name, model.clock_pins)
            element.data_bits = netlist.pin_bits(name, model.data_pins)
        else:
            _, clock_pins = netlist.held_inputs(name, model.clocked_on)
            element.clock_bits = netlist.pin_bits(name, clock_pins)
            _, data_pins = netlist.held_inputs(name, model.next_state)
            if model.scan_in_pins & set(data_pins):
                problems.append(f"{name}: the scan enable is not held inactive")
            element.data_bits = netlist.pin_bits(name, data_pins)
            for function in (model.clear, model.preset):
                if function is None:
                    continue
                value, pins = netlist.held_inputs(name, function)
                if value == 1:
                    problems.append(f"{name}: held in reset")
                element.async_bits += netlist.pin_bits(name, pins)
        elements[name] = element
    return elements


def only_cells(sources):
    return {source[1] for source in sources if source[0] == "cell"}


def label(source):
    return f"port {source[1]}" if source[0] == "port" else source[1]


def clock_name(clock):
    return "+".join(sorted(label(source) for source in clock)) or "none"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Name every element's resets by the ports behind its clear, through the reset flip-flops
def trace_resets(elements):
    memo = {}

    def resets_of(name, seen):
        if name in memo:
            return memo[name]
        found = set()
        for source in elements[name].async_sources:
            if source[0] == "port":
                found.add(source[1])
            elif source[0] == "cell" and source[1] in elements:
                upstream = elements[source[1]]
                if upstream.async_sources and source[1] not in seen:
                    found |= resets_of(source[1], seen | {name})
                else:
                    found.add(source[1])
        memo[name] = frozenset(found)
        return memo[name]

    for name in elements:
        elements[name].resets = resets_of(name, frozenset())


class DomainResult:
    def __init__(self, title):
        self.title = title
        self.lines = []
        self.listing = []
        self.violations = []
        self.crossings = 0
        self.cleared = 0


def check_domain(title, own, driver_names, elements):
    result = DomainResult(title)
    clocks = {elements[name].clock for name in driver_names}
    cleared = {name for name, element in elements.items() if element.resets & own}
    result.cleared = len(cleared)

    # Collect the reset tree behind the driving flip-flops
    tree = set(driver_names)
    work = deque(driver_names)
    while work:
        for upstream in only_cells(elements[work.popleft()].data_sources):
            if upstream in cleared and upstream not in tree and elements[upstream].clock in clocks:
                tree.add(upstream)
                work.append(upstream)

    # Split the domain's clock into cleared, retained and unreset state
    on_clock = [element for element in elements.values() if element.clock in clocks]
    retained = [element for element in on_clock if element.async_sources and element.name not in cleared]
    unreset = [element for element in on_clock if not element.async_sources]

    # A source is a flip-flop that R clears asynchronously on the same clock, or R's own reset port.
    # A flip-flop on another clock is sampled through a synchronizer anyway, so it does not count.
    # The synchronizer and replica flip-flops are among them, because the raw reset clears them,
    # and a reset level used as data falls as asynchronously as any flip-flop that it clears. Only
    # their own chain and the clear pins that they drive are reset distribution, and neither is a
    # D cone of a retained flip-flop. The assertion synchronizer has no clear and never counts.
    def direct_sources(element):
        found = []
        for source in element.data_sources:
            if source[0] == "port" and source[1] in own:
                found.append(source)
            elif source[0] == "cell" and source[1] in cleared and elements[source[1]].clock == element.clock:
                found.append(source)
        return sorted(found)

    # Follow the staging flip-flops without a clear that R's logic feeds
    # They are not checked themselves. A sample torn by the reset settles in one flip-flop to one
    # value, so the retained state behind it sees a single clean enable, and the crossing write
    # stages are cancelled before they reach storage.
    staged = {element.name for element in unreset if direct_sources(element)}
    readers = defaultdict(list)
    for element in unreset:
        for upstream in only_cells(element.data_sources):
            if upstream in elements and not elements[upstream].async_sources:
                readers[upstream].append(element.name)
    work = deque(staged)
    while work:
        upstream = work.popleft()
        for reader in readers[upstream]:
            if reader not in staged and elements[reader].clock == elements[upstream].clock:
                staged.add(reader)
                work.append(reader)

    # Check every retained flip-flop on the domain's clock
    for element in sorted(retained, key=lambda item: item.name):
        offending = direct_sources(element)
        if offending:
            result.violations.append((title, element, offending))
        stages = sorted(only_cells(element.data_sources) & staged)
        if offending or stages:
            result.crossings += 1
            fed_by = ", ".join(stages[:3]) if stages else "directly"
            more = f" and {len(stages) - 3} more" if len(stages) > 3 else ""
            result.listing.append(f"      {element.name} <- {fed_by}{more}")

    # Count retained state on other clocks that R's logic feeds
    other_clocks = 0
    for element in elements.values():
        if element.clock in clocks or not element.async_sources or element.name in cleared:
            continue
        if only_cells(element.data_sources) & cleared:
            other_clocks += 1

    clock_text = ", ".join(sorted(clock_name(clock) for clock in clocks))
    result.lines = [
        f"  domain {title} on {clock_text}",
        f"    reset tree flip-flops                     {len(tree):6d}",
        f"    cleared by it, A(R)                       {len(cleared):6d}",
        f"    outside A(R) on its clock, with a clear   {len(retained):6d}",
        f"    outside A(R) on its clock, without clear  {len(unreset):6d}",
        f"    crossing flip-flops checked               {result.crossings:6d}",
        f"    retained on other clocks, fed by it       {other_clocks:6d}  (not examined)",
        f"    violations                                {len(result.violations):6d}",
    ]
    return result


def main():
    parser = argparse.ArgumentParser(description="Crossing reset structure check")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--macro-lib-dir")
    parser.add_argument("--macro-corner", default="typ_1p20V_25C")
    parser.add_argument("--hold", action="append", help="port held in functional mode, as NAME=VALUE")
    parser.add_argument("--work", default="build/r7")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--list", action="store_true", help="list every crossing flip-flop and what feeds it")
    args = parser.parse_args()
    try:
        return check(args)
    except CannotRun as error:
        print(f"CROSSING RESETS CANNOT RUN: {error}", flush=True)
        return EXIT_CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("CROSSING RESETS CANNOT RUN: internal error", flush=True)
        return EXIT_CANNOT_RUN


def check(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk and (not args.liberty or not args.macro_lib_dir):
        raise CannotRun("PDK_ROOT is not set")
    liberty = args.liberty or [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    macro_dir = args.macro_lib_dir or f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

    # Hold test mode and scan enable at 0, so that a scan flip-flop's cone follows D alone
    held = {}
    for item in args.hold or ["test_mode=0", "scan_en=0"]:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CannotRun(f"bad --hold {item!r}")
        held[name] = int(value)

    # Read the cell libraries
    if not os.path.isfile(args.netlist):
        raise CannotRun(f"no netlist {args.netlist}")
    for path in liberty:
        if not os.path.isfile(path):
            raise CannotRun(f"no Liberty file {path}")
    models = load_models(liberty)
    progress(f"scanning {args.netlist} for macros")
    macro_libs = []
    for name in sorted(instantiated_types(args.netlist) - set(models)):
        path = os.path.join(macro_dir, f"{name}_{args.macro_corner}.lib")
        if not os.path.isfile(path):
            raise CannotRun(f"unknown cell {name}: no Liberty file in {macro_dir}")
        macro_libs.append(path)
    models.update(load_models(macro_libs))

    # Flatten the netlist
    os.makedirs(args.work, exist_ok=True)
    progress("reading and flattening the netlist in Yosys")
    top, module = run_yosys(args.netlist, liberty + macro_libs, args.work, args.top, args.timeout)
    progress(f"top {top}: {len(module['cells'])} cells")
    netlist = Netlist(module, models, held)
    if netlist.unknown:
        for line in netlist.unknown[:20]:
            print(f"  unknown cell {line}")
        raise CannotRun(f"{plural(len(netlist.unknown), 'cell')} cannot be modelled")
    for name, present in netlist.held.items():
        print(f"  functional mode: {name} held at {held[name]}" + ("" if present else " (no such port)"))
    netlist.propagate_constants()
    progress(f"{len(netlist.constant)} nets constant in functional mode")

    # Trace clocks, clears and data cones of every state element
    problems = []
    elements = collect_elements(netlist, problems)
    if problems:
        for line in problems[:20]:
            print(f"  {line}")
        raise CannotRun(f"{plural(len(problems), 'state element')} cannot be checked")
    clock_memo = {}
    data_memo = {}
    for element in elements.values():
        element.clock = frozenset().union(*(netlist.cone(bit, clock_memo, True) for bit in element.clock_bits))
        element.async_sources = frozenset().union(*(netlist.cone(bit, data_memo) for bit in element.async_bits))
        element.data_sources = frozenset().union(*(netlist.cone(bit, data_memo) for bit in element.data_bits))
    trace_resets(elements)
    counts = defaultdict(int)
    for element in elements.values():
        counts[element.kind] += 1
    progress(f"{counts['ff']} flip-flops, {counts['latch']} latches, {counts['macro']} macros traced")

    # Find the reset synchronizers by the clear pins that they drive
    drivers = set()
    for element in elements.values():
        drivers |= only_cells(element.async_sources) & set(elements)
    trees = defaultdict(list)
    for name in sorted(drivers):
        trees[elements[name].resets].append(name)
    if not trees:
        raise CannotRun("no reset synchronizers found")

    # Take the port behind every synchronizer as the power-on reset, and the rest as domain resets
    power_on = frozenset.intersection(*trees) if len(trees) > 1 else frozenset()
    print(f"  power-on reset: {', '.join(sorted(power_on)) or 'none'}")
    domains = {}
    for key, names in sorted(trees.items(), key=lambda item: sorted(item[0])):
        own = key - power_on
        clocks = sorted({clock_name(elements[name].clock) for name in names})
        kind = ", ".join(sorted(own)) if own else "power-on only"
        print(f"  reset synchronizer ({kind}) on {', '.join(clocks)}: {plural(len(names), 'driving flip-flop')}")
        for name in names:
            print(f"    {name}")
        if own:
            domains.setdefault(own, []).extend(names)
    if not domains:
        raise CannotRun("zero domain resets traced")

    # Check each domain reset
    results = []
    for own, driver_names in domains.items():
        result = check_domain(", ".join(sorted(own)), own, driver_names, elements)
        results.append(result)
        for line in result.lines:
            print(line)
        if args.list:
            print("    crossing flip-flops and the staging flip-flops that feed them:")
            for line in result.listing:
                print(line)
    empty = [result.title for result in results if result.cleared == 0]
    if empty:
        raise CannotRun(f"domain resets that clear nothing: {', '.join(empty)}")
    crossings = sum(result.crossings for result in results)
    if crossings == 0:
        raise CannotRun("zero crossings found")

    # Report violations with one path each
    violations = [violation for result in results for violation in result.violations]
    for title, element, offending in violations:
        print(f"VIOLATION {element.name} (cleared by {', '.join(sorted(element.resets))} only) has "
              f"{plural(len(offending), 'source')} that {title} clears asynchronously")
        for source in offending[:8]:
            print(f"    source {label(source)}")
        if len(offending) > 8:
            print(f"    and {len(offending) - 8} more")
        first = offending[0] if offending[0][0] == "port" else offending[0][1]
        chain = netlist.path(element.data_bits, first)
        if chain:
            print(f"    path {' -> '.join(chain)} -> {element.name}")

    elapsed = time.monotonic() - START
    summary = (f"{plural(len(results), 'domain reset')}, {plural(crossings, 'crossing flip-flop')} checked "
               f"({elapsed:.1f} s)")
    if violations:
        print(f"CROSSING RESETS FAIL: {plural(len(violations), 'violation')} in {summary}")
        return EXIT_VIOLATION
    print(f"CROSSING RESETS PASS: {summary}")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
