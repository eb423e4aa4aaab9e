#!/usr/bin/env python3
import argparse
import ast
import fnmatch
import json
import operator
import re
import sys
from collections import defaultdict

CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "PDPW16KD": ("CLKW", "CLKR"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK", "SCLK", "ECLK"),
    "SIOLOGIC": ("CLK", "SCLK"),
    "DCCA": ("CLKI",),
    "DCSC": ("CLK0", "CLK1"),
    "ECLKSYNCB": ("ECLKI",),
    "ECLKBRIDGECS": ("CLK0", "CLK1"),
    "CLKDIVF": ("CLKI",),
    "TRELLIS_ECLKBUF": ("ECLKI",),
    "EHXPLLL": ("CLKI", "CLKFB", "CLKINTFB"),
}

# Buffers that keep the name of the clock they pass on
TRANSPARENT_BUFFERS = ("DCCA", "TRELLIS_ECLKBUF")

# input, output
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "CLKDIVF": ("CLKI", "CDIVX"),
}

CLOCK_SOURCES = {
    "EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"),
    "DCSC": ("DCSOUT",),
    "ECLKBRIDGECS": ("ECSOUT",),
}

# Clock-control pins and the clock input (and edge) taken to sample them. STOP is taken on the
# falling edge of the ECLKSYNCB input, RST and ALIGNWD on the rising edge of the CLKDIVF input.
CONTROL_SINKS = {
    ("ECLKSYNCB", "STOP"): ("ECLKI", "fall"),
    ("CLKDIVF", "RST"): ("CLKI", "rise"),
    ("CLKDIVF", "ALIGNWD"): ("CLKI", "rise"),
}

# Clock pin and write enable of each port of a block RAM
MEMORY_PORTS = {
    "DP16KD": {"CLKA": "WEA", "CLKB": "WEB"},
    "PDPW16KD": {"CLKW": None, "CLKR": None},
}

# I/O gearing modes whose LSR is the asynchronous reset of the IDDRX2F or ODDRX2F
GEARING_MODES = ("IDDRXN.MODE", "ODDRXN.MODE")

# Data inputs of a packed flip-flop, from its own slice LUT or straight from routing
FLOP_DATA = ("DI", "M")

GLOBAL_PREFIX = "$glbnet$"
PAD_SUFFIX = "$TRELLIS_IO_IN"


class InputError(Exception):
    pass


def number_text(value):
    return "-" if value is None else f"{value:.3f}"


