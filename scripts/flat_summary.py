#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_summary.py
# Judge flat slack, clock insertion and skew
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

SLACK = re.compile(r"^(setup|hold)\s+(\w+)\s+(\w+)\s+worst slack\s+(-?[\d.]+|INF|-INF)")
TOTAL = re.compile(r"^(setup|hold)\s+(\w+)\s+(\w+)\s+wns.*tns\s+(-?[\d.]+) ps\s+failing endpoints (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--setup", nargs="+", required=True, metavar="MODE_CORNER")
    parser.add_argument("--hold", nargs="+", required=True, metavar="MODE_CORNER")
    parser.add_argument("--clock", nargs="+", required=True, metavar="CORNER")
    parser.add_argument("--tree-built", type=int, required=True)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = ["%-6s %-6s %-3s %10s %12s %9s" % ("check", "mode", "", "wns ps", "tns ps", "failing")]
    for run in sorted(set(args.setup + args.hold + ["func_" + corner for corner in args.clock])):
        annotation = os.path.join(args.dir, "%s.txt.annotation" % run)
        text = open(annotation).read() if os.path.exists(annotation) else ""
        missing = re.search(r"unannotated drivers with loads (\d+)", text)
        if not missing or int(missing.group(1)):
            failures.append("%s: parasitics missing on %s drivers with loads (%s)"
                            % (run, missing.group(1) if missing else "all", annotation))

    for check, runs in (("setup", args.setup), ("hold", args.hold)):
        for run in runs:
            mode, corner = run.split("_")
            path = os.path.join(args.dir, "%s_%s.txt" % (mode, corner))
            found = None
            total = None
            if os.path.exists(path):
                for line in open(path):
                    match = SLACK.match(line)
                    if match and match.group(1) == check:
                        found = float(match.group(4)) if "INF" not in match.group(4) else None
                    match = TOTAL.match(line)
                    if match and match.group(1) == check:
                        total = (float(match.group(4)), int(match.group(5)))
            if found is None or total is None:
                failures.append("%s %s %s: no slack in %s" % (check, mode, corner, path))
                continue
            lines.append("%-6s %-6s %-3s %10.1f %12.1f %9d" % (check, mode, corner, min(found, 0.0),
                                                                total[0], total[1]))
            if found < 0:
                failures.append("%s %s %s: worst slack %.1f ps" % (check, mode, corner, found))

    lines.append("")
    lines.append("%-6s %-3s %8s %14s %10s %18s" % ("clock", "", "sinks", "insertion ps", "skew ps",
                                                  "with derates ps"))
    if not args.tree_built:
        failures.append("clock: the layout has no clock tree yet, so insertion and skew are not judged")
    for corner in args.clock if args.tree_built else []:
        path = os.path.join(args.dir, "clock_%s.txt" % corner)
        text = open(path).read() if os.path.exists(path) else ""
        sinks = re.search(r"sinks (\d+) of (\d+)", text)
        insertion = re.search(r"insertion (-?[\d.]+) ps at (\S+)", text)
        skew = re.search(r"^skew (-?[\d.]+) ps", text, re.M)
        derated = re.search(r"skew with derates (-?[\d.]+) ps", text)
        if not (sinks and insertion and skew):
            failures.append("clock %s: no arrivals in %s" % (corner, path))
            continue
        if sinks.group(1) != sinks.group(2):
            failures.append("clock %s: %s of %s clock pins have no arrival" % (corner, sinks.group(1), sinks.group(2)))
        lines.append("%-6s %-3s %8s %14.1f %10.1f %18s" % ("clk", corner, sinks.group(2), float(insertion.group(1)),
                                                            float(skew.group(1)),
                                                            derated.group(1) if derated else "-"))
        if float(insertion.group(1)) > args.insertion_ps:
            failures.append("clock %s: insertion %.1f ps at %s, over %.0f" % (corner, float(insertion.group(1)),
                                                                             insertion.group(2), args.insertion_ps))
        if float(skew.group(1)) > args.skew_ps:
            failures.append("clock %s: skew %.1f ps, over %.0f" % (corner, float(skew.group(1)), args.skew_ps))

    lines.extend("FAIL " + failure for failure in failures)
    lines.append("FLAT TIMING %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
