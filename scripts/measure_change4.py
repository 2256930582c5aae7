#!/usr/bin/env python3
import argparse
import contextlib
import io
import math
import os
import re
import sys
from collections import Counter, defaultdict

# WIRE AND DRIVER MODEL
WIRE_CAPACITANCE = 1.73072e-4 * 1.11
WIRE_RESISTANCE = 2.07259e-3 * 1.11
INPUT_SLEW = 0.2
PORT_DRIVER = ("sg13g2_buf_2", "X")
# Liberty slews here run from 20 % to 80 %, which a single pole crosses in ln 4 time constants.
WIRE_SLEW_FACTOR = math.log(4)

# SPARE CELLS AND CLOCK LEAVES
SPARE_KINDS = ("nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "mux2", "a21o", "xor2", "buf", "flop",
               "tie_0", "tie_1", "tie_2")
LOGIC_KINDS = SPARE_KINDS[:11]
SPARE_CELL = re.compile(r"spare_(g\d+)_(\w+)$")
SPARE_TIE_NET = re.compile(r"spare_g\d+_low_\d+$")
NEAREST_GROUPS = 4
ORDINARY_LEAVES = 3
LEAF_LIMIT = 8
REGION_LEAF_LIMIT = 6
# As in the clock report: a group lies in a region when 5 of the region's registers are within 100 um of its flop.
REGION_REACH = 100.0
REGION_REGISTERS = 5
CLOCK_PORT = "clk"

# NAMES ON THE LAYOUT
HINT_PORT = "hint_data[22]"
SKID = "u_search.u_loader.u_hint_skid"
ENTRY_BANK = SKID + r".entry{}[*]"
GATE_CELL = SKID + ".u_entry{}_gate.u_cell"
READ_POINTER = SKID + ".read_pointer"
MB_HINT_BANK = r"u_search.u_sequencer.mb_hint[*]"
HINT_TAKE = "net5993"
NOT_FRAME_WINS = "_01371_"
NOT_FRAME_WINS_DRIVER = "sg13g2_a21o_2"
NOT_NONE_FOUND = "_01269_"
FRAME_COST = "u_decide.frame_cost_1[{}]"
READ_DATA = "u_apb.apb_prdata[{}]"


