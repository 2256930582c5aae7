#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
import struct
import time
import zlib
from array import array
from collections import defaultdict

LEF_FOLDER = "/opt/orfs/flow/platforms/ihp-sg13g2/lef"
DEFAULT_LEFS = [
    os.path.join(LEF_FOLDER, name)
    for name in (
        "sg13g2_tech.lef",
        "sg13g2_stdcell.lef",
        "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    )
]

VERTICAL_LAYERS = ("Metal2", "Metal4")
HORIZONTAL_LAYERS = ("Metal3", "Metal5")
ROUTING_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
DEFAULT_ADJUSTMENT = "Metal2=0.2,Metal3=0.05,Metal4=0.05,Metal5=0.05"

MACRO_PREFIX = "RM_IHPSG13_1P"
CHANNEL_MINIMUM = 20.0
MOUTH_OFFSET = 1.0
STRIP_STEP = 100.0
WORST_COUNT = 20
GCELL_SAMPLES = 8

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    return open(path, encoding="utf-8")


QUOTED = re.compile(r'"[^"]*"|[^\s"]+')


def split_line(line):
    words = QUOTED.findall(line) if '"' in line else line.split()
    if "#" in line:
        for index, word in enumerate(words):
            if word.startswith("#"):
                return words[:index]
    return words


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{where}: expected a number, found {word!r}") from None


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise InputError(f"{where}: expected an integer, found {word!r}") from None


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}
        self.shapes = []


class Library:
    def __init__(self):
        self.layer_types = {}
        self.vias = {}
        self.via_layers = {}
        self.sites = {}
        self.macros = {}


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        self.lines = []
        with open_input(path, "LEF file") as text:
            for count, line in enumerate(text, 1):
                for word in split_line(line):
                    self.words.append(word)
                    self.lines.append(count)
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def where(self):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        return f"{self.path}:{line}"

    def peek(self):
        return "" if self.done() else self.words[self.index]

    def next(self):
        if self.done():
            raise InputError(f"{self.path}: the file ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            if self.next().upper() == "END" and self.peek() == name:
                self.index += 1
                return

    def expect_end(self, name):
        word = self.next()
        if word != name:
            raise InputError(f"{self.where()}: expected END {name}, found END {word}")


LEF_STATEMENTS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
    "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK", "MAXVIASTACK", "NOWIREEXTENSIONATPIN",
}
MACRO_STATEMENTS = {"FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK", "POWER"}
PIN_STATEMENTS = {
    "USE", "SHAPE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
    "TAPERRULE", "PROPERTY", "CAPACITANCE", "RESISTANCE", "LEAKAGE", "CURRENTSOURCE",
}


def read_lef(path, library):
    tokens = Tokens(path)
    if tokens.done():
        raise InputError(f"{path}: the LEF file is empty")
    try:
        read_lef_statements(tokens, library)
    except (IndexError, ValueError):
        raise InputError(f"{tokens.where()}: a statement is cut short or malformed") from None


def read_lef_statements(tokens, library):
    while not tokens.done():
        word = tokens.next()
        keyword = word.upper()
        if keyword in LEF_STATEMENTS:
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_to_end(keyword)
        elif keyword == "LAYER":
            read_layer(tokens, library)
        elif keyword in ("VIARULE", "NONDEFAULTRULE"):
            tokens.skip_to_end(tokens.next())
        elif keyword == "VIA":
            read_via(tokens, library)
        elif keyword == "SITE":
            read_site(tokens, library)
        elif keyword == "MACRO":
            read_macro(tokens, library)
        elif keyword == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif keyword == "END":
            if tokens.next().upper() != "LIBRARY" or not tokens.done():
                raise InputError(f"{tokens.where()}: unexpected END")
        else:
            raise InputError(f"{tokens.where()}: cannot read the statement {word}")


def read_layer(tokens, library):
    name = tokens.next()
    while True:
        word = tokens.next()
        if word.upper() == "END" and tokens.peek() == name:
            tokens.index += 1
            return
        if word.upper() == "TYPE":
            library.layer_types[name] = tokens.next().upper()


def read_via(tokens, library):
    name = tokens.next()
    while tokens.peek().upper() in ("DEFAULT", "GENERATED", "TOPOFSTACKONLY"):
        tokens.index += 1
    shapes = defaultdict(list)
    order = []
    rule = {}
    layer = None
    while True:
        word = tokens.next()
        keyword = word.upper()
        if keyword == "END":
            tokens.expect_end(name)
            break
        where = tokens.where()
        words = tokens.statement()
        if keyword == "LAYER":
            layer = words[0]
            order.append(layer)
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise InputError(f"{where}: {word} before any LAYER in via {name}")
            shapes[layer].append(outline(words, where))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            rule[keyword] = words
        elif keyword in ("RESISTANCE", "PROPERTY", "PATTERN", "FOREIGN"):
            pass
        else:
            raise InputError(f"{where}: cannot read {word} in via {name}")
    if rule:
        where = tokens.where()
        values = {key: [number(value, where) for value in words] for key, words in rule.items()
                  if key not in ("VIARULE", "LAYERS")}
        order = rule.get("LAYERS", [])
        shapes = array_via(order, values, where)
    library.vias[name] = dict(shapes)
    library.via_layers[name] = order


def outline(words, where):
    if words and words[0].upper() == "MASK":
        words = words[2:]
    if words and words[0].upper() == "ITERATE":
        raise InputError(f"{where}: RECT ITERATE is not supported")
    values = [number(word, where) for word in words if word not in ("(", ")")]
    if len(values) < 4 or len(values) % 2:
        raise InputError(f"{where}: a shape needs pairs of coordinates")
    xs = values[0::2]
    ys = values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# A generated via is an array of cuts with an enclosure on each metal; the metal shapes are what blocks tracks.
def array_via(layers, values, where):
    if len(layers) != 3 or "CUTSIZE" not in values or "ROWCOL" not in values:
        raise InputError(f"{where}: a generated via needs LAYERS, CUTSIZE and ROWCOL")
    cut_width, cut_height = values["CUTSIZE"]
    rows, columns = values["ROWCOL"]
    space_x, space_y = values.get("CUTSPACING", (0.0, 0.0))
    enclosure = values.get("ENCLOSURE", (0.0, 0.0, 0.0, 0.0))
    origin_x, origin_y = values.get("ORIGIN", (0.0, 0.0))
    offset = values.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    bottom, cut, top = layers
    shapes = {cut: [(-width / 2, -height / 2, width / 2, height / 2)]}
    for layer, (around_x, around_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                            (top, enclosure[2:4], offset[2:4])):
        shapes[layer] = [(-width / 2 - around_x + shift_x, -height / 2 - around_y + shift_y,
                          width / 2 + around_x + shift_x, height / 2 + around_y + shift_y)]
    return {layer: [(x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y) for x1, y1, x2, y2 in rects]
            for layer, rects in shapes.items()}


