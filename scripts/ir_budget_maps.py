#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_budget_maps.py
# Drop maps beside the drop budget check
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt

from ir_budget import ground, read_drops, supply_volts, voltage_files


def draw(points, supply, scale, title, path):
    figure, axes = plt.subplots(figsize=(4.2, 3.6), dpi=110)
    shown = axes.scatter([p[0] for p in points], [p[1] for p in points], s=1.5, linewidths=0,
                         c=[100.0 * scale * p[2] / supply for p in points], cmap="inferno_r")
    figure.colorbar(shown, ax=axes, label="drop at %.2f x peak (%% of supply)" % scale)
    axes.set_title(title, fontsize=9)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_aspect("equal")
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    drawn = 0
    missing = 0
    for name, folder in args.level:
        try:
            supply = supply_volts(folder)
        except (OSError, ValueError) as error:
            print("%s: no map, cannot read the drop (%s)" % (name, error))
            missing += 1
            continue
        files = voltage_files(folder)
        if not files:
            print("%s: no map, no voltage file in %s/ir" % (name, folder))
            missing += 1
        for net, path in files:
            points = read_drops(path, 0.0 if ground(net) else supply)
            if not points:
                print("%s %s: no map, empty voltage file" % (name, net))
                missing += 1
                continue
            share = 100.0 * max(point[2] for point in points) / supply
            picture = os.path.join(args.out, "%s_%s.png" % (name, net))
            draw(points, supply, args.scale, "%s %s, worst %.2f%%" % (name, net, share * args.scale), picture)
            print("%s %s: %s" % (name, net, picture))
            drawn += 1
    if missing or not drawn:
        sys.exit("ir_budget_maps: %d maps drawn, %d missing" % (drawn, missing))


if __name__ == "__main__":
    main()
