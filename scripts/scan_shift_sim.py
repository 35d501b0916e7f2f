#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist, in Icarus with the kit's cell models"""
import argparse
import pathlib
import random
import re

import netlist
from sim_common import ROOT, cell_library, compile_and_run, fail, macro_models

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+")
PLAIN_FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+")
TIE_CELL = re.compile(r"TIE(LO|HI)x1_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+")
EXTRA_BITS = 64


class Connectivity:
    """Loads of each net of one module, with assigned nets joined."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((instance, pin, position))

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def net(self, instance, pin, position=0):
        bits = instance.pins.get(pin) or []
        if position >= len(bits):
            raise netlist.NetlistError(f"{instance.name} ({instance.master}) has no {pin} connection")
        return self.find(bits[position])


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.inside = {}

    def connectivity_of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name])
        return self.connectivity[name]

    def chain(self, name, start):
        """Flops, inversions and exit port bit of the chain that enters module name at port bit start."""
        key = (name, start)
        if key in self.inside:
            return self.inside[key]
        graph = self.connectivity_of(name)
        module = self.modules[name]
        exits = {graph.find(bit): bit for bit in module.bits("scan_out")} if "scan_out" in module.ports else {}
        net = graph.find(start)
        flops = inversions = 0
        visited = set()
        while True:
            hits = []
            unknown = set()
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in exits:
                    hits.append(("exit", exits[current], inverted))
                for instance, pin, position in graph.loads.get(current, []):
                    if SCAN_FLOP.fullmatch(instance.master) and pin == "SI":
                        hits.append(("flop", instance, inverted))
                    elif BUFFER.fullmatch(instance.master) and pin == "A":
                        frontier.append((graph.net(instance, "Y"), inverted))
                    elif INVERTER.fullmatch(instance.master) and pin == "A":
                        frontier.append((graph.net(instance, "Y"), inverted ^ 1))
                    elif instance.master in self.modules and re.fullmatch(r"scan_in(\[\d+\])?", pin):
                        child = self.modules[instance.master]
                        hits.append(("block", (instance, child.bits("scan_in")[position] if pin == "scan_in" else pin),
                                     inverted))
                    elif instance.master not in self.modules and "_ASAP7_75t_" not in instance.master:
                        unknown.add(f"{instance.name} ({instance.master})")
            if len(hits) != 1:
                found = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _ in hits) or "nothing"
                if unknown:
                    found += f"; it enters {', '.join(sorted(unknown))}, whose netlist was not given"
                raise netlist.NetlistError(f"chain from {start} in {name}: after {flops} flops the path reaches {found}")
            kind, item, inverted = hits[0]
            inversions += inverted
            if kind == "exit":
                self.inside[key] = (flops, inversions, item)
                return self.inside[key]
            if kind == "flop":
                if item.name in visited:
                    raise netlist.NetlistError(f"chain from {start} in {name} returns to {item.name}")
                visited.add(item.name)
                flops += 1
                inversions += 1
                net = graph.net(item, "QN")
            else:
                instance, entry = item
                inner_flops, inner_inversions, exit_bit = self.chain(instance.master, entry)
                flops += inner_flops
                inversions += inner_inversions
                if exit_bit in instance.pins:
                    net = graph.net(instance, exit_bit)
                else:
                    net = graph.net(instance, "scan_out", self.modules[instance.master].bits("scan_out").index(exit_bit))

    def registers(self, name):
        """Scan flops, other flops and spare flops under module name, instances counted.

        A spare flop is a plain flop whose clock pin is driven by a tie cell.
        """
        scan = plain = spare = 0
        module = self.modules[name]
        tied = {bit for instance in module.instances if TIE_CELL.fullmatch(instance.master)
                for bits in instance.pins.values() for bit in bits}
        for instance in module.instances:
            if instance.master in self.modules:
                inner = self.registers(instance.master)
                scan += inner[0]
                plain += inner[1]
                spare += inner[2]
            elif SCAN_FLOP.fullmatch(instance.master):
                scan += 1
            elif PLAIN_FLOP.fullmatch(instance.master):
                if instance.pins.get("CLK") and all(bit in tied for bit in instance.pins["CLK"]):
                    spare += 1
                else:
                    plain += 1
        return scan, plain, spare


BENCH = """`timescale 1ns/1ps
module scan_tb;
{declarations}
  {top} dut (
{connections}
  );

  reg [{msb}:0] pattern [0:{last}];
  integer cycle;

  initial begin
    $readmemb("{memory}", pattern);
{constants}
    scan_in = pattern[0];
{clock_low}
    for (cycle = 1; cycle <= {length}; cycle = cycle + 1) begin
      #5;
{clock_high}
      #5;
{clock_low}
      $display("SO %b", scan_out);
      if (cycle < {length})
        scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist; for the top, also the partition's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--high", default="rst_n ring_rst_n test_mode scan_en",
                        help="inputs held at 1 during the shift; every other input is 0")
    parser.add_argument("--report", help="the flow's scan_chains.rpt, to compare chain lengths")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work or ROOT / "build/checks/scan" / args.top)
    work.mkdir(parents=True, exist_ok=True)
    paths = [pathlib.Path(path) for path in args.netlist]
    for path in paths:
        if not path.is_file():
            fail(f"netlist {path} does not exist")

    # Chains by structure
    try:
        modules = netlist.read(paths)
        if args.top not in modules:
            fail(f"no module {args.top} in {', '.join(map(str, paths))}")
        top = modules[args.top]
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in top.ports:
                fail(f"{args.top} has no port {port}")
        width = top.width("scan_in")
        for port in ("scan_in", "scan_out"):
            if top.ranges.get(port, (0, 0)) != (width - 1, 0):
                fail(f"{port} of {args.top} must be declared [{width - 1}:0]")
        tracer = Tracer(modules)
        chains = []
        for index in range(width):
            start = f"scan_in[{index}]" if width > 1 else "scan_in"
            flops, inversions, exit_bit = tracer.chain(args.top, start)
            if exit_bit != start.replace("scan_in", "scan_out"):
                fail(f"chain from {start} ends at {exit_bit}")
            if flops == 0:
                fail(f"chain {index} holds no flop")
            chains.append((flops, inversions % 2))
        scan, plain, spare = tracer.registers(args.top)
    except netlist.NetlistError as error:
        fail(str(error))

    chained = sum(flops for flops, _ in chains)
    print(f"{args.top}: {len(chains)} chains, {chained} flops chained, {scan} scan flops, {plain} other flops, "
          f"{spare} spare flops with a tied clock")
    if plain or chained != scan:
        fail(f"{plain} flops without scan and {scan - chained} scan flops off every chain")

    if args.report:
        if not pathlib.Path(args.report).is_file():
            fail(f"{args.report} does not exist")
        for line in pathlib.Path(args.report).read_text().splitlines():
            match = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)", line.strip())
            if not match:
                fail(f"unreadable line in {args.report}: {line}")
            index, length = int(match[1]), int(match[3])
            if index >= len(chains) or chains[index][0] != length:
                fail(f"chain {index}: the flow reported {length} flops, the netlist holds "
                     f"{chains[index][0] if index < len(chains) else 'no such chain'}")

    # Shift pattern, random bits from a fixed seed
    generator = random.Random(7)
    length = max(flops for flops, _ in chains) + EXTRA_BITS
    patterns = [[generator.randint(0, 1) for _ in range(length)] for _ in chains]
    memory = work / "scan_in.mem"
    words = []
    for cycle in range(length):
        words.append("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    memory.write_text("".join(words))

    inputs = [name for name in top.ports if top.directions[name] == "input"]
    clocks = args.clocks.split()
    high = args.high.split()
    for name in clocks + high:
        if name not in inputs:
            fail(f"{args.top} has no input {name}")
    declarations = "\n".join(
        f"  {'reg' if top.directions[name] == 'input' else 'wire'}"
        f"{f' [{top.width(name) - 1}:0]' if name in top.ranges else ''} {name};" for name in top.ports)
    constants = "\n".join(f"    {name} = {'~0' if name in high else '0'};"
                          for name in inputs if name not in clocks and name != "scan_in")
    bench = work / "scan_tb.v"
    bench.write_text(BENCH.format(
        declarations=declarations, top=args.top,
        connections=",\n".join(f"    .{name}({name})" for name in top.ports),
        msb=len(chains) - 1, last=length - 1, memory=memory.resolve(), length=length, constants=constants,
        clock_low="\n".join(f"    {name} = 0;" for name in clocks),
        clock_high="\n".join(f"      {name} = 1;" for name in clocks)))

    sources = [bench, *paths, *macro_models(args.rtl_dir), cell_library(paths, work)]
    lines = compile_and_run(sources, "scan_tb", work, args.timeout)

    samples = []
    for line in lines:
        if match := re.fullmatch(r"SO ([01xz]+)", line):
            if len(match[1]) != len(chains):
                fail(f"scan_out sample of {len(match[1])} bits: {line}")
            samples.append(match[1][::-1])
        elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+\w+\)", line):
            fail(f"unexpected simulation output: {line}")
    if len(samples) != length:
        fail(f"{len(samples)} scan_out samples, expected {length}")

    # After edge t, a chain of n flops shows the bit that went in at edge t - n + 1
    failures = 0
    for index, (flops, inverted) in enumerate(chains):
        mismatches = [cycle for cycle in range(flops - 1, length)
                      if samples[cycle][index] != str(patterns[index][cycle - flops + 1] ^ inverted)]
        compared = length - flops + 1
        state = "inverting" if inverted else "plain"
        if mismatches:
            failures += 1
            cycle = mismatches[0]
            print(f"chain {index}: {flops} flops, {state}: {len(mismatches)} of {compared} bits wrong, first after "
                  f"edge {cycle}: {samples[cycle][index]} for {patterns[index][cycle - flops + 1] ^ inverted}")
        else:
            print(f"chain {index}: {flops} flops, {state}: {compared} bits shifted through")
    if failures:
        fail(f"{failures} of {len(chains)} chains did not shift")
    print(f"SCAN PASS {args.top} {len(chains)} chains")


if __name__ == "__main__":
    main()