def read_site(tokens, library):
    name = tokens.next()
    while True:
        word = tokens.next()
        if word.upper() == "END":
            tokens.expect_end(name)
            return
        where = tokens.where()
        words = tokens.statement()
        if word.upper() == "SIZE":
            if len(words) != 3 or words[1].upper() != "BY":
                raise InputError(f"{where}: SIZE needs width BY height")
            library.sites[name] = (number(words[0], where), number(words[2], where))


def read_macro(tokens, library):
    name = tokens.next()
    macro = Macro(name)
    while True:
        word = tokens.next()
        keyword = word.upper()
        if keyword == "END":
            tokens.expect_end(name)
            break
        where = tokens.where()
        if keyword == "PIN":
            read_pin(tokens, library, macro)
        elif keyword == "OBS":
            read_shapes(tokens, library, macro.shapes)
        elif keyword == "DENSITY":
            while tokens.next().upper() != "END":
                pass
        elif keyword == "CLASS":
            macro.kind = tokens.statement()[0].upper()
        elif keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1].upper() != "BY":
                raise InputError(f"{where}: SIZE needs width BY height")
            macro.size = (number(words[0], where), number(words[2], where))
        elif keyword == "ORIGIN":
            words = tokens.statement()
            macro.origin = (number(words[0], where), number(words[1], where))
        elif keyword in MACRO_STATEMENTS:
            tokens.statement()
        else:
            raise InputError(f"{where}: cannot read {word} in macro {name}")
    if macro.size is None:
        raise InputError(f"{tokens.where()}: macro {name} has no SIZE")
    library.macros[name] = macro


def read_pin(tokens, library, macro):
    name = tokens.next()
    direction = "INOUT"
    while True:
        word = tokens.next()
        keyword = word.upper()
        if keyword == "END":
            tokens.expect_end(name)
            break
        if keyword == "PORT":
            read_shapes(tokens, library, macro.shapes)
        elif keyword == "DIRECTION":
            direction = tokens.statement()[0].upper()
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise InputError(f"{tokens.where()}: cannot read {word} in pin {name} of {macro.name}")
    macro.pins[name] = direction


def read_shapes(tokens, library, shapes):
    layer = None
    width = 0.0
    while True:
        word = tokens.next()
        keyword = word.upper()
        if keyword == "END":
            return
        where = tokens.where()
        words = tokens.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword == "WIDTH":
            width = number(words[0], where)
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise InputError(f"{where}: {word} before any LAYER")
            x1, y1, x2, y2 = outline(words, where)
            grow = width / 2 if keyword == "PATH" else 0.0
            shapes.append((layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow))
        elif keyword == "VIA":
            if words[0].upper() == "MASK":
                words = words[2:]
            if len(words) != 3 or words[2] not in library.vias:
                raise InputError(f"{where}: cannot read the via {' '.join(words)}")
            x, y = number(words[0], where), number(words[1], where)
            for via_layer, rects in library.vias[words[2]].items():
                for x1, y1, x2, y2 in rects:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
        elif keyword == "CLASS":
            pass
        else:
            raise InputError(f"{where}: cannot read {word} in a port or obstruction")


def read_library(paths):
    library = Library()
    for path in paths:
        started = time.time()
        read_lef(path, library)
        note(f"read {path} ({time.time() - started:.1f} s)")
    return library


# DEF

class Net:
    __slots__ = ("name", "use", "pins", "lengths")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.lengths = {}


class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.grid = {"X": [], "Y": []}
        self.vias = {}
        self.via_layers = {}
        self.components = {}
        self.blockages = []
        self.specials = []
        self.nets = []
        self.declared = {}

    def dbu(self, value):
        return int(round(value * self.units))

    def via(self, name, where):
        if name in self.vias:
            return self.vias[name], self.via_layers[name]
        if name in self.library.vias:
            scaled = {layer: [tuple(self.dbu(value) for value in rect) for rect in rects]
                      for layer, rects in self.library.vias[name].items()}
            self.vias[name] = scaled
            self.via_layers[name] = self.library.via_layers[name]
            return scaled, self.via_layers[name]
        raise InputError(f"{where}: unknown via {name}")


DEF_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
}
DEF_IGNORED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}


def read_def(path, library, wanted):
    design = Design(path, library)
    handlers = {
        "VIAS": read_def_via,
        "COMPONENTS": read_component,
        "BLOCKAGES": read_blockage,
        "SPECIALNETS": read_special_net,
        "NETS": read_net,
    }
    started = time.time()
    section = None
    pending = []
    first = 0
    ended = False
    with open_input(path, "DEF file") as text:
        for count, line in enumerate(text, 1):
            # unread sections
            if section is not None and section not in wanted:
                if line.lstrip().startswith("END"):
                    words = line.split()
                    if words == ["ENDEXT"] and section == "BEGINEXT" or len(words) == 2 and words[1] == section:
                        section = None
                continue
            if section is None and not pending and line.lstrip().startswith("BEGINEXT"):
                section = "BEGINEXT"
                continue
            words = split_line(line)
            if not words:
                continue
            if not pending and words[0] == "END":
                if section is not None and words == ["END", section]:
                    section = None
                    continue
                if section is None and words == ["END", "DESIGN"]:
                    ended = True
                    break
                raise InputError(f"{path}:{count}: unexpected {' '.join(words)}")
            # statements end at ';'
            if not pending:
                first = count
            pending.extend(words)
            if words[-1] != ";":
                if ";" in words:
                    raise InputError(f"{path}:{count}: a statement continues after its ';'")
                continue
            if words.count(";") > 1:
                raise InputError(f"{path}:{count}: more than one statement on a line")
            statement = pending
            pending = []
            where = f"{path}:{first}" if first == count else f"{path}:{first}-{count}"
            if section is None:
                if statement[0] in DEF_SECTIONS:
                    section = statement[0]
                    design.declared[section] = statement[1] if len(statement) > 2 else ""
                else:
                    read_header(statement, design, where)
            else:
                try:
                    handlers[section](statement, design, where)
                except (IndexError, ValueError):
                    raise InputError(f"{where}: cannot read the statement in {section}") from None
    if pending:
        raise InputError(f"{path}:{first}: the statement here has no closing ';'")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS statement")
    note(f"read {path} ({time.time() - started:.1f} s)")
    return design


