#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed or routed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Hold a placed or routed DEF and the flow's level settings to the floorplan targets.

Checks: utilization, macro keep-outs, macro orientation and pin edges, channel
widths between lanes, pin sides, scan chains (present, whole, one clock domain,
no chain ending on a synchronizer's first stage) and routing layers. Every
check prints PASS or FAIL; the exit code is 1 if any fails, and 2 if the inputs
cannot be read, so a check that cannot run never passes.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# Signal and supply layers of each level, from the specification
LEVEL_LAYERS = {
    "lane": {"signal": "M6", "supply": "M6"},
    "top": {"signal": "M7", "supply": "M9"},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientation names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}

# Cells that pass a clock or a chain on: input pin, output pin
PASS_CELLS = [
    (re.compile(r"^ICG"), "CLK", "GCLK"),
    (re.compile(r"^(BUF|HB)"), "A", "Y"),
    (re.compile(r"^(INV|CKINV)"), "A", "Y"),
]


# ----------------------------------------------------------------------------
# Tcl settings
# ----------------------------------------------------------------------------
def tcl_words(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words, i, n = [], 0, len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < n and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < n and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def read_settings(path):
    """Plain "set name value" lines of a Tcl file; braced values may span lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        name, i = match.group(1), match.end()
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            settings[name] = text[i + 1:j - 1]
        else:
            value = text[i:text.index("\n", i) if "\n" in text[i:] else len(text)].strip()
            if value.startswith("[") or "$" in value:
                continue
            settings[name] = value
    return settings


def setting_list(settings, name):
    return tcl_words(settings.get(name, ""))


def setting_pairs(settings, name):
    words = setting_list(settings, name)
    return list(zip(words[0::2], words[1::2]))


# ----------------------------------------------------------------------------
# LEF: sizes, classes and pin directions of cells
# ----------------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        name, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


# ----------------------------------------------------------------------------
# DEF: die, components, pins, nets and special nets
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(v) / units for v in match.groups())

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status,
                "x": int(x) / units if x else None, "y": int(y) / units if y else None,
                "orient": ORIENT.get(orient, orient)}

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            name, net = unescape(match.group(1)), unescape(match.group(2))
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            design["pins"][name] = {
                "net": net, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None}

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            body = match.group(2)
            connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", body))
            design["nets"][unescape(match.group(1))] = {"connections": connections, "layers": layers}

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)", section.group(1)))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def bbox(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, margin=0.0):
    return (a[0] < b[2] + margin - 1e-6 and b[0] < a[2] + margin - 1e-6 and
            a[1] < b[3] + margin - 1e-6 and b[1] < a[3] + margin - 1e-6)


def pin_side(pin, die, corner):
    """Nearest edge of a pin, and whether it lies within reach of the SW corner."""
    x, y = pin["x"], pin["y"]
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    side = min(distances, key=distances.get)
    at_corner = distances["left"] <= corner and distances["bottom"] <= corner
    return side, "corner_sw" if at_corner else None


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_outline(design, settings, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = (float(settings.get("die_width", 0)), float(settings.get("die_height", 0)))
    ok = abs(width - wanted[0]) < 0.001 and abs(height - wanted[1]) < 0.001
    detail = f"{width:.3f} by {height:.3f} um, settings {wanted[0]:.3f} by {wanted[1]:.3f} um"
    if "max_aspect" in settings:
        aspect = max(width, height) / min(width, height)
        ok = ok and aspect <= float(settings["max_aspect"]) + 1e-9
        detail += f", aspect 1:{aspect:.3f} (at most 1:{settings['max_aspect']})"
    report.result("outline", ok, detail)


def check_utilization(design, cells, settings, stage, report):
    die = design["die"]
    margin = float(settings.get("core_margin", 0.0))
    core = (die[2] - die[0]) * (die[3] - die[1] - 2 * margin)
    area = 0.0
    for component in design["components"].values():
        if component["x"] is None or component["master"] not in cells:
            continue
        kind = cells[component["master"]]["class"]
        if kind.startswith("CORE SPACER") or re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        width, height = cells[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / core
    target = settings.get("target_utilization")
    if target is None:
        report.result("utilization", True, f"{utilization:.1f}% of {core:.0f} um2 (no target at this level)")
        return
    target = float(target)
    if stage == "routed":
        # The routed layout holds the target within one point
        low, high = target - 1.0, target + 1.0
    else:
        # After placement the clock tree, hold repair and routing repair are
        # still to come, so the placed figure may lie below the routed target,
        # not above
        low, high = target - 10.0, target + 2.0
    ok = low <= utilization <= high
    report.result("utilization", ok,
                  f"{utilization:.1f}% of {core:.0f} um2 (cells, taps and macros over the core); "
                  f"target {target:.0f}%, accepted after {'routing' if stage == 'routed' else 'placement'} "
                  f"{low:.0f} to {high:.0f}%")


def macro_components(design, cells):
    return {name: c for name, c in design["components"].items()
            if c["master"] in cells and cells[c["master"]]["class"].startswith("BLOCK")}


def check_keepouts(design, cells, settings, report):
    macros = macro_components(design, cells)
    halo = float(settings.get("macro_halo", 0.0))
    die = design["die"]
    boxes = {name: bbox(c, cells) for name, c in macros.items() if c["x"] is not None}
    unplaced = [name for name, c in macros.items() if c["x"] is None]
    outside = [name for name, b in boxes.items()
               if b[0] < die[0] - 1e-6 or b[1] < die[1] - 1e-6 or b[2] > die[2] + 1e-6 or b[3] > die[3] + 1e-6]
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.result("macros_placed", not unplaced and not outside and not overlaps,
                  f"{len(boxes)} macros; unplaced {unplaced[:3]}, outside the die {outside[:3]}, "
                  f"overlapping {overlaps[:3]}")

    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None or component["master"] not in cells:
            continue
        cell = bbox(component, cells)
        for macro, box in boxes.items():
            if overlap(cell, box, halo):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    report.result("macro_keepouts", not intruders,
                  f"no cell within {halo} um of a macro" if not intruders
                  else f"{len(intruders)} cells inside keep-outs, e.g. {intruders[:3]}")


def check_orientation(design, cells, settings, report):
    macros = macro_components(design, cells)
    allowed = {master: tcl_words(orients) for master, orients in setting_pairs(settings, "macro_orient")}
    blocks = dict(setting_pairs(settings, "block_orient"))
    wrong = []
    for name, component in macros.items():
        master = component["master"]
        if name in blocks:
            if component["orient"] != blocks[name]:
                wrong.append(f"{name} is {component['orient']}, not {blocks[name]}")
        elif master in allowed:
            if component["orient"] not in allowed[master]:
                wrong.append(f"{name} is {component['orient']}, not one of {allowed[master]}")
        else:
            wrong.append(f"{name}: no orientation rule for {master}")
    report.result("macro_orientation", not wrong,
                  f"{len(macros)} macros as planned" if not wrong else "; ".join(wrong[:4]))

    # SRAM pins lie on the left edge of the unflipped macro; that edge must face
    # a channel at least pin_channel wide, never a neighbour's back or the die edge.
    channel = float(settings.get("pin_channel", 0.0))
    boxes = {name: bbox(c, cells) for name, c in macros.items() if c["x"] is not None}
    blocked = []
    srams = setting_list(settings, "macro_masters")
    for name, component in macros.items():
        if component["master"] not in srams or component["x"] is None:
            continue
        box = boxes[name]
        west = component["orient"] in ("R0", "MX")
        edge = box[0] if west else box[2]
        room = (edge - design["die"][0]) if west else (design["die"][2] - edge)
        if room < channel:
            blocked.append(f"{name} faces the die edge")
            continue
        for other, obox in boxes.items():
            if other == name or not (obox[1] < box[3] and box[1] < obox[3]):
                continue
            gap = edge - obox[2] if west else obox[0] - edge
            if -1e-6 <= gap < channel:
                blocked.append(f"{name} faces {other} {gap:.2f} um away")
    report.result("macro_pin_edges", not blocked,
                  f"every SRAM pin edge faces a channel of {channel} um or more" if not blocked
                  else "; ".join(blocked[:4]))


def check_channels(design, cells, settings, report):
    if "max_channel" not in settings:
        return
    limit = float(settings["max_channel"])
    macros = macro_components(design, cells)
    boxes = {name: bbox(c, cells) for name, c in macros.items() if c["x"] is not None}
    lanes = [name for name, c in macros.items() if c["master"] == settings.get("block_master")]
    wide = []
    widest = 0.0
    for lane in lanes:
        box = boxes[lane]
        for side in ("west", "east"):
            gaps = []
            for other, obox in boxes.items():
                if other == lane or not (obox[1] < box[3] and box[1] < obox[3]):
                    continue
                gap = box[0] - obox[2] if side == "west" else obox[0] - box[2]
                if gap >= -1e-6:
                    gaps.append(gap)
            edge = box[0] - design["die"][0] if side == "west" else design["die"][2] - box[2]
            gaps.append(edge)
            gap = min(gaps)
            widest = max(widest, gap)
            if gap > limit + 1e-6:
                wide.append(f"{lane} {side} {gap:.2f} um")
    report.result("lane_channels", not wide,
                  f"channels beside lanes at most {limit} um (widest {widest:.2f} um)" if not wide else "; ".join(wide))


def check_pins(design, settings, report):
    rules = setting_pairs(settings, "pin_sides")
    corner = float(settings.get("corner_reach", 30.0))
    die = design["die"]
    wrong, unplaced, count = [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side, at_corner = pin_side(pin, die, corner)
        for pattern, wanted in rules:
            if fnmatch.fnmatchcase(name, pattern):
                ok = (wanted == "any" or wanted == side or (wanted == "corner_sw" and at_corner == "corner_sw"))
                if not ok:
                    wrong.append(f"{name} on {side} (wants {wanted})")
                break
        else:
            wrong.append(f"{name}: no side rule")
    report.result("pin_sides", not wrong and not unplaced,
                  f"{count} signal pins on their edges" if not wrong and not unplaced
                  else f"{len(wrong)} misplaced, e.g. {wrong[:4]}; unplaced {unplaced[:4]}")


def check_layers(design, settings, level, report):
    wanted = LEVEL_LAYERS[level]
    signal, supply = settings.get("max_signal_layer"), settings.get("max_supply_layer")
    report.result("layer_settings", signal == wanted["signal"] and supply == wanted["supply"],
                  f"signals up to {signal}, supply up to {supply}; the specification gives "
                  f"{wanted['signal']} and {wanted['supply']}")
    high = []
    for name, pin in design["pins"].items():
        top = wanted["supply"] if pin["use"] in ("POWER", "GROUND") else wanted["signal"]
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(top):
                high.append(f"pin {name} on {layer}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer_index(layer) > layer_index(wanted["signal"]):
                high.append(f"net {name} on {layer}")
    for layer in design["special_layers"]:
        if layer_index(layer) > layer_index(wanted["supply"]):
            high.append(f"supply on {layer}")
    report.result("routing_layers", not high,
                  "no pin, wire or supply above its layer" if not high else "; ".join(sorted(high)[:4]))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, cells):
        self.design, self.cells = design, cells
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, data in design["nets"].items():
            for component, pin in data["connections"]:
                if component == "PIN":
                    port = design["pins"].get(pin)
                    direction = "INPUT" if port is None else self.port_direction(pin)
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(component, pin)] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def port_direction(self, name):
        return self.design.get("port_directions", {}).get(name, "INPUT")

    def master(self, component):
        return self.design["components"][component]["master"]

    def direction(self, component, pin):
        master = self.master(component)
        return self.cells.get(master, {}).get("pins", {}).get(pin, "INPUT")

    def passing(self, component):
        master = self.master(component)
        for pattern, into, out in PASS_CELLS:
            if pattern.match(master):
                return into, out
        return None

    def clock_root(self, flop):
        pin = (flop, "CLK")
        for _ in range(64):
            net = self.net_of.get(pin)
            if net is None or net not in self.driver:
                return None
            source, name = self.driver[net]
            if source == "PIN":
                return name
            through = self.passing(source)
            if not through or name != through[1]:
                return None
            pin = (source, through[0])
        return None

    def reach(self, net):
        """Nets reached from net through buffers and inverters, with their loads."""
        seen, queue, loads = {net}, [net], []
        while queue:
            current = queue.pop()
            for component, pin in self.loads.get(current, []):
                loads.append((component, pin))
                if component == "PIN":
                    continue
                through = self.passing(component)
                if through and through[0] == pin and not through[0] == "CLK":
                    out = self.net_of.get((component, through[1]))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return loads


def read_port_directions(path):
    directions = {}
    text = open(path).read()
    for name, direction in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\S+)", text):
        directions[unescape(name)] = direction
    return directions


def check_scan(design, cells, settings, report):
    chains = dict(setting_pairs(settings, "scan_chains"))
    if not chains:
        report.result("scan_chains", False, "no scan_chains in the settings")
        return
    netlist = Netlist(design, cells)
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design["components"].items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    report.result("scan_flops", bool(flops) and not plain,
                  f"{len(flops)} scan flip-flops, {len(plain)} without scan"
                  + (f", e.g. {plain[:3]}" if plain else ""))
    async_inputs = setting_list(settings, "async_inputs")

    on_chain = set()
    for domain, ports in chains.items():
        for pair in tcl_words(ports):
            scan_in, scan_out = tcl_words(pair)
            name = f"scan_chain {scan_in}"
            port = design["pins"].get(scan_in)
            if port is None:
                report.result(name, False, "no such port")
                continue
            net, chain, ended, problem = port["net"], [], False, None
            while not ended and problem is None:
                loads = netlist.reach(net)
                scan_loads = [c for c, p in loads if c != "PIN" and p == "SI" and c in flops]
                outputs = [p for c, p in loads if c == "PIN" and p == scan_out]
                if outputs and not scan_loads:
                    ended = True
                elif len(scan_loads) == 1:
                    flop = scan_loads[0]
                    if flop in chain or flop in on_chain:
                        problem = f"{flop} reached twice"
                        break
                    chain.append(flop)
                    net = netlist.net_of.get((flop, "QN"))
                    if net is None:
                        problem = f"{flop} QN is open"
                else:
                    problem = (f"after {len(chain)} flip-flops the chain reaches "
                               f"{len(scan_loads)} scan inputs and {len(outputs)} scan outputs")
            on_chain.update(chain)
            if problem:
                report.result(name, False, problem)
                continue
            roots = {netlist.clock_root(flop) for flop in chain}
            last = chain[-1] if chain else None
            first_stage = False
            if last:
                d_net = netlist.net_of.get((last, "D"))
                source = netlist.driver.get(d_net)
                if source and source[0] == "PIN":
                    first_stage = source[1] in async_inputs
                elif source and source[0] in flops:
                    first_stage = netlist.clock_root(source[0]) != domain
            ok = bool(chain) and roots == {domain} and not first_stage
            report.result(name, ok,
                          f"{len(chain)} flip-flops to {scan_out}, clocks {sorted(str(r) for r in roots)}"
                          f" (wants {domain})" + ("; ends on a synchronizer's first stage" if first_stage else ""))
    missing = flops - on_chain
    report.result("scan_coverage", not missing,
                  f"every scan flip-flop is on a chain" if not missing
                  else f"{len(missing)} scan flip-flops on no chain, e.g. {sorted(missing)[:3]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_LAYERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro and block LEFs beyond the platform's cells")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="the layout's stage, which sets the utilization accepted")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    try:
        settings = read_settings(args.settings)
        cells = read_lefs(lefs + args.lef)
        design = read_def(args.def_file)
        design["port_directions"] = read_port_directions(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    report = Report()
    check_outline(design, settings, report)
    check_utilization(design, cells, settings, args.stage, report)
    check_keepouts(design, cells, settings, report)
    check_orientation(design, cells, settings, report)
    check_channels(design, cells, settings, report)
    check_pins(design, settings, report)
    check_layers(design, settings, args.level, report)
    check_scan(design, cells, settings, report)
    print(f"check_floorplan {args.level} {args.stage}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
