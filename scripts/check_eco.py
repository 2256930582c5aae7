#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LEF_FILES, Netlist, Report, read_def, read_lefs, read_settings, read_wires, section

SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYERS = {"Metal5", "TopMetal1"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_TIED_PINS = ("CLK", "SCD", "SCE", "D", "RESET_B")
JOINED_PINS = ("CLK", "D", "SCD", "SCE", "RESET_B", "Q")
RESERVE_LEAF = re.compile(r"clk_reserve_\w+")
REGIONS = {
    "cost": lambda name: name.startswith("u_cost.") and not re.match(r"u_cost\.u_\w+_tracker\.", name),
    "tracker": lambda name: re.match(r"u_cost\.u_\w+_tracker\.", name) is not None,
    "decision": lambda name: name.startswith("u_decide."),
    "APB": lambda name: name.startswith("u_apb."),
}


class InputError(Exception):
    pass


class Connections(Netlist):
    """Hold fixing puts delay cells into the scan paths, so they are seen through like buffers."""

    def is_repeater(self, inst):
        return re.match(r"sg13g2_(buf|inv|dlygate)", self.master(inst)) is not None


def plain(name):
    return name.replace("\\", "")


def is_fill(master):
    return master.startswith("sg13g2_fill_")


# READERS

def read_layout(path):
    """The DEF with escapes dropped from names, so that they match the netlist's, and its supply nets' raw text."""
    design = read_def(path)
    text = open(path).read()
    for name, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        declared = re.search(rf"^{name} (\d+) ;", text, re.M)
        if not declared or int(declared.group(1)) != len(design[key]):
            raise InputError(f"{path}: {name} declares {declared.group(1) if declared else 'no'} entries, "
                             f"{len(design[key])} read")
    design["components"] = {plain(name): value for name, value in design["components"].items()}
    design["nets"] = {plain(net): [(plain(inst), pin) for inst, pin in pins] for net, pins in design["nets"].items()}
    design["pins"] = {name: (plain(value[0]),) + value[1:] for name, value in design["pins"].items()}
    design["supply"] = dict(re.findall(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.S | re.M))
    return design


def read_verilog(path, masters):
    components, nets, pins = {}, defaultdict(list), {}
    for statement in open(path).read().split(";"):
        statement = statement.strip()
        word = statement.split()[0] if statement else ""
        if word in ("", "module", "endmodule", "wire"):
            continue
        if word in ("input", "output", "inout"):
            found = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+)", statement)
            if not found:
                raise InputError(f"{path}: unparsed declaration '{statement[:60]}'")
            for name in found.group(3).replace(",", " ").split():
                bits = [name] if found.group(1) is None else [f"{name}[{bit}]" for bit in range(
                    min(int(found.group(1)), int(found.group(2))), max(int(found.group(1)), int(found.group(2))) + 1)]
                for bit in bits:
                    pins[bit] = (bit, [], None, False)
                    nets[bit].append(("PIN", bit))
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        connection = r"\.(\w+)\s*\(([^()]*)\)"
        if not found or found.group(1) not in masters or re.sub(connection, "", found.group(3)).replace(",", "").strip():
            raise InputError(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        inst = plain(found.group(2))
        components[inst] = (found.group(1), None)
        for pin, value in re.findall(connection, found.group(3)):
            names = [plain(name.strip()) for name in value.strip().strip("{}").split(",") if name.strip()]
            for index, net in enumerate(names):
                nets[net].append((inst, pin if value.strip()[:1] != "{" else f"{pin}[{len(names) - 1 - index}]"))
    return {"components": components, "nets": dict(nets), "pins": pins}


def frozen_exceptions(path):
    """The except names of the [frozen] table in a sign-off configuration or the files that it includes."""
    names, found, pending, read = [], False, [path], set()
    while pending:
        name = pending.pop()
        if name in read:
            continue
        read.add(name)
        if not os.path.isfile(name):
            raise InputError(f"{name} is missing")
        try:
            with open(name, "rb") as file:
                config = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{name}: {error}")
        includes = config.get("include", [])
        pending += [os.path.expandvars(include) for include in ([includes] if isinstance(includes, str) else includes)]
        if "frozen" in config:
            found = True
            excepted = config["frozen"].get("except", [])
            if not isinstance(excepted, list) or not all(isinstance(item, str) for item in excepted):
                raise InputError(f"{name}: [frozen] except is not a list of names")
            names += excepted
    if not found:
        raise InputError(f"{path} and its includes have no [frozen] table")
    return names


# SUPPLY STRAPS

def strap_shapes(report, design, via_layers, path):
    vias = dict(via_layers)
    vias.update(design["vias"])
    shapes = {}
    for net in SUPPLY_NETS:
        body = design["supply"].get(net)
        if body is None:
            raise InputError(f"{path}: no special net {net}")
        if re.search(r"\+ (RECT|POLYGON|VIA)\b", body):
            raise InputError(f"{path}: {net} has shapes outside its routes, which this check does not read")
        kept = Counter()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", body)[1:]:
            found = read_wires("+ ROUTED " + part)
            if not found:
                raise InputError(f"{path}: unparsed {net} route '{' '.join(part.split())[:60]}'")
            for layer, box, via in found:
                if via and via[0] not in vias:
                    raise InputError(f"{path}: {net} uses the unknown via {via[0]}")
                if (box and layer in STRAP_LAYERS) or (via and STRAP_LAYERS & set(vias[via[0]])):
                    kept[(layer, box, via)] += 1
        shapes[net] = kept
    return shapes


def check_straps(report, start, final, via_layers, paths):
    before = strap_shapes(report, start, via_layers, paths[0])
    after = strap_shapes(report, final, via_layers, paths[1])
    for net in SUPPLY_NETS:
        lost, added = before[net] - after[net], after[net] - before[net]
        if not before[net]:
            report.fault(f"{net} has no Metal5 or TopMetal1 shapes in the start")
        if lost or added:
            example = next(iter(lost or added))
            report.fault(f"{net}: {sum(lost.values())} strap shapes gone and {sum(added.values())} new, "
                         f"such as {example[0]} {example[1] or example[2]}")
    report.note("Supply straps: " + ", ".join(f"{net} {sum(before[net].values())} shapes before and "
                                              f"{sum(after[net].values())} after" for net in SUPPLY_NETS))


# CLOCK LEAVES

def clock_tree(netlist):
    """Clock-tree cells and leaf nets with their loads, from the clk and pclk ports through buffers and gates."""
    cells, leaves = set(), {}
    stack = [netlist.ports.get(port) for port in ("clk", "pclk")]
    while stack:
        net = stack.pop()
        if net is None:
            continue
        loads = [(inst, pin) for inst, pin in netlist.loads[net] if inst != "PIN"]
        for inst, pin in loads:
            master = netlist.master(inst)
            if (netlist.is_repeater(inst) and pin == "A") or ("lgcp" in master and pin == "CLK"):
                if inst not in cells:
                    cells.add(inst)
                    stack.append(netlist.pin_net.get((inst, "GCLK" if "lgcp" in master else "X"))
                                 or netlist.output_net(inst))
        if any(pin in ("CLK", "A_CLK") and ("sdf" in netlist.master(inst) or netlist.masters[netlist.master(inst)][3])
               for inst, pin in loads):
            leaves[net] = loads
    return cells, leaves


def free_sinks(leaves, limit):
    free = {}
    for region, member in REGIONS.items():
        room = [limit - len(loads) for loads in leaves.values() if any(member(inst) for inst, pin in loads)]
        free[region] = (len(room), sum(room))
    return free


def check_leaves(report, start_netlist, final_netlist, limit, joined):
    start_cells, start_leaves = clock_tree(start_netlist)
    final_cells, final_leaves = clock_tree(final_netlist)
    if not start_leaves or not final_leaves:
        report.fault(f"{len(start_leaves)} clock leaves found in the start and {len(final_leaves)} in the final")
        return
    for net, loads in sorted(final_leaves.items()):
        if len(loads) > limit:
            report.fault(f"leaf {net} drives {len(loads)} sinks, over the limit of {limit}")
    for inst in sorted(final_cells - start_cells):
        report.fault(f"clock-tree cell {inst} is new")
    for net in sorted(set(final_leaves) - set(start_leaves)):
        others = [inst for inst, pin in final_leaves[net] if joined.get(inst) != net]
        if not RESERVE_LEAF.fullmatch(net):
            report.fault(f"clock net {net} drives sinks but was no leaf in the start")
        elif others:
            report.fault(f"reserve leaf {net} drives {others[0]}, which is no joined spare flop")
    touched = sorted(net for net in set(start_leaves) | set(final_leaves)
                     if set(start_leaves.get(net, [])) != set(final_leaves.get(net, [])))
    report.note(f"Clock leaves: {len(final_leaves)} leaves, at most {max(map(len, final_leaves.values()))} sinks, "
                f"{len(final_cells)} tree cells of which {len(final_cells - start_cells)} new, "
                f"{len(start_cells - final_cells)} removed, {len(touched)} leaves touched")
    for net in touched:
        report.note(f"  {net}: {len(start_leaves.get(net, []))} sinks before, {len(final_leaves.get(net, []))} after")
    before, after = free_sinks(start_leaves, limit), free_sinks(final_leaves, limit)
    for region, (count, room) in after.items():
        if not count:
            report.fault(f"no clock leaf reaches the {region} region")
    report.note("Free sinks: " + ", ".join(f"{region} {before[region][1]} before and {room} after on {count} leaves"
                                           for region, (count, room) in after.items()))


# SCAN CHAINS

def trace_chains(netlist, count):
    chains = {}
    for index in range(count):
        net, chain = netlist.ports.get(f"scan_in[{index}]"), []
        while net is not None:
            scan_pins, ports = netlist.reach(net)
            if f"scan_out[{index}]" in ports:
                chains[index] = chain
                break
            if len(scan_pins) != 1 or scan_pins[0] in chain:
                break
            chain.append(scan_pins[0])
            net = netlist.pin_net.get((scan_pins[0], "Q"))
    return chains


def is_tied(netlist, net):
    driver = netlist.drivers.get(net)
    return net is not None and (re.fullmatch(r"1'b[01]", net) is not None
                                or (driver is not None and netlist.master(driver[0]) in TIE_CELLS))


def loose_pins(netlist, inst):
    loose = []
    for pin in SPARE_TIED_PINS:
        net = netlist.pin_net.get((inst, pin))
        if net is None:
            loose.append((pin, "unconnected"))
        elif not is_tied(netlist, net):
            loose.append((pin, f"on {net}, which no tie cell drives"))
    net = netlist.pin_net.get((inst, "Q"))
    if net is not None and [load for load in netlist.loads.get(net, []) if load[0] != inst]:
        loose.append(("Q", f"on {net}, which has loads"))
    return loose


def check_chains(report, start_netlist, final_netlist, start, settings, spare_prefix, joined):
    clk_count = int(settings["clk_chains"])
    count = clk_count + int(settings["pclk_chains"])
    before, after = trace_chains(start_netlist, count), trace_chains(final_netlist, count)
    flops = {name for name, (master, place) in final_netlist.design["components"].items()
             if master.startswith("sg13g2_sdfrbpq_")}
    new = {name for name in flops if name not in start["components"]}
    added_flops = new | set(joined)
    placed = Counter(inst for chain in after.values() for inst in chain)
    chain_of = {inst: index for index, chain in after.items() for inst in chain}
    for index in range(count):
        if index not in before:
            report.fault(f"chain {index} cannot be traced in the start")
        if index not in after:
            report.fault(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] in the final")
            continue
        wanted = "clk" if index < clk_count else "pclk"
        domains = {str(final_netlist.clock_root(inst)) for inst in after[index]}
        if domains != {wanted}:
            report.fault(f"chain {index} holds flops of {', '.join(sorted(domains))}, not only {wanted}")
        added = len(added_flops & set(after[index]))
        if index in before and abs(len(after[index]) - len(before[index])) > added:
            report.fault(f"chain {index} went from {len(before[index])} to {len(after[index])} flops with {added} new "
                         "or joined")
    unchained = flops - set(placed)
    spares = sorted(name for name in unchained if name.startswith(spare_prefix) and name not in joined)
    for name in sorted(unchained - set(spares) - set(joined))[:10]:
        report.fault(f"scan flop {name} is on no chain{' and is new' if name in new else ''}")
    for name in sorted(name for name, times in placed.items() if times > 1):
        report.fault(f"scan flop {name} is on {placed[name]} chains")

    # A joined spare is a register like any other: on one chain, of its own clock.
    for name in sorted(set(joined) & unchained):
        report.fault(f"joined spare flop {name} on clock leaf {joined[name]} is on no chain")
    for name in sorted(set(joined) & set(chain_of)):
        wanted, root = "clk" if chain_of[name] < clk_count else "pclk", final_netlist.clock_root(name)
        if str(root) != wanted:
            report.fault(f"joined spare flop {name} is clocked from {root} but stitched into chain {chain_of[name]} "
                         f"of {wanted}")
    for name in sorted(name for name in chain_of if name.startswith(spare_prefix) and name not in joined):
        clock = final_netlist.pin_net.get((name, "CLK"))
        if is_tied(final_netlist, clock):
            report.fault(f"spare flop {name} is clocked by its tie but stitched into chain {chain_of[name]}")
        elif name in start["components"] and is_tied(start_netlist, start_netlist.pin_net.get((name, "CLK"))):
            report.fault(f"spare flop {name} is stitched into chain {chain_of[name]}, but the final layout clocks it "
                         f"from no clock leaf")

    # Spare flops may stay off the chains only while their clock and scan pins are tied.
    loose = [(name, pin, state) for name in spares for pin, state in loose_pins(final_netlist, name)]
    for name, pin, state in loose[:10]:
        report.fault(f"spare flop {name} is on no chain and its {pin} is {state}")
    passed = len(spares) - len({name for name, pin, state in loose})

    clk_new = len(added_flops & {inst for index in range(clk_count) for inst in after.get(index, [])})
    spreads = []
    for chains in (before, after):
        lengths = [len(chains[index]) for index in range(clk_count) if index in chains]
        spreads.append(max(lengths) - min(lengths) if lengths else None)
    if None not in spreads and spreads[1] > spreads[0] + clk_new:
        report.fault(f"clk chain spread grew from {spreads[0]} to {spreads[1]} with {clk_new} new flops")
    report.note(f"Scan chains: lengths {[len(before[i]) if i in before else None for i in range(count)]} before, "
                f"{[len(after[i]) if i in after else None for i in range(count)]} after, {len(new)} new flops, "
                f"{len(joined)} joined spare flops, {sum(placed.values())} of {len(flops)} scan flops on chains")
    report.note(f"Spare flops: {len(spares)} named {spare_prefix}* on no chain, {passed} passed with "
                f"{', '.join(SPARE_TIED_PINS[:-1])} and {SPARE_TIED_PINS[-1]} tied")


# JOINED SPARES

def joined_spares(start_netlist, final_layout, prefix):
    """Spare flops that a tie clocked in the start and a clock leaf clocks in the final layout, with their leaves."""
    joined = {}
    for net, loads in clock_tree(final_layout)[1].items():
        for inst, pin in loads:
            if pin == "CLK" and inst.startswith(prefix) and final_layout.master(inst).startswith("sg13g2_sdfrbpq_") \
                    and inst in start_netlist.design["components"] \
                    and is_tied(start_netlist, start_netlist.pin_net.get((inst, "CLK"))):
                joined[inst] = net
    return joined


def check_joined(report, joined, layout, netlist, exceptions, config):
    for name, leaf in sorted(joined.items()):
        for pin in JOINED_PINS:
            if layout.pin_net.get((name, pin)) != netlist.pin_net.get((name, pin)):
                report.fault(f"joined spare flop {name}: {pin} is on {layout.pin_net.get((name, pin))} in the layout "
                             f"and on {netlist.pin_net.get((name, pin))} in the netlist")
        enable = netlist.pin_net.get((name, "SCE"))
        if enable is None or is_tied(netlist, enable):
            report.fault(f"joined spare flop {name} cannot shift: its SCE is {enable or 'unconnected'}")
        reset = netlist.pin_net.get((name, "RESET_B"))
        driver = netlist.drivers.get(reset)
        if reset is None or reset == "1'b0" or (driver and netlist.master(driver[0]) == "sg13g2_tielo"):
            report.fault(f"joined spare flop {name} is held in reset: its RESET_B is {reset or 'unconnected'}")
        if config is None:
            report.fault(f"joined spare flop {name} on {leaf} needs the sign-off configuration (--config) whose "
                         "[frozen] except list names it")
        elif not any(fnmatch.fnmatchcase(name, pattern) for pattern in exceptions):
            report.fault(f"joined spare flop {name} is not in the [frozen] except list of {config}")
    listed = "".join(f", {name} on {leaf}" for name, leaf in sorted(joined.items()))
    report.note(f"Joined spare flops: {len(joined)}{listed}" + (f", exceptions read from {config}" if config else ""))


# PLACEMENT

def check_moved(report, start, final, limit):
    cells = {name: place for name, (master, place) in start["components"].items() if not is_fill(master)}
    if not cells:
        report.fault("the start has no instances to compare")
    removed = [name for name in cells if name not in final["components"]]
    moved = [name for name, place in cells.items() if name in final["components"]
             and final["components"][name][1] != place]
    report.note(f"Moved start instances: {len(moved) + len(removed)} of {len(cells)} ({len(moved)} moved, "
                f"{len(removed)} removed), limit {limit}")
    if len(moved) + len(removed) > limit:
        report.fault(f"{len(moved) + len(removed)} start instances moved or removed, over the limit of {limit}")
    return sorted(removed + moved)


# The names that the sign-off run's frozen table must let pass: start cells removed or moved, new flops and joined
# spare flops.
def write_exceptions(path, changed, start, final, joined):
    flops = sorted(name for name, (master, place) in final["components"].items()
                   if name not in start["components"] and master.startswith("sg13g2_sdf"))
    with open(path, "w") as file:
        file.write(f"# {len(changed)} start cells removed or moved, {len(flops)} new flops and {len(joined)} joined "
                   "spare flops, written by scripts/check_eco.py --exceptions\n")
        file.write("except = [\n")
        for name in changed + flops + sorted(joined):
            file.write(f'    "{name}",\n')
        file.write("]\n")


def check_netlist(report, final, netlist):
    layout = {name: master for name, (master, place) in final["components"].items() if not is_fill(master)}
    cells = {name: master for name, (master, place) in netlist["components"].items()}
    differ = sorted(name for name in set(layout) | set(cells) if layout.get(name) != cells.get(name))
    report.note(f"Netlist: {len(cells)} instances, {len(differ)} differ from the final layout without fill")
    if differ:
        report.fault(f"the netlist and the final layout differ in {len(differ)} instances, such as {differ[0]}")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's final mdu layout with its start database.")
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--max-moved", type=int, required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--exceptions", help="write the names for the frozen table's except list to this file")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list names joined spare flops")
    args = parser.parse_args()
    if not args.spare_prefix:
        parser.error("--spare-prefix must not be empty, or every flop off the chains could pass as a spare")

    report = Report()
    try:
        for path in [args.start, args.final, args.netlist, args.settings] + LEF_FILES:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        exceptions = frozen_exceptions(args.config) if args.config else []
        settings = read_settings(args.settings)
        masters, via_layers = read_lefs(LEF_FILES)
        start, final = read_layout(args.start), read_layout(args.final)
        netlist = read_verilog(args.netlist, masters)

        check_netlist(report, final, netlist)
        check_straps(report, start, final, via_layers, (args.start, args.final))
        start_netlist, final_layout = Connections(start, masters), Connections(final, masters)
        final_netlist = Connections(netlist, masters)
        joined = joined_spares(start_netlist, final_layout, args.spare_prefix)
        check_leaves(report, start_netlist, final_layout, args.max_fanout, joined)
        check_chains(report, start_netlist, final_netlist, start, settings, args.spare_prefix, joined)
        check_joined(report, joined, final_layout, final_netlist, exceptions, args.config)
        changed = check_moved(report, start, final, args.max_moved)
        if args.exceptions:
            write_exceptions(args.exceptions, changed, start, final, joined)
    except (InputError, OSError) as error:
        report.fault(f"cannot check: {error.__class__.__name__} {error}")

    if report.faults:
        print(f"check_eco: {len(report.faults)} faults")
        return 1
    print("check_eco: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