def read_header(words, design, where):
    keyword = words[0]
    try:
        if keyword in DEF_IGNORED:
            return
        if keyword == "UNITS":
            design.units = int(words[3])
        elif keyword == "DIEAREA":
            values = [int(word) for word in words[1:-1] if word not in ("(", ")")]
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
            count_x = count_y = 1
            step_x = step_y = 0
            if words[6] == "DO":
                count_x, count_y = int(words[7]), int(words[9])
                if words[10] == "STEP":
                    step_x, step_y = int(words[11]), int(words[12])
            design.rows.append((site, x, y, orient, count_x, count_y, step_x, step_y))
        elif keyword == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            if "LAYER" in words:
                for layer in words[words.index("LAYER") + 1:-1]:
                    design.tracks[(layer, axis)] = (start, count, step)
        elif keyword == "GCELLGRID":
            design.grid[words[1]].append((int(words[2]), int(words[4]), int(words[6])))
        else:
            raise InputError(f"{where}: cannot read the statement {keyword}")
    except (IndexError, ValueError, KeyError):
        raise InputError(f"{where}: cannot read {' '.join(words)}") from None


def read_point(words, index, previous, where):
    if words[index + 3] == ")":
        end = index + 4
    elif words[index + 4] == ")":
        end = index + 5
    else:
        raise InputError(f"{where}: cannot read the point at {' '.join(words[index:index + 5])}")
    x, y = words[index + 1], words[index + 2]
    if (x == "*" or y == "*") and previous is None:
        raise InputError(f"{where}: '*' with no point before it")
    try:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
    except ValueError:
        raise InputError(f"{where}: cannot read the point ( {x} {y} )") from None
    return (x, y), end


def read_def_via(words, design, where):
    if words[0] != "-":
        raise InputError(f"{where}: expected '-' to start a via")
    name = words[1]
    shapes = defaultdict(list)
    rule = {}
    index = 2
    try:
        while words[index] != ";":
            if words[index] != "+":
                raise InputError(f"{where}: cannot read {words[index]} in via {name}")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                if words[index + 1] == "+" and words[index + 2] == "MASK":
                    index += 3
                else:
                    index += 1
                first, index = read_point(words, index, None, where)
                second, index = read_point(words, index, None, where)
                shapes[layer].append((min(first[0], second[0]), min(first[1], second[1]),
                                      max(first[0], second[0]), max(first[1], second[1])))
            elif key == "POLYGON":
                layer = words[index]
                index += 1
                points = []
                while words[index] == "(":
                    point, index = read_point(words, index, points[-1] if points else None, where)
                    points.append(point)
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            elif key == "LAYERS":
                rule[key] = words[index:index + 3]
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[key] = [int(word) for word in words[index:index + 2]]
                index += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(word) for word in words[index:index + 4]]
                index += 4
            elif key in ("VIARULE", "PATTERN"):
                index += 1
            else:
                raise InputError(f"{where}: cannot read + {key} in via {name}")
    except (IndexError, ValueError):
        raise InputError(f"{where}: cannot read the via {name}") from None
    if rule:
        layers = rule.pop("LAYERS", [])
        generated = array_via(layers, rule, where)
        design.vias[name] = {layer: [tuple(int(round(value)) for value in rect) for rect in rects]
                             for layer, rects in generated.items()}
        design.via_layers[name] = layers
    else:
        design.vias[name] = dict(shapes)
        design.via_layers[name] = list(shapes)


COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


def read_component(words, design, where):
    if words[0] != "-" or len(words) < 4:
        raise InputError(f"{where}: cannot read the component {' '.join(words[:3])}")
    name, master = words[1], words[2]
    place = None
    index = 3
    try:
        while words[index] != ";":
            if words[index] != "+":
                raise InputError(f"{where}: cannot read {words[index]} in component {name}")
            key = words[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                    raise InputError(f"{where}: cannot read the placement of {name}")
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 4], key)
                index += 5
            elif key == "UNPLACED":
                pass
            elif key in COMPONENT_OPTIONS:
                index += COMPONENT_OPTIONS[key]
            elif key == "HALO":
                index += 5 if words[index] == "SOFT" else 4
            elif key in ("PROPERTY", "GENERATE"):
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise InputError(f"{where}: cannot read + {key} in component {name}")
    except (IndexError, ValueError):
        raise InputError(f"{where}: cannot read the component {name}") from None
    design.components[name] = (master, place)


BLOCKAGE_OPTIONS = {"SLOTS": 0, "FILLS": 0, "PUSHDOWN": 0, "EXCEPTPGNET": 0, "SOFT": 0, "COMPONENT": 1,
                    "SPACING": 1, "DESIGNRULEWIDTH": 1, "MASK": 1, "PARTIAL": 1}


def read_blockage(words, design, where):
    if words[0] != "-" or words[1] not in ("LAYER", "PLACEMENT"):
        raise InputError(f"{where}: cannot read the blockage {' '.join(words[:3])}")
    layer = words[2] if words[1] == "LAYER" else None
    index = 3 if layer else 2
    try:
        while words[index] != ";":
            word = words[index]
            if word == "+":
                key = words[index + 1]
                if key not in BLOCKAGE_OPTIONS:
                    raise InputError(f"{where}: cannot read + {key} in a blockage")
                index += 2 + BLOCKAGE_OPTIONS[key]
            elif word in ("RECT", "POLYGON"):
                index += 1
                points = []
                while words[index] == "(":
                    point, index = read_point(words, index, points[-1] if points else None, where)
                    points.append(point)
                if len(points) < 2:
                    raise InputError(f"{where}: a blockage {word} needs two points or more")
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                if layer:
                    design.blockages.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                raise InputError(f"{where}: cannot read {word} in a blockage")
    except IndexError:
        raise InputError(f"{where}: the blockage ends too early") from None


def read_connections(words, where):
    pins = []
    index = 2
    if len(words) > 2 and words[2] == "MUSTJOIN":
        index = 3
    while words[index] == "(":
        if words[index + 3] == ")":
            close = index + 3
        elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            close = index + 5
        else:
            raise InputError(f"{where}: cannot read the connection {' '.join(words[index:index + 6])}")
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    return pins, index


