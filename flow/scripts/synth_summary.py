#!/usr/bin/env python3
import re
import sys


def main():
    counts = {}
    pattern = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL)|fakeram\S*)\s*$")
    with open(sys.argv[1]) as stat:
        for line in stat:
            match = pattern.match(line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"no cell counts found in {sys.argv[1]}")

    macros = sum(n for cell, n in counts.items() if cell.startswith("fakeram"))
    cells = {cell: n for cell, n in counts.items() if not cell.startswith("fakeram")}
    total = sum(cells.values())
    buffers = sum(n for cell, n in cells.items() if cell.startswith("BUF"))
    ties = sum(n for cell, n in cells.items() if cell.startswith("TIE"))
    flops = sum(n for cell, n in cells.items() if cell.startswith("DFF"))
    gates = sum(n for cell, n in cells.items() if cell.startswith("ICG"))
    by_vt = {vt: sum(n for cell, n in cells.items() if cell.endswith("_" + vt)) for vt in ("L", "R", "SL")}

    print(f"standard cells       {total}")
    print(f"logic cells          {total - buffers - ties}")
    print(f"buffers              {buffers}")
    print(f"flops                {flops}")
    print(f"clock gates          {gates}")
    print(f"macros               {macros}")
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:<20} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)")
    # The SLVT limit of the requirements counts the cells of the delivered netlist, and the own SLVT
    # check judges it on the final database, where the tree, hold and repair buffers are counted too
    # (22.8% here gave 14.8% there on the third full pass). The share of the mapped netlist is
    # reported, and only flagged.
    if 100.0 * by_vt["SL"] / total > 25.0:
        print("SLVT share above 25% in the mapped netlist; the limit is judged on the final netlist")


if __name__ == "__main__":
    main()
