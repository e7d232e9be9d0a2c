import argparse
import gzip
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tests" / "scan" / "scan_flush_tb.sv"
LANE_MODULE = "ed_lane"
MODEL = "Vscan_flush_tb"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_CORNER = "SS"
RESET_PORT = re.compile(r"(rst_n|resetn)(_\d+)?$")
TEST_PORTS = ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out")
FAULT_KINDS = ("tie_scan_in", "scan_enable_low", "bypass")

# A lag is only accepted over this many compared bits, so a random pattern matches by chance with odds of 2^-256.
MIN_WINDOW = 256

EXIT_FAILED = 1
EXIT_NOT_RUN = 2
EXIT_FAULT_MISSED = 3


class NotRun(Exception):
    pass


# netlist reading

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#])",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BASED_NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


@dataclass
class Instance:
    master: str
    name: str
    pins: dict
    start: int
    end: int


@dataclass
class Module:
    name: str
    path: Path
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    drivers: dict = None
    text: str = field(default="", repr=False)

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))

    def bit(self, port, index):
        return f"{port}[{index}]" if port in self.ranges else port


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def canonical(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.fullmatch(body) else token
    return token


def constant_bits(token):
    size, base, digits = BASED_NUMBER.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(
            character * width if character in "xz?" else format(int(character, 16), f"0{width}b")
            for character in digits
        )
    bits = bits.replace("?", "z")
    if size:
        bits = bits[-int(size):].rjust(int(size), "0")
    return ["'" + bit for bit in bits]


class NetlistReader:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise NotRun(f"{path}: cannot read the text at offset {position}")
            position = match.end()
            if match.group(1) is not None:
                self.tokens.append((match.group(1), match.start()))
        if position != len(self.text):
            raise NotRun(f"{path}: cannot read the text at offset {position}")
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NotRun(f"{self.path}: unexpected end of file")
        token, offset = self.tokens[self.index]
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, offset) + 1
            raise NotRun(f"{self.path}:{line}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def offset(self):
        return self.tokens[self.index][1]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(canonical(self.take()), self.path, text=self.text)
        self.take("(")
        while self.peek() != ")":
            module.ports.append(canonical(self.take()))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bounds = self.bounds()
                for name in self.names():
                    module.directions[name] = token
                    if bounds:
                        module.ranges[name] = bounds
            elif token == "wire":
                self.take()
                bounds = self.bounds()
                for name in self.names():
                    if bounds:
                        module.ranges[name] = bounds
            elif token == "assign":
                self.take()
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    if len(target) != len(source):
                        raise NotRun(f"{self.path}: assignment of {len(source)} bits to {len(target)}")
                    module.assigns.extend(zip(target, source))
                    if self.take() == ";":
                        break
            else:
                module.instances.append(self.instance(module))

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names(self):
        names = [canonical(self.take())]
        while self.take() == ",":
            names.append(canonical(self.take()))
        return names

    def instance(self, module):
        start = self.offset()
        master = canonical(self.take())
        if self.peek() == "#":
            raise NotRun(f"{self.path}: parameters on instance of {master} are not expected in a netlist")
        name = canonical(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = canonical(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        end = self.offset() + 1
        self.take(";")
        return Instance(master, name, pins, start, end)

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.index + 1][0] == "{":
                count = int(self.take())
                self.take("{")
                bits = self.expression(module)
                self.take("}")
                self.take("}")
                return bits * count
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if "'" in token:
            return constant_bits(token)
        name = canonical(token)
        if self.peek() != "[":
            return expand(name, module.ranges.get(name))
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return expand(name, (high, low))


def read_netlist(path):
    if not path.is_file():
        raise NotRun(f"netlist {path} does not exist")
    return NetlistReader(path).modules()


def model_ports(path):
    text = path.read_text()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = {}
    for direction, bounds, names in re.findall(
        r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?);", text
    ):
        span = tuple(int(value) for value in re.findall(r"\d+", bounds)) or None
        for name in names.split(","):
            ports[name.strip()] = (direction, span)
    return module, ports


# liberty reading

LIBERTY_TOKEN = re.compile(r"\s*(!|\(|\)|\*|&|\+|\||\^|'|[A-Za-z_][A-Za-z0-9_]*|[01])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise NotRun(f"cannot read the liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise NotRun(f"unbalanced liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and SIMPLE_NAME.fullmatch(token):
            node = ("pin", token)
        else:
            raise NotRun(f"cannot read the liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = disjunction()
    if peek() is not None:
        raise NotRun(f"cannot read the liberty function '{text}'")
    return node


def verilog_of(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_of(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1])} {operator} {verilog_of(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def matching_brace(text, opening):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise NotRun("unbalanced braces in a liberty file")


GROUP_OR_ATTRIBUTE = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def liberty_group(text, opening):
    closing = matching_brace(text, opening)
    attributes = {}
    children = []
    position = opening + 1
    while True:
        match = GROUP_OR_ATTRIBUTE.search(text, position, closing)
        if not match:
            return attributes, children
        if match.group(1):
            brace = match.end() - 1
            children.append((match.group(1), match.group(2).strip().strip('"'), brace))
            position = matching_brace(text, brace) + 1
        else:
            attributes[match.group(3)] = match.group(4).strip('"')
            position = match.end()


@dataclass
class Cell:
    name: str
    pins: dict
    functions: dict
    state: dict = None
    gate: dict = None
    kind: str = "logic"
    output: str = None
    inverting: int = 0


def read_cell(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    _, children = liberty_group(text, text.index("{", start))
    cell = Cell(name, {}, {})
    for group, argument, brace in children:
        attributes, _ = liberty_group(text, brace)
        if group == "pin":
            if attributes.get("direction") not in ("input", "output"):
                continue
            cell.pins[argument] = attributes["direction"]
            if "function" in attributes:
                cell.functions[argument] = parse_function(attributes["function"])
            for role in ("enable", "test", "clock", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    cell.gate = cell.gate or {}
                    cell.gate[role] = argument
        elif group == "ff" and cell.state is None:
            variables = [variable.strip() for variable in argument.split(",")]
            cell.state = {"variables": variables, **attributes}
        elif group in ("ff", "latch", "statetable"):
            cell.state = {"unsupported": group}
    if cell.gate is not None and set(cell.gate) != {"enable", "test", "clock", "out"}:
        raise NotRun(f"clock gate {name} lacks a clock gate pin in its liberty description")
    classify(cell)
    return cell


def classify(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1:
        return
    cell.output = outputs[0]
    function = cell.functions.get(cell.output)
    if function is None:
        return

    if cell.state is None and len(inputs) == 1:
        responses = tuple(evaluate(function, {inputs[0]: value}) for value in (0, 1))
        cell.kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(responses, "logic")
        cell.inverting = int(cell.kind == "inverter")
        return

    # a scan flop shifts SI whatever D holds while SE is high
    if cell.state is None or "next_state" not in cell.state or not {"SE", "SI"} <= set(inputs):
        return
    state, complement = cell.state["variables"]
    next_state = parse_function(cell.state["next_state"])
    responses = set()
    for scan_value in (0, 1):
        for data in (0, 1):
            values = dict.fromkeys(inputs, data)
            values.update(SE=1, SI=scan_value)
            stored = evaluate(next_state, values)
            values.update({state: stored, complement: 1 - stored})
            responses.add((scan_value, evaluate(function, values)))
    if responses in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
        cell.kind = "scan"
        cell.inverting = int((0, 1) in responses)


class Library:
    def __init__(self, platform, masters):
        self.cells = {}
        self.macros = {}
        self.modules = {}
        texts = {}
        for master in sorted(masters):
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if not match:
                continue
            flavour = FLAVOURS[match.group(1)]
            if flavour not in texts:
                texts[flavour] = self.liberty_text(platform, flavour)
            cell = read_cell(texts[flavour], master)
            if cell is not None:
                self.cells[master] = cell

    @staticmethod
    def liberty_text(platform, flavour):
        parts = []
        for group in LIBRARY_GROUPS:
            pattern = f"asap7sc7p5t_{group}_{flavour}_{LIBERTY_CORNER}_nldm_*.lib*"
            files = sorted((platform / "lib" / "NLDM").glob(pattern))
            if len(files) != 1:
                raise NotRun(f"expected one liberty file {pattern} in {platform}, found {len(files)}")
            opener = gzip.open if files[0].suffix == ".gz" else open
            with opener(files[0], "rt") as handle:
                parts.append(handle.read())
        return "\n".join(parts)

    def add_macro(self, path):
        module, ports = model_ports(path)
        self.macros[module] = (path, ports)

    def add_module(self, module):
        self.modules[module.name] = module

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].pins.get(pin)
        if master in self.macros:
            return self.macros[master][1].get(pin, (None, None))[0]
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return None

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            bounds = self.modules[master].ranges.get(pin)
        elif master in self.macros:
            bounds = self.macros[master][1].get(pin, (None, None))[1]
        else:
            bounds = None
        bits = expand(pin, bounds)
        if len(bits) != count:
            raise NotRun(f"{master} pin {pin} has {len(bits)} bits, connected to {count}")
        return bits


def connect(module, library):
    drivers = {}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.port_bits(port):
                drivers.setdefault(bit, []).append(("port", bit))
    for target, source in module.assigns:
        drivers.setdefault(target, []).append(("assign", source))
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if library.direction(instance.master, pin) != "output" or not bits:
                continue
            for net, pin_bit in zip(bits, library.pin_bits(instance.master, pin, len(bits))):
                drivers.setdefault(net, []).append(("cell", instance, pin_bit))
    module.drivers = drivers


# chain tracing

@dataclass
class Flop:
    scope: str
    module: Module
    instance: Instance

    @property
    def key(self):
        return f"{self.scope}/{self.instance.name}" if self.scope else self.instance.name


@dataclass
class Trace:
    start: int = None
    flops: list = field(default_factory=list)
    inversions: int = 0
    lanes: list = field(default_factory=list)
    problem: str = None


def pin_net(instance, pin):
    bits = instance.pins.get(pin)
    if not bits:
        raise LookupError(f"{instance.name} has nothing on {pin}")
    return bits[0]


def trace_chain(module, bit, library, lane_traces):
    trace = Trace()
    seen = set()
    place = f"scan output {bit}"
    while True:
        if bit in seen:
            trace.problem = f"loop at net {bit}"
            return trace
        seen.add(bit)
        if bit.startswith("'"):
            trace.problem = f"{place} is tied to {bit[1:]}"
            return trace
        drivers = module.drivers.get(bit, [])
        if len(drivers) != 1:
            trace.problem = f"net {bit} at {place} has {len(drivers)} drivers"
            return trace

        kind, *driver = drivers[0]
        if kind == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", bit)
            if not match:
                trace.problem = f"{place} reaches input {bit}"
                return trace
            trace.start = int(match.group(1))
            trace.flops.reverse()
            return trace
        if kind == "assign":
            bit = driver[0]
            continue

        instance, pin_bit = driver
        cell = library.cells.get(instance.master)
        place = f"{instance.master} {instance.name}"
        try:
            if instance.master == LANE_MODULE and LANE_MODULE in library.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin_bit)
                if not match:
                    trace.problem = f"driven by {instance.name} pin {pin_bit}"
                    return trace
                inner = lane_traces[int(match.group(1))]
                if inner.problem:
                    trace.problem = f"inside {instance.name}, {inner.problem}"
                    return trace
                trace.lanes.append((instance.name, int(match.group(1))))
                trace.flops.extend(
                    Flop(instance.name, flop.module, flop.instance) for flop in reversed(inner.flops)
                )
                trace.inversions += inner.inversions
                lane = library.modules[LANE_MODULE]
                port_bits = library.pin_bits(LANE_MODULE, "scan_in", len(instance.pins["scan_in"]))
                bit = instance.pins["scan_in"][port_bits.index(lane.bit("scan_in", inner.start))]
            elif cell is not None and cell.kind == "scan" and pin_bit == cell.output:
                trace.flops.append(Flop("", module, instance))
                trace.inversions += cell.inverting
                bit = pin_net(instance, "SI")
                place = f"SI of {instance.name}"
            elif cell is not None and cell.kind in ("buffer", "inverter"):
                trace.inversions += cell.inverting
                inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
                bit = pin_net(instance, inputs[0])
            else:
                trace.problem = f"driven by {place} pin {pin_bit}"
                return trace
        except LookupError as error:
            trace.problem = str(error)
            return trace


def trace_level(module, library, lane_traces=None):
    count = len(module.port_bits("scan_out"))
    return {index: trace_chain(module, module.bit("scan_out", index), library, lane_traces) for index in range(count)}


def scan_flops(module, library, scope=""):
    flops = []
    for instance in module.instances:
        cell = library.cells.get(instance.master)
        if cell is not None and cell.kind == "scan":
            flops.append(Flop(scope, module, instance))
        elif instance.master == LANE_MODULE and LANE_MODULE in library.modules and not scope:
            flops.extend(scan_flops(library.modules[LANE_MODULE], library, instance.name))
    return flops


# fault injection

def read_faults(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit() or words[2] not in FAULT_KINDS:
            raise NotRun(f"{path}:{number}: expected 'CHAIN POSITION KIND' with KIND one of {', '.join(FAULT_KINDS)}")
        faults.append((int(words[0]), int(words[1]), words[2]))
    if not faults:
        raise NotRun(f"{path} holds no fault")
    return faults


def connection_span(text, instance, pin):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)").search(text, instance.start, instance.end)
    if not match:
        raise NotRun(f"no connection of {pin} on {instance.name}")
    return match.start(1), match.end(1), match.group(1).strip()


def inject_faults(faults, traces):
    edits = {}
    touched = []
    for chain, position, kind in faults:
        trace = traces.get(chain)
        if trace is None or trace.problem or not 1 <= position <= len(trace.flops):
            raise NotRun(f"fault on chain {chain} position {position}: no such flop on a whole chain")
        flop = trace.flops[position - 1]
        module = flop.module
        if kind == "tie_scan_in":
            start, end, _ = connection_span(module.text, flop.instance, "SI")
            edits.setdefault(module.name, []).append((start, end, "1'b0"))
        elif kind == "scan_enable_low":
            start, end, _ = connection_span(module.text, flop.instance, "SE")
            edits.setdefault(module.name, []).append((start, end, "1'b0"))
        else:
            if position == len(trace.flops):
                raise NotRun(f"fault on chain {chain}: a bypass needs a flop after position {position}")
            following = trace.flops[position]
            if following.module is not module:
                raise NotRun(f"fault on chain {chain}: a bypass must stay within one netlist")
            _, _, source = connection_span(module.text, flop.instance, "SI")
            start, end, _ = connection_span(module.text, following.instance, "SI")
            edits.setdefault(module.name, []).append((start, end, source))
        touched.append((chain, position, kind, flop))
    return edits, touched


# The simulator reads copies, so that a flow run that rewrites a netlist during the flush cannot split the two views.
def snapshot(modules, work, edits, case):
    paths = {}
    for module in modules:
        text = module.text
        for start, end, replacement in sorted(edits.get(module.name, []), reverse=True):
            text = text[:start] + replacement + text[end:]
        origin = f"{module.path} with the faults of {case}" if module.name in edits else str(module.path)
        paths[module.name] = work / f"{module.name}.v"
        paths[module.name].write_text(f"// generated by scripts/scan_flush.py, copied from {origin}\n{text}")
    return paths


# simulation files

def cell_model(cell):
    pins = list(cell.pins)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell.pins[pin]} {pin};")

    if cell.gate is not None:
        gate = cell.gate
        lines += [
            "  reg enable_latch;",
            f"  always_latch if (!{gate['clock']}) enable_latch = {gate['enable']} | {gate['test']};",
            f"  assign {gate['out']} = {gate['clock']} & enable_latch;",
        ]
    elif cell.state is not None:
        if "unsupported" in cell.state or "next_state" not in cell.state:
            raise NotRun(f"no model for {cell.name}: its liberty state is not a plain flip-flop")
        state, complement = cell.state["variables"]
        lines += [f"  reg {state};", f"  wire {complement};", f"  assign {complement} = ~{state};"]
        events = [edge_of(cell.state["clocked_on"], cell.name)]
        branches = []
        asynchronous = [(role, cell.state[role]) for role in ("clear", "preset") if role in cell.state]
        for role, expression in asynchronous:
            events.append(edge_of(expression, cell.name))
        if len(asynchronous) == 2:
            both = {"L": "1'b0", "H": "1'b1"}.get(cell.state.get("clear_preset_var1"))
            if both is None:
                raise NotRun(f"no model for {cell.name}: clear_preset_var1 is not L or H")
            condition = " && ".join(verilog_of(parse_function(expression)) for _, expression in asynchronous)
            branches.append(f"if ({condition}) {state} <= {both};")
        for role, expression in asynchronous:
            value = "1'b0" if role == "clear" else "1'b1"
            branches.append(f"if ({verilog_of(parse_function(expression))}) {state} <= {value};")
        branches.append(f"{state} <= {verilog_of(parse_function(cell.state['next_state']))};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    for pin, function in cell.functions.items():
        if cell.pins[pin] == "output" and cell.gate is None:
            lines.append(f"  assign {pin} = {verilog_of(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def edge_of(expression, name):
    node = parse_function(expression)
    if node[0] == "pin":
        return f"posedge {node[1]}"
    if node[0] == "not" and node[1][0] == "pin":
        return f"negedge {node[1][1]}"
    raise NotRun(f"no model for {name}: its clock or reset '{expression}' is not a single pin")


def write_cell_models(path, modules, library):
    used = {}
    for module in modules:
        for instance in module.instances:
            used.setdefault(instance.master, []).append(instance)
    models = []
    for master in sorted(used):
        if master in library.modules or master in library.macros:
            continue
        if master in library.cells:
            models.append(cell_model(library.cells[master]))
        elif all(not bits for instance in used[master] for bits in instance.pins.values()):
            models.append(f"module {master} ();\nendmodule")
        else:
            raise NotRun(f"no liberty description or model for {master}, used by {used[master][0].name}")
    path.write_text(
        "// generated by scripts/scan_flush.py from the kit's liberty files, for the scan flush only\n"
        + "\n\n".join(models) + "\n"
    )


def write_dut(path, module, netlist):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in TEST_PORTS:
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif RESET_PORT.search(port):
            connections.append(f".{port}({{{len(module.port_bits(port))}{{reset_n}}}})")
        else:
            connections.append(f".{port}('0)")
    path.write_text(
        f"// generated by scripts/scan_flush.py for {netlist}\n"
        f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n"
    )


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    vectors = ["".join(str(generator.getrandbits(1)) for _ in range(chains)) for _ in range(cycles)]
    path.write_text("// generated by scripts/scan_flush.py, scan_in per cycle, highest chain first\n"
                    + "\n".join(vectors) + "\n")
    return [[int(vector[chains - 1 - chain]) for vector in vectors] for chain in range(chains)]


# simulation

def simulate(arguments, work, sources, chains, cycles):
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    jobs = str(arguments.threads)
    hierarchical = ["--hierarchical"] if any(source.suffix == ".vlt" for source in sources) else []
    verilation = shlex.split(arguments.verilator) + hierarchical + [
        "--cc", "--exe", "--main", "--timing", "-j", jobs, "--prefix", MODEL, "--top-module", "scan_flush_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"-I{work}", "--Mdir", str(build), "-o", "scan_flush",
        *[str(source) for source in sources],
    ]

    # Verilate, then compile. In one --build run at -j, make verilates the lane block twice at once (its wrapper and
    # makefile are two targets of one ungrouped rule) and compiles it while the second copy still writes, and the
    # top's own build compiles it again beside the first. A verilation started from this make is made to fail.
    compilation = ["make", "-C", str(build), "-f", f"{MODEL}.mk", "-j", jobs,
                   "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "VM_HIER_VERILATOR=false"]

    started = time.monotonic()
    with open(work / "build.log", "w") as log:
        for command in (verilation, compilation):
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            if status != 0:
                break
    built = time.monotonic()
    if status != 0:
        raise NotRun(f"the simulator build failed with status {status}, see {work / 'build.log'}")

    result = work / "result.txt"
    result.unlink(missing_ok=True)
    run = [str(build / "scan_flush"), f"+pattern={work / 'pattern.txt'}", f"+result={result}",
           "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    with open(work / "run.log", "w") as log:
        status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode
    finished = time.monotonic()
    if status != 0:
        raise NotRun(f"the simulation ended with status {status}, see {work / 'run.log'}")

    lines = result.read_text().split() if result.exists() else []
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise NotRun(f"the simulation wrote {len(lines)} of {cycles} cycles of {chains} chains")
    outputs = ["".join(line[chains - 1 - chain] for line in lines) for chain in range(chains)]
    return outputs, built - started, finished - built


def measure(pattern, output):
    straight = "".join(map(str, pattern))
    inverted = straight.translate(str.maketrans("01", "10"))
    cycles = len(output)
    for lag in range(cycles - MIN_WINDOW + 1):
        window = output[lag:]
        if window == straight[:cycles - lag]:
            return lag, 0
        if window == inverted[:cycles - lag]:
            return lag, 1
    return None, None


def diagnose(pattern, output, expected, polarity):
    tail = output[-MIN_WINDOW:]
    if set(tail) <= {"0"} or set(tail) <= {"1"}:
        return f"stuck at {tail[0]}"
    if expected is None or polarity is None or expected > len(output) - MIN_WINDOW:
        return "wrong values, no shift length fits"
    wrong = [
        cycle for cycle in range(expected, len(output)) if output[cycle] != str(pattern[cycle - expected] ^ polarity)
    ]
    return (f"wrong values, no shift length fits, {len(wrong)} of {len(output) - expected} bits differ "
            f"at length {expected}, first at cycle {wrong[0]}")


# verdicts

def stitch_lengths(option):
    path = Path(option)
    if not path.is_file():
        raise NotRun(f"stitch report {path} does not exist")
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+\S+\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def expected_lengths(arguments, lane_count, lane_chains):
    lengths = {}
    if arguments.lane_stitch_report:
        lane = stitch_lengths(arguments.lane_stitch_report)
        for chain in range(lane_count * lane_chains):
            lengths[chain] = lane.get(chain % lane_chains)
    if arguments.stitch_report:
        lengths.update(stitch_lengths(arguments.stitch_report))
    return lengths


def judge(chain, trace, pattern, output, stitched, lane_chains, lane_count):
    problems = []
    traced = None
    polarity = None
    if trace.problem:
        problems.append(f"broken: {trace.problem}")
    else:
        traced = len(trace.flops)
        polarity = trace.inversions % 2
        if trace.start != chain:
            problems.append(f"crossed: starts at scan_in[{trace.start}]")
        expected_route = []
        if chain < lane_chains * lane_count:
            expected_route = [(f"u_lane_{chain // lane_chains}", chain % lane_chains)]
        if trace.lanes != expected_route:
            route = ", ".join(f"{name} chain {index}" for name, index in trace.lanes) or "no lane"
            wanted = ", ".join(f"{name} chain {index}" for name, index in expected_route) or "no lane"
            problems.append(f"runs through {route}, not {wanted}")

    expected = stitched if stitched is not None else traced
    length, shifted_polarity = measure(pattern, output)
    if length is None:
        problems.append(diagnose(pattern, output, expected, polarity))
    else:
        if expected is not None and length != expected:
            word = "short" if length < expected else "long"
            source = "the stitch placed" if stitched is not None else "the netlist holds"
            problems.append(f"too {word}: shifts through {length} flops, {source} {expected}")
        if traced is not None and traced != length and stitched is not None:
            problems.append(f"the netlist chain holds {traced} flops")
        if polarity is not None and shifted_polarity != polarity:
            problems.append("polarity differs from the netlist's inversion count")
    shown_length = length if length is not None else traced
    shown_polarity = shifted_polarity if length is not None else polarity
    return shown_length, shown_polarity, problems


def polarity_name(polarity):
    return {0: "true", 1: "inverted", None: "-"}[polarity]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level's netlist.")
    parser.add_argument("--lane", required=True, help="lane netlist, simulated alone or for each lane of the top")
    parser.add_argument("--top", help="top netlist; without it the lane itself is flushed")
    parser.add_argument("--stitch-report", help="stitch report of the flushed level, the lengths its chains must have")
    parser.add_argument("--lane-stitch-report", help="stitch report of the lane, for the top's chains through lanes")
    parser.add_argument("--work", required=True, help="folder for generated files, the build and the results")
    parser.add_argument("--faults", help="fault case applied to the netlists before the flush")
    parser.add_argument("--models", default=str(REPOSITORY / "models"), help="folder of the memory models")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        outcome = flush(arguments, work)
    except NotRun as error:
        print(f"FAIL: the scan flush could not run: {error}")
        return EXIT_NOT_RUN
    print(f"total {time.monotonic() - started:.0f} s")
    return outcome


def load(arguments, lane_path, top_path):
    lane_modules = read_netlist(lane_path)
    if LANE_MODULE not in lane_modules:
        raise NotRun(f"{lane_path} holds no module {LANE_MODULE}")
    lane = lane_modules[LANE_MODULE]
    modules = [lane]
    top = None
    if top_path is not None:
        top_modules = read_netlist(top_path)
        top_modules.pop(LANE_MODULE, None)
        if len(top_modules) != 1:
            raise NotRun(f"{top_path} should hold one module besides {LANE_MODULE}")
        top = next(iter(top_modules.values()))
        modules.append(top)

    masters = {instance.master for module in modules for instance in module.instances}
    library = Library(Path(arguments.platform), masters)
    library.add_module(lane)
    for model in sorted(Path(arguments.models).glob("*.v")):
        library.add_macro(model)
    for module in modules:
        connect(module, library)

    lane_traces = trace_level(lane, library)
    if top is None:
        return modules, library, lane, lane_traces
    return modules, library, top, trace_level(top, library, lane_traces)


def flush(arguments, work):
    lane_path = Path(arguments.lane)
    top_path = Path(arguments.top) if arguments.top else None
    modules, library, level, traces = load(arguments, lane_path, top_path)

    faulted = {}
    if arguments.faults:
        case = Path(arguments.faults)
        if not case.is_file():
            raise NotRun(f"fault case {case} does not exist")
        edits, touched = inject_faults(read_faults(case), traces)
        for chain, position, kind, flop in touched:
            print(f"fault: {kind} at position {position} of chain {chain}, {flop.instance.master} {flop.key}")
            for other, trace in traces.items():
                if any(member.instance is flop.instance for member in trace.flops):
                    faulted.setdefault(other, []).append(kind)
        copies = snapshot(modules, work, edits, case)
        modules, library, level, traces = load(arguments, copies[LANE_MODULE], copies[level.name] if top_path else None)
    else:
        copies = snapshot(modules, work, {}, None)
    netlists = [copies[module.name] for module in modules]

    chain_count = len(level.port_bits("scan_out"))
    lanes = [instance for instance in level.instances if instance.master == LANE_MODULE]
    lane_chains = len(library.modules[LANE_MODULE].port_bits("scan_out")) if top_path else 0
    stitched = expected_lengths(arguments, len(lanes), lane_chains)

    # every scan flop on exactly one chain
    owners = {}
    for chain, trace in traces.items():
        for flop in trace.flops:
            owners.setdefault(flop.key, []).append(chain)
    all_flops = scan_flops(level, library)
    unchained = [flop.key for flop in all_flops if flop.key not in owners]
    shared = {key: chains for key, chains in owners.items() if len(chains) > 1}

    longest = max([len(trace.flops) for trace in traces.values()] +
                  [length for length in stitched.values() if length is not None])
    cycles = 2 * longest + MIN_WINDOW
    patterns = write_pattern(work / "pattern.txt", chain_count, cycles, arguments.seed)
    write_cell_models(work / "cells.v", modules, library)
    write_dut(work / "scan_dut.svh", level, top_path or lane_path)
    sources = [TESTBENCH, work / "cells.v"] + [path for path, _ in library.macros.values()] + netlists
    if top_path:
        # Build the lane once as a block of its own. Flattened eight times, the top took three times as long to build.
        (work / "scan_flush.vlt").write_text(
            f"// generated by scripts/scan_flush.py\n`verilator_config\nhier_block -module \"{LANE_MODULE}\"\n"
        )
        sources.insert(0, work / "scan_flush.vlt")

    print(f"{level.name}: {chain_count} chains, {len(all_flops)} scan flops, "
          f"{sum(len(module.instances) for module in modules)} cells read, {cycles} shift cycles")
    try:
        outputs, build_seconds, run_seconds = simulate(arguments, work, sources, chain_count, cycles)
        not_run = None
    except NotRun as error:
        outputs, build_seconds, run_seconds = None, 0.0, 0.0
        not_run = str(error)

    print(f"{'chain':>5} {'length':>7}  {'polarity':<9} result")
    failed = []
    missed = []
    for chain in range(chain_count):
        trace = traces[chain]
        if outputs is None:
            length, polarity = (None, None) if trace.problem else (len(trace.flops), trace.inversions % 2)
            problems = [f"not simulated: {not_run}"]
        else:
            length, polarity, problems = judge(
                chain, trace, patterns[chain], outputs[chain], stitched.get(chain), lane_chains, len(lanes)
            )
            if stitched and stitched.get(chain) is None:
                problems.append("no length for this chain in the stitch reports")
        verdict = "FAIL" if problems else "PASS"
        shown = "-" if length is None else str(length)
        print(f"{chain:>5} {shown:>7}  {polarity_name(polarity):<9} {verdict}")
        for problem in problems:
            print(f"{'':>24}{problem}")
        if problems:
            failed.append(chain)
        elif chain in faulted:
            missed.append(chain)

    if unchained:
        print(f"FAIL: {len(unchained)} scan flops on no chain, such as {', '.join(unchained[:3])}")
    if shared:
        key, chains = next(iter(shared.items()))
        print(f"FAIL: {len(shared)} scan flops on more than one chain, such as {key} on {chains}")
    for chain in missed:
        print(f"FAIL: the fault on chain {chain} ({', '.join(faulted[chain])}) was not detected")

    passed = chain_count - len(failed)
    print(f"{level.name}: {passed} passed, {len(failed)} failed; build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    if not_run:
        return EXIT_NOT_RUN
    if missed:
        return EXIT_FAULT_MISSED
    if failed or unchained or shared:
        return EXIT_FAILED
    return 0


if __name__ == "__main__":
    sys.exit(main())
