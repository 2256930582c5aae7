#!/usr/bin/env python3
import argparse
import re
import sys


class SpliceError(Exception):
    pass


# Name, first and last line of each statement, or None where a section that is not needed is missing.
def statements(lines, section, source, needed=True):
    found = []
    inside = False
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            if len(words) == 3 and words[0] == section and words[2] == ";":
                inside = True
            continue
        if start is None:
            if words == ["END", section]:
                return found
            if not words or words[0] != "-":
                raise SpliceError(f"{source}:{index + 1}: expected a statement of {section}")
            start = index
        if words and words[-1] == ";":
            found.append((lines[start].split()[1], start, index))
            start = None
    if inside or needed:
        raise SpliceError(f"{source} has no complete {section} section")
    return None


def connections(text):
    words = text.split()
    words = words[:words.index("+")] if "+" in words else words[:-1]
    pins = " ".join(words[2:]).replace("(", " ").split(")")
    return words[1], sorted(" ".join(pin.split()) for pin in pins if pin.strip())


# JOINED NETS
# A net that only gained pins keeps its statement, wires included, and takes the routing of its branch net, which
# the router ran from the new pins to one old pin of the net. Where the branch puts a via on a point and layer
# where the old wires already have one, the old via serves both and the branch's is dropped.
VIA_ELEMENT = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \) (\w+)$")


def joined(statement, branch, name):
    text = "".join(statement).rstrip()
    branch_text = "".join(branch).rstrip()
    if not text.endswith(";") or "+ ROUTED" not in text or "+ ROUTED" not in branch_text:
        raise SpliceError(f"net {name} or its branch has no routing to join")
    old_vias = set()
    for element in re.split(r"\bNEW\b|\+ ROUTED\b", text.rstrip(";"))[1:]:
        found = VIA_ELEMENT.match(element.strip())
        if found:
            old_vias.add(found.group(1, 2, 3))
    elements = [element.strip() for element in re.split(r"\bNEW\b", branch_text.split("+ ROUTED", 1)[1].rstrip(";"))]
    kept = [element for element in elements if element
            and not (VIA_ELEMENT.match(element) and VIA_ELEMENT.match(element).group(1, 2, 3) in old_vias)]
    if not kept:
        raise SpliceError(f"the branch of {name} brings no routing")
    if any("+" in element for element in kept):
        raise SpliceError(f"the branch of {name} carries more than plain routing")
    return [text.rstrip(";").rstrip() + "\n"] + [f"      NEW {element}\n" for element in kept[:-1]] \
        + [f"      NEW {kept[-1]} ;\n"]


def main():
    parser = argparse.ArgumentParser(description="Put the wiring of chosen nets from a routed DEF into another DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that receives the wiring")
    parser.add_argument("--routed", required=True, help="DEF of the same design with the nets routed")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--join", action="append", default=[], metavar="NET=BRANCH",
                        help="a net that keeps its wires and takes the routing of a branch net joined to them")
    args = parser.parse_args()

    try:
        with open(args.nets) as names:
            nets = {line.strip() for line in names if line.strip()}
        with open(args.def_file) as text:
            lines = text.readlines()
        with open(args.routed) as text:
            routed = text.readlines()
        if not nets:
            raise SpliceError(f"{args.nets} names no net")
        joins = {}
        for pair in args.join:
            if pair.count("=") != 1 or pair.split("=")[0] not in nets:
                raise SpliceError(f"--join {pair}: not NET=BRANCH with NET among the routed nets")
            joins[pair.split("=")[0]] = pair.split("=")[1]

        # ROUTED NETS AND VIAS
        new_nets = {}
        branches = {}
        for name, first, last in statements(routed, "NETS", args.routed):
            if name in nets and name not in joins:
                new_nets[name] = routed[first:last + 1]
            if name in joins.values():
                branches[name] = routed[first:last + 1]
        missing = sorted((nets - joins.keys() - new_nets.keys()) | (set(joins.values()) - branches.keys()))
        if missing:
            raise SpliceError(f"the routed DEF lacks {len(missing)} nets, such as {missing[0]}")
        routed_section = statements(routed, "VIAS", args.routed, False) or []
        routed_vias = {name: routed[first:last + 1] for name, first, last in routed_section}
        via_section = statements(lines, "VIAS", args.def_file, False)
        old_vias = {name: lines[first:last + 1] for name, first, last in via_section or []}
        for name in old_vias.keys() & routed_vias.keys():
            if old_vias[name] != routed_vias[name]:
                raise SpliceError(f"via {name} is defined otherwise in the routed DEF")
        added_vias = [name for name in routed_vias if name not in old_vias]
        if added_vias and via_section is None:
            raise SpliceError("the routed DEF brings vias, but the DEF has no VIAS section to take them")

        # SPLICE
        # Only the chosen nets' statements are replaced and new generated vias appended. Every other line is copied
        # as it is.
        replace = {}
        for name, first, last in statements(lines, "NETS", args.def_file):
            if name in joins:
                replace[first] = (last, joined(lines[first:last + 1], branches[joins[name]], name))
            elif name in nets:
                if connections("".join(lines[first:last + 1])) != connections("".join(new_nets[name])):
                    raise SpliceError(f"net {name} has other connections in the routed DEF")
                replace[first] = (last, new_nets[name])
        missing = sorted(nets - {lines[first].split()[1] for first in replace})
        if missing:
            raise SpliceError(f"{args.def_file} lacks {len(missing)} nets, such as {missing[0]}")
        output = []
        index = 0
        in_vias = False
        while index < len(lines):
            words = lines[index].split()
            if index in replace:
                last, text = replace[index]
                output.extend(text)
                index = last + 1
                continue
            if added_vias and len(words) == 3 and words[0] == "VIAS" and words[2] == ";":
                in_vias = True
                output.append(f"VIAS {len(old_vias) + len(added_vias)} ;\n")
            elif in_vias and words == ["END", "VIAS"]:
                in_vias = False
                for name in added_vias:
                    output.extend(routed_vias[name])
                output.append(lines[index])
            else:
                output.append(lines[index])
            index += 1
    except (SpliceError, OSError) as error:
        print(f"def_splice: {error}")
        return 1

    with open(args.out, "w") as text:
        text.writelines(output)
    print(f"def_splice: {args.out}, {len(replace)} nets spliced, {len(added_vias)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
