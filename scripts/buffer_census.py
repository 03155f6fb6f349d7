#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# buffer_census.py
# Hold and repair buffers of one layout by load
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from collections import Counter, OrderedDict

LOAD_KINDS = ["scan input", "data input", "flop scan enable", "other flop pin", "clock-gate enable",
              "SRAM pin", "block pin", "output port", "other gate input"]
DRIVER_KINDS = ["flop QN", "flop Q", "port", "SRAM", "block pin", "clock gate", "tie cell",
                "hold buffer", "repair buffer", "other gate", "no driver"]

COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO",
                      "ROUTEHALO", "EEQMASTER", "GENERATE", "REGION", "PROPERTY", "MASKSHIFT"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY",
                "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                "SHIELDNET", "VPIN", "SUBNET", "XTALK"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HOLD = re.compile(r"^hold\d+$")
PREFIX = re.compile(r"^[A-Za-z]+(?:_[A-Za-z]+)*")
PLAIN = re.compile(r"^[A-Za-z]+(?:_[A-Za-z]+)*_?\d*$")


def fail(message):
    sys.exit("buffer_census: " + message)


# ----------------------------------------------------------------------------
# LEF: class and signal pin directions of each master
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail("cannot read LEF %s: %s" % (path, error.strerror))
        name, pin, found = None, None, 0
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                found += 1
                masters.setdefault(name, {"class": "", "pins": {}})
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    known = masters[name]["pins"].get(pin)
                    if known and known != direction:
                        fail("%s pin %s is %s in one LEF and %s in %s" % (name, pin, known, direction, path))
                    masters[name]["pins"][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
        if found == 0:
            fail("no MACRO in LEF %s" % path)
    return masters


# ----------------------------------------------------------------------------
# DEF: components, ports and the connections of every net
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"components": OrderedDict(), "ports": {}, "nets": {}, "clock_nets": set()}
    seen = set()
    section = None
    statement, start = [], 0
    net, head, in_head = None, [], False
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read DEF %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if text == "END " + section:
                if statement or net is not None:
                    fail("%s line %d: %s section ends inside a statement" % (path, number, section))
                section = None
                continue
            if not text:
                continue

            if section == "NETS":
                if text.startswith("- "):
                    if net is not None:
                        fail("%s line %d: net %s does not end" % (path, number, net))
                    words = text.split(None, 2)
                    net, head, in_head, start = words[1], [], True, number
                    rest = words[2] if len(words) > 2 else ""
                elif net is None:
                    fail("%s line %d: unparsed net line: %s" % (path, number, text[:80]))
                elif text.startswith("(") and in_head:
                    rest = text
                elif text.startswith("+ ") or text.startswith("NEW ") or text == ";":
                    in_head = False
                    rest = text
                else:
                    fail("%s line %d: unparsed net line: %s" % (path, number, text[:80]))
                ends = rest.endswith(";")
                if ends:
                    rest = rest[:-1].rstrip()
                if in_head:
                    connections, _, attributes = rest.partition("+")
                    head.append(connections)
                    if attributes:
                        in_head = False
                        rest = "+" + attributes
                    else:
                        rest = ""
                for keyword in re.findall(r"(?:^|\s)\+\s+(\S+)", rest):
                    if keyword not in NET_KEYWORDS:
                        fail("%s line %d: unparsed net attribute %s" % (path, number, keyword))
                if re.search(r"\+\s+USE\s+CLOCK", rest):
                    design["clock_nets"].add(net)
                if ends:
                    joined = " ".join(head).strip()
                    pairs = CONNECTION.findall(joined)
                    if CONNECTION.sub("", joined).strip():
                        fail("%s line %d: unparsed connections of net %s: %s" % (path, start, net, joined[:80]))
                    design["nets"][net] = pairs
                    net = None
                continue

            statement.append(text)
            if not start:
                start = number
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement, first = [], start
            start = 0
            if words[0] != "-" or len(words) < 3 or words[-1] != ";":
                fail("%s line %d: unparsed %s statement: %s" % (path, first, section, " ".join(words)[:80]))
            name = words[1]
            groups = [group.split() for group in " ".join(words[2:-1]).split("+")]
            if section == "COMPONENTS":
                if len(groups[0]) != 1 or any(not group or group[0] not in COMPONENT_KEYWORDS for group in groups[1:]):
                    fail("%s line %d: unparsed component: %s" % (path, first, " ".join(words)[:80]))
                attributes = {group[0]: group[1:] for group in groups[1:]}
                source = attributes.get("SOURCE", ["NETLIST"])[0]
                design["components"][name] = (groups[0][0], source)
            else:
                attributes = {group[0]: group[1:] for group in groups[1:] if group}
                if "NET" not in attributes or "DIRECTION" not in attributes:
                    fail("%s line %d: pin %s without NET or DIRECTION" % (path, first, name))
                if "SPECIAL" not in attributes:
                    design["ports"][name] = (attributes["NET"][0], attributes["DIRECTION"][0])
    if section is not None:
        fail("%s: %s section does not end" % (path, section))
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            fail("%s: no %s section" % (path, name))
    return design


