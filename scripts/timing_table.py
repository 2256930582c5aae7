#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing report, grouped by unit and register family, with the cause of each
group's worst path."""
import argparse
import collections
import re
import sys

# A group is the check, the startpoint's register family and the endpoint's; lanes and bits are folded.
def family(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"/[A-Za-z_0-9]+$", "", name)


def unit(name):
    parts = family(name).split(".")
    return ".".join(parts[:2]) if parts[0] == "u_search" and len(parts) > 2 else parts[0]


def read_failing(tsv, mode_checks):
    groups = collections.defaultdict(list)
    seen = 0
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        seen += 1
        if len(fields) < 7:
            sys.exit(f"unparsed slack line: {line.rstrip()}")
        side, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        if side != "max" or role not in mode_checks or slack >= 0:
            continue
        groups[(role, family(start), family(end))].append((slack, end, start))
    if seen == 0:
        sys.exit(f"{tsv}: no slack lines")
    return groups


# The worst slack of every endpoint family in a report, failing or not, for a comparison with a later run.
def read_all(tsv, mode_checks):
    worst = {}
    seen = 0
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        seen += 1
        if len(fields) < 7:
            sys.exit(f"unparsed slack line: {line.rstrip()}")
        if fields[1] != "max" or fields[2] not in mode_checks:
            continue
        key = (fields[2], family(fields[5]))
        worst[key] = min(worst.get(key, float(fields[4])), float(fields[4]))
    if seen == 0:
        sys.exit(f"{tsv}: no slack lines")
    return worst


# PATH REPORTS
def read_paths(path_file):
    paths = {}
    name = None
    for line in open(path_file):
        line = line.rstrip("\n")
        if line.startswith("ENDPOINT "):
            name = line.split(" ", 1)[1]
            paths[name] = {"lines": [], "at": {}}
        elif name is None:
            sys.exit(f"{path_file}: text before the first endpoint")
        elif line == "MISSING":
            paths[name]["missing"] = True
        elif line.startswith("AT "):
            _, inst, x, y = line.split()
            paths[name]["at"][inst] = (float(x), float(y))
        else:
            paths[name]["lines"].append(line)
    return paths


ROW = re.compile(r"^\s*(\d+)?\s+(?:[-0-9.]+\s+)*?([-0-9.]+)\s+([-0-9.]+)\s+[v^] (\S+) \((\S+)\)")


def describe(path, start, end):
    lines = path["lines"]
    try:
        arrival_at = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    except StopIteration:
        sys.exit(f"no data arrival time in the path to {end}")
    # The timer's own startpoint may differ from the sign-off report's where slacks are close.
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            break
    else:
        sys.exit(f"no startpoint in the path to {end}")
    start_pin = None if any("(input port" in line for line in lines[:3]) else start + "/CLK"
    rows = []
    for line in lines[:arrival_at]:
        match = ROW.match(line)
        if match:
            fanout, delay, time, pin, cell = match.groups()
            rows.append((int(fanout) if fanout else 0, float(delay), float(time), pin, cell))
    # The data path begins at the startpoint's clock pin (a register) or at the port.
    begin = None
    for index, row in enumerate(rows):
        pin = row[3]
        if start_pin and pin.split("/")[0] == start_pin.split("/")[0]:
            begin = index
            break
        if not start_pin and pin == start:
            begin = index
            break
    if begin is None:
        for index, line in enumerate(lines[:arrival_at]):
            if start in line and "(in)" in line:
                begin = index
        if begin is None:
            sys.exit(f"start {start} not found on the path to {end}")
        launch = 0.0
        data = rows
    else:
        launch = rows[begin][2]
        data = rows[begin:]
    cells = [row for row in data[1:]]
    levels = len(cells)
    buffers = sum(1 for row in cells if re.search(r"_(buf|inv)_\d+$", row[4]))
    fanout = max([row[0] for row in data] or [0])
    # Placed hops from instance to instance along the data path.
    insts = [row[3].split("/")[0] for row in data]
    points = [path["at"][inst] for inst in insts if inst in path["at"]]
    hops = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    span = abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1]) if len(points) > 1 else 0.0
    capture = None
    for line in lines[arrival_at:]:
        match = ROW.match(line)
        if match and match.group(4).split("/")[0] == end.split("/")[0]:
            capture = float(match.group(3))
            break
    return {"levels": levels, "buffers": buffers, "fanout": fanout, "hops": hops, "span": span,
            "launch": launch, "capture": capture, "start": start, "port": start_pin is None}


