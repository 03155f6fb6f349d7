#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_budget.py
# Static drop of both levels at 1.25 times peak
# ----------------------------------------------------------------------------
import argparse
import csv
import json
import os
import sys


def ground(net):
    return net.upper() in ("VSS", "GND", "VGND")


def supply_volts(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report.get("figures", {})
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        raise ValueError("%s/report.json has no ir_drop_pct and ir_drop_mv" % folder)
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0 / 1000.0


def voltage_files(folder):
    """Net and voltage file of each rail of a sign-off run."""
    ir = os.path.join(folder, "ir")
    files = sorted(f for f in os.listdir(ir) if f.endswith(".voltage.csv")) if os.path.isdir(ir) else []
    return [(f[:-len(".voltage.csv")], os.path.join(ir, f)) for f in files]


def read_drops(path, reference):
    """Drop in volts at each cell pin (each node if the file names no instance)."""
    rows = list(csv.DictReader(open(path)))
    points = []
    for row in rows:
        volts = float(row["Voltage"])
        points.append((bool(row.get("Instance", "").strip()), float(row["X location"]),
                       float(row["Y location"]), abs(volts - reference)))
    pins = [point[1:] for point in points if point[0]]
    return pins if pins else [point[1:] for point in points]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    worst = {}
    lines = ["%-10s %-5s %10s %10s %12s" % ("level", "rail", "drop mV", "drop %", "x%.2f %%" % args.scale)]
    for name, folder in args.level:
        try:
            supply = supply_volts(folder)
        except (OSError, ValueError) as error:
            failures.append("%s: cannot read the drop (%s)" % (name, error))
            continue
        files = voltage_files(folder)
        if not files:
            failures.append("%s: no voltage file in %s/ir" % (name, folder))
            continue
        for net, path in files:
            points = read_drops(path, 0.0 if ground(net) else supply)
            if not points:
                failures.append("%s %s: empty voltage file" % (name, net))
                continue
            drop = max(point[2] for point in points)
            share = 100.0 * drop / supply
            worst.setdefault(net, {})[name] = share * args.scale
            lines.append("%-10s %-5s %10.2f %10.3f %12.3f" % (name, net, 1e3 * drop, share, share * args.scale))

    names = [name for name, folder in args.level]
    for net, shares in sorted(worst.items()):
        missing = [name for name in names if name not in shares]
        if missing:
            failures.append("%s: no drop from %s" % (net, ", ".join(missing)))
            continue
        total = sum(shares.values())
        lines.append("%-10s %-5s %10s %10s %12.3f  (limit %.1f%%)" % ("sum", net, "", "", total, args.limit_pct))
        if total > args.limit_pct:
            failures.append("%s: %.3f%% at %.2f x peak, over %.1f%%" % (net, total, args.scale, args.limit_pct))
    if not worst:
        failures.append("no rail was read")
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("IR %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "ir_budget.txt"), "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
