#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1,
               "FREQUENCY": 1, "ORIGINAL": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "SHIELDNET": 1}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
KEPT_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "GROUPS"}


class DefError(Exception):
    pass


# LEF LAYERS AND VIAS
def read_lef(paths):
    cut_layers = set()
    vias = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M | re.I):
                cut_layers.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M | re.I)
    return cut_layers, vias


# DEF STATEMENTS
def read_def(path):
    design = {"sections": {name: {} for name in KEPT_SECTIONS}, "other": [], "gcells": []}
    section = None
    pending = []
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in KEPT_SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                elif words[0] == "GCELLGRID":
                    design["gcells"].append(" ".join(words))
                else:
                    design["other"].append(" ".join(words))
                continue
            if not pending and words == ["END", section]:
                section = None
                continue
            if not pending:
                if words[0] != "-":
                    raise DefError(f"{path}:{number}: expected a statement of {section}: {line.strip()}")
                start = number
            pending.extend(words)
            if pending[-1] == ";":
                if pending.count(";") != 1:
                    raise DefError(f"{path}:{start}: more than one statement on a line")
                name = pending[1]
                if name in design["sections"][section]:
                    raise DefError(f"{path}:{start}: {section} names {name} twice")
                design["sections"][section][name] = (" ".join(pending), f"{path}:{start}")
                pending = []
    if section is not None or pending:
        raise DefError(f"{path}: ends inside {section}")
    return design


def def_vias(design, cut_layers):
    vias = {}
    for text, where in design["sections"]["VIAS"].values():
        words = text.split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[words[1]] = words[at + 1:at + 4]
            cut_layers.add(words[at + 2])
        else:
            vias[words[1]] = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
        if not vias[words[1]]:
            raise DefError(f"{where}: via {words[1]} without layers")
    return vias