# ----------------------------------------------------------------------------
# Netlist graph and the kinds of cells, loads and drivers
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, design, masters, blocks):
        self.components = design["components"]
        self.ports = design["ports"]
        self.masters = masters
        self.blocks = set(blocks)

        unknown = sorted({master for master, source in self.components.values() if master not in masters})
        if unknown:
            fail("unknown masters: %s" % " ".join(unknown[:10]))

        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.clock_cells = set()
        for net, pairs in design["nets"].items():
            drivers, loads = [], []
            for instance, pin in pairs:
                if instance == "PIN":
                    if pin not in self.ports:
                        fail("net %s connects to unknown port %s" % (net, pin))
                    direction = self.ports[pin][1]
                    endpoint = ("PIN", pin)
                    (drivers if direction == "INPUT" else loads).append(endpoint)
                    continue
                if instance not in self.components:
                    fail("net %s connects to unknown instance %s" % (net, instance))
                master = self.components[instance][0]
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    fail("net %s connects to %s pin %s, which %s does not have" % (net, instance, pin, master))
                self.pins.setdefault(instance, {})[pin] = net
                (drivers if direction == "OUTPUT" else loads).append((instance, pin))
                if net in design["clock_nets"] and direction == "OUTPUT":
                    self.clock_cells.add(instance)
            if len(drivers) > 1:
                fail("net %s has %d drivers" % (net, len(drivers)))
            self.driver[net] = drivers[0] if drivers else None
            self.loads[net] = loads

    def master(self, instance):
        return self.components[instance][0]

    def pin_names(self, instance):
        return self.masters[self.master(instance)]["pins"]

    def cell_class(self, instance):
        return self.masters[self.master(instance)]["class"]

    def is_hold(self, instance):
        return instance != "PIN" and HOLD.match(instance) is not None

    def is_flop(self, instance):
        pins = self.pin_names(instance)
        return "CLK" in pins and ("D" in pins or "SI" in pins) and "GCLK" not in pins

    def is_clock_gate(self, instance):
        return "GCLK" in self.pin_names(instance)

    def single_stage(self, instance):
        """A buffer or inverter: one signal input A and one output Y."""
        pins = self.pin_names(instance)
        return sorted(pins) == ["A", "Y"] and pins["A"] == "INPUT" and pins["Y"] == "OUTPUT"

    def kind(self, instance):
        """physical, tie, synthesized, clock tree, hold or repair."""
        master, source = self.components[instance]
        cell_class = self.cell_class(instance)
        if cell_class.startswith("CORE SPACER") or cell_class.startswith("CORE WELLTAP") or source == "DIST":
            return "physical"
        if cell_class.startswith("BLOCK"):
            return "macro"
        if source != "TIMING":
            # The clock structure is placed by name from the floorplan
            if instance in self.clock_cells and PLAIN.match(instance):
                return "clock tree"
            return "synthesized"
        if cell_class.startswith("CORE TIE"):
            return "tie"
        if instance in self.clock_cells:
            return "clock tree"
        if HOLD.match(instance):
            return "hold"
        return "repair"

    def load_kind(self, endpoint):
        instance, pin = endpoint
        if instance == "PIN":
            return "output port"
        master = self.master(instance)
        if master in self.blocks:
            return "block pin"
        if self.cell_class(instance).startswith("BLOCK"):
            return "SRAM pin"
        if self.is_clock_gate(instance):
            return "clock-gate enable" if pin in ("ENA", "SE") else "other flop pin"
        if self.is_flop(instance):
            return {"SI": "scan input", "D": "data input", "SE": "flop scan enable"}.get(pin, "other flop pin")
        return "other gate input"

    def driver_kind(self, endpoint):
        if endpoint is None:
            return "no driver"
        instance, pin = endpoint
        if instance == "PIN":
            return "port"
        if self.master(instance) in self.blocks:
            return "block pin"
        if self.cell_class(instance).startswith("BLOCK"):
            return "SRAM"
        if self.is_clock_gate(instance):
            return "clock gate"
        if self.is_flop(instance):
            return "flop QN" if pin == "QN" else "flop Q"
        kind = self.kind(instance)
        if kind == "tie":
            return "tie cell"
        if kind in ("repair", "hold"):
            return kind + " buffer"
        return "other gate"

    def output_net(self, instance):
        return self.pins.get(instance, {}).get("Y")

    def input_net(self, instance):
        return self.pins.get(instance, {}).get("A")