class InputError(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    return open(path, encoding="utf-8")


def plain(name):
    return name.replace("\\", "")


# LIBERTY

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = open_input(path, "Liberty").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError(f"{path}: a closing brace too many")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end == count:
                raise InputError(f"{path}: unclosed parenthesis after {token}")
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex[token] = arguments
                index = end + 1
        else:
            raise InputError(f"{path}: unparsed Liberty text at {' '.join(tokens[index:index + 4])!r}")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise InputError(f"{path}: expected one library group")
    return root.groups[0]


def numbers(words, where):
    try:
        return [float(value) for word in words for value in word.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{where}: expected numbers in {' '.join(words)[:60]!r}") from None


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.arguments[0] if group.arguments else "")
        if template is None:
            raise InputError(f"{where}: table template {group.arguments} is not declared")
        variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        first = numbers(group.complex.get("index_1") or template.complex.get("index_1", []), where)
        second = numbers(group.complex.get("index_2") or template.complex.get("index_2", []), where)
        values = numbers(group.complex.get("values", []), where)
        if len(values) != len(first) * len(second) or not values:
            raise InputError(f"{where}: a table of {len(values)} values on {len(first)} x {len(second)} indices")
        rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        if variables == ("input_net_transition", "total_output_net_capacitance"):
            self.slews, self.loads, self.rows = first, second, rows
        elif variables == ("total_output_net_capacitance", "input_net_transition"):
            self.slews, self.loads, self.rows = second, first, [list(column) for column in zip(*rows)]
        else:
            raise InputError(f"{where}: table variables {variables} are not slew and load")

    def __call__(self, slew, load):
        row, row_share = segment(self.slews, slew)
        column, column_share = segment(self.loads, load)
        low = self.rows[row][column] + (self.rows[row][column + 1] - self.rows[row][column]) * column_share
        high = self.rows[row + 1][column] + (self.rows[row + 1][column + 1] - self.rows[row + 1][column]) * column_share
        return low + (high - low) * row_share


def segment(index, value):
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    return position, (value - index[position]) / (index[position + 1] - index[position])


class Liberty:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        fanout = library.attributes.get("default_max_fanout")
        if fanout is None:
            raise InputError(f"{path}: no default_max_fanout")
        self.fanout_limit = int(float(fanout))
        self.max_transition = float(library.attributes.get("default_max_transition", "inf"))
        default_capacitance = library.attributes.get("default_input_pin_cap")
        templates = {group.arguments[0]: group for group in library.children("lu_table_template") if group.arguments}
        self.cells = {}
        for cell in library.children("cell"):
            pins = {}
            for pin in cell.children("pin"):
                where = f"{path}: {cell.arguments[0]}/{pin.arguments[0]}"
                arcs = []
                for timing in pin.children("timing"):
                    kind = timing.attributes.get("timing_type", "combinational")
                    tables = {group.kind: Table(group, templates, where) for group in timing.groups
                              if group.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                    if tables:
                        arcs.append((timing.attributes.get("related_pin", ""), kind, tables))
                capacitance = pin.attributes.get("capacitance", default_capacitance)
                if capacitance is None and pin.attributes.get("direction") == "input":
                    raise InputError(f"{where}: no capacitance and no default_input_pin_cap")
                pins[pin.arguments[0]] = {
                    "direction": pin.attributes.get("direction", ""),
                    "capacitance": float(capacitance or 0),
                    "max_capacitance": float(pin.attributes.get("max_capacitance", "inf")),
                    "max_transition": float(pin.attributes.get("max_transition", self.max_transition)),
                    "arcs": arcs,
                }
            area = cell.attributes.get("area")
            self.cells[cell.arguments[0]] = {"area": float(area) if area else None, "pins": pins}

    def cell(self, master):
        if master not in self.cells:
            raise InputError(f"{self.path}: no cell {master}")
        return self.cells[master]

    def pin(self, master, pin):
        pins = self.cell(master)["pins"]
        if pin not in pins:
            raise InputError(f"{self.path}: {master} has no pin {pin}")
        return pins[pin]

    def drive(self, master, pin, slew, load, related=None):
        """Worst cell delay and output slew over the driving arcs, or over those from one input pin."""
        delay = transition = None
        for source, kind, tables in self.pin(master, pin)["arcs"]:
            if kind not in ("combinational", "rising_edge", "falling_edge") or related not in (None, source):
                continue
            for name in ("cell_rise", "cell_fall"):
                if name in tables:
                    delay = max(delay or 0.0, tables[name](slew, load))
            for name in ("rise_transition", "fall_transition"):
                if name in tables:
                    transition = max(transition or 0.0, tables[name](slew, load))
        if delay is None or transition is None:
            raise InputError(f"{self.path}: {master}/{pin} has no driving arc{' from ' + related if related else ''} "
                             f"with delay and transition tables")
        return delay, transition


# NETLIST

class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.instances = {}
        self.ports = {}
        self.pins = defaultdict(list)
        text = open_input(path, "netlist").read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for statement in text.split(";"):
            statement = statement.strip()
            word = statement.split()[0] if statement else ""
            if word in ("", "module", "wire") or statement == "endmodule":
                continue
            if word in ("input", "output", "inout"):
                self.declare(statement)
                continue
            found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not found or connection.sub("", found.group(3)).replace(",", "").strip():
                raise InputError(f"{path}: unparsed statement {' '.join(statement.split())[:80]!r}")
            master, name = found.group(1), plain(found.group(2))
            if master not in liberty.cells and not master.startswith("RM_"):
                raise InputError(f"{path}: instance {name} of {master}, which the Liberty does not hold")
            connections = {}
            for pin, value in connection.findall(found.group(3)):
                value = value.strip()
                if value.startswith("{"):
                    bits = [plain(word.strip()) for word in value[1:-1].split(",")]
                    wired = {f"{pin}[{len(bits) - 1 - index}]": net for index, net in enumerate(bits) if net}
                else:
                    wired = {pin: plain(value)} if value else {}
                for key, net in wired.items():
                    connections[key] = net
                    self.pins[net].append((name, key))
            self.instances[name] = (master, connections)
        if not self.instances:
            raise InputError(f"{path}: no instances")
        self.drivers = {}
        for net, pins in self.pins.items():
            found = [(name, pin) for name, pin in pins if self.instances[name][0] in liberty.cells
                     and liberty.pin(self.instances[name][0], pin.split("[")[0])["direction"] == "output"]
            if len(found) > 1:
                raise InputError(f"{path}: net {net} has {len(found)} drivers")
            if found:
                self.drivers[net] = found[0]

    def declare(self, statement):
        found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+)", statement)
        if not found:
            raise InputError(f"{self.path}: unparsed declaration {statement[:60]!r}")
        for name in found.group(4).replace(",", " ").split():
            if found.group(2) is None:
                self.ports[name] = found.group(1)
                continue
            low, high = sorted((int(found.group(2)), int(found.group(3))))
            for bit in range(low, high + 1):
                self.ports[f"{name}[{bit}]"] = found.group(1)

    def instance(self, name):
        if name not in self.instances:
            raise InputError(f"{self.path}: no instance {name}")
        return self.instances[name]

    def master(self, name):
        return self.instance(name)[0]

    def net_of(self, name, pin):
        connections = self.instance(name)[1]
        if pin not in connections:
            raise InputError(f"{self.path}: pin {pin} of {name} is not connected")
        return connections[pin]

    def direction(self, name, pin):
        """A macro pin, whose cell is not in the Liberty, drives its net when no cell or port does."""
        master = self.master(name)
        if master in self.liberty.cells:
            return self.liberty.pin(master, pin)["direction"]
        net = self.instance(name)[1].get(pin)
        if net is None:
            raise InputError(f"{self.path}: the direction of the open pin {name}/{pin} ({master}) is not known")
        if net in self.drivers or self.ports.get(net) == "input":
            return "input"
        macros = [entry for entry in self.pins[net] if self.instances[entry[0]][0] not in self.liberty.cells]
        if len(macros) > 1:
            raise InputError(f"{self.path}: net {net} has no cell driver and {len(macros)} macro pins")
        return "output"

    def known(self, net):
        if net not in self.pins and net not in self.ports:
            raise InputError(f"{self.path}: no net {net}")

    def driver(self, net):
        self.known(net)
        if self.ports.get(net) == "input":
            return ("port", net)
        for name, pin in self.pins.get(net, []):
            if self.direction(name, pin) == "output":
                return (name, pin)
        return None

    def loads(self, net):
        self.known(net)
        found = [(name, pin) for name, pin in self.pins.get(net, []) if self.direction(name, pin) == "input"]
        if self.ports.get(net) == "output":
            found.append(("port", net))
        return found

    def outputs(self, name):
        connections = self.instance(name)[1]
        return {pin: net for pin, net in connections.items() if self.direction(name, pin) == "output"}

    def matching(self, pattern):
        """Instances named by a pattern in which [*] stands for any bit, with or without a cell suffix."""
        expression = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]")
        found = re.compile(rf"{expression}(\$\S*)?")
        names = sorted(name for name in self.instances if found.fullmatch(name))
        if not names:
            raise InputError(f"{self.path}: no instance matches {pattern}")
        return names


# LAYOUT