# NET PARSE
class Net:
    def __init__(self, text, where, vias, cut_layers, special):
        self.words = text.split()
        self.where = where
        self.vias = vias
        self.cut_layers = cut_layers
        self.special = special
        self.at = 2
        self.connections = []
        self.options = []
        self.shapes = Counter()
        self.layers_of = {}
        self.parse()

    def fail(self, message):
        raise DefError(f"{self.where}: {message} at word {self.at} of net {self.words[1]}")

    def peek(self):
        if self.at >= len(self.words):
            self.fail("unexpected end")
        return self.words[self.at]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def number(self):
        word = self.take()
        if not re.fullmatch(r"-?\d+", word):
            self.fail(f"expected a number, got {word}")
        return int(word)

    def expect(self, word):
        if self.take() != word:
            self.fail(f"expected {word}")

    def parse(self):
        while self.peek() == "(":
            self.take()
            connection = [self.take(), self.take()]
            while self.peek() != ")":
                connection.append(self.take())
            self.take()
            self.connections.append(tuple(connection))
        while self.peek() == "+":
            self.take()
            key = self.take()
            if key in ROUTE_KINDS:
                self.routing(key)
            elif key in NET_OPTIONS:
                self.options.append((key, *[self.take() for _ in range(NET_OPTIONS[key])]))
            elif key == "PROPERTY":
                while self.peek() not in ("+", ";"):
                    self.options.append((key, self.take()))
            elif self.special and key == "RECT":
                layer = self.take()
                corners = [self.point_pair() for _ in range(2)]
                self.add(("rect", layer, *corners[0], *corners[1]), [layer])
            elif self.special and key == "POLYGON":
                layer = self.take()
                points = []
                while self.peek() == "(":
                    points.append(self.point_pair())
                self.add(("polygon", layer, tuple(points)), [layer])
            else:
                self.fail(f"unknown option {key}")
        if self.take() != ";" or self.at != len(self.words):
            self.fail("trailing words")

    def point_pair(self):
        self.expect("(")
        x = self.number()
        y = self.number()
        self.expect(")")
        return x, y

    def add(self, shape, layers):
        self.shapes[shape] += 1
        self.layers_of[shape] = layers

    # One path: a layer, then points, vias and patches until NEW, + or ;. A special path has a width and may carry
    # a shape class and a style.
    def routing(self, kind):
        while True:
            self.path(kind)
            if self.peek() != "NEW":
                return
            self.take()

    def path(self, kind):
        layer = self.take()
        width = None
        extras = []
        if self.special:
            width = self.number()
            while self.peek() == "+" and self.words[self.at + 1] in ("SHAPE", "STYLE", "MASK"):
                self.take()
                extras.append((self.take(), self.take()))
        while self.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            word = self.take()
            extras.append((word, self.take()) if word != "TAPER" else (word,))
        extras = tuple(extras)
        point = None
        drawn = False
        mask = None
        while True:
            word = self.peek()
            if word == "(":
                self.take()
                x = self.take()
                y = self.take()
                extension = None
                if self.peek() != ")":
                    extension = self.number()
                self.expect(")")
                if (x == "*" or y == "*") and point is None:
                    self.fail("a * with no point before it")
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                new = (x, y, extension)
                if point is not None:
                    ends = tuple(sorted([point, new], key=lambda end: (end[0], end[1], end[2] or 0)))
                    self.add(("wire", kind, layer, width, extras, mask, ends), [layer])
                    drawn = True
                point = new
                mask = None
            elif word == "MASK":
                self.take()
                mask = self.take()
            elif word == "RECT":
                self.take()
                if point is None:
                    self.fail("a patch with no point before it")
                self.expect("(")
                box = [self.number() for _ in range(4)]
                self.expect(")")
                self.add(("rect", kind, layer, mask, point[0] + box[0], point[1] + box[1],
                          point[0] + box[2], point[1] + box[3]), [layer])
                drawn = True
                mask = None
            elif word == "VIRTUAL":
                self.take()
                point = (*self.point_pair(), None)
                drawn = True
            elif word in self.vias:
                self.take()
                orient = self.take() if self.peek() in ORIENTS else "N"
                if point is None:
                    self.fail(f"via {word} with no point before it")
                layers = self.vias[word]
                self.add(("via", kind, word, orient, mask, point[0], point[1]), layers)
                metals = [name for name in layers if name not in self.cut_layers and name != layer]
                if len(metals) != 1:
                    self.fail(f"via {word} does not lead off {layer}")
                layer = metals[0]
                drawn = True
                mask = None
            elif word in ("NEW", "+", ";"):
                if point is not None and not drawn:
                    self.add(("wire", kind, layer, width, extras, mask, (point, point)), [layer])
                return
            else:
                self.fail(f"unknown word {word}, neither a via of the DEF nor one of the LEFs given")


