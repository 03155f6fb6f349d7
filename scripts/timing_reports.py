#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_reports.py
# Slack tables, worst paths and clock figures of both levels
# ----------------------------------------------------------------------------
"""Write the timing record of one sign-off run of each level: slack and TNS
by mode and corner from the run's own endpoint slacks, the worst paths of
the project's own sessions on the run's netlist and parasitics, and clock
insertion and skew per level and flat.

Usage: timing_reports.py --level lze_lane RUN L6 --level koel_lze RUN T6
           --sessions DIR --flat DIR --rst FILE --excerpts DIR
"""

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys

SLACK_LINE = re.compile(r"^slack\t(max|min)\t([a-z ]+)\t([01])\t(-?[0-9.]+(?:e-?\d+)?)\t(\S+)\t(\S*)$")
WORST_LINE = re.compile(r"^worst\t(max|min)\t(-?[0-9.]+(?:e-?\d+)?)$")
SUMMARY = re.compile(r"^summary (setup|hold) worst (-?[0-9.]+|-?INF) tns (-?[0-9.]+) failing (\d+)$")
REFERENCE = re.compile(r"^reference (\S+) run (\S+) own (\S+)$")
ANNOTATION = re.compile(r"Found (\d+) unannotated drivers")
SESSION_CLOCK = re.compile(r"^clock (\S+) (sinks|latest|earliest) (\d+ of \d+|-?[0-9.]+ \S+)$")
WARNING = re.compile(r"^Warning \d+: ")
ROW_TWO = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([\^v])\s+)?(.+?)\s*$")
ROW_ONE = re.compile(r"^\s*(-?[0-9.]+)\s+(.+?)\s*$")
FLAT_CLOCK = {
    "sinks": re.compile(r"^corner \w+ sinks (\d+) of (\d+)$", re.M),
    "latest": re.compile(r"^insertion (-?[0-9.]+) ps at (\S+)$", re.M),
    "earliest": re.compile(r"^first (-?[0-9.]+) ps at (\S+)$", re.M),
    "skew": re.compile(r"^skew (-?[0-9.]+) ps$", re.M),
    "derated": re.compile(r"^skew with derates (-?[0-9.]+) ps", re.M),
}
FLAT_SLACK = re.compile(r"^(setup|hold)\s+(\w+)\s+(\w+)\s+worst slack\s+(-?[0-9.]+)")


def fail(message):
    sys.exit(f"timing_reports: {message}")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


# ============================================================================
# Sign-off run
# ============================================================================
def run_report(run):
    report = json.loads(read_text(pathlib.Path(run) / "report.json"))
    for key in ("name", "top", "verdict", "figures"):
        if key not in report:
            fail(f"{run}/report.json has no {key}")
    return report


def check_views(run, report, folder):
    """The block views that the run read must be the ones the sessions read."""
    for key, digest in report.get("inputs", {}).items():
        if not key.endswith(".lib"):
            continue
        path = pathlib.Path(folder) / pathlib.Path(key).name
        if not path.is_file():
            fail(f"{run} read {key}, which is not in {folder}")
        if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            fail(f"{path} has changed since run {run} read it")


