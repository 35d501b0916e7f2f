#!/usr/bin/env python3
"""Four-state reset simulation: no control output is X or Z after reset"""
import argparse
import pathlib
import re

from sim_common import (ROOT, cell_library, compile_and_run, declarations, fail, instance, level_ports, macro_models,
                        rtl_files)

CONTROLS = {
    "link_checker": (["tx_valid", "tx_start", "cor_valid", "cor_start", "log_valid"], ["ring_out_valid"]),
    "holme_lbc": (["tx_valid", "tx_start", "cor_valid", "cor_start"], ["ring_out_valid"]),
}

# Reset steps in ns. The resets are applied at times unrelated to either clock
# and overlap for 7.5 ring_clk cycles; rst_n is released first.
RING_ASSERT, CORE_ASSERT, CORE_RELEASE, RING_RELEASE = 20.3, 35.7, 110.3, 135.7

BENCH = """`timescale 1ns/1ps
module xstate_tb;
{declarations}
{instance}

  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknowns = 0;
{counters}
  reg core_check = 0;
  reg ring_check = 0;

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #0.23;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
{idle}
    rst_n = 1;
    ring_rst_n = 1;
    #{ring_assert} ring_rst_n = 0;
    #{core_assert} rst_n = 0;
    #{core_release} rst_n = 1;
    core_check = 1;
    #{ring_release} ring_rst_n = 1;
    ring_check = 1;
    #{run_time};
{totals}
    $display("XSTATE samples core %0d ring %0d unknown %0d", core_samples, ring_samples, unknowns);
    $finish;
  end

  always @(negedge clk) if (core_check) begin
    core_samples = core_samples + 1;
{core_checks}
  end

  always @(negedge ring_clk) if (ring_check) begin
    ring_samples = ring_samples + 1;
{ring_checks}
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist in place of the RTL; for the top, give the partition's too")
    parser.add_argument("--cycles", type=int, default=500, help="clk cycles after the last reset release")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    view = "netlist" if args.netlist else "rtl"
    work = pathlib.Path(args.work or ROOT / "build/checks/xstate" / f"{args.level}_{view}")
    work.mkdir(parents=True, exist_ok=True)

    ports = level_ports(args.level)
    core, ring = CONTROLS[args.level]
    idle = []
    for name, direction, width in ports:
        if direction != "input" or name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            continue
        value = "{%d{1'b1}}" % width if name in ("tx_ready", "log_ready") else "0"
        idle.append(f"    {name} = {value};")

    def checks(names):
        lines = []
        for name in names:
            lines += [f"    if ((^{name}) === 1'bx) begin",
                      "      unknowns = unknowns + 1;",
                      "      if (unknowns <= 20)",
                      f'        $display("XSTATE unknown {name} at %0.1f ns value %b", $realtime, {name});',
                      "    end",
                      f"    if (|{name}) {name}_high = {name}_high + 1;"]
        return "\n".join(lines)

    bench = work / "xstate_tb.v"
    bench.write_text(BENCH.format(
        declarations=declarations(ports), instance=instance(args.level, ports), idle="\n".join(idle),
        ring_assert=RING_ASSERT, core_assert=round(CORE_ASSERT - RING_ASSERT, 3),
        core_release=round(CORE_RELEASE - CORE_ASSERT, 3), ring_release=round(RING_RELEASE - CORE_RELEASE, 3),
        run_time=args.cycles + 20, core_checks=checks(core), ring_checks=checks(ring),
        counters="\n".join(f"  integer {name}_high = 0;" for name in core + ring),
        totals="\n".join(f'    $display("XSTATE high {name} %0d", {name}_high);' for name in core + ring)))

    if args.netlist:
        netlists = [pathlib.Path(path) for path in args.netlist]
        for path in netlists:
            if not path.is_file():
                fail(f"netlist {path} does not exist")
        sources = [bench, *netlists, *macro_models(args.rtl_dir), cell_library(netlists, work)]
    else:
        sources = [bench, *rtl_files(args.rtl_dir)]

    lines = compile_and_run(sources, "xstate_tb", work, args.timeout)

    summary = None
    unknown = []
    high = {}
    for line in lines:
        if match := re.fullmatch(r"XSTATE samples core (\d+) ring (\d+) unknown (\d+)", line):
            summary = tuple(map(int, match.groups()))
        elif match := re.fullmatch(r"XSTATE high (\w+) (\d+)", line):
            high[match[1]] = int(match[2])
        elif line.startswith("XSTATE unknown "):
            unknown.append(line)
        elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+\w+\)", line):
            fail(f"unexpected simulation output: {line}")
    for line in unknown:
        print(line)
    if summary is None:
        fail("the simulation ended without its summary line")
    core_samples, ring_samples, unknowns = summary
    if core_samples < args.cycles or ring_samples < args.cycles // 10:
        fail(f"only {core_samples} clk and {ring_samples} ring_clk cycles were sampled")
    if sorted(high) != sorted(core + ring):
        fail("the simulation did not report every control output")
    print(f"{args.level} {view}: {core_samples} clk and {ring_samples} ring_clk cycles sampled after reset")
    print("samples with the output high: " + ", ".join(f"{name} {high[name]}" for name in core + ring))
    if unknowns:
        fail(f"{unknowns} samples of a control output were X or Z after reset")
    print(f"XSTATE PASS {args.level} {view}")


if __name__ == "__main__":
    main()
