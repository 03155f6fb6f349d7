#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py
# SLVT share of standard cells by level and in total
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import netlist

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(module):
    cells = {"R": 0, "L": 0, "SL": 0}
    blocks = {}
    for master, name, pins in module.instances:
        found = CELL.match(master)
        if found and not PHYSICAL.match(master):
            cells[found.group(1)] += 1
        elif not found:
            blocks[master] = blocks.get(master, 0) + 1
    return cells, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("TOP", "NETLIST"), required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    levels = {}
    for top, path in args.level:
        modules = netlist.read([path])
        if top not in modules:
            sys.exit("vt_share: no module %s in %s" % (top, path))
        levels[top] = count(modules[top])

    # Placed total: each lower level counts once for every copy
    copies = {top: 1 for top in levels}
    for top, (cells, blocks) in levels.items():
        for block, number in blocks.items():
            if block in levels:
                copies[block] = number

    lines = ["%-12s %7s %9s %9s %9s %8s" % ("level", "copies", "cells", "SLVT", "LVT", "SLVT %")]
    failures = []
    total_cells = 0
    total_slvt = 0
    for top, (cells, blocks) in levels.items():
        all_cells = sum(cells.values())
        if all_cells == 0:
            failures.append("%s has no standard cells" % top)
            continue
        share = 100.0 * cells["SL"] / all_cells
        lines.append("%-12s %7d %9d %9d %9d %8.2f" % (top, copies[top], all_cells, cells["SL"], cells["L"], share))
        if share > args.limit_pct:
            failures.append("%s: SLVT %.2f%% of cells, over %.0f%%" % (top, share, args.limit_pct))
        total_cells += copies[top] * all_cells
        total_slvt += copies[top] * cells["SL"]
    if total_cells:
        share = 100.0 * total_slvt / total_cells
        lines.append("%-12s %7s %9d %9d %9s %8.2f" % ("total", "", total_cells, total_slvt, "", share))
        if share > args.limit_pct:
            failures.append("total: SLVT %.2f%% of cells, over %.0f%%" % (share, args.limit_pct))
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("SLVT %s (limit %.0f%% of standard cells; taps, fill and decaps left out)"
                 % ("FAIL" if failures else "PASS", args.limit_pct))
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