def prefix_of(layout, instance):
    if layout.kind(instance) == "tie":
        return "(tie cell named after its register)"
    match = PREFIX.match(instance)
    return match.group(0) if match else "(unnamed)"


def served(layout, net, seen=None):
    """Loads of a net, looked through repair buffers."""
    seen = set() if seen is None else seen
    found = []
    for endpoint in layout.loads.get(net, []):
        instance = endpoint[0]
        if instance != "PIN" and layout.kind(instance) == "repair" and layout.single_stage(instance):
            out = layout.output_net(instance)
            if out and out not in seen:
                seen.add(out)
                found.extend(served(layout, out, seen))
            continue
        found.append(endpoint)
    return found


def source(layout, net):
    """Driver of a net, looked back through repair buffers, and their count."""
    driver, crossed = layout.driver.get(net), 0
    while driver and driver[0] != "PIN" and layout.kind(driver[0]) == "repair" and layout.single_stage(driver[0]):
        crossed += 1
        driver = layout.driver.get(layout.input_net(driver[0]))
    return driver, crossed


def first_kind(kinds):
    """One kind for a set of load kinds, taken in the order of the tables."""
    for kind in LOAD_KINDS + ["hold buffer"]:
        if kind in kinds:
            return kind
    return "no load"


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
def hold_chains(layout):
    holds = [name for name in layout.components if HOLD.match(name)]
    for name in holds:
        if not layout.single_stage(name):
            fail("hold buffer %s is a %s, not a buffer" % (name, layout.master(name)))
    roots = []
    for name in holds:
        net = layout.input_net(name)
        driver = layout.driver.get(net)
        if driver is None or not layout.is_hold(driver[0]):
            roots.append(name)

    chains = []
    member_of = {}
    for root in roots:
        members, ends, depth = [], [], 0
        level = [root]
        while level:
            depth += 1
            following = []
            for name in level:
                members.append(name)
                member_of[name] = root
                for endpoint in layout.loads.get(layout.output_net(name), []):
                    if layout.is_hold(endpoint[0]):
                        following.append(endpoint[0])
                    else:
                        ends.append(endpoint)
            level = following
        driver, crossed = source(layout, layout.input_net(root))
        chains.append({"root": root, "members": members, "depth": depth, "ends": ends,
                       "driver": driver, "crossed": crossed})
    missing = [name for name in holds if name not in member_of]
    if missing:
        fail("%d hold buffers lie in no chain, such as %s" % (len(missing), missing[0]))
    return holds, chains


def scan_connections(layout):
    """Each scan input traced back through buffers and inverters to its source."""
    sinks = []
    for instance, pins in layout.pins.items():
        if "SI" in pins and layout.is_flop(instance):
            sinks.append(("scan input", (instance, "SI"), pins["SI"]))
        elif layout.master(instance) in layout.blocks:
            for pin, net in pins.items():
                if pin.startswith("scan_in"):
                    sinks.append(("block scan input", (instance, pin), net))
    for port, (net, direction) in layout.ports.items():
        if direction == "OUTPUT" and port.startswith("scan_out"):
            sinks.append(("scan output port", ("PIN", port), net))

    results = []
    for sink_kind, sink, net in sinks:
        holds = 0
        driver = layout.driver.get(net)
        while driver and driver[0] != "PIN" and layout.single_stage(driver[0]):
            holds += layout.is_hold(driver[0])
            driver = layout.driver.get(layout.input_net(driver[0]))
        results.append((sink_kind, layout.driver_kind(driver), holds))
    return results


