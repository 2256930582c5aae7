#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of the final DEF that keeps only the macros, the clock gates and the flops whose clock passes a gate, with
# no nets, for a picture of the gated banks over the layout.


def components(text):
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    return start, end, re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S)


def netlist(path):
    drivers = {}
    clocks = {}
    gates = set()
    for cell, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", open(path).read(), re.S):
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pins)
        if "slgcp" in cell:
            gates.add(name)
        if cell.startswith("sg13g2_sdf") and "CLK" in pins:
            clocks[name] = pins["CLK"]
    return drivers, clocks, gates


def gated(net, drivers):
    while net in drivers:
        name, cell, pins = drivers[net]
        if "slgcp" in cell:
            return True
        if "A" not in pins:
            return False
        net = pins["A"]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drivers, clocks, gates = netlist(args.netlist)
    flops = {name for name, net in clocks.items() if gated(net, drivers)}
    if not flops or not gates:
        sys.exit("gated_cells_def: no gated flop or clock gate found in " + args.netlist)
    text = open(args.def_file).read()
    begin, end, entries = components(text)

    def kept(entry):
        name = entry.split()[1].replace("\\", "")
        return entry.split()[2].startswith("RM_IHPSG13") or name in flops or name in gates

    chosen = [entry for entry in entries if kept(entry)]
    found = sum(1 for entry in chosen if entry.split()[1].replace("\\", "") in flops)
    if found != len(flops):
        sys.exit(f"gated_cells_def: {len(flops) - found} gated flops of the netlist are not in the DEF")
    body = text[:begin] + f"\nCOMPONENTS {len(chosen)} ;\n" + "\n".join(chosen) + "\n" + text[end:]
    body = re.sub(r"\nSPECIALNETS \d+ ;.*?END SPECIALNETS\n", "\n", body, flags=re.S)
    body = re.sub(r"\nNETS \d+ ;.*?END NETS\n", "\n", body, flags=re.S)
    body = re.sub(r"\nGROUPS \d+ ;.*?END GROUPS\n", "\n", body, flags=re.S)
    open(args.out, "w").write(body)
    print(f"gated_cells_def: {found} gated flops of {len(clocks)}, {len(gates)} clock gates and the macros in {args.out}")


if __name__ == "__main__":
    main()
