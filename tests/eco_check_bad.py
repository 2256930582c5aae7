#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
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


# SPARE GROUP

def fill_run(layout, masters, width, near):
    """Fill cells side by side in one row, together at least width wide, nearest to a point."""
    rows = defaultdict(list)
    for name, (master, place) in layout["components"].items():
        if master.startswith("sg13g2_fill_"):
            rows[place[1]].append((place[0], round(masters[master][0] * layout["dbu"]), name))
    best = None
    for y, cells in rows.items():
        cells.sort()
        for first in range(len(cells)):
            last = first
            while cells[last][0] + cells[last][1] - cells[first][0] < width and last + 1 < len(cells) \
                    and cells[last + 1][0] == cells[last][0] + cells[last][1]:
                last += 1
            if cells[last][0] + cells[last][1] - cells[first][0] < width:
                continue
            distance = abs(cells[first][0] - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, [name for x, size, name in cells[first:last + 1]])
    if best is None:
        raise SystemExit(f"eco_check_bad: no fill run of {width} found")
    return best[1]


def add_spare(def_text, verilog_text, layout, masters, prefix, neighbour, scan_enable):
    """A spare flop and its tie cell in place of fill cells, with SCE on the tie, a constant, open or a given net."""
    flop, tie, low = f"{prefix}g00_flop", f"{prefix}g00_tie_0", f"{prefix}g00_low_0"
    flop_width = round(masters["sg13g2_sdfrbpq_1"][0] * layout["dbu"])
    tie_width = round(masters["sg13g2_tielo"][0] * layout["dbu"])
    run = fill_run(layout, masters, flop_width + tie_width, layout["components"][neighbour][1])
    x, y, orient = layout["components"][run[0]][1]

    # Components
    for name in run:
        def_text = replace_once(def_text, rf"^    - {re.escape(name)} sg13g2_fill_\d+ .*\n", "")
    def_text = replace_once(def_text, r"^END COMPONENTS",
                            f"    - {flop} sg13g2_sdfrbpq_1 + PLACED ( {x} {y} ) {orient} ;\n"
                            f"    - {tie} sg13g2_tielo + PLACED ( {x + flop_width} {y} ) {orient} ;\nEND COMPONENTS")
    def_text = replace_once(def_text, r"^COMPONENTS (\d+) ;",
                            lambda found: f"COMPONENTS {int(found.group(1)) + 2 - len(run)} ;")

    # Nets
    tied = ["CLK", "D", "RESET_B", "SCD"] + (["SCE"] if scan_enable == "tie" else [])
    loads = " ".join(f"( {flop} {pin} )" for pin in tied)
    def_text = replace_once(def_text, r"^END NETS", f"    - {low} ( {tie} L_LO ) {loads} + USE SIGNAL ;\nEND NETS")
    def_text = replace_once(def_text, r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + 1} ;")
    if scan_enable not in ("tie", "constant", "open"):
        def_text = replace_once(def_text, rf"^    - {re.escape(def_name(scan_enable))} ",
                                f"    - {def_name(scan_enable)} ( {flop} SCE ) ", def_text.index("\nNETS "))

    # Netlist
    pins = [f".{pin}({low})" for pin in tied]
    if scan_enable == "constant":
        pins.append(".SCE(1'b0)")
    elif scan_enable not in ("tie", "open"):
        pins.append(f".SCE({verilog_name(scan_enable)})")
    verilog_text = replace_once(verilog_text, r"^ wire ", f" wire {low};\n wire ")
    verilog_text = replace_once(verilog_text, r"^endmodule", f" sg13g2_tielo {tie} (.L_LO({low}));\n"
                                f" sg13g2_sdfrbpq_1 {flop} ({', '.join(pins)});\nendmodule")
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
    parser.add_argument("--eco-start", required=True, help="start DEF of the ECO revision, for the spare group")
    parser.add_argument("--eco-final", required=True)
    parser.add_argument("--eco-netlist", required=True)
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
        ("base", args.start, args.final, args.netlist, None),
        ("strap", args.start, write("strap.def", shift_strap(def_text)), args.netlist, r"VDD: \d+ strap shapes gone"),
        ("sink", args.start, write("sink.def", ninth_sink(def_text, layout)), args.netlist, r"drives 9 sinks"),
        ("chain", args.start, args.final, write("chain.v", cut_flop(verilog_text, netlist)), r"chain 0 went from"),
        ("moved", args.start, write("moved.def", move_cells(def_text, 600)), args.netlist,
         r"600 start instances moved"),
        ("clock", args.start, write("clock.def", clock_def), write("clock.v", clock_verilog),
         r"clock-tree cell \S+ is new"),
    ]

    # Spare groups on the ECO revision, next to a chain 0 flop whose scan enable the bad copy borrows.
    def_text, verilog_text = open(args.eco_final).read(), open(args.eco_netlist).read()
    layout = read_layout(args.eco_final)
    netlist = Connections(read_verilog(args.eco_netlist, masters), masters)
    chain = trace_chains(netlist, 1)[0]
    neighbour = chain[len(chain) // 2]
    scan_enable = netlist.pin_net[(neighbour, "SCE")]
    for name, prefix, enable, expected in (
            ("spare", "spare_", "tie", None),
            ("spare_constant", "spare_", "constant", None),
            ("spare_enable", "spare_", scan_enable, rf"spare flop spare_g00_flop is on no chain and its SCE is on "
                                                   rf"{re.escape(scan_enable)}, which no tie cell drives"),
            ("spare_open", "spare_", "open", r"spare flop spare_g00_flop is on no chain and its SCE is unconnected"),
            ("spare_name", "extra_", "tie", r"scan flop extra_g00_flop is on no chain and is new")):
        spare_def, spare_verilog = add_spare(def_text, verilog_text, layout, masters, prefix, neighbour, enable)
        cases.append((name, args.eco_start, write(f"{name}.def", spare_def), write(f"{name}.v", spare_verilog),
                      expected))

    # Four checks at a time, each holding two layouts.
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda case: run(case[0], case[1], case[2], case[3], args, case[4]), cases))
    for good, text in results:
        print(text)
    missed = sum(not good for good, text in results)
    print(f"eco_check_bad: {len(cases) - missed} of {len(cases)} cases as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
