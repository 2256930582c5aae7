#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ENABLED = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}
FREE = {"$dff", "$adff", "$aldff", "$dffsr", "$sdff"}


def fail(message):
    print("FAIL enable duty: " + message, file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish in {timeout} s (see {log})")
    return result.returncode


def bank_of(cell_name):
    return re.sub(r"(\[\d+(:\d+)?\])+$", "", cell_name.split("$")[0])


def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="RTL copy with its design.json, bench and cases")
    parser.add_argument("--out", required=True, help="work folder for the netlist, build and logs")
    parser.add_argument("--rst", help="table of the banks, else standard output")
    parser.add_argument("--csv", help="CSV of every bank")
    parser.add_argument("--run", default="workload", help="name of the bench run to measure")
    parser.add_argument("--min-flops", type=int, default=16)
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    src = os.path.abspath(arguments.src)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    design_path = os.path.join(src, "design.json")
    if not os.path.isfile(design_path):
        fail("missing file " + design_path)
    design = json.load(open(design_path))
    rtl = [os.path.join(src, name) for name in design["files"]]
    bench = [os.path.join(src, name) for name in design["bench"]["files"]]
    for path in rtl + bench:
        if not os.path.isfile(path):
            fail("missing file " + path)
    runs = [args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=" + arguments.run]
    if len(runs) != 1:
        fail(f"{design_path}: expected one run +test={arguments.run}, found {len(runs)}")
    clocks = [clock["port"] for clock in design["clocks"]]
    period = design["clocks"][0]["period_ns"]
    defines = ["FUNCTIONAL"] + list(design.get("defines") or [])

    # RTL TO A FLAT NETLIST
    # Enables are found before flattening so that each register keeps the name of the signal that it drives,
    # which is how synthesis names its flops.
    standard = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    libraries = [standard]
    models = []
    for macro in design.get("macros") or []:
        libraries.append(os.path.join(pdk, f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"))
        models.append(os.path.join(pdk, f"ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{macro}.v"))
    if models:
        models.append(os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/"
                                        "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in libraries + models:
        if not os.path.isfile(path):
            fail("missing file " + path)
    script = os.path.join(out, "flatten.ys")
    netlist = os.path.join(out, "flat.v")
    netlist_json = os.path.join(out, "flat.json")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write("read_verilog " + " ".join("-D" + define for define in defines) + " " + " ".join(rtl) + "\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("proc\nopt_dff\nrename -wire t:$*dff*\nflatten\nopt_clean\nautoname\n")
        handle.write(f"write_json {netlist_json}\nwrite_verilog -noattr {netlist}\n")
    if run(["yosys", "-q", "-s", script], os.path.join(out, "yosys.log")) != 0:
        fail(f"yosys failed (see {out}/yosys.log)")

    module = json.load(open(netlist_json))["modules"].get(design["top"])
    if module is None:
        fail(f"{netlist_json}: no module {design['top']}")
    names = {}
    ports = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = offset + (width - 1 - position if upto else position)
            reference = f"\\{name} " if width == 1 and offset == 0 else f"\\{name} [{index}]"
            if bit not in names or len(name) < len(names[bit][0]):
                names[bit] = (name, reference)
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name

    def signal(bits, what):
        if len(bits) != 1:
            fail(f"{what} has {len(bits)} bits")
        bit = bits[0]
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit not in names:
            fail(f"{what} has no named net")
        return names[bit][1]

    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (name, connections["CLK"][0], connections["GATE"], connections["SCE"])

    # REGISTERS AND THEIR LOAD CONDITIONS
    registers = []
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if not kind.startswith("$") or "dff" not in kind and "latch" not in kind:
            continue
        if kind not in ENABLED | FREE:
            fail(f"register {name} is a {kind}, which this script does not count")
        if name.startswith("$"):
            fail(f"register {name} kept no name of its own")
        parameters = cell["parameters"]
        if int(str(parameters.get("CLK_POLARITY", "1")), 2) != 1:
            fail(f"register {name} is clocked on the falling edge")
        connections = cell["connections"]
        clock_bit = connections["CLK"][0]
        gate = None
        if clock_bit in gates:
            gate, root_bit, _, _ = gates[clock_bit]
        else:
            root_bit = clock_bit
        if root_bit not in ports or ports[root_bit] not in clocks:
            fail(f"register {name} has a clock that is neither a clock port nor a clock gate on one")
        condition = "1'b1"
        if kind in ENABLED:
            polarity = int(str(parameters["EN_POLARITY"]), 2)
            enable = signal(connections["EN"], f"enable of {name}")
            condition = enable if polarity else f"!{enable}"
            if kind == "$sdffe":
                reset_polarity = int(str(parameters["SRST_POLARITY"]), 2)
                reset = signal(connections["SRST"], f"reset of {name}")
                condition = f"({condition}) || ({reset if reset_polarity else '!' + reset})"
        registers.append({
            "cell": name, "bank": bank_of(name), "flops": len(connections["Q"]), "clock": ports[root_bit],
            "gate": gate.rsplit(".u_cell", 1)[0] if gate else "", "edge": signal([clock_bit], f"clock of {name}"),
            "condition": condition, "enabled": condition != "1'b1",
        })
    if not registers:
        fail("no registers in the flat netlist")

    # COUNTERS
    text = open(netlist).read()
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{netlist}: no endmodule")
    lines = []
    for index, clock in enumerate(clocks):
        lines.append(f"  integer duty_clock_{index} = 0;")
        lines.append(f"  always @(posedge {clock}) duty_clock_{index} = duty_clock_{index} + 1;")
    for index, register in enumerate(registers):
        lines.append(f"  integer duty_count_{index} = 0;")
        lines.append(f"  always @(posedge {register['edge']}) if ({register['condition']}) "
                     f"duty_count_{index} = duty_count_{index} + 1;")
    lines.append("  final begin")
    for index, clock in enumerate(clocks):
        lines.append(f'    $display("DUTY clock {clock} %0d", duty_clock_{index});')
    for index in range(len(registers)):
        lines.append(f'    $display("DUTY register {index} %0d", duty_count_{index});')
    lines.append("  end")
    counted = os.path.join(out, "counted.v")
    with open(counted, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])

    # BENCH BUILD AND RUN
    cells = sorted(glob.glob(os.path.join(src, "tb/cells/*.v")))
    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", design["bench"].get("timescale") or "1ns/1ps", "-Wno-fatal"] + \
        ["+define+" + define for define in defines] + \
        ["--top-module", design["bench"]["top"], "-Mdir", build, "-o", "bench", counted] + cells + models + bench
    if run(command, os.path.join(out, "build.log")) != 0:
        fail(f"the bench did not build (see {out}/build.log)")
    log = os.path.join(out, "run.log")
    plusargs = runs[0].split() + [f"+period_ns={period}"]
    status = run([os.path.join(build, "bench")] + plusargs, log, cwd=src, timeout=600)
    output = open(log).read().splitlines()
    # The counts are printed at the finish, after the bench's own last line.
    lines = [line for line in output if not line.startswith("- ") and not line.startswith("DUTY ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or \
            any("BENCH FAIL" in line or "%Error" in line for line in output):
        fail(f"the {arguments.run} run failed (exit {status}, see {log})")

    clock_counts = {}
    counts = {}
    for line in output:
        match = re.fullmatch(r"DUTY clock (\S+) (\d+)", line)
        if match:
            clock_counts[match.group(1)] = int(match.group(2))
            continue
        match = re.fullmatch(r"DUTY register (\d+) (\d+)", line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
            continue
        if line.startswith("DUTY"):
            fail(f"{log}: cannot parse '{line}'")
    if set(clock_counts) != set(clocks) or len(counts) != len(registers):
        fail(f"{log}: printed {len(clock_counts)} clock and {len(counts)} register counts, "
             f"expected {len(clocks)} and {len(registers)}")
    for clock, count in clock_counts.items():
        if count == 0:
            fail(f"clock {clock} did not run in the {arguments.run} run")

    # BANKS
    banks = defaultdict(lambda: {"flops": 0, "loads": 0.0, "clock": set(), "gate": set(), "enabled": 0})
    for index, register in enumerate(registers):
        bank = banks[register["bank"]]
        if counts[index] > clock_counts[register["clock"]]:
            fail(f"register {register['cell']} loads {counts[index]} times in "
                 f"{clock_counts[register['clock']]} cycles")
        bank["flops"] += register["flops"]
        bank["loads"] += register["flops"] * counts[index] / clock_counts[register["clock"]]
        bank["clock"].add(register["clock"])
        if register["gate"]:
            bank["gate"].add(register["gate"])
        if register["enabled"]:
            bank["enabled"] += register["flops"]
    rows = []
    csv_rows = []
    for name in sorted(banks, key=lambda name: (-banks[name]["flops"], name)):
        bank = banks[name]
        if len(bank["clock"]) != 1:
            fail(f"bank {name} has registers on the clocks {', '.join(sorted(bank['clock']))}")
        duty = bank["loads"] / bank["flops"]
        if bank["gate"]:
            kind = "gated" + (" and enabled" if bank["enabled"] else "")
        elif bank["enabled"] == bank["flops"]:
            kind = "enabled"
        elif bank["enabled"]:
            kind = "partly enabled"
        else:
            kind = "free"
        gate = "/".join(sorted(bank["gate"]))
        csv_rows.append([name, bank["flops"], next(iter(bank["clock"])), gate, kind, f"{duty:.5f}"])
        if bank["flops"] >= arguments.min_flops:
            rows.append([name, bank["flops"], next(iter(bank["clock"])), kind, gate or "-", f"{duty:.4f}"])

    title = f"Enable duty of {os.path.relpath(src)}"
    report = [title, "=" * len(title), ""]
    report.append(f"Run {runs[0]} on the RTL: {clock_counts[clocks[0]]} cycles of {clocks[0]}"
                  + "".join(f", {clock_counts[clock]} of {clock}" for clock in clocks[1:])
                  + f". Banks of {arguments.min_flops} flops or more, {len(rows)} of {len(banks)}. The duty is the "
                  "share of its clock's cycles in which a flop of the bank loads, averaged over its flops. A gated "
                  "bank loads on the edges that pass its gate, and a free bank on every edge.")
    report.append("")
    report.append(rst_table(["bank", "flops", "clock", "kind", "clock gate", "enable duty"], rows))
    text = "\n".join(report) + "\n"
    if arguments.rst:
        open(arguments.rst, "w").write(text)
    else:
        sys.stdout.write(text)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bank", "flops", "clock", "gate", "kind", "duty"])
            writer.writerows(csv_rows)


if __name__ == "__main__":
    main()
