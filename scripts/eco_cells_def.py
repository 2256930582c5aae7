#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of the final DEF that keeps only the macros and the cells that are not in the start DEF, with no nets, for a
# picture of where a late change put its cells. A metal-only fix adds no cell, so with --nets the copy keeps the
# listed nets with their wires and every cell on them instead.


def components(text):
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    return start, end, re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", help="file of net names, one a line: keep these nets, their wires and their cells")
    args = parser.parse_args()
    if args.nets:
        keep_nets(args)
        return

    start_names = {entry.split()[1] for entry in components(open(args.start).read())[2]}
    text = open(args.final).read()
    begin, end, entries = components(text)
    kept = [entry for entry in entries
            if entry.split()[2].startswith("RM_IHPSG13")
            or (entry.split()[1] not in start_names and not entry.split()[2].startswith("sg13g2_fill"))]
    added = sum(1 for entry in kept if not entry.split()[2].startswith("RM_IHPSG13"))
    if not added:
        sys.exit("eco_cells_def: the final layout has no cell that its start lacks")
    body = text[:begin] + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[end:]
    body = re.sub(r"\nSPECIALNETS \d+ ;.*?END SPECIALNETS\n", "\n", body, flags=re.S)
    body = re.sub(r"\nNETS \d+ ;.*?END NETS\n", "\n", body, flags=re.S)
    body = re.sub(r"\nGROUPS \d+ ;.*?END GROUPS\n", "\n", body, flags=re.S)
    open(args.out, "w").write(body)
    print(f"eco_cells_def: {added} added cells and the macros in {args.out}")


def keep_nets(args):
    names = {line.strip() for line in open(args.nets) if line.strip()}
    if not names:
        sys.exit(f"eco_cells_def: {args.nets} names no net")
    text = open(args.final).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    statements = re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S)
    nets = [statement for statement in statements if statement.split()[1] in names]
    found = {statement.split()[1] for statement in nets}
    if found != names:
        sys.exit(f"eco_cells_def: nets not in {args.final}: {', '.join(sorted(names - found))}")
    cells = {match for statement in nets for match in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement)} - {"PIN"}
    begin, finish, entries = components(text)
    kept = [entry for entry in entries if entry.split()[2].startswith("RM_IHPSG13") or entry.split()[1] in cells]
    body = text[:begin] + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[finish:]
    body = re.sub(r"\nSPECIALNETS \d+ ;.*?END SPECIALNETS\n", "\n", body, flags=re.S)
    body = re.sub(r"\nNETS \d+ ;.*?END NETS\n", f"\nNETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n", body,
                  flags=re.S)
    body = re.sub(r"\nGROUPS \d+ ;.*?END GROUPS\n", "\n", body, flags=re.S)
    open(args.out, "w").write(body)
    print(f"eco_cells_def: {len(nets)} nets with their wires and {len(kept)} cells and macros in {args.out}")


if __name__ == "__main__":
    main()