class Layout:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.components = {}
        self.pins = {}
        self.units = None
        rows = set()
        declared = {}
        section = None
        statement = ""
        with open_input(path, "DEF") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] == "ROW" and len(words) >= 6:
                        rows.add(int(words[4]))
                    elif words[0] in ("COMPONENTS", "PINS"):
                        section = words[0]
                        declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    elif words[0] == "NETS":
                        break
                    continue
                if words[0] == "END":
                    if statement.strip():
                        raise InputError(f"{path}: unfinished statement in {section}")
                    section = None
                    continue
                statement += " " + line
                if ";" not in line:
                    continue
                self.read_statement(section, statement)
                statement = ""
        if section is not None:
            raise InputError(f"{path}: ends inside {section}")
        if self.units is None or not self.components or not self.pins:
            raise InputError(f"{path}: no units, components or pins")
        for name, found in (("COMPONENTS", self.components), ("PINS", self.pins)):
            if declared.get(name) != len(found):
                raise InputError(f"{path}: {name} declares {declared.get(name)} entries, {len(found)} read")
        heights = sorted(rows)
        steps = [high - low for low, high in zip(heights, heights[1:]) if high > low]
        if not steps:
            raise InputError(f"{path}: no rows to take the cell height from")
        self.row_height = min(steps) / self.units

    def read_statement(self, section, statement):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not found:
            raise InputError(f"{self.path}: unparsed {section} entry {' '.join(statement.split())[:60]!r}")
        point = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (int(point.group(1)) / self.units, int(point.group(2)) / self.units) if point else None
        if section == "COMPONENTS":
            self.components[plain(found.group(1))] = (found.group(2), location)
        else:
            self.pins[plain(found.group(1))] = location

    def box(self, name):
        """Cell outline from the Liberty area over the row height, which holds for single-height cells."""
        if name not in self.components:
            raise InputError(f"{self.path}: no component {name}")
        master, location = self.components[name]
        if location is None:
            raise InputError(f"{self.path}: {name} is not placed")
        area = self.liberty.cell(master)["area"]
        if area is None:
            raise InputError(f"{self.liberty.path}: {master} has no area")
        width = area / self.row_height
        return (location[0], location[1], location[0] + width, location[1] + self.row_height)

    def centre(self, name):
        box = self.box(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def port(self, name):
        if self.pins.get(name) is None:
            raise InputError(f"{self.path}: no placed pin {name}")
        return self.pins[name]

    def at(self, reference):
        name, _ = reference
        return self.port(reference[1]) if name == "port" else self.centre(name)


# GEOMETRY

def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spanning_length(points):
    # rectilinear spanning tree, Prim
    if len(points) < 2:
        return 0.0
    best = {index: manhattan(points[0], point) for index, point in enumerate(points[1:], 1)}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        for other in best:
            best[other] = min(best[other], manhattan(points[index], points[other]))
    return total


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
            max(box[3] for box in boxes))


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def point_text(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def box_text(box):
    return f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f}"


# REGIONS
# The regions whose leaves stop at 6 sinks, from the register names as in the clock report.

def region_of(name):
    if "_tracker" in name:
        return "tracker"
    for prefix, region in (("u_cost.", "cost"), ("u_decide.", "decision"), ("u_apb.", "APB"), ("u_config.", "APB")):
        if name.startswith(prefix):
            return region
    return None


def is_register(master):
    return master.startswith("sg13g2_") and "df" in master


# SPARE GROUPS

class Spares:
    def __init__(self, netlist, layout):
        self.netlist = netlist
        members = defaultdict(dict)
        for name in netlist.instances:
            found = SPARE_CELL.match(name)
            if found and found.group(2) in SPARE_KINDS:
                members[found.group(1)][found.group(2)] = name
        if not members:
            raise InputError(f"{netlist.path}: no spare cells named spare_gNN_*")
        self.members = dict(members)
        self.centres = {group: mean([layout.centre(name) for name in cells.values()])
                        for group, cells in self.members.items()}
        self.layout = layout

    def cell(self, group, kind):
        name = self.members.get(group, {}).get(kind)
        if name is None:
            raise InputError(f"{self.netlist.path}: no spare cell spare_{group}_{kind}")
        return name

    def is_free(self, name):
        # inputs tied, outputs open
        master, connections = self.netlist.instance(name)
        for pin in self.netlist.liberty.cell(master)["pins"]:
            direction = self.netlist.direction(name, pin)
            net = connections.get(pin)
            if direction == "input" and (net is None or not SPARE_TIE_NET.match(net)):
                return False
            if direction == "output" and net is not None and self.netlist.loads(net):
                return False
        return True

    def free_kinds(self, group):
        return [kind for kind in LOGIC_KINDS if kind in self.members[group] and self.is_free(self.members[group][kind])]

    def nearest(self, points, count=NEAREST_GROUPS):
        gaps = sorted((min(manhattan(point, centre) for point in points), group)
                      for group, centre in self.centres.items())
        return gaps[:count]

    def free_text(self, group):
        free = self.free_kinds(group)
        missing = [kind for kind in SPARE_KINDS if kind not in self.members[group]]
        used = [kind for kind in LOGIC_KINDS if kind in self.members[group] and kind not in free]
        text = f"all {len(free)}" if not used else f"{len(free)} of {len(free) + len(used)}, used: {' '.join(used)}"
        if missing:
            text += f"; missing: {' '.join(missing)}"
        return text


# CLOCK LEAVES

class Leaf:
    def __init__(self, net, driver, loads, registers, gated, region):
        self.net = net
        self.driver = driver
        self.loads = loads
        self.registers = registers
        self.gated = gated
        self.region = region

    @property
    def limit(self):
        return REGION_LEAF_LIMIT if self.region else LEAF_LIMIT

    @property
    def free(self):
        return self.limit - self.loads

    def region_text(self):
        return self.region or "elsewhere"

    def clock_text(self):
        if self.gated is None:
            return f", not below {CLOCK_PORT}"
        return ", gated" if self.gated else ""