NET_OPTIONS = {"SOURCE": 1, "NONDEFAULTRULE": 1, "SHIELDNET": 1, "XTALK": 1, "FREQUENCY": 1, "ORIGINAL": 1,
               "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "FIXEDBUMP": 0, "VOLTAGE": 1}


def read_special_net(words, design, where):
    if words[0] != "-":
        raise InputError(f"{where}: expected '-' to start a special net")
    name = words[1]
    try:
        _, index = read_connections(words, where)
        while words[index] != ";":
            if words[index] != "+":
                raise InputError(f"{where}: cannot read {words[index]} in special net {name}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = read_special_wiring(words, index, design, where)
            elif key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points = []
                while words[index] == "(":
                    point, index = read_point(words, index, points[-1] if points else None, where)
                    points.append(point)
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                design.specials.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key == "USE":
                index += 1
            elif key in NET_OPTIONS:
                index += NET_OPTIONS[key]
            elif key == "PROPERTY":
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise InputError(f"{where}: cannot read + {key} in special net {name}")
    except IndexError:
        raise InputError(f"{where}: the special net {name} ends too early") from None


# Special wires end flush at their points; a half-width extension would move an end by less than a track pitch.
def read_special_wiring(words, index, design, where):
    layer, width = words[index], integer(words[index + 1], where)
    index += 2
    previous = None
    while True:
        word = words[index]
        if word == ";":
            return index
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index
        if word == "NEW":
            layer, width = words[index + 1], integer(words[index + 2], where)
            index += 3
            previous = None
        elif word == "(":
            point, index = read_point(words, index, previous, where)
            if previous is not None and width > 0:
                half = width // 2
                x1, x2 = sorted((previous[0], point[0]))
                y1, y2 = sorted((previous[1], point[1]))
                if y1 == y2:
                    design.specials.append((layer, (x1, y1 - half, x2, y2 + half)))
                elif x1 == x2:
                    design.specials.append((layer, (x1 - half, y1, x2 + half, y2)))
                else:
                    raise InputError(f"{where}: a diagonal special wire")
            previous = point
        else:
            if previous is None:
                raise InputError(f"{where}: via {word} with no point before it")
            shapes, _ = design.via(word, where)
            index += 1
            if words[index] in ORIENTATIONS:
                if words[index] != "N":
                    raise InputError(f"{where}: a rotated special via is not supported")
                index += 1
            count_x = count_y = 1
            step_x = step_y = 0
            if words[index] == "DO":
                count_x, count_y = integer(words[index + 1], where), integer(words[index + 3], where)
                step_x, step_y = integer(words[index + 5], where), integer(words[index + 6], where)
                index += 7
            for column in range(count_x):
                for row in range(count_y):
                    x = previous[0] + column * step_x
                    y = previous[1] + row * step_y
                    for via_layer, rects in shapes.items():
                        for x1, y1, x2, y2 in rects:
                            design.specials.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))


