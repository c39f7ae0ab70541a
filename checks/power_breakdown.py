#!/usr/bin/env python3
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1

# port names of the kit's macros as this design uses them, the data memory's 512x32 banks apart
PORT_NAMES = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": ("write", "fetch"),
    "sky130_sram_1kbyte_1rw1r_8x1024_8": ("port 0", "read"),
}
DATA_BANK_PORT_NAMES = ("port 0", "read")

PHYSICAL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|fakediode)")
SYNTHESIZED_GATE = re.compile(r"_\d+_")
UNIT_PREFIX = re.compile(r"(u_[A-Za-z0-9_]+)\.")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# liberty

class Group:
    __slots__ = ("kind", "arguments", "attributes", "children")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
LIBERTY_KEPT = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "internal_power", "rise_power",
                "fall_power"}


def liberty_tokens(path, text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: unparsed Liberty text {text[position:position + 30]!r}")


def read_liberty(path):
    text = read_text(path)
    tokens = liberty_tokens(path, text)
    root = Group("file", [])
    stack = [root]
    pending = None
    for token in tokens:
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if token in "{();:,":
            fail(f"{path}: unexpected {token!r} after {pending!r}")
        name = token
        follow = next(tokens, None)
        if follow == ":":
            value = []
            for part in tokens:
                if part == ";":
                    break
                value.append(part)
            else:
                fail(f"{path}: attribute {name} is not closed")
            parent = stack[-1]
            if parent is not None:
                parent.attributes[name] = " ".join(value).strip('"')
        elif follow == "(":
            arguments = []
            for part in tokens:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(part.strip('"'))
            else:
                fail(f"{path}: arguments of {name} are not closed")
            after = next(tokens, None)
            if after == "{":
                parent = stack[-1]
                if parent is not None and name in LIBERTY_KEPT:
                    group = Group(name, arguments)
                    parent.children.append(group)
                    stack.append(group)
                else:
                    stack.append(None)
            elif after == ";":
                parent = stack[-1]
                if parent is not None:
                    parent.attributes[name] = ", ".join(arguments)
            else:
                fail(f"{path}: {name}(...) is followed by {after!r}")
        else:
            fail(f"{path}: {name} is followed by {follow!r}")
        pending = name
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at the end")
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.direction = {}
        self.clock_pins = set()
        self.function = {}
        self.pin_groups = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def energy_unit_j(library, path):
    load = library.attributes.get("capacitive_load_unit", "")
    match = re.fullmatch(r"([\d.eE+-]+),\s*(ff|pf)", load.lower())
    if not match:
        fail(f"{path}: capacitive_load_unit {load!r} is not understood")
    farad = float(match.group(1)) * (1e-15 if match.group(2) == "ff" else 1e-12)
    volts = library.attributes.get("voltage_unit", "")
    match = re.fullmatch(r"(\d+)(m?)V", volts)
    if not match:
        fail(f"{path}: voltage_unit {volts!r} is not understood")
    volt = float(match.group(1)) * (1e-3 if match.group(2) else 1.0)
    # internal power tables hold energy in the unit of capacitance times voltage squared
    return farad * volt * volt


def load_cells(paths, macro_paths):
    cells = {}
    energy_units = {}
    for path in paths:
        macro = path in macro_paths
        library = read_liberty(path)
        unit = energy_unit_j(library, path) if macro else None
        for group in library.groups("cell"):
            cell = Cell(group.arguments[0], macro)
            energy_units[cell.name] = unit
            cell.sequential = bool(group.groups("ff") or group.groups("latch") or group.groups("statetable"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
            pins = [(pin, pin.arguments[0], None) for pin in group.groups("pin")]
            for bus in group.groups("bus"):
                pins.append((bus, bus.arguments[0], None))
                pins.extend((pin, pin.arguments[0], bus) for pin in bus.groups("pin"))
            for pin, name, bus in pins:
                direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
                if direction is None:
                    continue
                cell.direction[name] = direction
                if pin.attributes.get("clock") == "true":
                    cell.clock_pins.add(name)
                if "function" in pin.attributes:
                    cell.function[name] = pin.attributes["function"]
                cell.pin_groups[name] = pin
            cells[cell.name] = cell
    return cells, energy_units


def passes_clock(cell):
    if cell.clock_gate:
        return True
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    source = cell.inputs[0]
    function = cell.function.get(cell.outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
    return function in (source, "!" + source, source + "'")


# energy of one rise and one fall of a macro clock pin, or None when it depends on the state
def edge_energy(cell, pin, unit, path):
    rises, falls = set(), set()
    for group in cell.pin_groups[pin].groups("internal_power"):
        for kind, found in (("rise_power", rises), ("fall_power", falls)):
            for table in group.groups(kind):
                values = table.attributes.get("values", "").replace('"', "").split(",")
                try:
                    numbers = {float(value) for value in values}
                except ValueError:
                    fail(f"{path}: {cell.name}/{pin} has a {kind} table that is not numbers")
                found.update(numbers)
    if not rises and not falls:
        return 0.0, 0.0
    if len(rises) != 1 or len(falls) != 1:
        return None
    return rises.pop() * unit, falls.pop() * unit


# netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+"
                           r"|[()\[\]{},;.:=#]", re.S)


def verilog_tokens(path, text):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token[1:] if token[0] == "\\" else token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: unparsed netlist text {text[position:position + 30]!r}")
    return tokens


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = []


def read_netlist(path):
    tokens = verilog_tokens(path, read_text(path))
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: {expected!r} expected, {token!r} found near token {position}")
        position += 1
        return token

    def statement():
        body = []
        while True:
            token = take()
            if token == ";":
                return body
            body.append(token)

    def bits(expression):
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{},":
                index += 1
                continue
            if re.fullmatch(r"\d+'[bBoOdDhH].*", token):
                width = int(token.split("'")[0])
                result.extend([None] * width)
                index += 1
                continue
            if index + 2 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == "]":
                    result.append(f"{token}[{expression[index + 2]}]")
                    index += 4
                else:
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                continue
            width = netlist.widths.get(token)
            if width is None:
                result.append(token)
            else:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
            index += 1
        return result

    take("module")
    netlist.name = take()
    while tokens[position] != ";":
        position += 1
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            body = statement()
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if width is not None:
                    netlist.widths[name] = width
                if keyword in ("input", "output"):
                    names = bits([name])
                    (netlist.inputs if keyword == "input" else netlist.outputs).extend(names)
                elif keyword == "inout":
                    fail(f"{path}: inout port {name} is not supported")
            continue
        if keyword == "assign":
            body = statement()
            if "=" not in body:
                fail(f"{path}: assign without '=': {' '.join(body)}")
            split = body.index("=")
            left, right = bits(body[:split]), bits(body[split + 1:])
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}: {' '.join(body)}")
            netlist.aliases.extend(zip(left, right))
            continue
        cell = keyword
        if tokens[position] == "#":
            fail(f"{path}: instance of {cell} with parameters, a flat gate netlist is expected")
        name = take()
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            depth = 1
            expression = []
            while True:
                token = take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            connected = bits(expression)
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for offset, net in enumerate(connected):
                    pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in netlist.instances:
            fail(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (cell, pins)
    if position != len(tokens):
        fail(f"{path}: more than one module, a flat netlist is expected")
    return netlist


class Connectivity:
    def __init__(self, netlist, cells, path):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)
        self.net = find
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.drivers[find(port)].append(("port", port))
        for port in netlist.outputs:
            self.loads[find(port)].append(("port", port))
        self.pins = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            connected = {}
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell.direction.get(pin, cell.direction.get(base))
                if direction is None:
                    fail(f"{path}: {name} connects pin {pin}, which {cell_name} does not have")
                if net is None:
                    continue
                net = find(net)
                connected[pin] = net
                if direction == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = connected

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            fail(f"net {net} has {len(found)} drivers, one expected")
        return found[0]


# clock network
#
# An instance belongs to the clock network when it drives a net that reaches a clock pin of a flop, latch,
# clock gate or macro through buffers, inverters, delay cells and clock gates only. Cell types are no guide
# here, because the tree is built of inv_16 and buf_12 as much as of clkbuf and clkinv, and the hold and
# timing repair put clkbuf, clkinv and clkdlybuf cells on data nets.

def trace_clocks(netlist, cells, connectivity):
    network = set()
    roots = {}

    def root_of(net, sink):
        trail = []
        while net not in roots:
            trail.append(net)
            instance, pin = connectivity.driver(net)
            if instance == "port":
                roots[net] = pin
                break
            cell = cells[netlist.instances[instance][0]]
            if not cell.inputs:
                fail(f"the clock pin {sink} is tied off by {instance}")
            if not passes_clock(cell):
                fail(f"the clock pin {sink} is reached through {instance} ({cell.name}), which is neither a "
                     f"buffer, an inverter, a delay cell nor a clock gate")
            network.add(instance)
            source = sorted(cell.clock_pins)[0] if cell.clock_gate else cell.inputs[0]
            net = connectivity.pins[instance].get(source)
            if net is None:
                fail(f"{instance} on the clock path of {sink} has pin {source} unconnected")
        for passed in trail:
            roots[passed] = roots[net]
        return roots[net]

    sinks = {}
    for name, (cell_name, _) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin in sorted(cell.clock_pins):
            net = connectivity.pins[name].get(pin)
            if net is None:
                fail(f"the clock pin {name}.{pin} is unconnected")
            sinks[name, pin] = root_of(net, f"{name}.{pin}")
    return network, sinks


# inputs

def read_instances(path):
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no line end, the file is cut short")
    lines = text.split("\n")[:-1]
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            fail(f"{path}: column {column} is missing")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        instance, cell = fields[index[0]], fields[index[1]]
        try:
            internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: a power figure is not finite")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total_w is not the sum of internal, switching and leakage power")
        if not instance or not cell:
            fail(f"{path}:{number}: empty instance or cell name")
        if instance in rows:
            fail(f"{path}:{number}: instance {instance} appears twice")
        rows[instance] = (cell, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    lines = read_text(path).split("\n")
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:60]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: activity figures are not numbers")
        if rate < 0 or not 0 <= probability <= 1:
            fail(f"{path}:{number}: activity out of range")
        activity[name] = (rate, probability)
    else:
        fail(f"{path}: the annotation loop at the end is missing, the file is cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    found = activity.get(f"{instance}.{pin}")
    if found is None:
        fail(f"no activity for pin {instance}.{pin}")
    return found


def read_clock_periods(path):
    periods = {}
    for line in read_text(path).splitlines():
        if line.startswith("create_clock"):
            match = re.search(r"-period\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]\s]+)\}?\]", line)
            if not match:
                fail(f"{path}: unparsed clock {line!r}")
            periods[match.group(2)] = float(match.group(1)) * 1e-9
    if not periods:
        fail(f"{path}: no create_clock")
    return periods


def tcl_setting(folder, name):
    for script in sorted((folder / "power").glob("*.tcl")):
        match = re.search(rf'^set ::so::{name} (.+)$', script.read_text(), re.M)
        if match:
            return match.group(1), script
    fail(f"{folder / 'power'}: no script sets ::so::{name}")


def liberty_paths(folder):
    script = folder / "power" / "power.tcl"
    match = re.search(r"^set ::so::libs (.+)$", read_text(script), re.M)
    if not match:
        fail(f"{script}: no ::so::libs")
    value = match.group(1)
    paths = [Path(item) for item in re.findall(r'"([^"]+)"', value)]
    if not paths:
        fail(f"{script}: ::so::libs names no Liberty")
    # the sign-off runs the power script in power/, so a relative path starts there
    return [path if path.is_absolute() else folder / "power" / path for path in paths]


def macro_limits(folder, name):
    value, _ = tcl_setting(folder, "root")
    root = Path(value.strip('"'))
    config = root / "signoff" / f"{name}.toml"
    try:
        settings = tomllib.loads(read_text(config))
    except tomllib.TOMLDecodeError as error:
        fail(f"{config}: {error}")
    files = [root / include for include in settings.get("include", [])] + [config]
    for path in files:
        try:
            power = tomllib.loads(read_text(path)).get("power", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        if "macro_mw" in power:
            return power["macro_mw"], path
    fail(f"no [power] macro_mw in {', '.join(str(path) for path in files)}")


# grouping

def unit_of(instance):
    match = UNIT_PREFIX.match(instance)
    if match:
        return match.group(1)
    if instance.startswith("spare_"):
        return "spares"
    if "$_" in instance:
        return "top level"
    return None


def bank_of(instance):
    name = instance.split("$")[0]
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    path, _, register = name.rpartition(".")
    if register.count("[") >= 2:
        return f"{path}.{register.split('[')[0]}" if path else register.split("[")[0]
    return path or "top level"


# units whose registers, macros, clock gates or output ports each combinational cell reaches
def cone_units(netlist, cells, connectivity, classes):
    reached = defaultdict(set)
    endpoints = defaultdict(list)
    for name, (cell_name, _) in netlist.instances.items():
        if classes.get(name) not in ("sequential", "macro", "clock"):
            continue
        unit = unit_of(name) or "flow cells"
        cell = cells[cell_name]
        for pin, net in connectivity.pins[name].items():
            if cell.direction.get(pin, cell.direction.get(pin.split("[")[0])) == "input" \
                    and pin not in cell.clock_pins:
                endpoints[unit].append(net)
    for port in netlist.outputs:
        endpoints["output ports"].append(connectivity.net(port))
    for unit, nets in endpoints.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, _ in connectivity.drivers.get(net, []):
                if instance == "port" or classes.get(instance) != "combinational":
                    continue
                reached[instance].add(unit)
                cell = cells[netlist.instances[instance][0]]
                for pin, source in connectivity.pins[instance].items():
                    if cell.direction.get(pin) == "input":
                        stack.append(source)
    return reached


# report

def table(caption, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(parts)).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(cells[0]), rule]
    lines += [line(row) for row in cells[1:]]
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(fraction):
    return f"{fraction * 100:.1f}%"


def repository_path(folder):
    """the run folder relative to the checkout that holds it, without following links"""
    absolute = Path(os.path.abspath(folder))
    for parent in absolute.parents:
        if (parent / ".git").exists():
            return absolute.relative_to(parent).as_posix()
    return folder.as_posix()


def breakdown(folder):
    if not folder.is_dir():
        fail(f"{folder} is missing")
    report_path = folder / "report.json"
    try:
        report = json.loads(read_text(report_path))
        figures = report["figures"]
        name = report["name"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{report_path}: not a sign-off report ({error})")
    for figure in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{report_path}: figure {figure} is missing")

    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    periods = read_clock_periods(folder / "power" / "mode.sdc")
    # one macro Liberty file for each master that the level uses
    macro_paths = sorted((folder / "power").glob("macro[0-9].lib"))
    if not macro_paths:
        fail(f"{folder / 'power'}: no macro Liberty file")
    paths = [path for path in liberty_paths(folder) if path not in macro_paths and path.name not in
             {macro.name for macro in macro_paths}]
    cells, energy_units = load_cells(paths + macro_paths, macro_paths)
    netlist = read_netlist(folder / "layout" / "final.v")
    connectivity = Connectivity(netlist, cells, folder / "layout" / "final.v")
    network, sinks = trace_clocks(netlist, cells, connectivity)
    macro_mw, limits_path = macro_limits(folder, name)

    for instance, (cell_name, _) in netlist.instances.items():
        if instance not in rows:
            fail(f"{instance} of the netlist has no row in instances.tsv")
        if rows[instance][0] != cell_name:
            fail(f"{instance} is {cell_name} in the netlist and {rows[instance][0]} in instances.tsv")
        if cell_name not in cells:
            fail(f"{instance}: cell {cell_name} is in no Liberty of the run")

    # classes
    classes = {}
    for instance, (cell_name, _) in rows.items():
        cell = cells.get(cell_name)
        if cell is not None and cell.macro:
            classes[instance] = "macro"
        elif cell is None or not cell.outputs:
            if not PHYSICAL_CELL.search(cell_name):
                fail(f"{instance} ({cell_name}) has no class: it is in no Liberty and is no fill, tap or diode")
            classes[instance] = "physical"
        elif instance not in netlist.instances:
            fail(f"{instance} ({cell_name}) of instances.tsv is not in the netlist")
        elif instance in network:
            classes[instance] = "clock"
        elif cell.sequential:
            classes[instance] = "sequential"
        else:
            classes[instance] = "combinational"

    frequency = {}
    for (instance, pin), root in sinks.items():
        if root not in periods:
            fail(f"the clock pin {instance}.{pin} is reached from port {root}, which has no clock in mode.sdc")
        frequency[instance] = 1.0 / periods[root]

    output = [f"Power of sign-off run {name} ({repository_path(folder)}), from power/instances.tsv and "
              "activity/activity.tcl.", ""]

    # macros
    macro_rows = []
    macro_total = 0.0
    fixed_w = 0.0
    for instance in sorted(i for i, kind in classes.items() if kind == "macro"):
        cell_name, total = rows[instance]
        cell = cells[cell_name]
        if cell_name not in macro_mw:
            fail(f"{limits_path}: no macro_mw for {cell_name}")
        fixed_w += macro_mw[cell_name] * 1e-3
        macro_total += total
        names = PORT_NAMES.get(cell_name, ("port 0", "port 1"))
        if instance.startswith("u_dmem."):
            names = DATA_BANK_PORT_NAMES
        row = [instance, " / ".join(names)]
        clock_w = 0.0
        derived = True
        for port in (0, 1):
            clock_pin, select_pin = f"clk{port}", f"csb{port}"
            if clock_pin not in cell.clock_pins or select_pin not in cell.direction:
                fail(f"{cell_name} has no {clock_pin} clock pin or {select_pin} select")
            energy = edge_energy(cell, clock_pin, energy_units[cell_name], f"Liberty of {cell_name}")
            rate, _ = pin_activity(activity, instance, clock_pin)
            _, high = pin_activity(activity, instance, select_pin)
            if energy is None:
                derived = False
                row += ["n/a", percent(1.0 - high)]
            else:
                port_w = rate / 2 * (energy[0] + energy[1])
                clock_w += port_w
                row += [mw(port_w), percent(1.0 - high)]
        row += [mw(total - clock_w) if derived else "n/a", mw(total)]
        macro_rows.append(row)
    if not macro_rows:
        fail("no macros in instances.tsv")
    output.append(table("Macro power by port. Clock power is the Liberty energy per edge times the clock pin's "
                        "edges, select duty the time its csb is low.",
                        ["Macro", "Ports 0 / 1", "Clock 0 (mW)", "Select 0", "Clock 1 (mW)", "Select 1",
                         "Rest (mW)", "Total (mW)"],
                        macro_rows + [["all macros", "", "", "", "", "", "", mw(macro_total)]]))

    # clock network
    def kind_of(instance):
        cell = cells[rows[instance][0]]
        if cell.clock_gate:
            return "clock gates"
        if re.search(r"__(clkdly|dlygate|dlymetal)", cell.name):
            return "delay cells"
        if cell.function[cell.outputs[0]].replace(" ", "").startswith("(!") or \
                cell.function[cell.outputs[0]].startswith("!"):
            return "inverters"
        return "buffers"

    def domain_of(instance):
        found = set()
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in connectivity.pins[current].items():
                cell = cells[netlist.instances[current][0]]
                if cell.direction.get(pin) != "output":
                    continue
                for load, load_pin in connectivity.loads.get(net, []):
                    if (load, load_pin) in sinks:
                        found.add(sinks[load, load_pin])
                    elif load in network:
                        stack.append(load)
        return ", ".join(sorted(found)) or "none"

    clock_groups = defaultdict(lambda: [0, 0.0])
    clock_total = 0.0
    for instance in (i for i, kind in classes.items() if kind == "clock"):
        key = (domain_of(instance), kind_of(instance))
        clock_groups[key][0] += 1
        clock_groups[key][1] += rows[instance][1]
        clock_total += rows[instance][1]
    clock_rows = [[domain, kind, count, mw(power)]
                  for (domain, kind), (count, power) in sorted(clock_groups.items(), key=lambda item: -item[1][1])]
    clock_rows.append(["all", "", sum(count for count, _ in clock_groups.values()), mw(clock_total)])
    clock_type = re.compile(r"__(clkbuf|clkinv|clkdlybuf|sdlclkp)")
    typed_off = [i for i, (cell, _) in rows.items() if clock_type.search(cell) and classes[i] != "clock"]
    untyped_on = [i for i in network if not clock_type.search(rows[i][0])]
    output.append(table("Clock network: every instance that drives a net reaching a clock pin through buffers, "
                        "inverters, delay cells and clock gates only.",
                        ["Clock", "Kind", "Cells", "Power (mW)"], clock_rows))
    output.append(f"By cell type alone, {len(typed_off)} clock-type cells off the clock nets "
                  f"({mw(sum(rows[i][1] for i in typed_off))} mW) would count, and {len(untyped_on)} other cells on "
                  f"them ({mw(sum(rows[i][1] for i in untyped_on))} mW) would not.")
    output.append("")

    # sequential banks
    banks = defaultdict(lambda: {"count": 0, "power": 0.0, "clocked": 0.0, "changes": 0.0, "domains": set()})
    for instance in (i for i, kind in classes.items() if kind == "sequential"):
        cell = cells[rows[instance][0]]
        bank = banks[bank_of(instance)]
        clock_pin = sorted(cell.clock_pins)[0]
        output_pin = "Q" if "Q" in cell.outputs else cell.outputs[0]
        clock_rate, _ = pin_activity(activity, instance, clock_pin)
        output_rate, _ = pin_activity(activity, instance, output_pin)
        cycle = frequency[instance]
        bank["count"] += 1
        bank["power"] += rows[instance][1]
        bank["clocked"] += clock_rate / 2 / cycle
        bank["changes"] += output_rate / cycle
        bank["domains"].add(sinks[instance, clock_pin])
    sequential_total = sum(bank["power"] for bank in banks.values())
    bank_rows = []
    for bank_name, bank in sorted(banks.items(), key=lambda item: -item[1]["power"]):
        count = bank["count"]
        clocked, changes = bank["clocked"] / count, bank["changes"] / count
        bank_rows.append([bank_name, ", ".join(sorted(bank["domains"])), count, mw(bank["power"]), percent(clocked),
                          f"{changes * 100:.2f}%", percent(max(clocked - changes, 0.0))])
    bank_rows.append(["all banks", "", sum(bank["count"] for bank in banks.values()), mw(sequential_total),
                      "", "", ""])
    output.append(table("Flops and latches by bank. Clocked is the share of cycles of its own clock in which a "
                        "cell's clock pin pulses, Q changes the share in which Q toggles (D differed from Q), "
                        "both averaged over the bank.",
                        ["Bank", "Clock", "Cells", "Power (mW)", "Clocked", "Q changes", "Clocked, held"],
                        bank_rows))

    # combinational by unit
    # A synthesized gate (_NNN_) carries no unit in its name, so it is charged to the unit whose registers,
    # macros or clock gates its output reaches; a gate reaching several units goes to a row of its own.
    reached = cone_units(netlist, cells, connectivity, classes)
    units = defaultdict(lambda: [0, 0.0])
    for instance in (i for i, kind in classes.items() if kind in ("combinational", "physical")):
        power = rows[instance][1]
        if classes[instance] == "physical":
            key = "fills, taps and diodes"
        elif unit_of(instance):
            key = unit_of(instance)
        elif SYNTHESIZED_GATE.fullmatch(instance):
            found = reached.get(instance, set())
            if len(found) == 1:
                key = next(iter(found))
            elif found:
                key = "several units"
            else:
                key = "no register or port reached"
        else:
            key = "repair, buffer and scan cells (no unit in name)"
        units[key][0] += 1
        units[key][1] += power
    physical = units.pop("fills, taps and diodes", [0, 0.0])
    combinational_total = sum(power for _, power in units.values())
    unit_rows = [[key, count, mw(power)] for key, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])]
    count_all, power_all = sum(count for count, _ in units.values()), combinational_total
    if mw(physical[1]) != mw(0.0):
        unit_rows.append(["fills, taps and diodes", physical[0], mw(physical[1])])
        count_all, power_all = count_all + physical[0], power_all + physical[1]
    unit_rows.append(["all", count_all, mw(power_all)])
    output.append(table("Combinational power by unit. Synthesized gates go to the unit whose registers their "
                        "output reaches.", ["Unit", "Cells", "Power (mW)"], unit_rows))

    repair = defaultdict(lambda: [0, 0.0])
    for instance in (i for i, kind in classes.items() if kind == "combinational"):
        if unit_of(instance) or SYNTHESIZED_GATE.fullmatch(instance):
            continue
        found = reached.get(instance, set())
        key = next(iter(found)) if len(found) == 1 else "several units" if found else "no register or port reached"
        repair[key][0] += 1
        repair[key][1] += rows[instance][1]
    repair_rows = [[key, count, mw(power)]
                   for key, (count, power) in sorted(repair.items(), key=lambda item: -item[1][1])]
    output.append(table("The repair, buffer and scan cells of the row above, by the unit whose registers their "
                        "output reaches.", ["Unit", "Cells", "Power (mW)"], repair_rows))

    # totals
    table_sum = macro_total + clock_total + sequential_total + combinational_total + physical[1]
    instances_sum = sum(total for _, total in rows.values())
    if abs(table_sum - instances_sum) > 1e-9:
        fail(f"the table holds {mw(table_sum)} mW of the {mw(instances_sum)} mW in instances.tsv")
    power_mw = figures["power_mw"]
    expected = table_sum + fixed_w
    total_rows = [
        ["macros", mw(macro_total), f"{figures['macro_power_mw'] - fixed_w * 1e3:.3f}"],
        ["clock network", mw(clock_total), f"{figures['clock_power_mw']:.3f}"],
        ["sequential", mw(sequential_total), f"{figures['sequential_power_mw']:.3f}"],
        ["combinational", mw(combinational_total), f"{figures['combinational_power_mw']:.3f}"],
        ["fills, taps and diodes", mw(physical[1]), ""],
        ["table sum", mw(table_sum), ""],
        ["fixed macro power", mw(fixed_w), ""],
        ["table sum and fixed power", mw(expected), f"{power_mw:.3f}"],
    ]
    output.append(table(f"Totals against report.json (its macro figure less the fixed power of {limits_path.name}).",
                        ["Group", "Table (mW)", "report.json (mW)"], total_rows))
    difference = expected * 1e3 - power_mw
    print("\n".join(output))
    if abs(difference) > TOLERANCE_MW:
        fail(f"the table sum and the fixed macro power give {expected * 1e3:.3f} mW, power_mw is {power_mw:.3f} mW "
             f"({difference:+.3f} mW, more than {TOLERANCE_MW} mW)")
    print(f"The table sum and the fixed macro power match power_mw within {TOLERANCE_MW} mW "
          f"({difference:+.4f} mW).")


def main(arguments):
    if len(arguments) != 1:
        print("usage: power_breakdown.py build/signoff/NAME", file=sys.stderr)
        return 2
    try:
        breakdown(Path(arguments[0]))
    except Failure as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
