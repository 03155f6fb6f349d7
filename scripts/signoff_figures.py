#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_figures.py
# Main figures of sign-off runs as a CSV
# ----------------------------------------------------------------------------
"""Write runs/signoff.csv from the report.json of each level's sign-off run.
The CSV has no room for a comment, so runs/README.rst names this generator.

Usage: signoff_figures.py --out runs/signoff.csv build/signoff/lze_lane build/signoff/koel_lze
"""

import argparse
import json
import pathlib
import sys

# Figures that the run record keeps: each figure that the sign-off command's
# record check compares (max_delays_ns was left out once, and the top's
# release run T17 failed that check on it)
MAIN_FIGURES = (
    "bench_",
    "synth_cells",
    "die_area_um2",
    "core_area_um2",
    "cell_area_um2",
    "wire_length_um",
    "power_mw",
    "period_ns",
    "setup_slack_ns",
    "hold_slack_ns",
    "timed_endpoints",
    "exceptions",
    "excepted_endpoints",
    "max_delays_ns",
)


def keep(name):
    if name.startswith(("bench_min_", "bench_max_")):
        return False
    return any(name == figure or (figure.endswith("_") and name.startswith(figure))
               for figure in MAIN_FIGURES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    rows = ["name,figure,value"]
    for run in args.runs:
        report = pathlib.Path(run) / "report.json"
        if not report.is_file():
            sys.exit(f"signoff_figures: no report at {report}")
        data = json.loads(report.read_text())
        figures = data.get("figures")
        if not figures:
            sys.exit(f"signoff_figures: {report} has no figures")
        for name in sorted(figures):
            if keep(name):
                value = figures[name]
                text = f"{value:.6g}" if isinstance(value, float) else str(value)
                rows.append(f"{data['name']},{name},{text}")

    pathlib.Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"signoff_figures: {len(rows) - 1} figures to {args.out}")


if __name__ == "__main__":
    main()