class ClockTree:
    def __init__(self, netlist, layout, port=CLOCK_PORT):
        self.netlist = netlist
        self.layout = layout
        if netlist.ports.get(port) != "input":
            raise InputError(f"{netlist.path}: no input port {port}")
        # tree below the port
        gated = {port: False}
        queue = [port]
        while queue:
            net = queue.pop(0)
            for name, pin in netlist.loads(net):
                if name == "port":
                    continue
                master = netlist.master(name)
                if re.match(r"sg13g2_(buf|inv)_", master):
                    child, gate = next(iter(netlist.outputs(name).values()), None), False
                elif re.match(r"sg13g2_\w*lgcp_", master) and pin == "CLK":
                    child, gate = netlist.outputs(name).get("GCLK"), True
                else:
                    continue
                if child is not None and child not in gated:
                    gated[child] = gated[net] or gate
                    queue.append(child)
        # leaves and their regions
        self.registers = [name for name, (master, _) in netlist.instances.items()
                          if is_register(master) and region_of(name)]
        self.leaves = {}
        for net in gated:
            driver = netlist.driver(net)
            if driver is None or driver[0] == "port":
                continue
            loads = [name for name, _ in netlist.loads(net) if name != "port"]
            registers = [name for name in loads if is_register(netlist.master(name))]
            regions = Counter(region_of(name) for name in registers if region_of(name))
            region = regions.most_common(1)[0][0] if regions else None
            self.leaves[net] = Leaf(net, driver[0], len(netlist.loads(net)), len(registers), gated[net], region)

    def reserve(self, group, spares):
        # A reserve leaf without sinks takes the region around its group's flop.
        net = f"clk_reserve_{group}_net"
        if net not in self.netlist.pins:
            return None
        leaf = self.leaves.get(net)
        if leaf is None:
            driver = self.netlist.driver(net)
            leaf = Leaf(net, driver[0] if driver else None, len(self.netlist.loads(net)), 0, None, None)
        if not leaf.registers:
            leaf.region = self.region_near(self.layout.centre(spares.cell(group, "flop")))
        return leaf

    def region_near(self, point):
        near = Counter()
        for name in self.registers:
            centre = self.layout.centre(name)
            if abs(centre[0] - point[0]) <= REGION_REACH and abs(centre[1] - point[1]) <= REGION_REACH:
                near[region_of(name)] += 1
        if sum(near.values()) < REGION_REGISTERS:
            return None
        return near.most_common(1)[0][0]

    def ordinary(self, point, count=ORDINARY_LEAVES):
        found = [(manhattan(point, self.layout.centre(leaf.driver)), leaf) for net, leaf in self.leaves.items()
                 if not leaf.gated and leaf.registers and not net.startswith("clk_reserve_")]
        found.sort(key=lambda item: (item[0], item[1].net))
        return found[:count]


# LOAD POINTS

class LoadPoint:
    def __init__(self, label, what, cell, centre, box, note, points, flop=False):
        self.label = label
        self.what = what
        self.cell = cell
        self.centre = centre
        self.box = box
        self.note = note
        self.points = points
        self.flop = flop


def pin_text(reference):
    name, pin = reference
    return f"port {pin}" if name == "port" else f"``{name}`` {pin}"


def describe_loads(netlist, net):
    found = []
    for name, pin in netlist.loads(net):
        found.append(f"``{name}`` (port)" if name == "port" else f"``{name}`` {pin} ({netlist.master(name)})")
    return ", ".join(found) if found else "none"


def driver_text(netlist, net):
    driver = netlist.driver(net)
    if driver is None:
        return "no driver"
    if driver[0] == "port":
        return f"input port {driver[1]}"
    return f"``{driver[0]}`` ({netlist.master(driver[0])})"


def net_point(netlist, layout, label, net, what=None, listed=False):
    driver = netlist.driver(net)
    if driver is None:
        raise InputError(f"{netlist.path}: net {net} has no driver")
    references = [driver] + [load for load in netlist.loads(net)]
    points = [layout.at(reference) for reference in references]
    cell = PORT_DRIVER[0] + " (port model)" if driver[0] == "port" else netlist.master(driver[0])
    box = bounds([point + point for point in points])
    loads = netlist.loads(net)
    note = f"driver {driver_text(netlist, net)}, fanout {len(loads)}"
    if driver[0] != "port" and re.match(r"sg13g2_buf_", netlist.master(driver[0])):
        note += f", buffering ``{netlist.net_of(driver[0], 'A')}``"
    if listed:
        note += ": " + describe_loads(netlist, net)
    return LoadPoint(label, what or f"net ``{net}``", cell, layout.at(driver), box, note, points)


def bank_point(netlist, layout, label, pattern):
    names = netlist.matching(pattern)
    masters = Counter(netlist.master(name) for name in names)
    if not all(is_register(master) for master in masters):
        raise InputError(f"{netlist.path}: {pattern} matches cells that are no registers: {dict(masters)}")
    clocks = Counter(netlist.net_of(name, "CLK") for name in names)
    centre = mean([layout.centre(name) for name in names])
    note = "CLK on " + ", ".join(f"``{net}``" for net in sorted(clocks))
    cells = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    box = bounds([layout.box(name) for name in names])
    return LoadPoint(label, f"{len(names)} x ``{pattern}``", cells, centre, box, note, [centre], flop=True)


def flop_point(netlist, layout, label, pattern, pin):
    names = netlist.matching(pattern)
    if len(names) != 1:
        raise InputError(f"{netlist.path}: {pattern} matches {len(names)} instances, expected one")
    name = names[0]
    net = netlist.net_of(name, pin)
    note = f"{pin} net ``{net}``, fanout {len(netlist.loads(net))}"
    return LoadPoint(label, f"``{name}``", netlist.master(name), layout.centre(name), layout.box(name), note,
                     [layout.centre(name)]), name


def gather(netlist, layout):
    points = []
    found = {}

    # hint port and skid
    port = HINT_PORT
    if netlist.ports.get(port) != "input":
        raise InputError(f"{netlist.path}: no input port {port}")
    loads = netlist.loads(port)
    points.append(LoadPoint(f"{port} pin", f"port ``{port}``", f"input port, driver model {PORT_DRIVER[0]}",
                            layout.port(port), None, f"fanout {len(loads)}", [layout.port(port)]))
    for entry in (0, 1):
        points.append(bank_point(netlist, layout, f"skid entry {entry}", ENTRY_BANK.format(entry)))
        gate = GATE_CELL.format(entry)
        enable = netlist.net_of(gate, "GATE")
        found[f"enable{entry}"] = enable
        points.append(net_point(netlist, layout, f"entry {entry} gate enable", enable,
                                f"net ``{enable}`` at GATE of ``{gate}``"))
    point, pointer = flop_point(netlist, layout, "skid read pointer", READ_POINTER, "Q")
    points.append(point)
    found["pointer"] = netlist.net_of(pointer, "Q")
    points.append(bank_point(netlist, layout, "mb_hint", MB_HINT_BANK))
    points.append(net_point(netlist, layout, "hint_take copy", HINT_TAKE))

    # decision
    for label, net in (("not frame_wins", NOT_FRAME_WINS), ("not none_found", NOT_NONE_FOUND)):
        points.append(net_point(netlist, layout, label, net, listed=True))
    for bit in (16, 15):
        point, name = flop_point(netlist, layout, f"frame_cost_1[{bit}]", FRAME_COST.format(bit), "Q")
        points.append(point)
        found[f"cost{bit}"] = (name, netlist.net_of(name, "Q"))

    # read data
    for bit in (0, 1, 30):
        point, name = flop_point(netlist, layout, f"apb_prdata[{bit}]", READ_DATA.format(bit), "D")
        if bit == 30:
            point.note += ": " + describe_loads(netlist, netlist.net_of(name, "D"))
        points.append(point)
        found[f"data{bit}"] = (name, netlist.net_of(name, "D"))
    return points, found