# COMPARISON
def component_state(text, where):
    words = text.split()
    state = {"master": words[2], "place": None, "orient": None, "other": []}
    at = 3
    while words[at] == "+":
        key = words[at + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[at + 2] != "(" or words[at + 5] != ")":
                raise DefError(f"{where}: bad place of {words[1]}")
            state["place"] = (key, words[at + 3], words[at + 4])
            state["orient"] = words[at + 6]
            at += 7
        elif key == "UNPLACED":
            state["place"] = (key,)
            at += 2
        else:
            end = at + 2
            while words[end] not in ("+", ";"):
                end += 1
            state["other"].append(" ".join(words[at + 1:end]))
            at = end
    if words[at] != ";" or at != len(words) - 1:
        raise DefError(f"{where}: trailing words in component {words[1]}")
    return state


def main():
    parser = argparse.ArgumentParser(description="Nets, layers and components that differ between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias and cut layers")
    parser.add_argument("--allowed", help="file of net names that may change, one a line")
    parser.add_argument("--layers", help="comma-separated layers that may change")
    args = parser.parse_args()

    try:
        cut_layers, lef_vias = read_lef(args.lef)
        before = read_def(args.before)
        after = read_def(args.after)
        faults = []

        # Lines outside the parsed sections must match exactly. Only new generated vias may be added.
        if before["other"] != after["other"]:
            changed = len(set(before["other"]) ^ set(after["other"]))
            faults.append(f"{changed} lines outside the components, pins, groups, vias and nets differ")
        # The global router sets up its own grid, which holds no shape.
        if before["gcells"] != after["gcells"]:
            print("route_diff: the gcell grid differs, which is no layout change")
        vias = dict(lef_vias)
        for design in (before, after):
            vias.update(def_vias(design, cut_layers))
        for name, (text, where) in before["sections"]["VIAS"].items():
            if after["sections"]["VIAS"].get(name, (None,))[0] != text:
                faults.append(f"via {name} changed or removed")

        # COMPONENTS, PINS AND GROUPS
        moved = 0
        for section in ("COMPONENTS", "PINS", "GROUPS"):
            first = before["sections"][section]
            second = after["sections"][section]
            for name in sorted(first.keys() | second.keys()):
                if name not in first or name not in second:
                    print(f"{section.lower()[:-1]} {name}: {'added' if name in second else 'removed'}")
                    moved += 1
                    continue
                if section == "COMPONENTS":
                    one = component_state(*first[name])
                    two = component_state(*second[name])
                    if first[name][0] == second[name][0]:
                        continue
                    changes = [key for key in ("master", "place", "orient", "other") if one[key] != two[key]]
                    print(f"component {name}: {', '.join(changes)} {one['master']} {one['place']} {one['orient']}"
                          f" -> {two['master']} {two['place']} {two['orient']}")
                    moved += 1
                elif section == "PINS" and first[name][0] != second[name][0]:
                    print(f"pin {name}: changed")
                    moved += 1
                elif section == "GROUPS" and sorted(first[name][0].split()) != sorted(second[name][0].split()):
                    # The writer lists a group's members in any order.
                    print(f"group {name}: changed")
                    moved += 1

        # NETS
        changed_nets = {}
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            first = before["sections"][section]
            second = after["sections"][section]
            # Every statement is parsed once, so that a line that cannot be read fails even where both files agree.
            for name in first.keys() | second.keys():
                one = Net(*first[name], vias, cut_layers, special) if name in first else None
                if one and name in second and second[name][0] == first[name][0]:
                    continue
                two = Net(*second[name], vias, cut_layers, special) if name in second else None
                what = set()
                layers = set()
                if one is None or two is None:
                    what.add("added" if one is None else "removed")
                    for net in (one, two):
                        if net:
                            layers.update(layer for shape in net.shapes for layer in net.layers_of[shape])
                else:
                    if sorted(one.connections) != sorted(two.connections):
                        what.add("connections")
                    if sorted(one.options) != sorted(two.options):
                        what.add("options")
                    for shape in (one.shapes - two.shapes) + (two.shapes - one.shapes):
                        layers.update((one.layers_of.get(shape) or two.layers_of[shape]))
                    if layers:
                        what.add("wiring")
                if what:
                    changed_nets[name] = (section, what, layers)

        allowed = None
        if args.allowed:
            with open(args.allowed) as names:
                allowed = {line.strip() for line in names if line.strip()}
        allowed_layers = set(args.layers.split(",")) if args.layers else None
        all_layers = set()
        for name in sorted(changed_nets):
            section, what, layers = changed_nets[name]
            all_layers |= layers
            kind = "special net" if section == "SPECIALNETS" else "net"
            print(f"{kind} {name}: {', '.join(sorted(what))}; layers {' '.join(sorted(layers)) or 'none'}")
            if allowed is not None and name not in allowed:
                faults.append(f"{kind} {name} changed but is not allowed to")
            if allowed_layers is not None and layers - allowed_layers:
                faults.append(f"{kind} {name} changed on {' '.join(sorted(layers - allowed_layers))}")
        if moved:
            faults.append(f"{moved} components, pins or groups differ")
        print(f"route_diff: {len(changed_nets)} nets changed, layers {' '.join(sorted(all_layers)) or 'none'}, "
              f"{moved} components, pins or groups differ")
    except (DefError, OSError, IndexError, ValueError) as error:
        print(f"route_diff: cannot read: {error}")
        return 1
    for fault in faults:
        print(f"route_diff: FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