# NETLIST

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read routed netlist {path}: {error}")
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise InputError(f"{path} has no modules")
        tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
        if len(tops) != 1 and len(modules) != 1:
            raise InputError(f"{path} has {len(tops)} top modules")
        module = modules[tops[0] if tops else next(iter(modules))]

        self.cells = module.get("cells", {})
        if not self.cells:
            raise InputError(f"{path} has no cells")
        self.names = defaultdict(list)
        self.global_bits = set()
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.names[bit].append(name)
                    if parameter_value(net.get("attributes", {}).get("ECP5_IS_GLOBAL", "0")) == "1":
                        self.global_bits.add(bit)

        self.driver = {}
        self.users = defaultdict(list)
        self.port_bit = {}
        placed = 0
        for name, cell in self.cells.items():
            if "NEXTPNR_BEL" in cell.get("attributes", {}):
                placed += 1
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if len(bits) != 1:
                    if bits:
                        raise InputError(f"cell {name} port {port} has {len(bits)} bits, not a packed netlist")
                    continue
                bit = bits[0]
                if not isinstance(bit, int):
                    continue
                self.port_bit[(name, port)] = bit
                direction = directions.get(port)
                if direction == "output":
                    if bit in self.driver:
                        raise InputError(f"net {self.net_name(bit)} has two drivers")
                    self.driver[bit] = (name, port)
                elif direction == "input":
                    self.users[bit].append((name, port))
                elif direction != "inout":
                    raise InputError(f"cell {name} port {port} has direction {direction}")
        if placed == 0:
            raise InputError(f"{path} carries no placement, so it is not a routed netlist (nextpnr --write)")

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"<net {bit}>"
        return min(names, key=lambda name: (name.startswith("$"), len(name), name))

    def cell_type(self, cell):
        return self.cells[cell]["type"]

    def parameter(self, cell, name):
        return self.cells[cell].get("parameters", {}).get(name)

    def inputs(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        return [port for port in directions if directions[port] == "input" and (cell, port) in self.port_bit]


# SDF

SDF_TOKEN = re.compile(r'\(|\)|"(?:[^"\\]|\\.)*"|(?:[^\s()"\\]|\\.)+')
SDF_PATH = re.compile(r'^((?:[^\\]|\\.)*)/((?:[^\\/]|\\.)+)$')
SDF_ESCAPE = re.compile(r'\\(.)')
SDF_SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def sdf_name(text):
    if text.startswith('"'):
        text = text[1:-1]
    return SDF_ESCAPE.sub(r"\1", text)


class Sdf:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read SDF {path}: {error}")
        self.path = path
        self.scale = None
        self.interconnect = {}
        self.paths = defaultdict(list)
        self.checks = defaultdict(list)
        self.types = {}
        self.instance = None
        self.celltype = None
        self.in_cell = False
        self.root_seen = False

        stack = []
        position = 0
        for match in SDF_TOKEN.finditer(text):
            if text[position:match.start()].strip():
                raise InputError(f"{path}: unreadable text at offset {position}")
            position = match.end()
            token = match.group(0)
            if token == "(":
                stack.append([])
            elif token == ")":
                if not stack:
                    raise InputError(f"{path}: unbalanced parenthesis at offset {match.start()}")
                form = stack.pop()
                keep = self.form_closed(form)
                if stack and keep:
                    stack[-1].append(form)
                elif not stack:
                    if not form or form[0] != "DELAYFILE":
                        raise InputError(f"{path}: top form is not DELAYFILE")
                    self.root_seen = True
            else:
                if not stack:
                    raise InputError(f"{path}: text outside any form at offset {match.start()}")
                stack[-1].append(token)
                if len(stack[-1]) == 1 and token == "CELL":
                    self.in_cell = True
                    self.instance = None
                    self.celltype = None
        if text[position:].strip():
            raise InputError(f"{path}: unreadable text at offset {position}")
        if stack or not self.root_seen:
            raise InputError(f"{path}: file ends inside a form (truncated)")
        if self.scale is None:
            raise InputError(f"{path}: no TIMESCALE")
        if not self.interconnect:
            raise InputError(f"{path}: no INTERCONNECT entries")

    def value(self, form):
        if not isinstance(form, list) or len(form) > 1:
            raise InputError(f"{self.path}: bad delay value {form}")
        if not form:
            raise InputError(f"{self.path}: empty delay value")
        fields = [field for field in form[0].split(":") if field != ""]
        try:
            numbers = [float(field) * self.scale for field in fields]
        except ValueError:
            raise InputError(f"{self.path}: bad delay value {form[0]}")
        if not numbers:
            raise InputError(f"{self.path}: empty delay value")
        return min(numbers), max(numbers), numbers[0], numbers[-1]

    # Some pip classes of the speed grade have a minimum above their maximum, so the analysis takes
    # the lowest and highest field, while the cross-check copies nextpnr and takes the first and last.
    def delay(self, forms):
        if not forms:
            raise InputError(f"{self.path}: delay without values")
        values = [self.value(form) for form in forms]
        return (min(value[0] for value in values), max(value[1] for value in values),
                min(value[2] for value in values), max(value[3] for value in values))

    def port(self, form):
        if isinstance(form, list):
            if len(form) != 2 or form[0] not in ("posedge", "negedge"):
                raise InputError(f"{self.path}: bad port {form}")
            return sdf_name(form[1]), "rise" if form[0] == "posedge" else "fall"
        return sdf_name(form), None

    def form_closed(self, form):
        if not form or not isinstance(form[0], str):
            return True
        head = form[0]
        if head == "TIMESCALE":
            match = re.fullmatch(r"([\d.]+)\s*([a-z]+)", "".join(form[1:]))
            if not match or match.group(2) not in SDF_SCALE:
                raise InputError(f"{self.path}: bad TIMESCALE {form[1:]}")
            self.scale = float(match.group(1)) * SDF_SCALE[match.group(2)]
            return False
        if head in ("INTERCONNECT", "IOPATH", "SETUPHOLD", "SETUP", "HOLD") and self.scale is None:
            raise InputError(f"{self.path}: delays before TIMESCALE")
        if head == "CELLTYPE" and self.in_cell:
            self.celltype = sdf_name(form[1]) if len(form) > 1 else ""
            return False
        if head == "INSTANCE" and self.in_cell:
            self.instance = sdf_name(form[1]) if len(form) > 1 else ""
            if self.instance:
                self.types[self.instance] = self.celltype
            return False
        if head == "CELL":
            self.in_cell = False
            self.instance = None
            return False
        if head == "INTERCONNECT":
            if len(form) < 4:
                raise InputError(f"{self.path}: short INTERCONNECT {form}")
            ends = []
            for text in form[1:3]:
                match = SDF_PATH.match(text)
                if not match:
                    raise InputError(f"{self.path}: bad INTERCONNECT end {text}")
                ends.append((sdf_name(match.group(1)), sdf_name(match.group(2))))
            key = (ends[0][0], ends[0][1], ends[1][0], ends[1][1])
            if key in self.interconnect:
                raise InputError(f"{self.path}: INTERCONNECT {key} given twice")
            self.interconnect[key] = self.delay(form[3:])
            return False
        if head == "IOPATH":
            if not self.instance:
                raise InputError(f"{self.path}: IOPATH outside a named cell")
            if len(form) < 4:
                raise InputError(f"{self.path}: short IOPATH {form}")
            source, _ = self.port(form[1])
            target, _ = self.port(form[2])
            self.paths[self.instance].append((source, target) + self.delay(form[3:]))
            return False
        if head in ("SETUPHOLD", "SETUP", "HOLD"):
            if not self.instance:
                raise InputError(f"{self.path}: {head} outside a named cell")
            data, _ = self.port(form[1])
            clock, edge = self.port(form[2])
            if edge is None:
                raise InputError(f"{self.path}: {head} on {self.instance}.{data} has no clock edge")
            if head == "SETUPHOLD":
                if len(form) != 5:
                    raise InputError(f"{self.path}: bad SETUPHOLD {form}")
                setup, hold = self.value(form[3])[1], self.value(form[4])[1]
            elif head == "SETUP":
                setup, hold = self.value(form[3])[1], None
            else:
                setup, hold = None, self.value(form[3])[1]
            self.checks[self.instance].append((data, clock, edge, setup, hold))
            return False
        return True


# CROSSING LIST

BINARY = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}
UNARY = {ast.USub: operator.neg, ast.UAdd: operator.pos}