# CANDIDATE NETLIST

class NewNet:
    def __init__(self, name, driver, loads, remark=""):
        self.name = name
        self.driver = driver
        self.loads = loads
        self.remark = remark


# GROUP CHOICES
# The groups of the netlist as the ECO stage builds it. The first candidate had the read mux in g25 and the hint
# register in g24, whose mux abuts its reserve leaf's buffer (see the plan's change 4 section).
GROUPS = {"entry0": "g26", "entry1": "g19", "read": "g18", "hint": "g25", "wins": "g37", "none": "g36"}


class Candidate:
    def __init__(self, netlist, layout, spares, tree, found):
        self.netlist = netlist
        self.layout = layout
        self.spares = spares
        self.tree = tree
        self.notes = []
        self.used = []
        cell = self.cell

        # decision muxes and frame valid
        none_found_driver = netlist.driver(NOT_NONE_FOUND)
        if none_found_driver is None or none_found_driver[0] == "port":
            raise InputError(f"{netlist.path}: {NOT_NONE_FOUND} has no driving cell")
        self.none_found_group = GROUPS["none"]
        cost = [found["cost16"][0], found["cost15"][0]]
        middle = mean([layout.centre(name) for name in cost])
        nands = sorted((manhattan(layout.centre(name), middle), name) for group, cells in spares.members.items()
                       for kind, name in cells.items() if kind.startswith("nand2_") and spares.is_free(name))
        if not nands:
            raise InputError(f"{netlist.path}: no free spare NAND2")
        gaps = {name: gap for gap, name in nands}
        preferred = spares.cell("g32", "nand2_0")
        self.nand = preferred if preferred in gaps else nands[0][1]
        if self.nand != nands[0][1]:
            self.notes.append(("frame-valid NAND2", f"``{self.nand}`` is {gaps[self.nand]:.0f} um from the middle of "
                               f"the frame_cost_1[16:15] flops, the nearest free NAND2 ``{nands[0][1]}`` "
                               f"{nands[0][0]:.0f} um", "note"))
        elif self.nand != preferred:
            self.notes.append(("frame-valid NAND2", f"``{preferred}`` is not free, ``{self.nand}`` is the nearest "
                               f"free NAND2", "note"))

        # read-data group as change 3 chose it
        first = layout.centre(found["data0"][0])
        muxes = sorted((manhattan(layout.centre(cells["mux2"]), first), group)
                       for group, cells in spares.members.items() if "mux2" in cells and spares.is_free(cells["mux2"]))
        if not muxes:
            raise InputError(f"{netlist.path}: no free spare mux")
        self.read_data_group = muxes[0][1]

        # new nets
        hint = ("port", HINT_PORT)
        entry0, entry1, read, hint_group = GROUPS["entry0"], GROUPS["entry1"], GROUPS["read"], GROUPS["hint"]
        entry0_mux, entry1_mux, read_mux = cell(entry0, "mux2"), cell(entry1, "mux2"), cell(read, "mux2")
        hint_mux, wins_mux = cell(hint_group, "mux2"), cell(GROUPS["wins"], "mux2")
        found_mux = cell(self.none_found_group, "mux2")
        data_mux, data_nor, data_inverter = (cell(self.read_data_group, kind) for kind in ("mux2", "nor2_0", "inv_0"))
        first_flop, second_flop = found["data0"][0], found["data1"][0]
        self.nets = [
            NewNet(HINT_PORT, hint, [(entry0_mux, "A1"), (entry1_mux, "A1")],
                   "alternative: sign-off wants a buffer between an input pin and logic"),
            NewNet(f"{HINT_PORT} to g08 buf", hint, [(cell("g08", "buf"), "A")]),
            NewNet("spare_g08_buf_x", (cell("g08", "buf"), "X"), [(entry0_mux, "A1"), (entry1_mux, "A1")]),
            NewNet("entry 0 hold", (entry0_mux, "X"), [(cell(entry0, "flop"), "D")]),
            NewNet("entry 0 bit 22", (cell(entry0, "flop"), "Q"), [(entry0_mux, "A0"), (read_mux, "A0")]),
            NewNet("entry 1 hold", (entry1_mux, "X"), [(cell(entry1, "flop"), "D")]),
            NewNet("entry 1 bit 22", (cell(entry1, "flop"), "Q"), [(entry1_mux, "A0"), (read_mux, "A1")]),
            NewNet("skid bit 22", (read_mux, "X"), [(hint_mux, "A1")]),
            NewNet("hint hold", (hint_mux, "X"), [(cell(hint_group, "flop"), "D")]),
            NewNet("frame_only", (cell(hint_group, "flop"), "Q"),
                   [(hint_mux, "A0"), (wins_mux, "S"), (found_mux, "S")]),
            NewNet(f"{GROUPS['wins']} wins select", (wins_mux, "X"), netlist.loads(NOT_FRAME_WINS),
                   f"old loads of {NOT_FRAME_WINS}"),
            NewNet(NOT_FRAME_WINS, netlist.driver(NOT_FRAME_WINS), [(wins_mux, "A0")],
                   "kept, its loads moved to the mux"),
            NewNet(f"{found_mux}_x", (found_mux, "X"), netlist.loads(NOT_NONE_FOUND),
                   f"old loads of {NOT_NONE_FOUND}"),
            NewNet(NOT_NONE_FOUND, none_found_driver, [(found_mux, "A0")], "kept, its loads moved to the mux"),
            NewNet(f"{self.nand}_y (frame_valid)", (self.nand, "Y"), [(found_mux, "A1")]),
            NewNet(f"{data_mux}_x", (data_mux, "X"), [(first_flop, "D")]),
            NewNet(f"{data_nor}_y", (data_nor, "Y"), [(data_inverter, "A")]),
            NewNet(f"{data_inverter}_y", (data_inverter, "Y"), [(second_flop, "D")]),
        ]
        # each joined flop's reset pin is held high by its group's inverter, whose input is tied low
        for group in (entry0, entry1, hint_group):
            self.nets.append(NewNet(f"{group} reset held high", (cell(group, "inv_0"), "Y"),
                                    [(cell(group, "flop"), "RESET_B")]))

        # existing nets that gain loads
        data0, data1, data30 = (found[f"data{bit}"][1] for bit in (0, 1, 30))
        self.gains = [
            ("entry 0 gate enable", found["enable0"], [(entry0_mux, "S")], []),
            ("entry 1 gate enable", found["enable1"], [(entry1_mux, "S")], []),
            ("skid read pointer", found["pointer"], [(read_mux, "S")], []),
            ("hint_take copy", HINT_TAKE, [(hint_mux, "S")], []),
            ("frame_cost_1[16]", found["cost16"][1], [(self.nand, "A")], []),
            ("frame_cost_1[15]", found["cost15"][1], [(self.nand, "B")], []),
            ("D0", data0, [(data_mux, "A0")], [(first_flop, "D")]),
            ("D1", data1, [(data_nor, "A")], [(second_flop, "D")]),
            ("D30", data30, [(data_mux, "S"), (data_nor, "B")], []),
            ("not frame_wins", NOT_FRAME_WINS, [(wins_mux, "A0")], netlist.loads(NOT_FRAME_WINS)),
            ("not none_found", NOT_NONE_FOUND, [(found_mux, "A0")], netlist.loads(NOT_NONE_FOUND)),
        ]
        for group in (entry0, entry1, hint_group):
            net = f"clk_reserve_{group}_net"
            if net not in netlist.pins:
                raise InputError(f"{netlist.path}: no reserve leaf {net}")
            self.gains.append((f"reserve leaf of {group}", net, [(cell(group, "flop"), "CLK")], []))
        self.check_cells()

    def cell(self, group, kind):
        name = self.spares.cell(group, kind)
        if name not in self.used:
            self.used.append(name)
        return name

    def check_cells(self):
        netlist = self.netlist
        for name in self.used:
            if not self.spares.is_free(name):
                self.notes.append(("spare cell", f"``{name}`` is not free", "FAIL"))
        groups = sorted({SPARE_CELL.match(name).group(1) for name in self.used})
        for group in groups:
            count = len(self.spares.members[group])
            if count != len(SPARE_KINDS):
                self.notes.append(("spare group", f"{group} has {count} of {len(SPARE_KINDS)} cells", "FAIL"))
        driver = netlist.driver(NOT_FRAME_WINS)
        if driver is None or driver[0] == "port" or netlist.master(driver[0]) != NOT_FRAME_WINS_DRIVER:
            self.notes.append((NOT_FRAME_WINS, f"driver is {driver_text(netlist, NOT_FRAME_WINS)}, "
                               f"expected {NOT_FRAME_WINS_DRIVER}", "FAIL"))

        # flops that the candidate leaves in clear
        moved = {(name, pin) for net in self.nets for name, pin in [net.driver] + net.loads}
        for group in (GROUPS["entry0"], GROUPS["entry1"], GROUPS["hint"]):
            flop = self.spares.cell(group, "flop")
            net = netlist.instance(flop)[1].get("RESET_B")
            if (flop, "RESET_B") in moved or not net or not SPARE_TIE_NET.match(net):
                continue
            inverter = self.spares.members[group].get("inv_1")
            spare = (f"; ``{inverter}`` (input tied low) is free to drive it high"
                     if inverter and self.spares.is_free(inverter) else "; the group has no free inverter")
            self.notes.append((f"{group} flop RESET_B", f"left on tie-low net ``{net}``: the flop is held in clear "
                               f"and Q stays 0{spare}", "FAIL"))

    def reference_text(self, reference):
        return f"{pin_text(reference)} {point_text(self.layout.at(reference))}"