def cause(role, start, end, figures):
    if "u_macro" in start:
        return "SRAM read"
    if figures["port"]:
        return "port budget"
    if "u_core_reset" in start:
        return "reset fanout"
    if figures["buffers"] >= 5 and figures["buffers"] * 5 >= figures["levels"] * 2:
        return "fanout"
    if figures["hops"] > 1500:
        return "wire across the die"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--ends", help="write the worst endpoint of each group here")
    parser.add_argument("--paths", help="the path reports of those endpoints")
    parser.add_argument("--run", default="", help="the run that made the report, for the table's caption")
    parser.add_argument("--out")
    parser.add_argument("--compare", help="a later run's report: the worst slack at each group's endpoints there")
    parser.add_argument("--compare-run", default="", help="the later run, for the column's heading")
    args = parser.parse_args()
    groups = read_failing(args.tsv, {"setup", "recovery"})
    ordered = sorted(groups.items(), key=lambda item: min(item[1])[0])
    if args.ends:
        with open(args.ends, "w") as handle:
            for _, items in ordered:
                handle.write(min(items)[1] + "\n")
        print(f"{len(ordered)} groups, {sum(len(items) for items in groups.values())} failing endpoints")
        return
    paths = read_paths(args.paths)
    later = read_all(args.compare, {"setup", "recovery"}) if args.compare else None
    rows = []
    for (role, start_family, end_family), items in ordered:
        slack, end, start = min(items)
        if end not in paths or paths[end].get("missing"):
            sys.exit(f"no path report for {end}")
        figures = describe(paths[end], start, end)
        rows.append((unit(end), role, start_family, end_family, len(items), slack, sum(i[0] for i in items),
                     figures, cause(role, figures["start"], end, figures)))
    out = open(args.out, "w") if args.out else sys.stdout
    out.write(f".. Generated by scripts/timing_table.py from {args.run}.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    header = ["unit", "check", "from", "to", "ends", "worst (ns)", "levels", "buffers", "fanout", "path (um)",
              "cause"]
    if later is not None:
        header.append(f"worst at these ends, {args.compare_run} (ns)")
    out.write("   * - " + "\n     - ".join(header) + "\n")
    for unit_name, role, start_family, end_family, count, slack, _, figures, reason in rows:
        cells = [unit_name, role, f"``{start_family}``", f"``{end_family}``", str(count), f"{slack:+.3f}",
                 str(figures["levels"]), str(figures["buffers"]), str(figures["fanout"]), f"{figures['hops']:.0f}",
                 reason]
        if later is not None:
            found = later.get((role, end_family))
            cells.append(f"{found:+.3f}" if found is not None else "no such endpoint")
        out.write("   * - " + "\n     - ".join(cells) + "\n")
    by_cause = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        entry = by_cause[row[8]]
        entry[0] += row[4]
        entry[1] = min(entry[1], row[5])
        entry[2] += row[6]
    out.write("\n.. list-table::\n   :header-rows: 1\n\n")
    out.write("   * - cause\n     - ends\n     - worst (ns)\n     - total (ns)\n")
    for reason, (count, worst, total) in sorted(by_cause.items(), key=lambda item: item[1][1]):
        out.write(f"   * - {reason}\n     - {count}\n     - {worst:+.3f}\n     - {total:+.2f}\n")


if __name__ == "__main__":
    main()