def evaluate(text, names, where):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise InputError(f"{where}: unknown name {node.id}")
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in BINARY:
            return BINARY[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in UNARY:
            return UNARY[type(node.op)](walk(node.operand))
        raise InputError(f"{where}: unsupported expression {text}")
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise InputError(f"{where}: cannot parse expression {text}")
    try:
        return walk(tree)
    except ZeroDivisionError:
        raise InputError(f"{where}: division by zero in {text}")


class ClockRow:
    def __init__(self, name, period, low, high, nets, where):
        self.name = name
        self.period = period
        self.low = low
        self.high = high
        self.nets = nets
        self.where = where


class CrossRow:
    def __init__(self, source, destination, method, latest, earliest, patterns, where):
        self.source = source
        self.destination = destination
        self.method = method
        self.latest = latest
        self.earliest = earliest
        self.patterns = patterns
        self.where = where
        self.crossings = []

    def label(self):
        text = f"{self.source} -> {self.destination} {self.method}"
        for key in ("from", "to"):
            if key in self.patterns:
                text += f" {key}={self.patterns[key]}"
        return text

    def matches(self, crossing):
        if crossing["launch_domain"] != self.source or crossing["capture_domain"] != self.destination:
            return False
        if (crossing["kind"] == "memory") != (self.method == "memory"):
            return False
        source_cell, capture_cell = crossing["launch"][0], crossing["capture"][0]
        if "from" in self.patterns and not fnmatch.fnmatchcase(source_cell, self.patterns["from"]):
            return False
        if "to" in self.patterns and not fnmatch.fnmatchcase(capture_cell, self.patterns["to"]):
            return False
        return True


class CrossingList:
    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read crossing list {path}: {error}")
        self.clocks = {}
        self.aliases = {}
        self.requires = []
        self.rows = []
        names = {}
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "clock":
                if len(fields) < 5:
                    raise InputError(f"{where}: clock needs NAME PERIOD UNMODELLED_MIN UNMODELLED_MAX")
                name = fields[1]
                if not name.isidentifier() or name in names:
                    raise InputError(f"{where}: bad or repeated name {name}")
                period, low, high = (evaluate(text, names, where) for text in fields[2:5])
                if period <= 0 or low > high:
                    raise InputError(f"{where}: period must be positive and the unmodelled range ordered")
                row = ClockRow(name, period, low, high, fields[5:] or [name], where)
                for net in row.nets:
                    if net in self.aliases:
                        raise InputError(f"{where}: net {net} already belongs to clock {self.aliases[net]}")
                    self.aliases[net] = name
                self.clocks[name] = row
                names[name] = period
            elif kind == "value":
                if len(fields) != 3:
                    raise InputError(f"{where}: value needs NAME EXPRESSION (no spaces in the expression)")
                if not fields[1].isidentifier() or fields[1] in names:
                    raise InputError(f"{where}: bad or repeated name {fields[1]}")
                names[fields[1]] = evaluate(fields[2], names, where)
            elif kind == "require":
                if len(fields) != 4:
                    raise InputError(f"{where}: require needs CELL PARAMETER VALUE")
                self.requires.append((fields[1], fields[2], fields[3], where))
            elif kind == "cross":
                if len(fields) < 6:
                    raise InputError(f"{where}: cross needs SOURCE DESTINATION METHOD LATEST EARLIEST")
                source, destination, method = fields[1:4]
                for clock in (source, destination):
                    base, _, edge = clock.partition(":")
                    if base not in self.clocks or edge not in ("", "fall"):
                        raise InputError(f"{where}: unknown clock {clock}")
                bounds = [None if text == "-" else evaluate(text, names, where) for text in fields[4:6]]
                patterns = {}
                for option in fields[6:]:
                    key, equals, pattern = option.partition("=")
                    if key not in ("from", "to") or not equals or not pattern or key in patterns:
                        raise InputError(f"{where}: bad option {option}")
                    patterns[key] = pattern
                if method in ("reset", "memory"):
                    if bounds != [None, None]:
                        raise InputError(f"{where}: a {method} row has no bounds")
                elif bounds[0] is None:
                    raise InputError(f"{where}: a {method} row needs a latest bound")
                if method == "deskew" and bounds[1] is None:
                    raise InputError(f"{where}: a deskew row needs an earliest bound")
                if bounds[0] is not None and bounds[1] is not None and bounds[1] > bounds[0]:
                    raise InputError(f"{where}: earliest bound above latest bound")
                self.rows.append(CrossRow(source, destination, method, bounds[0], bounds[1], patterns, where))
            else:
                raise InputError(f"{where}: unknown line type {kind}")
        if not self.clocks or not self.rows:
            raise InputError(f"{path}: no clock or no cross lines")


# CLOCKS

class ClockPin:
    def __init__(self, domain, root, low, high, unmodelled):
        self.domain = domain
        self.root = root
        self.low = low
        self.high = high
        self.unmodelled = unmodelled


def parameter_value(text):
    if isinstance(text, str):
        stripped = text.rstrip()
        if stripped and set(stripped) <= {"0", "1"} and len(stripped) >= 8 and stripped == text:
            return str(int(stripped, 2))
        return stripped
    return str(text)


class Analysis:
    def __init__(self, netlist, sdf, crossing_list):
        self.netlist = netlist
        self.sdf = sdf
        self.list = crossing_list
        self.problems = []
        self.clock_pins = {}
        self.domains = {}
        self.unlisted_clocks = set()

    def fail(self, text):
        self.problems.append(text)

    # INPUT CONSISTENCY

    def check_inputs(self):
        netlist, sdf = self.netlist, self.sdf
        expected = set()
        for bit, users in netlist.users.items():
            if bit not in netlist.driver:
                continue
            source = netlist.driver[bit]
            for user in users:
                expected.add(source + user)
        given = set(sdf.interconnect)
        missing = expected - given
        extra = given - expected
        if missing or extra:
            sample = sorted(missing or extra)[0]
            raise InputError(f"SDF and netlist disagree on {len(missing)} missing and {len(extra)} extra "
                             f"connections (first {sample[0]}.{sample[1]} -> {sample[2]}.{sample[3]}); "
                             f"are they from the same nextpnr run?")
        for cell, cell_type in sdf.types.items():
            if cell not in netlist.cells or netlist.cell_type(cell) != cell_type:
                raise InputError(f"SDF cell {cell} ({cell_type}) is not in the netlist with that type")

    def check_requires(self):
        for cell, name, value, where in self.list.requires:
            if cell not in self.netlist.cells:
                self.fail(f"{where}: cell {cell} is not in the design")
                continue
            actual = self.netlist.parameter(cell, name)
            if actual is None or parameter_value(actual) != value:
                self.fail(f"{where}: {cell} {name} is {parameter_value(actual) if actual is not None else 'unset'}, "
                          f"the bounds assume {value}")

    # CLOCK PATHS

    def is_clock_pin(self, cell, port):
        if port in CLOCK_PORTS.get(self.netlist.cell_type(cell), ()):
            return True
        if not hasattr(self, "_checked_clocks"):
            self._checked_clocks = {(name, check[1]) for name, checks in self.sdf.checks.items() for check in checks}
        return (cell, port) in self._checked_clocks

    def domain_name(self, bit):
        aliases = self.list.aliases
        candidates = []
        for name in self.netlist.names.get(bit, []):
            candidates.append(name)
            if name.startswith(GLOBAL_PREFIX):
                candidates.append(name[len(GLOBAL_PREFIX):])
            if name.endswith(PAD_SUFFIX):
                candidates.append(name[:-len(PAD_SUFFIX)])
        for name in candidates:
            if name in aliases:
                return aliases[name]
        return None

    def has_own_row(self, bit):
        # A buffered net named in a clock row is a domain of its own, so a register on a primary clock
        # and a gate on the same PLL output get their own insertion ranges.
        return any(name in self.list.aliases for name in self.netlist.names.get(bit, []))

    def clock_pin(self, cell, port):
        key = (cell, port)
        if key in self.clock_pins:
            return self.clock_pins[key]
        netlist, sdf = self.netlist, self.sdf
        low = high = 0.0
        unmodelled = []
        sink = key
        domain_bit = None
        while True:
            bit = netlist.port_bit.get(sink)
            if bit is None or bit not in netlist.driver:
                raise InputError(f"clock pin {sink[0]}.{sink[1]} has no driven net")
            driver = netlist.driver[bit]
            route = sdf.interconnect[driver + sink]
            low += route[0]
            high += route[1]
            if bit in netlist.global_bits and route[1] == 0.0:
                unmodelled.append("global network")
            driver_type = netlist.cell_type(driver[0])
            if domain_bit is None and (driver_type not in TRANSPARENT_BUFFERS or self.has_own_row(bit)):
                domain_bit = bit
            buffer = CLOCK_BUFFERS.get(driver_type)
            if buffer is None or driver[1] != buffer[1]:
                root = driver
                break
            arc = [path for path in sdf.paths.get(driver[0], ()) if path[0] == buffer[0] and path[1] == buffer[1]]
            if arc:
                low += arc[0][2]
                high += arc[0][3]
                if arc[0][3] == 0.0 and driver_type not in TRANSPARENT_BUFFERS:
                    unmodelled.append(driver_type)
            else:
                unmodelled.append(driver_type)
            sink = (driver[0], buffer[0])
        root_type = netlist.cell_type(root[0])
        if root_type in CLOCK_SOURCES:
            unmodelled.append(root_type)
        domain = self.domain_name(domain_bit)
        row = self.list.clocks.get(domain)
        if row is None:
            domain = netlist.net_name(domain_bit)
            if domain.startswith(GLOBAL_PREFIX):
                domain = domain[len(GLOBAL_PREFIX):]
            if domain not in self.unlisted_clocks:
                self.unlisted_clocks.add(domain)
                self.fail(f"clock {domain} (at {cell}.{port}) has no clock row in the crossing list")
        pin = ClockPin(domain, root, low + (row.low if row else 0.0), high + (row.high if row else 0.0),
                       tuple(dict.fromkeys(unmodelled)))
        self.clock_pins[key] = pin
        record = self.domains.setdefault(domain, {"roots": set(), "unmodelled": set(), "model": [None, None]})
        record["roots"].add(root)
        record["unmodelled"].update(pin.unmodelled)
        model = record["model"]
        model[0] = low if model[0] is None else min(model[0], low)
        model[1] = high if model[1] is None else max(model[1], high)
        return pin

    def edge_of(self, cell, clock_port):
        edges = {check[2] for check in self.sdf.checks.get(cell, ()) if check[1] == clock_port}
        if len(edges) > 1:
            raise InputError(f"cell {cell} has checks on both edges of {clock_port}")
        if edges:
            return edges.pop()
        cell_type = self.netlist.cell_type(cell)
        mux = {"TRELLIS_FF": "CLKMUX", "DP16KD": clock_port + "MUX"}.get(cell_type)
        if mux and parameter_value(self.netlist.parameter(cell, mux) or "") == "INV":
            return "fall"
        return "rise"

    # TIMING GRAPH

    def build(self):
        netlist, sdf = self.netlist, self.sdf
        self.launches = defaultdict(list)     # output node -> [(clock port, cq min, cq max)]
        self.arcs = defaultdict(list)         # input node -> [(output node, min, max)]
        self.fanout = defaultdict(list)       # output node -> [(input node, min, max)]
        self.captures = {}                    # input node -> (clock port, edge, setup, hold, kind)
        self.logic_cell = {}

        constant_bits = set()
        for bit, driver in netlist.driver.items():
            if not netlist.inputs(driver[0]):
                constant_bits.add(bit)
        for cell in netlist.cells:
            live = [port for port in netlist.inputs(cell)
                    if netlist.port_bit[(cell, port)] not in constant_bits and not self.is_clock_pin(cell, port)]
            self.logic_cell[cell] = len(live) > 1

        self.declared = {}                    # (from node, to node) -> nextpnr's own minimum and maximum
        for cell, paths in sdf.paths.items():
            cell_type = netlist.cell_type(cell)
            if cell_type in CLOCK_BUFFERS:
                continue
            for source, target, low, high, declared_low, declared_high in paths:
                if (cell, source) not in netlist.port_bit or (cell, target) not in netlist.port_bit:
                    continue
                if self.is_clock_pin(cell, source):
                    self.launches[(cell, target)].append((source, low, high))
                else:
                    self.arcs[(cell, source)].append(((cell, target), low, high))
                self.declared[((cell, source), (cell, target))] = (declared_low, declared_high)

        for (driver_cell, driver_port, user_cell, user_port), values in sdf.interconnect.items():
            if self.is_clock_pin(user_cell, user_port):
                continue
            self.fanout[(driver_cell, driver_port)].append(((user_cell, user_port), values[0], values[1]))

        for cell, checks in sdf.checks.items():
            cell_type = netlist.cell_type(cell)
            for data, clock, edge, setup, hold in checks:
                if (cell, data) not in netlist.port_bit or (cell, clock) not in netlist.port_bit:
                    continue
                kind = "data"
                if cell_type == "TRELLIS_FF" and data == "LSR" and \
                        parameter_value(netlist.parameter(cell, "SRMODE") or "") == "ASYNC":
                    kind = "reset"
                if cell_type == "IOLOGIC" and data == "LSR" and \
                        any(parameter_value(netlist.parameter(cell, mode) or "NONE") != "NONE" for mode in GEARING_MODES):
                    kind = "reset"
                node = (cell, data)
                previous = self.captures.get(node)
                setup = setup or 0.0
                hold = hold or 0.0
                if previous:
                    if previous[0] != clock or previous[1] != edge:
                        raise InputError(f"{cell}.{data} is checked against two clocks")
                    setup, hold = max(setup, previous[2]), max(hold, previous[3])
                self.captures[node] = (clock, edge, setup, hold, kind)
        for (cell_type, port), (clock, edge) in CONTROL_SINKS.items():
            for cell in netlist.cells:
                if netlist.cell_type(cell) == cell_type and (cell, port) in netlist.port_bit:
                    driver = netlist.driver.get(netlist.port_bit[(cell, port)])
                    if driver and driver[0] in netlist.cells and netlist.inputs(driver[0]):
                        self.captures[(cell, port)] = (clock, edge, 0.0, 0.0, "control")

    def launch_domain(self, cell, clock_port):
        pin = self.clock_pin(cell, clock_port)
        edge = self.edge_of(cell, clock_port)
        return pin.domain + (":fall" if edge == "fall" else "")

    def propagate(self):
        nodes = set(self.launches) | set(self.arcs) | set(self.fanout) | set(self.captures)
        for targets in list(self.arcs.values()) + list(self.fanout.values()):
            for target, _, _ in targets:
                nodes.add(target)
        indegree = dict.fromkeys(nodes, 0)
        for source in nodes:
            for target, _, _ in self.arcs.get(source, []) + self.fanout.get(source, []):
                indegree[target] += 1
        order = [node for node in nodes if indegree[node] == 0]
        index = 0
        while index < len(order):
            node = order[index]
            index += 1
            for target, _, _ in self.arcs.get(node, []) + self.fanout.get(node, []):
                indegree[target] -= 1
                if indegree[target] == 0:
                    order.append(target)
        if len(order) != len(nodes):
            looped = sorted(node for node in nodes if indegree[node] > 0)[:3]
            raise InputError(f"combinational loop in the timing graph, through {looped}")
        self.order = order
        self.rank = {node: position for position, node in enumerate(order)}

        self.arriving = defaultdict(set)
        for node, launches in self.launches.items():
            for clock_port, _, _ in launches:
                self.arriving[node].add(self.clock_pin(node[0], clock_port).domain)
        for node in order:
            domains = self.arriving.get(node)
            if not domains:
                continue
            for target, _, _ in self.arcs.get(node, []) + self.fanout.get(node, []):
                self.arriving[target] |= domains

    # CROSSINGS

    def crossings(self):
        results = []
        for node, (clock_port, edge, setup, hold, kind) in self.captures.items():
            capture_pin = self.clock_pin(node[0], clock_port)
            foreign = {domain for domain in self.arriving.get(node, ()) if domain != capture_pin.domain}
            if not foreign:
                continue
            capture_domain = capture_pin.domain + (":fall" if edge == "fall" else "")
            results.extend(self.cone(node, foreign, capture_pin, capture_domain, setup, hold, kind))
        results.extend(self.memories())
        return results

    def memories(self):
        # A dual-clock RAM passes data inside its array, which no net and no delay of the model
        # describes. Such a crossing is listed without figures and needs a memory row.
        netlist, sdf = self.netlist, self.sdf
        found = []
        for cell in netlist.cells:
            cell_type = netlist.cell_type(cell)
            writers, readers = {}, {}
            if cell_type in MEMORY_PORTS:
                for data, clock, edge, _, _ in sdf.checks.get(cell, ()):
                    enable = MEMORY_PORTS[cell_type].get(clock)
                    if not data.startswith("DI") or (cell, clock) not in netlist.port_bit:
                        continue
                    # The packer folds a constant write enable into its inverting mux setting.
                    if enable and (cell, enable) not in netlist.port_bit and \
                            parameter_value(netlist.parameter(cell, enable + "MUX") or "") == "INV":
                        continue
                    pin = self.clock_pin(cell, clock)
                    writers[pin.domain + (":fall" if edge == "fall" else "")] = (cell, clock)
                for source, target, _, _, _, _ in sdf.paths.get(cell, ()):
                    if target.startswith("DO") and netlist.users.get(netlist.port_bit.get((cell, target))) and \
                            self.is_clock_pin(cell, source):
                        domain = self.clock_pin(cell, source).domain
                        readers[domain + (":fall" if self.edge_of(cell, source) == "fall" else "")] = (cell, source)
            elif cell_type == "TRELLIS_COMB" and parameter_value(netlist.parameter(cell, "MODE") or "") == "DPRAM":
                if (cell, "WCK") not in netlist.port_bit or (cell, "F") not in netlist.port_bit:
                    continue
                pin = self.clock_pin(cell, "WCK")
                writers[pin.domain + (":fall" if self.edge_of(cell, "WCK") == "fall" else "")] = (cell, "WCK")
                for domain in self.arriving.get((cell, "F"), ()):
                    readers[domain] = (cell, "F")
            for source, launch in writers.items():
                for destination, capture in readers.items():
                    if destination.split(":")[0] == source.split(":")[0]:
                        continue
                    found.append({
                        "launch": launch, "launch_domain": source,
                        "capture": capture, "capture_domain": destination,
                        "kind": "memory",
                        "data_min": None, "data_max": None, "source_insertion": None,
                        "destination_insertion": None, "setup": None, "hold": None,
                        "latest": None, "earliest": None, "logic": 0,
                    })
        return found

    def cone(self, endpoint, foreign, capture_pin, capture_domain, setup, hold, kind):
        members = {endpoint}
        stack = [endpoint]
        predecessors = defaultdict(list)
        reverse_arcs = self.reverse_arcs()
        while stack:
            node = stack.pop()
            for source, low, high in reverse_arcs.get(node, ()):
                if not (self.arriving.get(source, set()) & foreign):
                    continue
                predecessors[node].append((source, low, high))
                if source not in members:
                    members.add(source)
                    stack.append(source)

        distance = {endpoint: (0.0, 0.0, 0)}
        for node in sorted(members, key=self.rank.__getitem__, reverse=True):
            if node == endpoint:
                continue
            best = None
            for target, low, high, through_cell in self.forward_within(node, members):
                if target not in distance:
                    continue
                low_to, high_to, logic_to = distance[target]
                logic = logic_to + (1 if through_cell and self.logic_cell[node[0]] else 0)
                candidate = (low + low_to, high + high_to, logic)
                if best is None:
                    best = candidate
                else:
                    best = (min(best[0], candidate[0]), max(best[1], candidate[1]), max(best[2], candidate[2]))
            if best is not None:
                distance[node] = best

        found = []
        for node in members:
            for clock_port, cq_low, cq_high in self.launches.get(node, ()):
                if node not in distance:
                    continue
                launch_pin = self.clock_pin(node[0], clock_port)
                if launch_pin.domain not in foreign:
                    continue
                low, high, logic = distance[node]
                found.append({
                    "launch": node,
                    "launch_domain": self.launch_domain(node[0], clock_port),
                    "capture": endpoint,
                    "capture_domain": capture_domain,
                    "kind": kind,
                    "data_min": cq_low + low,
                    "data_max": cq_high + high,
                    "source_insertion": (launch_pin.low, launch_pin.high),
                    "destination_insertion": (capture_pin.low, capture_pin.high),
                    "setup": setup,
                    "hold": hold,
                    "latest": launch_pin.high + cq_high + high + setup - capture_pin.low,
                    "earliest": launch_pin.low + cq_low + low - hold - capture_pin.high,
                    "logic": logic,
                })
        return found

    def reverse_arcs(self):
        if not hasattr(self, "_reverse"):
            reverse = defaultdict(list)
            for source, targets in list(self.arcs.items()) + list(self.fanout.items()):
                for target, low, high in targets:
                    reverse[target].append((source, low, high))
            self._reverse = reverse
        return self._reverse

    def forward_within(self, node, members):
        for target, low, high in self.arcs.get(node, []):
            if target in members:
                yield target, low, high, True
        for target, low, high in self.fanout.get(node, []):
            if target in members:
                yield target, low, high, False

    # SYNCHRONIZER SECOND STAGE

    def second_stage_fault(self, node):
        # The output of a first stage must settle for a whole period, so it may drive nothing but the
        # data input of one flip-flop on its own clock and edge.
        netlist = self.netlist
        cell, port = node
        if netlist.cell_type(cell) != "TRELLIS_FF" or port not in FLOP_DATA:
            return f"{cell_port(node)} is not the data input of a flip-flop"
        output = netlist.port_bit.get((cell, "Q"))
        loads = netlist.users.get(output, []) if output is not None else []
        if len(loads) != 1:
            names = ", ".join(cell_port(load) for load in loads[:3])
            return f"{cell}.Q drives {len(loads)} loads" + (f" ({names})" if names else "")
        load = loads[0]
        if netlist.cell_type(load[0]) != "TRELLIS_FF" or load[1] not in FLOP_DATA:
            return f"{cell}.Q drives {cell_port(load)}, which is not the data input of a flip-flop"
        first_clock = self.captures[node][0]
        first = self.launch_domain(cell, first_clock)
        if (load[0], "CLK") not in netlist.port_bit:
            return f"{cell}.Q drives {load[0]}, which has no clock"
        second = self.launch_domain(load[0], "CLK")
        if second != first:
            return f"{cell}.Q drives {load[0]}, which runs on {second}, not {first}"
        return None


# NEXTPNR REPORT CROSS-CHECK

def nextpnr_arrivals(analysis):
    netlist, sdf = analysis.netlist, analysis.sdf
    arrivals = defaultdict(dict)

    def merge(node, key, low, high):
        previous = arrivals[node].get(key)
        arrivals[node][key] = (min(low, previous[0]), max(high, previous[1])) if previous else (low, high)

    # nextpnr adds the routed delay of the last clock net (none on the global network) at the launch,
    # takes the maximum routed delay of every net for both the earliest and the latest arrival, and
    # starts unclocked paths only at the pads.
    for node, launches in analysis.launches.items():
        for clock_port, _, _ in launches:
            bit = netlist.port_bit[(node[0], clock_port)]
            route = sdf.interconnect[netlist.driver[bit] + (node[0], clock_port)][3]
            low, high = analysis.declared[((node[0], clock_port), node)]
            merge(node, (bit, analysis.edge_of(node[0], clock_port)), low + route, high + route)
    for node in analysis.fanout:
        if netlist.cell_type(node[0]) == "TRELLIS_IO" and node not in analysis.launches:
            merge(node, "async", 0.0, 0.0)
    for node in analysis.order:
        here = arrivals.get(node)
        if not here:
            continue
        for target, _, _ in analysis.arcs.get(node, []):
            low, high = analysis.declared[(node, target)]
            for key, (early, late) in here.items():
                merge(target, key, early + low, late + high)
        for target, _, _ in analysis.fanout.get(node, []):
            high = sdf.interconnect[node + target][3]
            for key, (early, late) in here.items():
                merge(target, key, early + high, late + high)
    return arrivals


def nextpnr_check(analysis, report_path, crossings):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read nextpnr report {report_path}: {error}")
    timings = report.get("detailed_net_timings")
    if not isinstance(timings, list) or not timings:
        raise InputError(f"{report_path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    netlist = analysis.netlist
    by_name = {}
    for bit, names in netlist.names.items():
        for name in names:
            by_name[name] = bit

    # The report names the launching clock of only the first endpoint of each net, so the arrivals
    # of an endpoint are compared as a set, one per launching clock.
    theirs = defaultdict(list)
    for net in timings:
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            if not isinstance(delay, list) or len(delay) != 2 or "cell" not in endpoint or "port" not in endpoint:
                raise InputError(f"{report_path}: malformed endpoint in net {net.get('net')}")
            theirs[(endpoint["cell"], endpoint["port"])].append((float(delay[0]), float(delay[1]),
                                                                  endpoint.get("event", "")))

    arrivals = nextpnr_arrivals(analysis)
    problems = []
    compared = 0
    for node, entries in sorted(theirs.items()):
        mine = sorted(arrivals.get(node, {}).values(), key=lambda pair: (pair[1], pair[0]))
        entries = sorted(entries, key=lambda entry: (entry[1], entry[0]))
        capture = analysis.captures.get(node)
        for entry in entries:
            edge, _, clock = entry[2].partition(" ")
            if capture and capture[4] != "control":
                bit = by_name.get(clock)
                own = netlist.port_bit.get((node[0], capture[0]))
                if bit is None or bit != own or edge != ("negedge" if capture[1] == "fall" else "posedge"):
                    problems.append(f"{cell_port(node)}: nextpnr captures on {entry[2]}, this report on "
                                    f"{netlist.net_name(own)} {capture[1]}")
                    break
        if len(mine) != len(entries) or any(abs(a[1] - b[1]) > 0.002 or abs(a[0] - b[0]) > 0.002
                                            for a, b in zip(mine, entries)):
            problems.append(f"{cell_port(node)}: nextpnr arrivals "
                            f"{', '.join(f'{e[0]:.3f}..{e[1]:.3f}' for e in entries)}, this report "
                            f"{', '.join(f'{a[0]:.3f}..{a[1]:.3f}' for a in mine) or 'none'}")
        compared += 1
    for node in sorted({crossing["capture"] for crossing in crossings if crossing["kind"] in ("data", "reset")}):
        if node not in theirs:
            problems.append(f"crossing endpoint {cell_port(node)} is not in nextpnr's report")

    constraints = {}
    for clock, figures in report.get("fmax", {}).items():
        try:
            constraints[clock] = 1000.0 / float(figures["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise InputError(f"{report_path}: bad fmax entry for {clock}")
    for clock, period in constraints.items():
        bit = by_name.get(clock)
        users = [user for user in netlist.users.get(bit, []) if analysis.is_clock_pin(*user)] if bit else []
        if not users:
            raise InputError(f"{report_path}: clock {clock} drives no clock pin of the routed netlist")
        domain = analysis.clock_pin(*users[0]).domain
        row = analysis.list.clocks.get(domain)
        if row and abs(row.period - period) > 0.002:
            problems.append(f"clock {domain}: the list gives {row.period:.3f} ns, nextpnr constrains {period:.3f} ns")
    return problems, compared


# REPORT

def cell_port(node):
    return f"{node[0]}.{node[1]}"


def describe(crossing):
    if crossing["kind"] == "memory":
        return f"{cell_port(crossing['launch'])} -> {cell_port(crossing['capture'])}: inside the RAM array"
    source = crossing["source_insertion"]
    destination = crossing["destination_insertion"]
    return (f"{cell_port(crossing['launch'])} -> {cell_port(crossing['capture'])}: data "
            f"{crossing['data_min']:.3f}..{crossing['data_max']:.3f}, source clock {source[0]:.3f}..{source[1]:.3f}, "
            f"destination clock {destination[0]:.3f}..{destination[1]:.3f}, setup {crossing['setup']:.3f}, "
            f"hold {crossing['hold']:.3f}")


def row_faults(row, members, analysis):
    faults = []
    kinds = {"reset": ("reset", "control"), "deskew": ("data",)}.get(row.method,
                                                                    ("data", "reset", "control", "memory"))
    wrong = [crossing for crossing in members if crossing["kind"] not in kinds]
    if wrong:
        faults.append(f"{len(wrong)} crossings end on a {wrong[0]['kind']} pin, which a {row.method} row does not "
                      f"take ({cell_port(wrong[0]['capture'])})")
    timed = [crossing for crossing in members if crossing["latest"] is not None]
    if timed and row.latest is not None:
        latest = max(crossing["latest"] for crossing in timed)
        if latest > row.latest:
            faults.append(f"latest {latest:.3f} > {row.latest:.3f}")
    if timed and row.earliest is not None:
        earliest = min(crossing["earliest"] for crossing in timed)
        if earliest < row.earliest:
            faults.append(f"earliest {earliest:.3f} < {row.earliest:.3f}")
    if row.method in ("sync", "voted-sync"):
        allowed = 1 if row.method == "sync" else 3
        sources = defaultdict(set)
        for crossing in members:
            sources[crossing["capture"]].add(crossing["launch"])
        shared = [capture for capture, launches in sources.items() if len(launches) > allowed]
        if shared:
            faults.append(f"{len(shared)} first stages see more than {allowed} source register"
                          f"{'s' if allowed > 1 else ''} ({cell_port(shared[0])})")
        logic = [crossing for crossing in members if crossing["logic"] > 0]
        if row.method == "sync" and logic:
            faults.append(f"{len(logic)} first stages have logic ahead of them ({cell_port(logic[0]['capture'])})")
        lacking = []
        for capture in sorted(sources):
            fault = analysis.second_stage_fault(capture)
            if fault:
                lacking.append(fault)
        if lacking:
            faults.append(f"{len(lacking)} first stages have no second stage of their own ({lacking[0]})")
    return faults


def extremes(members):
    timed = [crossing for crossing in members if crossing["latest"] is not None]
    if not timed:
        return None, None
    return (max(timed, key=lambda crossing: crossing["latest"]),
            min(timed, key=lambda crossing: crossing["earliest"]))


DESCRIPTION = """\
Bound every clock crossing of a routed ECP5 design from nextpnr's routed delays.

Inputs come from one nextpnr-ecp5 run: the routed netlist (--write), the SDF (--sdf) and the
timing report (--report with --detailed-timing-report). A crossing is a path from a register
output in one clock domain to a register input in another, or to the STOP pin of an ECLKSYNCB
or the RST and ALIGNWD pins of a CLKDIVF (sampled by their own clock input). The domain of a
register is the clock net at its clock pin, traced back through DCCA buffers, unless a clock
row names the buffer's output net itself.

Times are measured from the launching edge at the root of the source clock (PLL output or
clock pin) to the capturing edge at the root of the destination clock:

  latest   = source insertion (max) + clock-to-out + routing + logic (max) + setup - destination insertion (min)
  earliest = source insertion (min) + clock-to-out + routing + logic (min) - hold  - destination insertion (max)

A crossing passes when latest <= the row's latest bound and earliest >= its earliest bound.
Insertion is the routed delay of the clock path, plus the assumed range of the clock's row for
the parts nextpnr does not model (it gives the global network, PLL, ECLKSYNCB and CLKDIVF no delay).

Crossing list lines (# starts a comment):
  clock NAME PERIOD UNMODELLED_MIN UNMODELLED_MAX [NET ...]
  value NAME EXPRESSION
  require CELL PARAMETER VALUE
  cross SOURCE DESTINATION METHOD LATEST EARLIEST [from=GLOB] [to=GLOB]
A clock name stands for its period in expressions, and SOURCE or DESTINATION take ":fall" for a
falling-edge register. A bound of "-" is not checked. Rows are tried in order and the first
whose clocks and patterns (matched against the launching and capturing cell names) fit takes
the crossing. Method "sync" also requires a single source register and no logic with more than
one input ahead of the first stage, and "voted-sync" at most three source registers (the copies
of a triplicated register behind their voter). Both require a second stage: the first stage
takes the crossing on its data input, and its output drives exactly one load, the data input of
a flip-flop on the same clock and edge. Method "deskew" is a word or flag written in an arm clock
of free phase and read at a fixed cycle of the core. It takes only data pins and needs both
bounds, which come from the arrival window of the arm frames. Method "reset" takes only
asynchronous reset pins (of flip-flops and of I/O gearing) and clock control pins, and has no
bounds. A dual-clock block RAM passes data inside its array, where the model has no delay, so it
is a crossing without figures that only a "memory" row takes. Every crossing needs a row and
every row needs a crossing.
"""


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="routed netlist from nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF from nextpnr --sdf, same run")
    parser.add_argument("--report", required=True, help="timing report from nextpnr --report --detailed-timing-report")
    parser.add_argument("--crossings", required=True, help="crossing list")
    parser.add_argument("--details", help="write every crossing with its figures to this TSV file")
    args = parser.parse_args()

    try:
        crossing_list = CrossingList(args.crossings)
        netlist = Netlist(args.netlist)
        sdf = Sdf(args.sdf)
        analysis = Analysis(netlist, sdf, crossing_list)
        analysis.check_inputs()
        analysis.check_requires()
        analysis.build()
        analysis.propagate()
        crossings = analysis.crossings()
        cross_problems, nextpnr_count = nextpnr_check(analysis, args.report, crossings)
    except InputError as error:
        print(f"FAIL crossing_report: {error}")
        return 2

    print(f"crossing_report: {args.netlist}, {len(netlist.cells)} cells, {len(sdf.interconnect)} connections")
    print()
    print("CLOCKS")
    print(f"  {'clock':14s} {'period':>8s} {'root':34s} {'insertion (routed)':>19s} {'assumed':>13s}  not modelled")
    roots = defaultdict(set)
    for domain, record in sorted(analysis.domains.items()):
        row = crossing_list.clocks.get(domain) or ClockRow(domain, 0.0, 0.0, 0.0, [], "")
        root_text = ", ".join(sorted(f"{cell}.{port}" for cell, port in record["roots"]))
        for cell, _ in record["roots"]:
            roots[cell].add(domain)
        model = record["model"]
        print(f"  {domain:14s} {row.period:8.3f} {root_text:34s} {model[0]:8.3f}..{model[1]:<9.3f} "
              f"{row.low:+6.3f}..{row.high:<+6.3f}  {', '.join(sorted(record['unmodelled'])) or 'none'}")
    for cell, domains in sorted(roots.items()):
        if len(domains) > 1:
            print(f"  related through {cell}: {', '.join(sorted(domains))}")

    if not crossings:
        print("FAIL crossing_report: the design has no clock crossing, so nothing was bounded")
        return 1

    unlisted = []
    for crossing in crossings:
        for row in crossing_list.rows:
            if row.matches(crossing):
                row.crossings.append(crossing)
                break
        else:
            unlisted.append(crossing)

    print()
    print("CROSSINGS")
    failures = list(analysis.problems)
    summary = []
    for row in crossing_list.rows:
        label = row.label()
        members = row.crossings
        if not members:
            print(f"FAIL {label}: no crossing in the design ({row.where})")
            failures.append(f"{label}: unused row")
            summary.append((label, 0, None, row.latest, None, row.earliest, "FAIL"))
            continue
        faults = row_faults(row, members, analysis)
        latest, earliest = extremes(members)
        verdict = "FAIL" if faults else "PASS"
        line = f"{verdict} {label}: {len(members)} crossings"
        if latest:
            line += (f", latest {latest['latest']:.3f} (bound {number_text(row.latest)}), earliest "
                     f"{earliest['earliest']:.3f} (bound {number_text(row.earliest)})")
        else:
            line += ", inside RAM arrays, no routed delay"
        if faults:
            line += "; " + "; ".join(faults)
            failures.append(f"{label}: " + "; ".join(faults))
        print(line)
        if latest:
            print(f"     latest   {describe(latest)}")
            print(f"     earliest {describe(earliest)}")
        else:
            print(f"     first    {describe(members[0])}")
        summary.append((label, len(members), latest["latest"] if latest else None, row.latest,
                        earliest["earliest"] if earliest else None, row.earliest, verdict))

    pairs = defaultdict(list)
    for crossing in unlisted:
        pairs[(crossing["launch_domain"], crossing["capture_domain"])].append(crossing)
    for (launch, capture), members in sorted(pairs.items()):
        print(f"FAIL {launch} -> {capture}: {len(members)} crossings have no row in the list, "
              f"first {describe(members[0])}")
        failures.append(f"{launch} -> {capture}: no row")
        latest, earliest = extremes(members)
        summary.append((f"{launch} -> {capture} (no row)", len(members), latest["latest"] if latest else None,
                        None, earliest["earliest"] if earliest else None, None, "FAIL"))

    for problem in analysis.problems:
        print(f"FAIL {problem}")
    for problem in cross_problems:
        print(f"FAIL nextpnr cross-check: {problem}")
        failures.append(problem)
    if not cross_problems:
        print(f"PASS nextpnr cross-check: the arrival times of {nextpnr_count} endpoints agree with nextpnr's")

    print()
    print("SUMMARY")
    width = max(len(entry[0]) for entry in summary)
    print(f"  {'class':{width}s} {'count':>6s} {'latest':>9s} {'bound':>9s} {'earliest':>9s} {'bound':>9s}  result")
    for label, count, latest, latest_bound, earliest, earliest_bound, verdict in summary:
        print(f"  {label:{width}s} {count:6d} {number_text(latest):>9s} {number_text(latest_bound):>9s} "
              f"{number_text(earliest):>9s} {number_text(earliest_bound):>9s}  {verdict}")

    if args.details:
        try:
            with open(args.details, "w") as handle:
                handle.write("launch\tlaunch_domain\tcapture\tcapture_domain\tkind\tdata_min\tdata_max\t"
                             "source_insertion_min\tsource_insertion_max\tdestination_insertion_min\t"
                             "destination_insertion_max\tsetup\thold\tlatest\tearliest\tlogic\n")
                for crossing in sorted(crossings, key=lambda c: (c["launch_domain"], c["capture_domain"],
                                                                 c["capture"], c["launch"])):
                    source = crossing["source_insertion"] or (None, None)
                    destination = crossing["destination_insertion"] or (None, None)
                    figures = (crossing["data_min"], crossing["data_max"], source[0], source[1], destination[0],
                               destination[1], crossing["setup"], crossing["hold"], crossing["latest"],
                               crossing["earliest"])
                    handle.write("\t".join([cell_port(crossing["launch"]), crossing["launch_domain"],
                                            cell_port(crossing["capture"]), crossing["capture_domain"],
                                            crossing["kind"]] + [number_text(value) for value in figures] +
                                           [str(crossing["logic"])]) + "\n")
        except OSError as error:
            print(f"FAIL crossing_report: cannot write {args.details}: {error}")
            return 2

    print()
    if failures:
        print(f"FAIL crossing_report: {len(failures)} problems, {len(crossings)} crossings in "
              f"{len(crossing_list.rows)} rows")
        return 1
    print(f"PASS crossing_report: {len(crossings)} crossings in {len(crossing_list.rows)} rows, all within bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
