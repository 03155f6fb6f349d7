#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Trace scan chains in a netlist and write their shift testbench
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_S?[RL]$")
ANY_FLOP = re.compile(r"^(S?DFF|SDF|DFF|DHL|DLL)\w*_ASAP7_75t_S?[RL]$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_S?[RL]$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_S?[RL]$")


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.summary = {}
        self.load_map = {}

    def pin_bits(self, master, pin, bits):
        if master in self.modules:
            names = self.modules[master].bits(pin)
            if len(names) != len(bits):
                sys.exit("scan_chains: %s pin %s has %d bits, %d connected"
                         % (master, pin, len(names), len(bits)))
            return list(zip(names, bits))
        return [(pin, bit) for bit in bits]

    def loads(self, module):
        """Net bit to the cells that read it, and output port aliases."""
        loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for pin_bit, net in self.pin_bits(master, pin, bits):
                    loads.setdefault(net, []).append((master, name, pin_bit, pins))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, None, None))
        return loads

    def block(self, name):
        """Chains of a submodule: scan_in bit to (flops, inversions, scan_out bit)."""
        if name not in self.summary:
            module = self.modules[name]
            found = {}
            for start in module.bits("scan_in"):
                found[start] = self.trace(module, start)
            self.summary[name] = found
        return self.summary[name]

    def trace(self, module, start):
        """Follow one chain from an input bit to an output port bit."""
        if module.name not in self.load_map:
            self.load_map[module.name] = self.loads(module)
        loads = self.load_map[module.name]
        outputs = set(module.bits("scan_out"))
        flops = []
        inversions = 0
        net = start
        seen = set()
        while True:
            steps = self.next_steps(module, loads, outputs, net, 0)
            if len(steps) != 1:
                where = [step[0] for step in steps]
                raise ChainError("%s: after %d flip-flops from %s, net %s leads to %d chain elements %s"
                                 % (module.name, len(flops), start, net, len(steps), where[:4]))
            kind, item, extra, parity = steps[0]
            inversions += parity
            if kind == "end":
                return {"flops": flops, "inversions": inversions, "end": item}
            if item in seen:
                raise ChainError("%s: loop at %s" % (module.name, item))
            seen.add(item)
            if kind == "flop":
                flops.append(item)
                inversions += 1
                net = extra
            else:
                inner = self.block(extra[0])[extra[1]]
                flops.extend("%s.%s" % (item, flop) for flop in inner["flops"])
                inversions += inner["inversions"]
                net = extra[2]

    def next_steps(self, module, loads, outputs, net, parity, depth=0):
        steps = []
        if net in outputs:
            steps.append(("end", net, None, parity))
        for master, name, pin, pins in loads.get(net, []):
            if master == "assign":
                if name in outputs:
                    steps.append(("end", name, None, parity))
                else:
                    steps.extend(self.next_steps(module, loads, outputs, name, parity, depth + 1))
            elif SCAN_FLOP.match(master) and pin == "SI":
                steps.append(("flop", name, pins["QN"][0], parity))
            elif master in self.modules and pin.startswith("scan_in"):
                inner = self.block(master)[pin]
                out_bits = dict(self.pin_bits(master, "scan_out", pins["scan_out"]))
                steps.append(("block", name, (master, pin, out_bits[inner["end"]]), parity))
            elif depth < 32 and pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                flip = 1 if INVERTER.match(master) else 0
                steps.extend(self.next_steps(module, loads, outputs, pins["Y"][0],
                                             parity + flip, depth + 1))
        return steps


class ChainError(Exception):
    pass


def count_flops(modules, top):
    scan, plain = 0, 0
    for master, name, pins in modules[top].instances:
        if master in modules:
            inner_scan, inner_plain = count_flops(modules, master)
            scan += inner_scan
            plain += inner_plain
        elif SCAN_FLOP.match(master):
            scan += 1
        elif ANY_FLOP.match(master):
            plain += 1
    return scan, plain