def endpoint_slacks(run, report, mode, corner):
    """Worst slack, TNS and failing endpoints in ps, per side."""
    path = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    sides = {"max": [], "min": []}
    worst = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("slack\t"):
            match = SLACK_LINE.match(line)
            if not match:
                fail(f"unparsed slack line {number} of {path}")
            sides[match.group(1)].append(float(match.group(4)) * 1000.0)
        elif line.startswith("worst\t"):
            match = WORST_LINE.match(line)
            if not match:
                fail(f"unparsed worst line {number} of {path}")
            worst[match.group(1)] = float(match.group(2)) * 1000.0

    result = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        slacks = sides[side]
        if not slacks or side not in worst:
            fail(f"no {check} slacks in {path}")
        figure = report["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
        if figure is None:
            fail(f"{run}/report.json has no {check}_slack_{mode}_{corner}_ns")
        figure *= 1000.0
        if abs(min(slacks) - figure) > 0.001:
            fail(f"{path}: the endpoints' least {check} slack {min(slacks):.3f} ps, but the report gives "
                 f"{figure:.3f} ps")

        # The report's figure is the least endpoint slack, and the timer's own
        # worst slack can sit a few fs from it (4.733419 against 4.733416 ns
        # in run T9, shift mode at FF)
        if abs(worst[side] - figure) > 0.01:
            fail(f"{path}: the run's worst {check} slack {worst[side]:.3f} ps is not the report's "
                 f"{figure:.3f} ps")
        result[check] = {
            "worst": figure,
            "tns": sum(slack for slack in slacks if slack < 0),
            "failing": sum(1 for slack in slacks if slack < 0),
            "endpoints": len(slacks),
        }
    return result


# ============================================================================
# Own timing sessions
# ============================================================================
def parse_path(block, source):
    """One path of report_checks -format full, condensed."""
    head = {}
    rows = []
    lines = block.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        for key in ("Startpoint", "Endpoint"):
            if line.startswith(key + ": "):
                text = line.split(": ", 1)[1].strip()
                if index + 1 < len(lines) and lines[index + 1].startswith("   ") and \
                        lines[index + 1].strip().startswith("("):
                    text += " " + lines[index + 1].strip()
                    index += 1
                head[key] = text
        if line.startswith("Path Group: "):
            head["group"] = line.split(": ", 1)[1].strip()
        if line.startswith("Path Type: "):
            head["type"] = line.split(": ", 1)[1].strip()
        if line.startswith("-----"):
            break
        index += 1

    phase = "arrival"
    arrival = required = slack = None
    named = {"arrival": {}, "required": {}}
    pins = {"arrival": [], "required": []}
    for line in lines[index:]:
        if not line.strip() or line.startswith("-----") or WARNING.match(line):
            continue
        match = ROW_TWO.match(line)
        if match:
            delay, time, edge, text = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if edge and text != "input external delay":
                pins[phase].append((delay, time, text))
            else:
                named[phase][text] = named[phase].get(text, 0.0) + delay
            continue
        match = ROW_ONE.match(line)
        if not match:
            fail(f"unparsed path line in {source}: {line.strip()}")
        value, text = float(match.group(1)), match.group(2)
        if text == "data arrival time" and phase == "arrival":
            arrival = value
            phase = "required"
        elif text == "data required time" and required is None:
            required = value
            phase = "done"
        elif text.startswith("slack"):
            slack = value
    if None in (arrival, required, slack) or "Startpoint" not in head or "Endpoint" not in head \
            or not pins["arrival"]:
        fail(f"incomplete path in {source}: {head.get('Startpoint', '?')} to {head.get('Endpoint', '?')}")

    # The first row is the start (a clock pin or an input port) and the last
    # the end, whose delay is the wire into it
    first = pins["arrival"][0]
    start_time = first[1] - first[0]
    stages = pins["arrival"][1:-1]
    return {
        "start": head["Startpoint"],
        "end": head["Endpoint"],
        "group": head.get("group", "?"),
        "slack": slack,
        "arrival": arrival,
        "required": required,
        "launch": named["arrival"].get("clock network delay (propagated)"),
        "input": named["arrival"].get("input external delay"),
        "capture": named["required"].get("clock network delay (propagated)"),
        "uncertainty": named["required"].get("clock uncertainty", 0.0),
        "pessimism": named["required"].get("clock reconvergence pessimism", 0.0),
        "check": {text: value for text, value in named["required"].items()
                  if text.startswith("library") or text in ("output external delay", "max_delay", "min_delay")},
        "data": arrival - start_time,
        "stages": stages,
        "end_pin": pins["arrival"][-1][2],
    }


def read_session(path, count):
    text = read_text(path)
    summary = {}
    references = []
    for line in text.splitlines():
        match = REFERENCE.match(line)
        if match:
            references.append(match.groups())
        match = SUMMARY.match(line)
        if match:
            summary[match.group(1)] = {
                "worst": float(match.group(2)) if "INF" not in match.group(2) else math.inf,
                "tns": float(match.group(3)),
                "failing": int(match.group(4)),
            }
    for check in ("setup", "hold"):
        if check not in summary:
            fail(f"no {check} summary in {path}")

    paths = {"setup": [], "hold": []}
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    for block in blocks:
        path_type = re.search(r"^Path Type: (max|min)", block, re.M)
        if not path_type:
            fail(f"a path in {path} has no type")
        paths["setup" if path_type.group(1) == "max" else "hold"].append(parse_path(block, path))
    for check in ("setup", "hold"):
        if not paths[check]:
            fail(f"no {check} path in {path}")
        paths[check] = sorted(paths[check], key=lambda entry: entry["slack"])[:count]
        # Paths are printed to 0.1 ps, so a rounded slack can sit exactly 0.05 ps off
        if abs(paths[check][0]["slack"] - summary[check]["worst"]) > 0.05 + 1e-6:
            fail(f"{path}: the first {check} path ({paths[check][0]['slack']} ps) is not the worst slack "
                 f"({summary[check]['worst']} ps)")

    annotation = ANNOTATION.search(read_text(f"{path}.annotation"))
    if not annotation:
        fail(f"no annotation count in {path}.annotation")
    return summary, paths, int(annotation.group(1)), references


def read_session_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        match = SESSION_CLOCK.match(line)
        if not match:
            fail(f"unparsed clock line in {path}: {line}")
        name, kind, value = match.groups()
        entry = clocks.setdefault(name, {})
        if kind == "sinks":
            found, total = value.split(" of ")
            entry["sinks"] = (int(found), int(total))
        else:
            time, pin = value.split(" ", 1)
            entry[kind] = (float(time), pin)
    if not clocks:
        fail(f"no clock in {path}")
    for name, entry in clocks.items():
        if not all(key in entry for key in ("sinks", "latest", "earliest")):
            fail(f"clock {name} has no arrivals in {path}")
        if entry["sinks"][0] != entry["sinks"][1]:
            fail(f"clock {name}: {entry['sinks'][1] - entry['sinks'][0]} clock pins have no arrival in {path}")
    return clocks


# ============================================================================
# Flat timing check
# ============================================================================
def read_flat(folder, corners):
    folder = pathlib.Path(folder)
    summary = read_text(folder / "summary.txt")
    verdict = re.search(r"^FLAT TIMING (PASS|FAIL)$", summary, re.M)
    if not verdict:
        fail(f"no verdict in {folder}/summary.txt")
    clocks = {}
    for corner in corners:
        text = read_text(folder / f"clock_{corner}.txt")
        entry = {}
        for key, pattern in FLAT_CLOCK.items():
            match = pattern.search(text)
            if not match:
                fail(f"no {key} in {folder}/clock_{corner}.txt")
            entry[key] = match.groups()
        clocks[corner] = entry
    slacks = {}
    for path in sorted(folder.glob("*_*.txt")):
        if path.name.startswith(("clock_", "summary")):
            continue
        for line in path.read_text().splitlines():
            match = FLAT_SLACK.match(line)
            if match:
                slacks[(match.group(2), match.group(3), match.group(1))] = float(match.group(4))
    if not slacks:
        fail(f"no flat slack in {folder}")
    return verdict.group(1), clocks, slacks


# ============================================================================
# Output
# ============================================================================
def ps(value, signed=True):
    if value is None:
        return "--"
    if math.isinf(value):
        return "none"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def stage_name(text):
    pin, _, cell = text.partition(" (")
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    cell = cell.rstrip(")").replace("_ASAP7_75t", "")
    return f"{instance} {cell}"


def path_lines(number, check, path):
    lines = [f"{number:2d}  {ps(path['slack'])} ps  {path['start']}",
             f"    to {path['end_pin']}"]
    terms = []
    if path["launch"] is not None:
        terms.append(f"launch clock {ps(path['launch'], False)}")
    if path["input"] is not None:
        terms.append(f"input delay {ps(path['input'], False)}")
    if path["capture"] is not None:
        terms.append(f"capture clock {ps(path['capture'], False)}")
    if path["uncertainty"]:
        terms.append(f"uncertainty {ps(path['uncertainty'], False)}")
    if path["pessimism"]:
        terms.append(f"pessimism {ps(path['pessimism'], False)}")
    terms += [f"{text.replace('library ', '')} {ps(value, False)}" for text, value in path["check"].items()]
    lines.append("    " + ", ".join(terms))
    largest = sorted(path["stages"], key=lambda stage: -stage[0])[:3]
    main = ", ".join(f"{stage_name(text)} {ps(delay, False)}" for delay, _, text in largest)
    count = len(path["stages"])
    lines.append(f"    data {ps(path['data'], False)} in {count} stage{'' if count == 1 else 's'}; largest: {main}")
    return lines


def excerpt(level, run_name, mode, corner, signoff, session, count):
    summary, paths, unannotated, references = session
    lines = [f"Generated by scripts/timing_reports.py from sign-off run {run_name} ({level}), mode {mode}, corner {corner}",
             f"Own session on the run's netlist, parasitics and Liberty, constraints/{level}.sdc; times in ps",
             "Uncertainty, pessimism and library terms are signed as they add to the required time",
             f"Worst setup {ps(summary['setup']['worst'])} (run {ps(signoff['setup']['worst'])}), "
             f"hold {ps(summary['hold']['worst'])} (run {ps(signoff['hold']['worst'])}); "
             f"{unannotated} drivers listed as unannotated by the session"]
    for clock, theirs, own in references:
        lines.append(f"Port budgets of {clock} count from the run's reference register {theirs} "
                     f"(the session's own pick: {'the same' if own == theirs else own})")
    lines.append("")
    for check in ("setup", "hold"):
        lines.append(f"{check.capitalize()} paths, worst first")
        for number, path in enumerate(paths[check], 1):
            lines += path_lines(number, check, path)
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "RUN_NAME"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--path-mode", default="func")
    parser.add_argument("--path-corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--views", required=True, help="folder of the block views that the top's run read")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--excerpts", required=True)
    args = parser.parse_args()

    levels = []
    for name, run, run_name in args.level:
        report = run_report(run)
        if report["top"] != name:
            fail(f"{run} is a run of {report['top']}, not {name}")
        check_views(run, report, args.views)
        slacks = {}
        for mode in args.modes:
            for corner in args.corners:
                if (pathlib.Path(run) / "timing" / mode / corner).is_dir() or corner != "TT":
                    slacks[(mode, corner)] = endpoint_slacks(run, report, mode, corner)

        sessions = {}
        clocks = {}
        for corner in args.corners:
            if (args.path_mode, corner) not in slacks:
                continue
            base = pathlib.Path(args.sessions) / name / f"{args.path_mode}_{corner}.txt"
            session = read_session(base, args.count)
            for check in ("setup", "hold"):
                own = session[0][check]["worst"]
                theirs = slacks[(args.path_mode, corner)][check]["worst"]
                if abs(own - theirs) > args.tolerance_ps:
                    fail(f"{name} {args.path_mode} {corner}: the own session's worst {check} slack {own:.1f} ps "
                         f"differs from the run's {theirs:.1f} ps by more than {args.tolerance_ps} ps")
            sessions[corner] = session
            clocks[corner] = read_session_clocks(f"{base}.clock")
        levels.append({"name": name, "run": run, "run_name": run_name, "report": report,
                       "slacks": slacks, "sessions": sessions, "clocks": clocks})

    flat_verdict, flat_clocks, flat_slacks = read_flat(args.flat, args.corners)

    # Worst path excerpts
    out = pathlib.Path(args.excerpts)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for level in levels:
        for corner in args.path_corners:
            if corner not in level["sessions"]:
                fail(f"{level['name']}: no session at {corner}")
            text = excerpt(level["name"], level["run_name"], args.path_mode, corner,
                           level["slacks"][(args.path_mode, corner)], level["sessions"][corner], args.count)
            path = out / f"timing_paths_{level['name']}_{corner}.txt"
            path.write_text(text)
            written.append(path)

    # Tables
    runs = ", ".join(f"{level['run_name']} ({level['name']})" for level in levels)
    lines = [f".. Generated by scripts/timing_reports.py (make timing-reports) from sign-off runs {runs}",
             "   and the flat timing check. Do not edit.",
             "",
             "Timing of both levels",
             "=====================",
             "",
             f"The figures below come from sign-off runs {runs}, in which each level was",
             "timed with its extracted parasitics and the committed constraints of each mode. The top",
             "is timed with the lanes as their Liberty views. Times are in ps. The runs' verdicts were",
             "as follows.",
             ""]
    lines += table(["Run", "Level", "Folder", "Verdict"],
                   [[level["run_name"], level["name"], level["run"], f"SIGNOFF {level['report']['verdict']}"]
                    for level in levels])
    lines += ["",
             "1. Slack by mode and corner",
             "---------------------------",
             ""]
    for level in levels:
        lines += [f"The table gives the worst slack, the total negative slack (TNS) and the failing endpoints",
                  f"of {level['name']} over every register, macro and port endpoint, as run {level['run_name']}",
                  "timed them.",
                  ""]
        rows = []
        for mode in args.modes:
            for corner in args.corners:
                entry = level["slacks"].get((mode, corner))
                if entry is None:
                    rows.append([mode, corner, "not timed", "", "", "", "", ""])
                    continue
                rows.append([mode, corner,
                             ps(entry["setup"]["worst"]), ps(entry["setup"]["tns"], False), entry["setup"]["failing"],
                             ps(entry["hold"]["worst"]), ps(entry["hold"]["tns"], False), entry["hold"]["failing"]])
        lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing"],
                       rows)
        lines.append("")

    lines += ["2. Clock insertion and skew",
              "---------------------------",
              "",
              "Insertion is the latest arrival of a clock at a register or macro clock pin, and skew",
              "the spread from the earliest, both without the variation derates. The level figures",
              f"come from the project's own sessions in {args.path_mode} mode on each run's netlist and",
              "parasitics, and count from that level's clock port. At the top, the lane clock pins",
              "(clk@lze_lane) are listed apart from the top's own sinks, because each lane's tree adds",
              "its own insertion behind them.",
              ""]
    rows = []
    for level in levels:
        for corner in args.corners:
            if corner not in level["clocks"]:
                continue
            for clock, entry in sorted(level["clocks"][corner].items()):
                rows.append([level["name"], clock, corner, entry["sinks"][1], ps(entry["latest"][0], False),
                             ps(entry["latest"][0] - entry["earliest"][0], False), entry["latest"][1]])
    lines += table(["Level", "Clock", "Corner", "Sinks", "Insertion", "Skew", "Latest pin"], rows)
    lines += ["",
              "The flat timing check times the top with every lane copy from its netlist and parasitics,",
              "so its core clock figures count from the top's clock port to every sink in the lanes too.",
              "The specification's limits on insertion and skew apply to these figures. The check",
              f"gave FLAT TIMING {flat_verdict}.",
              ""]
    rows = []
    for corner in args.corners:
        entry = flat_clocks[corner]
        rows.append(["flat", "clk", corner, entry["sinks"][1], entry["latest"][0], entry["skew"][0],
                     entry["derated"][0], entry["latest"][1]])
    lines += table(["Level", "Clock", "Corner", "Sinks", "Insertion", "Skew", "With derates", "Latest pin"], rows)
    lines += ["",
              "The flat check's worst slack over both levels is given below for comparison with",
              "the level figures.",
              ""]
    rows = [[mode, corner, check, ps(value)] for (mode, corner, check), value in sorted(flat_slacks.items())]
    lines += table(["Mode", "Corner", "Check", "Worst slack"], rows)
    lines += ["",
              "3. Worst paths",
              "--------------",
              "",
              f"The {args.count} worst setup and hold paths of each level in {args.path_mode} mode come from",
              "the project's own sessions, whose worst slack is given beside the run's, in these files:",
              ""]
    lines += [f"- ``excerpts/{path.name}``" for path in written]
    pathlib.Path(args.rst).write_text("\n".join(lines) + "\n")
    for path in written + [pathlib.Path(args.rst)]:
        print(f"timing_reports: {path}")


if __name__ == "__main__":
    main()