# TIMING ESTIMATE

class Stage:
    def __init__(self, liberty, layout, netlist, net, input_slew=INPUT_SLEW, related=None):
        name, pin = net.driver
        master, output = PORT_DRIVER if name == "port" else (netlist.master(name), pin)
        points = [layout.at(net.driver)] + [layout.at(load) for load in net.loads]
        self.length = spanning_length(points)
        self.wire_capacitance = WIRE_CAPACITANCE * self.length
        self.pin_capacitance = 0.0
        for load_name, load_pin in net.loads:
            if load_name == "port":
                raise InputError(f"net {net.name} drives an output port, whose load is not modelled")
            self.pin_capacitance += liberty.pin(netlist.master(load_name), load_pin)["capacitance"]
        self.load = self.wire_capacitance + self.pin_capacitance
        self.cell_delay, self.driver_slew = liberty.drive(master, output, input_slew, self.load, related)
        self.wire_delay = 0.5 * WIRE_RESISTANCE * self.length * self.wire_capacitance
        self.delay = self.cell_delay + self.wire_delay
        self.far_slew = math.hypot(self.driver_slew, WIRE_SLEW_FACTOR * self.wire_delay)
        self.max_capacitance = liberty.pin(master, output)["max_capacitance"]
        self.max_transition = min(liberty.pin(netlist.master(load_name), load_pin)["max_transition"]
                                  for load_name, load_pin in net.loads)
        self.far = max(net.loads, key=lambda load: manhattan(points[0], layout.at(load)))

    def remarks(self):
        found = []
        if self.load > self.max_capacitance:
            found.append(f"load over the driver's {self.max_capacitance:g} pF")
        if self.far_slew > self.max_transition:
            found.append(f"slew over {self.max_transition:g} ns")
        return found


