#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cells_picture.py
# Picture of the cells that an ECO added and removed
# ----------------------------------------------------------------------------

import argparse
import json
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, units and placed components of a DEF."""
    units = 1000.0
    die = None
    components = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if die is None:
        raise SystemExit(f"eco_cells_picture: no DIEAREA in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True, help="the patch's JSON report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, final = read_def(args.final)
    _, start = read_def(args.start)
    report = json.load(open(args.report))

    added = {name: place for name, place in final.items() if name.startswith(args.prefix + "_")}
    removed = {}
    for cell in report["cells_removed"]:
        name = cell["name"].replace("\\", "")
        if name not in start:
            raise SystemExit(f"eco_cells_picture: removed cell {name} is not in the start")
        removed[name] = start[name]
    if not added:
        raise SystemExit(f"eco_cells_picture: no cell named {args.prefix}_* in the final DEF")

    xs = [place[1] for place in list(added.values()) + list(removed.values())]
    ys = [place[2] for place in list(added.values()) + list(removed.values())]
    margin = 15.0
    zoom = [min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin]

    figure, axes = plt.subplots(1, 2, figsize=(13, 6.2))
    for axis, box in zip(axes, [die, zoom]):
        for name, (master, x, y, orient) in final.items():
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            axis.add_patch(Rectangle((x, y), width, height, facecolor="0.85", edgecolor="0.5", linewidth=0.5))
            if axis is axes[0] and master.startswith("lze_lane"):
                axis.text(x + width / 2, y + height / 2, name, ha="center", va="center", fontsize=8)
        axis.scatter([p[1] for p in removed.values()], [p[2] for p in removed.values()],
                     marker="x", color="tab:blue", s=22, label=f"removed ({len(removed)})", zorder=3)
        axis.scatter([p[1] for p in added.values()], [p[2] for p in added.values()],
                     marker="o", facecolors="none", edgecolors="tab:red", s=22, label=f"added ({len(added)})", zorder=4)
        axis.set_xlim(box[0], box[2])
        axis.set_ylim(box[1], box[3])
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
    axes[0].add_patch(Rectangle((zoom[0], zoom[1]), zoom[2] - zoom[0], zoom[3] - zoom[1],
                                fill=False, edgecolor="tab:red", linewidth=1.0))
    axes[0].set_title("Whole top")
    axes[1].set_title("Around the changed cells")
    axes[1].legend(loc="upper right", fontsize=8)
    figure.suptitle(args.title, fontsize=10)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"eco_cells_picture: {len(added)} added and {len(removed)} removed cells, window "
          f"{zoom[0]:.1f} {zoom[1]:.1f} {zoom[2]:.1f} {zoom[3]:.1f} um, written to {args.out}")


if __name__ == "__main__":
    main()