def read_net(words, design, where):
    if words[0] != "-":
        raise InputError(f"{where}: expected '-' to start a net")
    net = Net(words[1])
    try:
        net.pins, index = read_connections(words, where)
        while words[index] != ";":
            if words[index] != "+":
                raise InputError(f"{where}: cannot read {words[index]} in net {net.name}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_wiring(words, index, net.lengths, design, where)
            elif key == "USE":
                net.use = words[index]
                index += 1
            elif key in NET_OPTIONS:
                index += NET_OPTIONS[key]
            elif key == "PROPERTY":
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise InputError(f"{where}: cannot read + {key} in net {net.name}")
    except IndexError:
        raise InputError(f"{where}: the net {net.name} ends too early") from None
    design.nets.append(net)


# The length of a route is the sum of its segments; a via, a patch (RECT) or a VIRTUAL jump adds nothing.
def read_wiring(words, index, lengths, design, where):
    layer = words[index]
    index += 1
    previous = None
    while True:
        word = words[index]
        if word == "(":
            point, index = read_point(words, index, previous, where)
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif word == "NEW":
            layer = words[index + 1]
            index += 2
            previous = None
        elif word == "+" or word == ";":
            return index
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise InputError(f"{where}: cannot read the RECT patch")
            index += 7
        elif word == "VIRTUAL":
            previous, index = read_point(words, index + 1, previous, where)
        else:
            if previous is None:
                raise InputError(f"{where}: via {word} with no point before it")
            _, layers = design.via(word, where)
            metals = [name for name in layers if design.library.layer_types.get(name) == "ROUTING"]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
            if words[index] in ORIENTATIONS:
                index += 1


# PLACEMENT

def macro_of(design, master):
    macro = design.library.macros.get(master)
    if macro is None:
        raise InputError(f"{design.path}: the master {master} is in no LEF file given (see --lef)")
    return macro


def placed_box(design, name):
    master, place = design.components[name]
    if place is None:
        raise InputError(f"{design.path}: component {name} is not placed")
    macro = macro_of(design, master)
    width, height = (design.dbu(value) for value in macro.size)
    x, y, orient, _ = place
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def place_rect(rect, width, height, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
    (first_x, first_y), (second_x, second_y) = corners
    return (min(first_x, second_x), min(first_y, second_y), max(first_x, second_x), max(first_y, second_y))


def core_box(design):
    if not design.rows:
        raise InputError(f"{design.path}: no ROW statements, so no core")
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in design.library.sites:
            raise InputError(f"{design.path}: site {site} is in no LEF file given")
        width, height = (design.dbu(value) for value in design.library.sites[site])
        if orient in ROTATED:
            width, height = height, width
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return bounding(boxes)


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ROUTING DEMAND

class Layer:
    def __init__(self, name, adjustment):
        self.name = name
        self.horizontal = name in HORIZONTAL_LAYERS
        self.adjustment = adjustment
        self.tracks = []
        self.blocks = []
        self.boxes = [array("i") for _ in range(5)]
        self.box_count = 0
        self.nets = 0
        self.usage = None
        self.capacity = None

    # Rectangles are kept as (start, end, low, high): start and end along the layer's direction, where a cut line
    # crosses, and low and high across it, where the tracks lie. For a horizontal layer that is (x1, x2, y1, y2).
    def frame(self, x1, y1, x2, y2):
        return (x1, x2, y1, y2) if self.horizontal else (y1, y2, x1, x2)


def track_positions(design, name):
    axis = "Y" if name in HORIZONTAL_LAYERS else "X"
    if (name, axis) in design.tracks:
        start, count, step = design.tracks[(name, axis)]
        return [start + index * step for index in range(count)]
    pitch = design.dbu(TRACK_PITCH[name])
    low, high = (design.die[1], design.die[3]) if axis == "Y" else (design.die[0], design.die[2])
    return list(range(math.ceil(low / pitch) * pitch, high + 1, pitch))


def grid_lines(design, axis):
    if not design.grid[axis]:
        raise InputError(f"{design.path}: no GCELLGRID {axis}; use the DEF the global route wrote")
    low, high = (design.die[0], design.die[2]) if axis == "X" else (design.die[1], design.die[3])
    lines = {low, high}
    for start, count, step in design.grid[axis]:
        lines.update(start + index * step for index in range(count))
    return sorted(line for line in lines if low <= line <= high)


def collect_blocks(design, layers):
    for master, place in design.components.values():
        macro = macro_of(design, master)
        if macro.kind != "BLOCK" or place is None:
            continue
        x, y, orient, _ = place
        width, height = (design.dbu(value) for value in macro.size)
        origin_x, origin_y = (design.dbu(value) for value in macro.origin)
        for layer, x1, y1, x2, y2 in macro.shapes:
            if layer in layers:
                rect = (design.dbu(x1) + origin_x, design.dbu(y1) + origin_y,
                        design.dbu(x2) + origin_x, design.dbu(y2) + origin_y)
                left, bottom, right, top = place_rect(rect, width, height, orient)
                layers[layer].blocks.append(layers[layer].frame(x + left, y + bottom, x + right, y + top))
    for layer, (x1, y1, x2, y2) in design.blockages + design.specials:
        if layer in layers:
            layers[layer].blocks.append(layers[layer].frame(x1, y1, x2, y2))


def read_guides(path, layers, columns, rows, known_layers, wires_only):
    started = time.time()
    column_count, row_count = len(columns) - 1, len(rows) - 1
    for layer in layers.values():
        layer.usage = array("i", bytes(4 * column_count * row_count))
    net_ids = {}
    state = "name"
    net = None
    covered = set()
    touched = set()
    with open_input(path, "guide file") as text:
        for count, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise InputError(f"{path}:{count}: expected a net name, found {line.strip()!r}")
                net = net_ids.setdefault(words[0], len(net_ids))
                state = "open"
            elif state == "open":
                if words != ["("]:
                    raise InputError(f"{path}:{count}: expected '(' after the net name")
                state = "boxes"
            elif words == [")"]:
                # usage of the net
                for layer_name, cell in covered:
                    layers[layer_name].usage[cell] += 1
                for layer_name in touched:
                    layers[layer_name].nets += 1
                covered.clear()
                touched.clear()
                state = "name"
            else:
                if len(words) != 5:
                    raise InputError(f"{path}:{count}: expected 'x1 y1 x2 y2 layer', found {line.strip()!r}")
                try:
                    x1, y1, x2, y2 = (int(word) for word in words[:4])
                except ValueError:
                    raise InputError(f"{path}:{count}: the box has a coordinate that is not an integer") from None
                name = words[4]
                if name not in known_layers:
                    raise InputError(f"{path}:{count}: unknown layer {name}")
                if x1 >= x2 or y1 >= y2:
                    raise InputError(f"{path}:{count}: the box is empty")
                layer = layers.get(name)
                if layer is None:
                    continue
                first_column = bisect.bisect_right(columns, x1) - 1
                last_column = bisect.bisect_left(columns, x2) - 1
                first_row = bisect.bisect_right(rows, y1) - 1
                last_row = bisect.bisect_left(rows, y2) - 1
                if wires_only and (last_column == first_column if layer.horizontal else last_row == first_row):
                    continue
                for store, value in zip(layer.boxes, layer.frame(x1, y1, x2, y2) + (net,)):
                    store.append(value)
                layer.box_count += 1
                touched.add(name)
                for column in range(max(first_column, 0), min(last_column, column_count - 1) + 1):
                    base = column * row_count
                    for row in range(max(first_row, 0), min(last_row, row_count - 1) + 1):
                        covered.add((name, base + row))
    if state != "name":
        raise InputError(f"{path}: the file ends inside the guides of a net")
    if not net_ids:
        raise InputError(f"{path}: no guides in the file")
    note(f"read {path}: {len(net_ids)} nets ({time.time() - started:.1f} s)")


def cut_used(layer, position, low, high, lines):
    seen = set()
    for start, end, bottom, top, net in zip(*layer.boxes):
        if start < position < end and bottom < high and top > low:
            first = bisect.bisect_right(lines, max(bottom, low)) - 1
            last = bisect.bisect_left(lines, min(top, high)) - 1
            for cell in range(first, last + 1):
                seen.add((net, cell))
    return len(seen)


def cut_free(layer, position, low, high):
    tracks = layer.tracks
    first = bisect.bisect_right(tracks, low)
    last = bisect.bisect_left(tracks, high)
    if last <= first:
        return 0
    covered = bytearray(last - first)
    for start, end, bottom, top in layer.blocks:
        if start <= position <= end and top >= tracks[first] and bottom <= tracks[last - 1]:
            lowest = max(bisect.bisect_left(tracks, bottom), first)
            highest = min(bisect.bisect_right(tracks, top), last)
            if lowest < highest:
                covered[lowest - first:highest - first] = b"\x01" * (highest - lowest)
    return (last - first) - covered.count(1)


# A gcell's capacity is the mean of the free tracks on GCELL_SAMPLES cut lines spread over its width, that is,
# the cut-line rule averaged, so a gcell that a macro edge splits keeps the share of tracks it really has.
def gcell_capacity(layer, columns, rows):
    position_lines, track_lines = (columns, rows) if layer.horizontal else (rows, columns)
    samples = []
    for low, high in zip(position_lines, position_lines[1:]):
        samples.extend(low + (2 * index + 1) * (high - low) // (2 * GCELL_SAMPLES) for index in range(GCELL_SAMPLES))
    tracks = layer.tracks
    raster = [bytearray(len(tracks)) for _ in samples]
    for start, end, bottom, top in layer.blocks:
        first = bisect.bisect_left(samples, start)
        last = bisect.bisect_right(samples, end)
        lowest = bisect.bisect_left(tracks, bottom)
        highest = bisect.bisect_right(tracks, top)
        if first >= last or lowest >= highest:
            continue
        fill = b"\x01" * (highest - lowest)
        for index in range(first, last):
            raster[index][lowest:highest] = fill
    spans = [(bisect.bisect_left(tracks, low), bisect.bisect_left(tracks, high))
             for low, high in zip(track_lines, track_lines[1:])]
    row_count = len(rows) - 1
    capacity = array("d", bytes(8 * (len(columns) - 1) * row_count))
    for index, blocked in enumerate(raster):
        position = index // GCELL_SAMPLES
        for cell, (lowest, highest) in enumerate(spans):
            free = (highest - lowest) - blocked.count(1, lowest, highest)
            column, row = (position, cell) if layer.horizontal else (cell, position)
            capacity[column * row_count + row] += free / GCELL_SAMPLES
    return capacity


def parse_adjustment(text):
    shares = {}
    for item in text.split(","):
        name, _, value = item.partition("=")
        try:
            share = float(value)
        except ValueError:
            raise argparse.ArgumentTypeError(f"cannot read {item!r}, expected LAYER=SHARE") from None
        if name not in ROUTING_LAYERS or not 0 <= share < 1:
            raise argparse.ArgumentTypeError(f"{item!r}: the layer must be one of {', '.join(ROUTING_LAYERS)} "
                                             "and the share in 0 to 1")
        shares[name] = share
    return shares


def macro_label(name):
    parts = split_hierarchy(name)
    return parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else name


def demand(args):
    library = read_library(args.lef)
    design = read_def(args.def_file, library, {"VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS"})
    if design.die is None:
        raise InputError(f"{design.path}: no DIEAREA")
    units = design.units

    # core and column
    core = core_box(design)
    macros = sorted(((placed_box(design, name), name) for name, (master, _) in design.components.items()
                     if master.startswith(MACRO_PREFIX)), key=lambda item: item[0][1])
    if not macros:
        raise InputError(f"{design.path}: no component whose master starts with {MACRO_PREFIX}")
    column = bounding([box for box, _ in macros])
    channels = []
    for (below, lower), (above, upper) in zip(macros, macros[1:]):
        if above[1] - below[3] >= CHANNEL_MINIMUM * units:
            channels.append((below[3], above[1], macro_label(lower), macro_label(upper)))

    # tracks and blockages
    adjustment = dict(parse_adjustment(DEFAULT_ADJUSTMENT))
    adjustment.update(args.adjustment or {})
    layers = {name: Layer(name, adjustment[name]) for name in ROUTING_LAYERS}
    for layer in layers.values():
        layer.tracks = track_positions(design, layer.name)
    collect_blocks(design, layers)

    # guides
    columns = grid_lines(design, "X")
    rows = grid_lines(design, "Y")
    known = set(library.layer_types) | set(WIRE_LAYERS)
    read_guides(args.guide, layers, columns, rows, known, args.wires_only)
    started = time.time()
    for layer in layers.values():
        layer.capacity = gcell_capacity(layer, columns, rows)
    note(f"gcell capacity ({time.time() - started:.1f} s)")

    def micron(value):
        return f"{value / units:.2f}"

    def measure(name, position, low, high):
        layer = layers[name]
        lines = rows if layer.horizontal else columns
        used = cut_used(layer, position, low, high, lines)
        available = cut_free(layer, position, low, high) * (1 - layer.adjustment)
        if layer.horizontal:
            cut = f"x = {micron(position)}, y {micron(low)} to {micron(high)}"
        else:
            cut = f"y = {micron(position)}, x {micron(low)} to {micron(high)}"
        return [cut, name, used, available]

    started = time.time()
    west, south, east, north = column
    middle_x = (west + east) // 2
    middle_y = (south + north) // 2

    # pin channels
    channel_rows = []
    for low, high, lower, upper in channels:
        region = f"channel y {micron(low)} to {micron(high)} ({lower} / {upper})"
        for name in HORIZONTAL_LAYERS:
            channel_rows.append([region] + measure(name, east + int(MOUTH_OFFSET * units), low, high))
        for name in VERTICAL_LAYERS:
            channel_rows.append([region] + measure(name, (low + high) // 2, west, east))

    # below and above
    around_rows = {"below": [], "above": []}
    for side, low, high in (("below", core[1], south), ("above", north, core[3])):
        if high <= low:
            continue
        for edge, position in (("west edge", west), ("middle", middle_x), ("east edge", east)):
            for name in HORIZONTAL_LAYERS:
                around_rows[side].append([f"{side} the column, {edge}"] + measure(name, position, low, high))

    # west strip
    strip_rows = []
    if west > core[0]:
        step = int(STRIP_STEP * units)
        heights = [y for y in range(step, core[3], step) if y > core[1]]
        for name in VERTICAL_LAYERS:
            cuts = [measure(name, y, core[0], west) for y in heights]
            fullest = max(cuts, key=lambda row: share_value(row[2], row[3]))
            strip_rows.append([f"west strip, fullest of {len(cuts)} cuts every {STRIP_STEP:.0f} um"] + fullest)
            strip_rows.append(["west strip, column middle"] + measure(name, middle_y, core[0], west))

    # whole core
    core_rows = []
    for name in ROUTING_LAYERS:
        if name in HORIZONTAL_LAYERS:
            row = measure(name, (core[0] + core[2]) // 2, core[1], core[3])
        else:
            row = measure(name, (core[1] + core[3]) // 2, core[0], core[2])
        core_rows.append(["core, through the middle"] + row)
    note(f"cut lines ({time.time() - started:.1f} s)")

    # tables
    header = ["region", "cut", "layer", "used", "available", "share"]
    print(f"Routing demand of {args.guide} against the layout {args.def_file}. Column of {len(macros)} macros: "
          f"x {micron(west)} to {micron(east)}, y {micron(south)} to {micron(north)}; core x {micron(core[0])} "
          f"to {micron(core[2])}, y {micron(core[1])} to {micron(core[3])}. Capacity held back: "
          + ", ".join(f"{name} {adjustment[name]:g}" for name in ROUTING_LAYERS) + "."
          + (" Only guide boxes that span two gcells or more along their layer's direction are counted."
             if args.wires_only else ""))
    print()
    for title, table in (("Pin channels: mouth (horizontal layers) and across (vertical layers)", channel_rows),
                         ("Below the column", around_rows["below"]),
                         ("Above the column", around_rows["above"]),
                         ("West strip, between the core edge and the column", strip_rows),
                         ("Whole core", core_rows)):
        print_table(title, header, [row[:4] + [f"{row[4]:.1f}", share_text(row[3], row[4])] for row in table])

    # gcell totals and fullest gcells
    totals = []
    worst = []
    blocked = defaultdict(int)
    row_count = len(rows) - 1
    for layer in layers.values():
        factor = 1 - layer.adjustment
        used = sum(layer.usage)
        free = sum(layer.capacity)
        totals.append([layer.name, layer.nets, layer.box_count, used, f"{free * factor:.0f}",
                       share_text(used, free * factor)])
        ranked = []
        for index, (usage, capacity) in enumerate(zip(layer.usage, layer.capacity)):
            if usage and capacity > 0:
                ranked.append((usage / (capacity * factor), index, usage, capacity * factor))
            elif usage:
                blocked[layer.name] += 1
        ranked.sort(key=lambda item: (-item[0], -item[2]))
        for _, index, usage, available in ranked[:WORST_COUNT]:
            column_index, row_index = divmod(index, row_count)
            worst.append([layer.name, f"{micron(columns[column_index])} to {micron(columns[column_index + 1])}",
                          f"{micron(rows[row_index])} to {micron(rows[row_index + 1])}", usage,
                          f"{available:.1f}", share_text(usage, available)])
    print_table("Guide totals over all gcells", ["layer", "nets", "guide boxes", "used", "available", "share"],
                totals)
    print_table(f"The {WORST_COUNT} fullest gcells of each layer",
                ["layer", "gcell x", "gcell y", "used", "available", "share"], worst)
    if blocked:
        print("Gcells with guides but no free track, left out of the list above: "
              + ", ".join(f"{name} {blocked[name]}" for name in ROUTING_LAYERS) + ".")
        print()
    if args.map:
        write_map(args.map, layers, len(columns) - 1, row_count)
    return 0


# CONGESTION MAP
# One pixel block a gcell, north up: the fuller direction's usage against its capacity after the held-back share,
# green under 50%, yellow to 80%, orange to 100%, red over it, and grey where no track is free.
def write_map(path, layers, column_count, row_count, scale=3):
    colours = ((0.5, (200, 230, 200)), (0.8, (250, 230, 90)), (1.0, (250, 150, 40)), (math.inf, (220, 20, 20)))
    rows = []
    for row in reversed(range(row_count)):
        line = bytearray()
        for column in range(column_count):
            index = column * row_count + row
            worst = None
            for names in (HORIZONTAL_LAYERS, VERTICAL_LAYERS):
                used = sum(layers[name].usage[index] for name in names)
                free = sum(layers[name].capacity[index] * (1 - layers[name].adjustment) for name in names)
                if free > 0.5:
                    worst = max(worst or 0.0, used / free)
            colour = (90, 90, 90) if worst is None else next(rgb for limit, rgb in colours if worst < limit)
            line += bytes(colour) * scale
        rows.extend([bytes(line)] * scale)
    raw = b"".join(b"\x00" + line for line in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", column_count * scale, row_count * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))
    note(f"congestion map {path}")


def share_value(used, available):
    if available > 0:
        return used / available
    return math.inf if used else 0.0


def share_text(used, available):
    if available <= 0:
        return "no capacity" if used else "0.0 %"
    return f"{100 * used / available:.1f} %"


# NET CLASSES

REGISTER_PREFIXES = ("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dll", "sg13g2_dlh")
CLOCK_GATE_PREFIXES = ("sg13g2_slgcp", "sg13g2_lgcp")
BUFFER_PREFIXES = ("sg13g2_buf", "sg13g2_inv")
SCAN_PINS = {"SCD", "SCE"}
DATA_PREFIXES = ("A_DIN", "A_BM")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")

WIRE_CLASSES = [
    "clock",
    "scan: chain only",
    "scan: chain on a functional net",
    "reset",
    "column inputs: tie-offs",
    "column inputs: data (``A_DIN*``, ``A_BM*``)",
    "column inputs: address and control",
    "read data to the aligner",
    "read data of the current store",
    "read data of the hold memory",
    "read data of other macros",
    "other signal",
]


def is_clock_pin(master, pin):
    if pin == "CLK" and master.startswith(REGISTER_PREFIXES[:2] + CLOCK_GATE_PREFIXES):
        return True
    if pin in ("GATE", "GATE_N") and master.startswith(REGISTER_PREFIXES[2:]):
        return True
    return pin == "A_CLK" and master.startswith(MACRO_PREFIX)


def pin_direction(design, component, pin):
    if component == "PIN":
        return "PORT"
    entry = design.components.get(component)
    if entry is None:
        raise InputError(f"{design.path}: a net connects {component}, which is not a component")
    return macro_of(design, entry[0]).pins.get(pin, "INOUT")


# Clock nets start from USE CLOCK and from the clock pins of registers, clock gates and macros, and grow
# backwards through buffers and inverters, so that the whole tree counts and not only its last stage. The
# spare registers have their clock pins tied off, so their pins do not make a clock net.
def clock_nets(design):
    clock = set()
    inputs = {}
    drivers = defaultdict(list)

    # clock pins and buffers
    for index, net in enumerate(design.nets):
        if net.use == "CLOCK":
            clock.add(index)
        for component, pin in net.pins:
            if component == "PIN":
                continue
            master = design.components[component][0] if component in design.components else ""
            if is_clock_pin(master, pin) and not component.startswith("spare_"):
                clock.add(index)
            if master.startswith(BUFFER_PREFIXES):
                if pin_direction(design, component, pin) == "OUTPUT":
                    drivers[index].append(component)
                elif pin_direction(design, component, pin) == "INPUT":
                    inputs[component] = index

    # back through the tree
    waiting = list(clock)
    while waiting:
        index = waiting.pop()
        for component in drivers.get(index, ()):
            source = inputs.get(component)
            if source is not None and source not in clock:
                clock.add(source)
                waiting.append(source)
    return clock, drivers


# The scan chain runs from register outputs, so most scan nets also carry functional data; those get a row
# of their own, and so do the tie cells on the macros' test and mask inputs, which are not data paths.
def net_class(design, net, is_clock):
    if is_clock:
        return "clock"
    masters = []
    for component, pin in net.pins:
        master = design.components[component][0] if component in design.components else ""
        masters.append((component, master, pin))
    if any(pin in SCAN_PINS and master.startswith("sg13g2_sdf") for _, master, pin in masters):
        functional = any(pin not in SCAN_PINS and pin_direction(design, component, pin) == "INPUT"
                         for component, _, pin in masters)
        return WIRE_CLASSES[2] if functional else WIRE_CLASSES[1]
    if any(pin == "RESET_B" for _, _, pin in masters):
        return "reset"
    column_inputs = [pin for component, master, pin in masters
                     if master.startswith(MACRO_PREFIX) and pin != "A_CLK"
                     and pin_direction(design, component, pin) == "INPUT"]
    if column_inputs:
        if any(master in TIE_MASTERS for _, master, _ in masters):
            return WIRE_CLASSES[4]
        if any(pin.startswith(DATA_PREFIXES) for pin in column_inputs):
            return WIRE_CLASSES[5]
        return WIRE_CLASSES[6]
    for component, master, pin in masters:
        if master.startswith(MACRO_PREFIX) and pin.startswith("A_DOUT") \
                and pin_direction(design, component, pin) == "OUTPUT":
            if "u_bank" in component:
                return WIRE_CLASSES[7]
            if "u_buffer" in component:
                return WIRE_CLASSES[8]
            if "u_hold" in component:
                return WIRE_CLASSES[9]
            return WIRE_CLASSES[10]
    return "other signal"


def check_components(design):
    for master, _ in design.components.values():
        macro_of(design, master)


def wires(args):
    library = read_library(args.lef)
    design = read_def(args.def_file, library, {"VIAS", "COMPONENTS", "NETS"})
    check_components(design)
    clock, _ = clock_nets(design)
    units = design.units

    # lengths by class
    counts = defaultdict(int)
    lengths = defaultdict(lambda: defaultdict(int))
    power = unrouted = 0
    extra_layers = set()
    for index, net in enumerate(design.nets):
        if net.use in ("POWER", "GROUND"):
            power += 1
            continue
        kind = net_class(design, net, index in clock)
        counts[kind] += 1
        if not net.lengths:
            unrouted += 1
        for layer, length in net.lengths.items():
            lengths[kind][layer] += length
            if layer not in WIRE_LAYERS:
                extra_layers.add(layer)

    # table
    columns = list(WIRE_LAYERS) + sorted(extra_layers)
    total = sum(sum(by_layer.values()) for by_layer in lengths.values())
    rows = []
    for kind in WIRE_CLASSES:
        if kind == WIRE_CLASSES[10] and not counts[kind]:
            continue
        length = sum(lengths[kind].values())
        rows.append([kind, counts[kind], millimetre(length, units), share_text(length, total)]
                    + [millimetre(lengths[kind][layer], units) for layer in columns])
    rows.append(["total", sum(counts.values()), millimetre(total, units), share_text(total, total)]
                + [millimetre(sum(lengths[kind][layer] for kind in lengths), units) for layer in columns])
    print(f"Wire length of the routed layout {args.def_file} by net class (a net goes in the first class that fits).")
    print()
    print_table("Wire length by net class", ["class", "nets", "length (mm)", "share of total"]
                + [f"{layer} (mm)" for layer in columns], rows)
    specials = design.declared.get("SPECIALNETS", "0")
    print(f"Not counted: the special (power) nets, {specials} of them"
          + (f", and {power} nets marked power or ground in NETS" if power else "") + ". "
          f"Nets without routing: {unrouted}.")
    print()
    return 0


def millimetre(value, units):
    return f"{value / units / 1000:.2f}"


# CELL KINDS

# Tool-made names found in the third stepping's layout: rebuffer, fanout, load_slew, max_cap, input, output and
# port_buffer_* for repair buffers; hold<N> for hold buffers (plus input<N> delay cells); clkbuf_*, clk_zone,
# clk_trim, clk_reserve_g* and clk_sram_* on the clock tree; remap<N> for remapped gates; spare_g* for spares;
# ANTENNA_<N> for diodes; FILLER_* for fill; and _<N>_ for gates from synthesis, which carry no module name.
REPAIR_NAME = re.compile(r"(rebuffer|split|wire|max_length|max_cap|port_buffer|input|output|fanout|load_slew)\w*")
HOLD_NAME = re.compile(r"hold\d+")
TOP_UNIT = "(top and tool-made)"
KIND_COLUMNS = ["registers", "logic", "clock gates", "clock tree", "repair buffers", "hold buffers", "spares",
                "ties", "antenna diodes"]
KIND_ORDER = ["registers", "clock gates", "clock tree", "hold buffers", "repair buffers", "logic", "spares",
              "ties", "antenna diodes"]
HIERARCHY = re.compile(r"(?<!\\)\.")


def split_hierarchy(name):
    return HIERARCHY.split(name)


def unit_of(name):
    parts = split_hierarchy(name)
    if len(parts) == 1:
        return TOP_UNIT
    if parts[0] == "u_search" and len(parts) > 2:
        return ".".join(parts[:2]).replace("\\", "")
    return parts[0].replace("\\", "")


def cell_kind(name, master, clock_driver):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if master.startswith("sg13g2_antennanp"):
        return "antenna diodes"
    if name.startswith("spare_"):
        return "spares"
    if master in TIE_MASTERS:
        return "ties"
    if master.startswith(REGISTER_PREFIXES):
        return "registers"
    if master.startswith(CLOCK_GATE_PREFIXES):
        return "clock gates"
    if clock_driver:
        return "clock tree"
    if HOLD_NAME.fullmatch(name) or master.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if master.startswith(BUFFER_PREFIXES) and REPAIR_NAME.fullmatch(name):
        return "repair buffers"
    return "logic"


def cells(args):
    library = read_library(args.lef)
    design = read_def(args.def_file, library, {"VIAS", "COMPONENTS", "NETS"})
    check_components(design)
    clock, drivers = clock_nets(design)
    clock_drivers = {component for index in clock for component in drivers.get(index, ())}

    # areas
    kind_area = defaultdict(float)
    kind_count = defaultdict(int)
    unit_area = defaultdict(lambda: defaultdict(float))
    macro_area = 0.0
    macro_count = 0
    for name, (master, _) in design.components.items():
        macro = macro_of(design, master)
        area = macro.size[0] * macro.size[1]
        if macro.kind == "BLOCK":
            macro_area += area
            macro_count += 1
            continue
        kind = cell_kind(name, master, name in clock_drivers)
        kind_area[kind] += area
        kind_count[kind] += 1
        if kind != "fill":
            unit_area[unit_of(name)][kind] += area

    # by kind
    total = sum(area for kind, area in kind_area.items() if kind != "fill")
    placed = sum(amount for kind, amount in kind_count.items() if kind != "fill")
    rows = [[kind, kind_count[kind], f"{kind_area[kind]:,.0f}", share_text(kind_area[kind], total)]
            for kind in KIND_ORDER]
    rows.append(["total without fill", placed, f"{total:,.0f}", share_text(total, total)])
    rows.append(["fill and decap (not in the total)", kind_count["fill"], f"{kind_area['fill']:,.0f}",
                 "not counted"])
    print(f"Placed standard cells of {args.def_file}, area from the LEF size of each master.")
    print()
    print_table("Standard-cell area by kind (um2)", ["kind", "cells", "area (um2)", "share"], rows)

    # by unit
    rows = []
    for unit, areas in sorted(unit_area.items(), key=lambda item: -sum(item[1].values())):
        label = unit if unit == TOP_UNIT else f"``{unit}``"
        rows.append([label] + [f"{areas[kind]:,.0f}" for kind in KIND_COLUMNS] + [f"{sum(areas.values()):,.0f}"])
    rows.append(["total"] + [f"{kind_area[kind]:,.0f}" for kind in KIND_COLUMNS] + [f"{total:,.0f}"])
    print_table("Standard-cell area by unit and kind (um2)", ["unit"] + KIND_COLUMNS + ["total"], rows)
    print(f"Standard-cell area without fill: {total:,.0f} um2 in {placed} cells. "
          f"Fill and decap: {kind_area['fill']:,.0f} um2. Macro area: {macro_area:,.0f} um2 in {macro_count} macros.")
    print()
    return 0


# OUTPUT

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


def note(message):
    print(f"measure_layout: {message}", file=sys.stderr)


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Measure a layout and print reStructuredText tables.")
    commands = parser.add_subparsers(dest="command", required=True)
    lef_help = "LEF file, repeat for more; given at all, it replaces the default list (tech, cells, two macros)"

    command = commands.add_parser("demand", help="routing demand of a global route against track capacity")
    command.add_argument("--def", dest="def_file", required=True, help="DEF written with the guides")
    command.add_argument("--guide", required=True, help="guides of the global route")
    command.add_argument("--lef", action="append", help=lef_help)
    command.add_argument("--adjustment", type=parse_adjustment,
                         help=f"share of capacity the router holds back, default {DEFAULT_ADJUSTMENT}")
    command.add_argument("--wires-only", action="store_true",
                         help="count only guide boxes that span two gcells or more along the layer's direction, "
                              "leaving out via-only and pin-access boxes")
    command.add_argument("--map", help="PNG file that receives the congestion map")
    command.set_defaults(run=demand)

    command = commands.add_parser("wires", help="wire length of a routed DEF by net class")
    command.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    command.add_argument("--lef", action="append", help=lef_help)
    command.set_defaults(run=wires)

    command = commands.add_parser("cells", help="standard-cell area by unit and kind")
    command.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    command.add_argument("--lef", action="append", help=lef_help)
    command.set_defaults(run=cells)

    args = parser.parse_args()
    args.lef = args.lef or DEFAULT_LEFS
    try:
        return args.run(args)
    except InputError as error:
        note(f"error: {error}")
    except UnicodeDecodeError as error:
        note(f"error: an input is not a text file ({error.reason})")
    except OSError as error:
        note(f"error: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
