#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
from check_eco import Connections, clock_tree, read_layout, read_verilog, trace_chains
from check_floorplan import LEF_FILES, read_lefs


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


def replace_once(text, pattern, replacement, start=0):
    found = re.compile(pattern, re.M).search(text, start)
    if not found:
        raise SystemExit(f"eco_check_bad: no match for {pattern[:80]}")
    replaced = replacement(found) if callable(replacement) else replacement
    return text[:found.start()] + replaced + text[found.end():]


# BAD LAYOUTS

def shift_strap(text):
    supply = text.index("\n    - VDD ", text.index("\nSPECIALNETS "))
    return replace_once(text, r"(ROUTED Metal5 \d+ \+ SHAPE STRIPE \( \d+ )(\d+)( \) \( \d+ )(\d+)",
                        lambda found: found.group(1) + str(int(found.group(2)) + 840) + found.group(3)
                        + str(int(found.group(4)) + 840), supply)


def ninth_sink(text, layout):
    # The fullest flop leaf takes flops from the next fullest leaf of the same clock until it drives nine.
    leaves = sorted(((net, loads) for net, loads in clock_tree(layout)[1].items()
                     if all(pin == "CLK" and "sdf" in layout.master(inst) for inst, pin in loads)),
                    key=lambda leaf: -len(leaf[1]))
    target, loads = leaves[0]
    root = layout.clock_root(loads[0][0])
    donor, donor_loads = next(leaf for leaf in leaves[1:] if layout.clock_root(leaf[1][0][0]) == root)
    for inst, pin in donor_loads[:9 - len(loads)]:
        donor_at = re.search(rf"^    - {re.escape(def_name(donor))} ", text, re.M).start()
        text = replace_once(text, rf" \( {re.escape(def_name(inst))} CLK \)", "", donor_at)
        text = replace_once(text, rf"^    - {re.escape(def_name(target))} ",
                            f"    - {def_name(target)} ( {def_name(inst)} CLK ) ")
    return text


def cut_flop(text, netlist):
    chain = trace_chains(netlist, 1)[0]
    flop, after = chain[len(chain) // 2], chain[len(chain) // 2 + 1]
    before_net = netlist.pin_net[(flop, "SCD")]
    for inst, net in ((after, before_net), (flop, netlist.pin_net[(flop, "Q")])):
        at = re.search(rf"^ \w+ {re.escape(verilog_name(inst))}\s*\(", text, re.M).start()
        text = replace_once(text, r"\.SCD\([^()]*\)", f".SCD({verilog_name(net)})", at)
    return text


def move_cells(text, count):
    moved = [0]

    def shift(found):
        if found.group(2).startswith("sg13g2_fill_") or moved[0] >= count:
            return found.group(0)
        moved[0] += 1
        return f"{found.group(1)}{int(found.group(3)) + 480}{found.group(4)}"

    components = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)
    body = re.sub(r"^(    - \S+ (\S+) .*?\+ PLACED \( )(\d+)( \d+ \) \S+ ;)", shift, components.group(0), flags=re.M)
    return text[:components.start()] + body + text[components.end():]


def rename_clock_cell(def_text, verilog_text, layout):
    cell = sorted(inst for inst in clock_tree(layout)[0] if re.fullmatch(r"clkbuf_leaf_\w+", inst))[0]
    def_text = re.sub(rf"(?<=[ (]){re.escape(cell)}(?= )", cell + "_eco", def_text)
    verilog_text = re.sub(rf"(?<= ){re.escape(cell)}(?= \()", cell + "_eco", verilog_text)
    return def_text, verilog_text


# RUNS

def run(name, start, final, netlist, args, expected):
    command = [sys.executable, os.path.join(SCRIPTS, "check_eco.py"), "--start", start, "--final", final,
               "--netlist", netlist, "--max-moved", str(args.max_moved)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAULT")]
    if expected is None:
        good = result.returncode == 0 and not faults
    else:
        good = result.returncode != 0 and any(re.search(expected, line) for line in faults)
    verdict = "as expected" if good else "NOT AS EXPECTED"
    lines = [f"{name}: exit {result.returncode}, {len(faults)} faults, {verdict}"] + [f"  {line}" for line in faults[:6]]
    if expected is None:
        lines += [f"  {line}" for line in result.stdout.splitlines() if not line.startswith("FAULT")]
    return good, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a final layout and expect the ECO check to fail.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-moved", type=int, default=520)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    masters, via_layers = read_lefs(LEF_FILES)
    def_text, verilog_text = open(args.final).read(), open(args.netlist).read()
    layout = Connections(read_layout(args.final), masters)
    netlist = Connections(read_verilog(args.netlist, masters), masters)

    def write(name, text):
        path = os.path.join(args.out, name)
        with open(path, "w") as out:
            out.write(text)
        return path

    clock_def, clock_verilog = rename_clock_cell(def_text, verilog_text, layout)
    cases = [
        ("base", args.final, args.netlist, None),
        ("strap", write("strap.def", shift_strap(def_text)), args.netlist, r"VDD: \d+ strap shapes gone"),
        ("sink", write("sink.def", ninth_sink(def_text, layout)), args.netlist, r"drives 9 sinks"),
        ("chain", args.final, write("chain.v", cut_flop(verilog_text, netlist)), r"chain 0 went from"),
        ("moved", write("moved.def", move_cells(def_text, 600)), args.netlist, r"600 start instances moved"),
        ("clock", write("clock.def", clock_def), write("clock.v", clock_verilog), r"clock-tree cell \S+ is new"),
    ]

    # Four checks at a time, each holding two layouts.
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda case: run(case[0], args.start, case[1], case[2], args, case[3]), cases))
    for good, text in results:
        print(text)
    missed = sum(not good for good, text in results)
    print(f"eco_check_bad: {len(cases) - missed} of {len(cases)} cases as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