def path_estimate(liberty, layout, netlist, nets):
    """Stage delays along nets in order, each driver timed from the pin that the net before reaches, at its slew."""
    slew = INPUT_SLEW
    total = 0.0
    related = None
    for index, net in enumerate(nets):
        if index:
            pins = [pin for name, pin in nets[index - 1].loads if name == net.driver[0]]
            if len(pins) != 1:
                raise InputError(f"net {nets[index - 1].name} does not reach the driver of {net.name} once")
            related = pins[0]
        stage = Stage(liberty, layout, netlist, net, slew, related)
        total += stage.delay
        slew = stage.far_slew
    return total, slew


# TABLES

def print_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lead = "   * -" if position == 0 else "     -"
            text = str(cell)
            print(f"{lead} {text}" if text else lead)
    print()


def load_point_table(points):
    rows = [[point.label, point.what, point.cell, point_text(point.centre), box_text(point.box) if point.box else "",
             point.note] for point in points]
    print_table("Load points of change 4 on the fifth stepping's final layout (um; a net sits at its driver, "
                "its box spans its pins)",
                ["load point", "instances or net", "cell", "centre", "box", "net, driver and loads"], rows)


def group_table(points, spares, tree):
    rows = []
    for point in points:
        for gap, group in spares.nearest(point.points):
            leaf = tree.reserve(group, spares)
            if leaf is None:
                reserve = "none"
            else:
                reserve = (f"``{leaf.net}``: {leaf.loads} sinks, {leaf.free} free of {leaf.limit} "
                           f"({leaf.region_text()})")
                reserve += leaf.clock_text()
            rows.append([point.label, group, point_text(spares.centres[group]), f"{gap:.0f}", spares.free_text(group),
                         reserve])
    print_table(f"The {NEAREST_GROUPS} nearest spare groups of each load point, free cells and reserve leaf "
                f"(Manhattan um from the group centre to the load point, or to a net's nearest pin)",
                ["load point", "group", "group centre", "distance", "free cells", "reserve leaf"], rows)


def leaf_table(points, spares, tree, chosen):
    rows = []
    for point in points:
        if not point.flop:
            continue
        for _, group in spares.nearest(point.points):
            flop = spares.layout.centre(spares.cell(group, "flop"))
            mark = f"{group} (candidate)" if chosen.get(point.label) == group else group
            leaf = tree.reserve(group, spares)
            if leaf is None:
                rows.append([point.label, mark, "none", "reserve", "", "", "", "", ""])
            else:
                rows.append([point.label, mark, f"``{leaf.net}``", "reserve" + leaf.clock_text(),
                             f"``{leaf.driver}``", leaf.loads, f"{leaf.limit} ({leaf.region_text()})", leaf.free,
                             f"{manhattan(flop, spares.layout.centre(leaf.driver)):.0f}"])
            for gap, leaf in tree.ordinary(flop):
                rows.append([point.label, mark, f"``{leaf.net}``", "tree", f"``{leaf.driver}``", leaf.loads,
                             f"{leaf.limit} ({leaf.region_text()})", leaf.free, f"{gap:.0f}"])
    print_table(f"Free sinks on ungated leaves of {CLOCK_PORT} beside the groups of the flop load points: the "
                f"group's reserve leaf and the {ORDINARY_LEAVES} nearest leaves with sinks (um from the group's "
                f"flop to the leaf driver)",
                ["load point", "group", "leaf", "kind", "driver", "sinks", "limit", "free", "distance"], rows)


def new_net_table(candidate, liberty, layout, netlist):
    rows = []
    for net in candidate.nets:
        stage = Stage(liberty, layout, netlist, net)
        pins = "driver " + candidate.reference_text(net.driver) + "; " + "; ".join(
            candidate.reference_text(load) for load in net.loads)
        remarks = ([net.remark] if net.remark else []) + stage.remarks()
        if len(net.loads) > liberty.fanout_limit:
            remarks.append(f"fanout over {liberty.fanout_limit}")
        driver = PORT_DRIVER[0] + " (port model)" if net.driver[0] == "port" else netlist.master(net.driver[0])
        rows.append([f"``{net.name}``", driver, pins, len(net.loads), f"{stage.length:.0f}", f"{stage.load:.4f}",
                     f"{stage.cell_delay:.3f}", f"{stage.wire_delay:.3f}", f"{stage.delay:.3f}",
                     f"{stage.far_slew:.3f}", pin_text(stage.far),
                     "; ".join(remarks)])
    print_table(f"Nets of the candidate netlist at slow: driver delay (worst arc) at {INPUT_SLEW} ns input slew and "
                f"the total load, Elmore wire delay 0.5 R C over the spanning-tree length, far-pin slew "
                f"sqrt(driver slew^2 + (ln4 x wire delay)^2)",
                ["net", "driver cell", "pins (um)", "fanout", "length (um)", "load (pF)", "driver (ns)", "wire (ns)",
                 "stage (ns)", "far slew (ns)", "far pin", "remark"], rows)


def gain_table(candidate, netlist, layout, liberty, tree):
    rows = []
    for label, net, added, removed in candidate.gains:
        before = netlist.loads(net)
        after = len(before) - len(removed) + len(added)
        limit = liberty.fanout_limit
        reserve = re.fullmatch(r"clk_reserve_(g\d+)_net", net)
        if reserve:
            limit = tree.reserve(reserve.group(1), candidate.spares).limit
        elif net in tree.leaves:
            limit = tree.leaves[net].limit
        kept = [reference for reference in [netlist.driver(net)] + before if reference not in removed]
        branch = max(min(manhattan(layout.at(pin), layout.at(reference)) for reference in kept) for pin in added)
        rows.append([label, f"``{net}``", driver_text(netlist, net), len(before), after, limit, f"{branch:.0f}",
                     "OVER" if after > limit else "at the limit" if after == limit else "ok"])
    print_table(f"Existing nets that gain loads: fanout before and after against the limit (Liberty fanout limit "
                f"{liberty.fanout_limit}, leaf limit for clock leaves) and the longest new branch to the net (um)",
                ["net", "name", "driver", "fanout before", "fanout after", "limit", "new branch", "check"], rows)


