#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
from check_eco import Connections, read_layout, read_verilog, trace_chains
from check_floorplan import LEF_FILES, read_lefs, read_settings
from eco_check_bad import def_name, replace_once, verilog_name


# NETLIST EDITS
# The DEF's net entries and the netlist's instance statements are edited in step, so that both checks read the same
# connections. Wiring is not drawn: the ECO check reads connectivity, not signal routes.

class Edit:
    def __init__(self, def_text, verilog_text):
        self.def_text, self.verilog_text = def_text, verilog_text
        self.nets_at = def_text.index("\nNETS ")
        self.new_nets = []

    def net_entry(self, net):
        found = re.compile(rf"^    - {re.escape(def_name(net))} ", re.M).search(self.def_text, self.nets_at)
        if not found:
            raise SystemExit(f"joined_spare_bad: no net {net} in the DEF")
        return found.start(), self.def_text.index(";", found.start()) + 1

    def move(self, inst, pin, old, new):
        start, end = self.net_entry(old)
        entry = self.def_text[start:end]
        pattern = rf" \( {re.escape(def_name(inst))} {pin} \)"
        if len(re.findall(pattern, entry)) != 1:
            raise SystemExit(f"joined_spare_bad: {inst} {pin} is not on {old} in the DEF")
        self.def_text = self.def_text[:start] + re.sub(pattern, "", entry) + self.def_text[end:]
        self.join(inst, pin, new)

    def join(self, inst, pin, net):
        if net in self.new_nets:
            self.def_text = replace_once(self.def_text, rf"^    - {re.escape(def_name(net))} ",
                                         f"    - {def_name(net)} ( {def_name(inst)} {pin} ) ", self.nets_at)
        else:
            start, end = self.net_entry(net)
            head = len(f"    - {def_name(net)} ")
            self.def_text = (self.def_text[:start + head] + f"( {def_name(inst)} {pin} ) "
                             + self.def_text[start + head:])
        self.connect(inst, pin, net)

    def create(self, net, inst, pin):
        self.def_text = replace_once(self.def_text, r"^END NETS",
                                     f"    - {def_name(net)} ( {def_name(inst)} {pin} ) + USE SIGNAL ;\nEND NETS")
        self.def_text = replace_once(self.def_text, r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + 1} ;")
        self.verilog_text = replace_once(self.verilog_text, r"^ wire ", f" wire {verilog_name(net)};\n wire ")
        self.new_nets.append(net)
        self.connect(inst, pin, net)

    def connect(self, inst, pin, net):
        found = re.compile(rf"^ \w+ {re.escape(verilog_name(inst))}\s*\(", re.M).search(self.verilog_text)
        if not found:
            raise SystemExit(f"joined_spare_bad: no instance {inst} in the netlist")
        end = self.verilog_text.index(";", found.end())
        statement = self.verilog_text[found.end():end]
        if re.search(rf"\.{pin}\(", statement):
            statement = re.sub(rf"\.{pin}\([^()]*\)", lambda matched: f".{pin}({verilog_name(net)})", statement)
        else:
            statement = f".{pin}({verilog_name(net)}),\n    " + statement
        self.verilog_text = self.verilog_text[:found.end()] + statement + self.verilog_text[end:]


# THE JOINED SPARE