BENCH = """// Generated by scripts/scan_chains.py from {source}; not edited by hand
`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  {top} dut (
{connections}
  );

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int WINDOW = {window};
  int          length [CHAINS] = '{{{lengths}}};
  bit          invert [CHAINS] = '{{{inverts}}};
  string       label  [CHAINS] = '{{{labels}}};
  bit [CYCLES:1] sent [CHAINS];
  int          errors [CHAINS];
  int          unknown [CHAINS];
  bit [31:0]   lfsr;

  always #5 clk = ~clk;
{more_clocks}
  initial begin
    lfsr = 32'h1d872b41;
    scan_en = 1'b1;
    test_mode = 1'b1;
{held}
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        sent[k][cycle] = lfsr[0];
      end
{drive}
      @(posedge clk);
      @(negedge clk);
{sample}
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && unknown[k] == 0)
        $display("chain %s: %0d flip-flops, %0d bits out as sent%s", label[k], length[k], WINDOW,
                 invert[k] ? " (inverted)" : "");
      else
        $display("chain %s: %0d flip-flops, %0d wrong and %0d unknown of %0d bits",
                 label[k], length[k], errors[k], unknown[k], WINDOW);
    end
    if (errors.sum() == 0 && unknown.sum() == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

  task automatic check(int k, int cycle, logic value);
    if (cycle >= length[k] && cycle < length[k] + WINDOW) begin
      if ($isunknown(value))
        unknown[k]++;
      else if (value !== (sent[k][cycle - length[k] + 1] ^ invert[k]))
        errors[k]++;
    end
  endtask
endmodule
"""


def write_bench(path, source, modules, top, chains, window):
    module = modules[top]
    declarations = []
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        vector = "[%d:0] " % (width - 1) if port in module.range else ""
        initial = "" if module.direction.get(port) == "output" else " = '0"
        declarations.append("  logic %s%s%s;" % (vector, port, initial))
        connections.append("    .%s(%s)" % (port, port))
    clocks = [port for port in module.ports if port in ("clk", "pclk")]
    more_clocks = "\n".join("  always #5 %s = ~%s;" % (clock, clock) for clock in clocks if clock != "clk")
    resets = [port for port in module.ports if port in ("rst_n", "presetn")]
    held = "\n".join("    %s = 1'b1;" % reset for reset in resets)
    drive = "\n".join("      %s = sent[%d][cycle];" % (chain["in"], k) for k, chain in enumerate(chains))
    sample = "\n".join("      check(%d, cycle, %s);" % (k, chain["out"]) for k, chain in enumerate(chains))
    longest = max(len(chain["flops"]) for chain in chains)
    text = BENCH.format(
        source=source, top=top, declarations="\n".join(declarations),
        connections=",\n".join(connections), count=len(chains), cycles=longest + window,
        window=window, lengths=", ".join(str(len(c["flops"])) for c in chains),
        inverts=", ".join(str(c["inversions"] % 2) for c in chains),
        labels=", ".join('"%s"' % c["in"] for c in chains), more_clocks=more_clocks,
        held=held, drive=drive, sample=sample)
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--bench")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--window", type=int, default=256)
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit("scan_chains: no module %s" % args.top)
    tracer = Chains(modules)
    chains = []
    failures = []
    for start in reversed(modules[args.top].bits("scan_in")):
        try:
            chain = tracer.trace(modules[args.top], start)
        except ChainError as error:
            failures.append(str(error))
            continue
        chain["in"] = start
        chain["out"] = chain.pop("end")
        chains.append(chain)

    scan, plain = count_flops(modules, args.top)
    on_chains = sum(len(chain["flops"]) for chain in chains)
    distinct = len({flop for chain in chains for flop in chain["flops"]})
    if plain:
        failures.append("%d flip-flops or latches without scan" % plain)
    if distinct != on_chains:
        failures.append("%d flip-flops stand on two chains" % (on_chains - distinct))
    if distinct != scan:
        failures.append("%d of %d scan flip-flops are on no chain" % (scan - distinct, scan))

    with open(args.summary, "w") as out:
        for chain in chains:
            out.write("%-14s %-14s %6d flip-flops %s\n" % (chain["in"], chain["out"], len(chain["flops"]),
                                                           "inverting" if chain["inversions"] % 2 else "direct"))
        out.write("scan flip-flops %d, on chains %d, without scan %d\n" % (scan, distinct, plain))
        for failure in failures:
            out.write("FAIL %s\n" % failure)
    print(open(args.summary).read(), end="")

    if args.bench and chains:
        write_bench(args.bench, " ".join(args.netlist), modules, args.top, chains, args.window)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