def census(layout):
    report = OrderedDict(synthesized=0)

    # Cells outside the netlist, by name
    prefixes = OrderedDict()
    for instance in layout.components:
        kind = layout.kind(instance)
        if kind == "physical":
            continue
        if kind == "synthesized":
            report["synthesized"] += 1
            continue
        key = (kind, prefix_of(layout, instance))
        prefixes.setdefault(key, Counter())[layout.master(instance).split("_ASAP7")[0]] += 1
    report["prefixes"] = prefixes

    # Hold buffers in chains
    holds, chains = hold_chains(layout)
    by_end = OrderedDict((kind, [0, 0]) for kind in LOAD_KINDS + ["no load"])
    by_driver = OrderedDict((kind, [0, 0]) for kind in DRIVER_KINDS)
    end_pins = Counter()
    crossed = Counter()
    mixed = 0
    depths = Counter()
    by_port = OrderedDict()
    for chain in chains:
        kinds = set()
        for endpoint in chain["ends"]:
            instance = endpoint[0]
            if instance != "PIN" and layout.kind(instance) == "repair" and layout.single_stage(instance):
                final = served(layout, layout.output_net(instance))
            else:
                final = [endpoint]
            for load in final:
                kinds.add(layout.load_kind(load))
                end_pins[layout.load_kind(load)] += 1
        if any(endpoint[0] != "PIN" and layout.kind(endpoint[0]) == "repair" for endpoint in chain["ends"]):
            crossed["chains with a repair buffer at an end"] += 1
        mixed += len(kinds) > 1
        kind = first_kind(kinds)
        by_end[kind][0] += 1
        by_end[kind][1] += len(chain["members"])
        driver = layout.driver_kind(chain["driver"])
        if chain["crossed"]:
            crossed["chains driven through a repair buffer"] += 1
        by_driver[driver][0] += 1
        by_driver[driver][1] += len(chain["members"])
        if driver == "port":
            bus = re.sub(r"\[\d+\]$", "", chain["driver"][1])
            row = by_port.setdefault(bus, [0, 0])
            row[0] += 1
            row[1] += len(chain["members"])
        depths[min(chain["depth"], 8)] += 1
    report["holds"] = len(holds)
    report["chains"] = len(chains)
    report["mixed chains"] = mixed
    report["hold by end"] = by_end
    report["hold by driver"] = by_driver
    report["hold end pins"] = end_pins
    report["hold crossed"] = crossed
    report["hold depths"] = depths
    report["hold by port"] = by_port

    # Repair buffers by what they serve
    repair = OrderedDict()
    for instance in layout.components:
        if layout.kind(instance) != "repair":
            continue
        key = prefix_of(layout, instance)
        row = repair.setdefault(key, OrderedDict((kind, 0) for kind in LOAD_KINDS + ["hold buffer", "no load"]))
        kinds = set()
        if layout.single_stage(instance):
            for endpoint in served(layout, layout.output_net(instance)):
                kinds.add("hold buffer" if layout.is_hold(endpoint[0]) else layout.load_kind(endpoint))
        else:
            fail("repair cell %s is a %s, not a buffer or inverter" % (instance, layout.master(instance)))
        row[first_kind(kinds)] += 1
    report["repair"] = repair

    # Scan connections
    connections = OrderedDict()
    for sink_kind, source, holds_on in scan_connections(layout):
        row = connections.setdefault((source, sink_kind), [0, 0, 0])
        row[0] += 1
        row[1] += holds_on > 0
        row[2] += holds_on
    report["scan"] = connections
    return report


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def rule(title):
    return ["", "-" * 78, title, "-" * 78]


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def write(report, level, title, source, text_path, csv_path):
    lines = ["Buffer census of the %s, by scripts/buffer_census.py (make buffer-census)" % title,
             "level %s, layout %s" % (level, source),
             "Loads are followed through repair buffers. A chain or buffer whose loads are",
             "of several kinds is counted under the first of them in the order of the tables."]
    rows = []

    lines += rule("Cells outside the netlist, by name prefix")
    lines.append("%-12s %-40s %7s  %s" % ("kind", "prefix", "cells", "masters"))
    totals = Counter()
    order = ["hold", "repair", "tie", "clock tree", "macro"]
    for (kind, prefix), masters in sorted(report["prefixes"].items(),
                                          key=lambda item: (order.index(item[0][0]), -sum(item[1].values()))):
        total = sum(masters.values())
        totals[kind] += total
        names = ", ".join("%s %d" % pair for pair in masters.most_common(3))
        lines.append("%-12s %-40s %7d  %s" % (kind, prefix, total, names))
        rows.append(["prefix", kind, prefix, total])
    lines.append("")
    lines.append("%-12s %-40s %7d" % ("synthesized", "(netlist names)", report["synthesized"]))
    for kind in order:
        lines.append("%-12s %-40s %7d" % (kind, "(all)", totals[kind]))
        rows.append(["kind", kind, "cells", totals[kind]])
    rows.append(["kind", "synthesized", "cells", report["synthesized"]])

    holds, chains = report["holds"], report["chains"]
    lines += rule("Hold buffers by what the chain serves")
    lines.append("%d hold buffers in %d chains, %d chains with loads of more than one kind"
                 % (holds, chains, report["mixed chains"]))
    lines.append("%-22s %8s %8s %8s" % ("served", "chains", "buffers", "share"))
    for kind, (count, buffers) in report["hold by end"].items():
        if count:
            lines.append("%-22s %8d %8d %8s" % (kind, count, buffers, share(buffers, holds)))
            rows += [["hold served", kind, "chains", count], ["hold served", kind, "buffers", buffers]]
    lines.append("load pins at chain ends: " + ", ".join("%s %d" % pair for pair in report["hold end pins"].most_common()))
    for key, value in report["hold crossed"].items():
        lines.append("%s: %d" % (key, value))
    lines.append("chain depth: " + ", ".join("%s%s %d" % (depth, "+" if depth == 8 else "", count)
                                             for depth, count in sorted(report["hold depths"].items())))

    lines += rule("Hold buffers by chain driver")
    lines.append("%-22s %8s %8s %8s" % ("driver", "chains", "buffers", "share"))
    for kind, (count, buffers) in report["hold by driver"].items():
        if count:
            lines.append("%-22s %8d %8d %8s" % (kind, count, buffers, share(buffers, holds)))
            rows += [["hold driver", kind, "chains", count], ["hold driver", kind, "buffers", buffers]]

    lines += rule("Hold buffers after input ports, by port")
    lines.append("%-22s %8s %8s %8s" % ("port", "chains", "buffers", "share"))
    for port, (count, buffers) in sorted(report["hold by port"].items(), key=lambda item: -item[1][1]):
        lines.append("%-22s %8d %8d %8s" % (port, count, buffers, share(buffers, holds)))
        rows += [["hold port", port, "chains", count], ["hold port", port, "buffers", buffers]]

    lines += rule("Repair buffers by what they serve")
    kinds = LOAD_KINDS + ["hold buffer", "no load"]
    used = [kind for kind in kinds if any(row[kind] for row in report["repair"].values())]
    lines.append("%-12s %7s " % ("prefix", "cells") + " ".join("%9s" % short(kind) for kind in used))
    total_row = Counter()
    for prefix, row in sorted(report["repair"].items(), key=lambda item: -sum(item[1].values())):
        lines.append("%-12s %7d " % (prefix, sum(row.values())) + " ".join("%9d" % row[kind] for kind in used))
        for kind in kinds:
            total_row[kind] += row[kind]
            if row[kind]:
                rows.append(["repair served", prefix, kind, row[kind]])
    lines.append("%-12s %7d " % ("(all)", sum(total_row.values())) + " ".join("%9d" % total_row[kind] for kind in used))
    lines.append("columns: " + ", ".join("%s = %s" % (short(kind), kind) for kind in used))

    lines += rule("Scan connections")
    lines.append("%-14s %-18s %8s %12s %8s %12s" % ("source", "sink", "count", "with hold", "share", "hold buffers"))
    total = [0, 0, 0]
    for (source, sink), (count, with_hold, buffers) in report["scan"].items():
        lines.append("%-14s %-18s %8d %12d %8s %12d" % (source, sink, count, with_hold, share(with_hold, count), buffers))
        group = "%s to %s" % (source, sink)
        rows += [["scan", group, "connections", count], ["scan", group, "with hold", with_hold],
                 ["scan", group, "hold buffers", buffers]]
        total = [total[0] + count, total[1] + with_hold, total[2] + buffers]
    lines.append("%-14s %-18s %8d %12d %8s %12d" % ("(all)", "", total[0], total[1], share(total[1], total[0]), total[2]))

    text = "\n".join(lines) + "\n"
    with open(text_path, "w") as handle:
        handle.write(text)
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "table", "group", "key", "value"])
        for row in rows:
            writer.writerow([level] + row)
    print(text, end="")


def short(kind):
    return {"scan input": "SI", "data input": "D", "flop scan enable": "flop SE", "other flop pin": "flop pin",
            "clock-gate enable": "ICG en", "SRAM pin": "SRAM", "block pin": "block", "output port": "port",
            "other gate input": "gate", "hold buffer": "hold", "no load": "none"}[kind]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="masters that are hardened blocks")
    parser.add_argument("--title", required=True, help="the layouts, for the report's first line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    layout = Layout(read_def(args.def_path), masters, args.block)
    write(census(layout), args.level, args.title, args.def_path, args.report, args.csv)


if __name__ == "__main__":
    main()