def net_root(netlist, net):
    """The clock port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in netlist.port_of:
            return netlist.port_of[net]
        driver = netlist.drivers.get(net)
        if not driver:
            return None
        net = netlist.pin_net.get((driver[0], "CLK" if "lgcp" in netlist.master(driver[0]) else "A"))
    return None


def nearest_link(layout, netlist, chains, indices, flop):
    """Two consecutive flops of the given chains nearest to the spare flop."""
    x, y = layout["components"][flop][1][:2]

    def distance(inst):
        place = layout["components"][inst][1]
        return abs(place[0] - x) + abs(place[1] - y)

    links = [(distance(first) + distance(second), index, first, second) for index in indices
             for first, second in zip(chains[index], chains[index][1:])]
    if not links:
        raise SystemExit("joined_spare_bad: no chain link to stitch into")
    return min(links)[1:]


def join_spare(def_text, verilog_text, netlist, group, link, clock, enable, stitch):
    """The group's flop on the reserve leaf (or left on its tie), with D from the spare mux, RESET_B high from the
    spare inverter, SCE on the link's scan enable (or left on its tie), and stitched between the link's two flops."""
    flop, leaf = f"spare_{group}_flop", f"clk_reserve_{group}_net"
    second = link[2]
    edit = Edit(def_text, verilog_text)
    edit.create(f"spare_{group}_high", f"spare_{group}_inv_0", "Y")
    edit.move(flop, "RESET_B", netlist.pin_net[(flop, "RESET_B")], f"spare_{group}_high")
    edit.create(f"spare_{group}_data", f"spare_{group}_mux2", "X")
    edit.move(flop, "D", netlist.pin_net[(flop, "D")], f"spare_{group}_data")
    if clock == "leaf":
        edit.move(flop, "CLK", netlist.pin_net[(flop, "CLK")], leaf)
    if enable == "scan":
        edit.move(flop, "SCE", netlist.pin_net[(flop, "SCE")], netlist.pin_net[(second, "SCE")])
    if stitch:
        edit.move(flop, "SCD", netlist.pin_net[(flop, "SCD")], netlist.pin_net[(second, "SCD")])
        edit.create(f"spare_{group}_out", flop, "Q")
        edit.move(second, "SCD", netlist.pin_net[(second, "SCD")], f"spare_{group}_out")
    return edit.def_text, edit.verilog_text


# RUNS

def check(case, args):
    name, def_path, verilog_path, config, expected = case
    command = [sys.executable, os.path.join(SCRIPTS, "check_eco.py"), "--start", args.def_file, "--final", def_path,
               "--netlist", verilog_path, "--max-moved", "0"] + (["--config", config] if config else [])
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, f"{name}.check.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    return verdict(f"{name} ECO check", result.returncode, lines, expected,
                   [line for line in lines if line.startswith("FAULT")], "Joined spare flops|check_eco:")


def shift(case, args):
    name, verilog_path, expected = case
    work = os.path.join(args.out, f"{name}_shift")
    result = subprocess.run([os.path.join(SCRIPTS, "scan_shift.sh"), verilog_path, work, "spare_"],
                            capture_output=True, text=True)
    with open(os.path.join(args.out, f"{name}.shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    return verdict(f"{name} scan shift", result.returncode, lines, expected,
                   [line for line in lines if re.match(r"scan shift:|chain \d+ does not|BENCH FAIL", line)],
                   "scan shift:")


def verdict(title, returncode, lines, expected, shown, summary):
    if expected is None:
        good = returncode == 0
        shown = [line for line in lines if re.match(summary, line)]
    else:
        good = returncode != 0 and any(re.search(expected, line) for line in lines)
    return good, "\n".join([f"{title}: exit {returncode}, {'as expected' if good else 'NOT AS EXPECTED'}"]
                           + [f"  {line}" for line in shown[:6]])


def main():
    parser = argparse.ArgumentParser(description="Join a spare flop of a final layout well and badly, and expect the "
                                                 "ECO check and the scan shift to tell them apart.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, the start of the metal fix")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", default="g26", help="spare group whose flop is joined")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--no-shift", action="store_true", help="run the ECO check only")
    args = parser.parse_args()
    for path in (args.def_file, args.netlist, args.settings):
        if not os.path.isfile(path):
            raise SystemExit(f"joined_spare_bad: {path} is missing")
    os.makedirs(args.out, exist_ok=True)

    masters, via_layers = read_lefs(LEF_FILES)
    settings = read_settings(args.settings)
    clk_count = int(settings["clk_chains"])
    count = clk_count + int(settings["pclk_chains"])
    def_text, verilog_text = open(args.def_file).read(), open(args.netlist).read()
    layout = read_layout(args.def_file)
    netlist = Connections(read_verilog(args.netlist, masters), masters)
    chains = trace_chains(netlist, count)
    if len(chains) != count:
        raise SystemExit(f"joined_spare_bad: {len(chains)} of {count} chains traced")

    flop, leaf = f"spare_{args.group}_flop", f"clk_reserve_{args.group}_net"
    for inst in (flop, f"spare_{args.group}_inv_0", f"spare_{args.group}_mux2"):
        if inst not in netlist.design["components"]:
            raise SystemExit(f"joined_spare_bad: no {inst} in the netlist")
    root = net_root(netlist, leaf)
    if root not in ("clk", "pclk"):
        raise SystemExit(f"joined_spare_bad: {leaf} is driven from {root}, not a clock port")
    own = [index for index in range(count) if (index < clk_count) == (root == "clk")]
    other = [index for index in range(count) if index not in own]
    link = nearest_link(layout, netlist, chains, own, flop)
    far_link = nearest_link(layout, netlist, chains, other, flop)
    print(f"joined_spare_bad: {flop} on {leaf} of {root}, between {link[1]} and {link[2]} on chain {link[0]}")

    def write(name, texts):
        paths = []
        for text, suffix in zip(texts, ("def", "v")):
            paths.append(os.path.join(args.out, f"{name}.{suffix}"))
            with open(paths[-1], "w") as out:
                out.write(text)
        return paths

    def config(name, excepted):
        path = os.path.join(args.out, f"{name}.toml")
        with open(path, "w") as out:
            out.write(f'[frozen]\nstart = "{args.def_file}"\nexcept = ["{excepted}"]\n'
                      'reason = "the joined flop\'s clock driver changes from its tie cell to the reserve leaf"\n')
        return path

    # VARIANTS
    variants = {
        "good": ("leaf", "scan", True, link),
        "off_chain": ("leaf", "scan", False, link),
        "tied_clock": ("tie", "scan", True, link),
        "tied_enable": ("leaf", "tie", True, link),
        "other_domain": ("leaf", "scan", True, far_link),
    }
    paths = {name: write(name, join_spare(def_text, verilog_text, netlist, args.group, chosen, clock, enable, stitch))
             for name, (clock, enable, stitch, chosen) in variants.items()}
    listed, unlisted = config("listed", flop), config("unlisted", f"spare_{args.group}_inv_0")
    name = re.escape(flop)
    cases = [
        ("good", *paths["good"], listed, None),
        ("off_chain", *paths["off_chain"], listed, rf"joined spare flop {name} on clock leaf {leaf} is on no chain"),
        ("tied_clock", *paths["tied_clock"], listed,
         rf"spare flop {name} is clocked by its tie but stitched into chain {link[0]}"),
        ("unlisted", *paths["good"], unlisted, rf"joined spare flop {name} is not in the \[frozen\] except list"),
        ("no_config", *paths["good"], None, rf"joined spare flop {name} on {leaf} needs the sign-off configuration"),
        ("tied_enable", *paths["tied_enable"], listed, rf"joined spare flop {name} cannot shift: its SCE is"),
        ("other_domain", *paths["other_domain"], listed,
         rf"joined spare flop {name} is clocked from {root} but stitched into chain {far_link[0]}"),
    ]
    shifts = [
        ("good", paths["good"][1], None),
        ("off_chain", paths["off_chain"][1], r"scan shift: \d+ registers on the chains, \d+ in the netlist \(1 "),
        ("tied_clock", paths["tied_clock"][1], rf"chain {link[0]} does not return its pattern"),
        ("tied_enable", paths["tied_enable"][1], rf"chain {link[0]} does not return its pattern"),
    ]

    # Four ECO checks at a time, each holding two layouts; each scan shift builds with four threads of its own.
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda case: check(case, args), cases))
    if not args.no_shift:
        results += [shift(case, args) for case in shifts]
    for good, text in results:
        print(text)
    missed = sum(not good for good, text in results)
    print(f"joined_spare_bad: {len(results) - missed} of {len(results)} runs as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