def demand_table(path):
    lines = open_input(path, "demand table").read().splitlines()
    title = ".. list-table:: Above the column"
    if title not in lines:
        raise InputError(f"{path}: no table 'Above the column'")
    start = lines.index(title)
    end = start + 3
    while end < len(lines) and lines[end].strip():
        end += 1
    body = lines[start + 1:end]
    if sum(1 for line in body if line.startswith("   * -")) < 2:
        raise InputError(f"{path}: the table 'Above the column' has no rows")
    print(f".. list-table:: Route stage demand in the room above the macro column, from {path}")
    print("\n".join(body))
    print()


def findings_table(candidate, liberty, layout, netlist):
    rows = [[topic, text, result] for topic, text, result in candidate.notes]
    nets = {net.name: net for net in candidate.nets}
    spares = candidate.spares
    driver = layout.centre(netlist.driver(NOT_NONE_FOUND)[0])
    gaps = {group: manhattan(layout.centre(spares.cell(group, "mux2")), driver) for group in ("g36", "g43")}
    rows.append(["decision mux", f"``spare_{candidate.none_found_group}_mux2`` takes {NOT_NONE_FOUND}: g36 is "
                 f"{gaps['g36']:.0f} um from its driver and g43 {gaps['g43']:.0f} um, and g43's mux output met a "
                 f"held wire in the first route", "note"])
    rows.append(["read-data group", f"{candidate.read_data_group}: its mux is the free one nearest apb_prdata[0]",
                 "note"])
    paths = [
        ("hint_data[22] to the entry 0 flop D", [nets[HINT_PORT], nets["entry 0 hold"]]),
        ("hint_data[22] to the entry 1 flop D", [nets[HINT_PORT], nets["entry 1 hold"]]),
        ("hint_data[22] through the g08 buf to the entry 0 flop D",
         [nets[f"{HINT_PORT} to g08 buf"], nets["spare_g08_buf_x"], nets["entry 0 hold"]]),
        ("hint_data[22] through the g08 buf to the entry 1 flop D",
         [nets[f"{HINT_PORT} to g08 buf"], nets["spare_g08_buf_x"], nets["entry 1 hold"]]),
        ("entry 0 flop Q through the read mux to the hint flop D",
         [nets["entry 0 bit 22"], nets["skid bit 22"], nets["hint hold"]]),
        ("frame_only to the old loads of not frame_wins",
         [nets["frame_only"], nets[f"{GROUPS['wins']} wins select"]]),
        ("frame_only to the old loads of not none_found",
         [nets["frame_only"], nets[f"spare_{candidate.none_found_group}_mux2_x"]]),
    ]
    for label, chain in paths:
        total, slew = path_estimate(liberty, layout, netlist, chain)
        rows.append(["path at slow", f"{label}: {total:.3f} ns, end slew {slew:.3f} ns", "estimate"])

    # mux in the decision's paths
    for net, groups in ((NOT_FRAME_WINS, ["g37"]), (NOT_NONE_FOUND, ["g36", "g43"])):
        driver, loads = netlist.driver(net), netlist.loads(net)
        before = Stage(liberty, layout, netlist, NewNet(net, driver, loads)).delay
        for group in groups:
            mux = spares.cell(group, "mux2")
            after, _ = path_estimate(liberty, layout, netlist, [NewNet(net, driver, [(mux, "A0")]),
                                                                NewNet(mux, (mux, "X"), loads)])
            chosen = "" if group in (GROUPS["wins"], candidate.none_found_group) else " (not chosen)"
            rows.append(["decision paths", f"{net} to its old loads: {before:.3f} ns now, {after:.3f} ns through "
                         f"``{mux}``{chosen}, {after - before:+.3f} ns on every path through it", "estimate"])

    for group in (GROUPS["entry0"], GROUPS["entry1"], GROUPS["hint"]):
        leaf = candidate.tree.reserve(group, spares)
        if leaf.gated is not False:
            rows.append(["reserve leaf", f"``{leaf.net}``{leaf.clock_text()}", "FAIL"])
    print_table("Findings on the candidate (paths from the port or the clock pin, stage by stage with the slew "
                "passed on, without setup)", ["topic", "finding", "result"], rows)


def write_report(args, liberty, netlist, layout, spares, tree, points, candidate):
    print(f"Change 4 on {args.def_file} and {args.netlist}, timed with {args.lib}. Wire "
          f"{WIRE_CAPACITANCE:.4e} pF/um and {WIRE_RESISTANCE:.4e} kohm/um; pins sit at their cell's centre.")
    print()
    load_point_table(points)
    group_table(points, spares, tree)
    leaf_table(points, spares, tree, {"skid entry 0": GROUPS["entry0"], "skid entry 1": GROUPS["entry1"],
                                      "mb_hint": GROUPS["hint"]})
    new_net_table(candidate, liberty, layout, netlist)
    gain_table(candidate, netlist, layout, liberty, tree)
    if args.demand:
        demand_table(args.demand)
    else:
        print("Route stage demand above the macro column: not measured, no --demand table given.")
        print()
    findings_table(candidate, liberty, layout, netlist)


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Measure change 4's load points, spare groups, free clock sinks "
                                                 "and candidate nets on a final layout, as reStructuredText tables.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--lib", required=True, help="slow standard-cell Liberty")
    parser.add_argument("--demand", help="routing demand tables written by measure_layout.py demand")
    args = parser.parse_args()
    try:
        liberty = Liberty(args.lib)
        netlist = Netlist(args.netlist, liberty)
        layout = Layout(args.def_file, liberty)
        if args.demand and not os.path.isfile(args.demand):
            raise InputError(f"demand table {args.demand} does not exist")
        spares = Spares(netlist, layout)
        tree = ClockTree(netlist, layout)
        points, found = gather(netlist, layout)
        candidate = Candidate(netlist, layout, spares, tree, found)
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            write_report(args, liberty, netlist, layout, spares, tree, points, candidate)
    except InputError as error:
        print(f"measure_change4: error: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"measure_change4: error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(report.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
