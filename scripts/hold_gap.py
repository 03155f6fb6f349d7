#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_gap.py
# Flow against sign-off hold slack, endpoint by endpoint
# ----------------------------------------------------------------------------
import argparse
import sys


def read_flow(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, slack = fields[0], float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"hold_gap: unparsed line {number} of {path}")
            if len(fields) != 2:
                sys.exit(f"hold_gap: unparsed line {number} of {path}")
            slacks[pin] = slack
    return slacks


# Fact lines of a sign-off timing session: slack, min, hold, ..., slack in
# ns, endpoint, startpoint
def read_signoff(path, slacks):
    found = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            try:
                slack, pin = float(fields[4]), fields[5]
            except (IndexError, ValueError):
                sys.exit(f"hold_gap: unparsed hold line {number} of {path}")
            slacks[pin] = min(slack, slacks.get(pin, slack))
            found += 1
    if found == 0:
        sys.exit(f"hold_gap: no hold slack in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--near-ps", type=float, default=20.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = {}
    for path in args.signoff:
        read_signoff(path, signoff)
    common = sorted(pin for pin in signoff if pin in flow)
    if len(common) < 0.95 * len(signoff):
        sys.exit(f"hold_gap: {len(signoff) - len(common)} of {len(signoff)} sign-off endpoints missing in the flow's list")

    # Gap in ps: above zero where the flow reads more slack than sign-off
    gaps = sorted((flow[pin] - signoff[pin]) * 1000.0 for pin in common)
    near = [pin for pin in common if signoff[pin] * 1000.0 < args.near_ps]
    near_gaps = sorted((flow[pin] - signoff[pin]) * 1000.0 for pin in near)
    worst = sorted(common, key=lambda pin: signoff[pin] - flow[pin])[:10]

    with open(args.report, "w") as out:
        out.write(f"level {args.level}: {len(common)} hold endpoints at FF in both lists\n")
        out.write("gap = flow slack - sign-off slack, ps\n")
        for share in (0.0, 0.01, 0.5, 0.99, 0.999, 1.0):
            index = min(len(gaps) - 1, int(share * len(gaps)))
            out.write(f"  quantile {share:5.3f}  {gaps[index]:7.2f}\n")
        if near_gaps:
            out.write(f"endpoints under {args.near_ps:.0f} ps at sign-off: {len(near_gaps)}, "
                      f"largest gap {near_gaps[-1]:.2f} ps\n")
        out.write(f"largest gap {gaps[-1]:.2f} ps, at:\n")
        for pin in worst:
            out.write(f"  {pin}  flow {flow[pin] * 1000.0:7.2f}  sign-off {signoff[pin] * 1000.0:7.2f}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
