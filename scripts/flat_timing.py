#!/usr/bin/env python3
"""Flat timing of the top with its partitions, one sta run for each mode and corner"""
import argparse
import os
import pathlib
import re
import subprocess

from sim_common import FLOW_HOME, ROOT, fail

LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
CORNERS = {"slow": "SS", "fast": "FF"}
CELL_FILES = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
              ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"]
CROSSINGS = ["into_partitions", "out_of_partitions"]
CROSSING_CHECKS = {"slow": ["max"], "fast": ["min"]}
# The flow's hold repair margin, which paths across the hierarchy must keep
CROSSING_HOLD_NS = 0.015


def cell_libraries(kit_corner, macros, work):
    """Cell libraries of every flavour at one kit corner, and the SRAMs' typical views.

    The SEQ files are read from copies without the clock gate's conditional
    arc, because OpenSTA passes no rising edge through that arc while
    test_mode holds the gate open.
    """
    paths = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, ending in CELL_FILES:
            path = LIBRARY / f"asap7sc7p5t_{group}_{flavour}_{kit_corner}_nldm_{ending}"
            if not path.is_file():
                fail(f"{path} does not exist")
            if group == "SEQ":
                text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                      path.read_text())
                if count == 0:
                    fail(f"no clock gate arc to mend in {path}")
                path = work / path.name
                path.write_text(text)
            paths.append(path)
    for macro in macros:
        path = LIBRARY / f"{macro}.lib"
        if not path.is_file():
            fail(f"{path} does not exist")
        paths.append(path)
    return paths


def group_slacks(report):
    """Worst slack of each path group (ns), by path type, from a report of report_checks"""
    worst = {}
    group = kind = None
    for line in pathlib.Path(report).read_text().splitlines():
        if match := re.match(r"^Path Group: (\S+)", line):
            group = match.group(1)
        elif match := re.match(r"^Path Type: (max|min)", line):
            kind = match.group(1)
        elif match := re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line):
            if group is None or kind is None:
                fail(f"a slack without its path group or type in {report}")
            key = (kind, group)
            worst[key] = min(worst.get(key, float("inf")), float(match.group(1)) / 1000)
            group = kind = None
    if not worst:
        fail(f"no path in {report}")
    return worst


def libraries(corner, work):
    return cell_libraries(CORNERS[corner], MACROS, work)


def main():
    parser = argparse.ArgumentParser()
    build = ROOT / "build/signoff"
    parser.add_argument("--top", default="holme_lbc")
    parser.add_argument("--block", default="link_checker")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--top-netlist", default=str(build / "holme_lbc/layout/final.v"))
    parser.add_argument("--block-netlist", default=str(build / "link_checker/layout/final.v"))
    parser.add_argument("--top-spef", default=str(build / "holme_lbc/parasitics/{corner}.spef"),
                        help="{corner} stands for SS or FF")
    parser.add_argument("--block-spef", default=str(build / "link_checker/parasitics/{corner}.spef"))
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/{top}/{mode}.sdc"))
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--work", default=str(ROOT / "build/checks/flat_timing"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).with_name("flat_timing.tcl")
    results = []
    crossing_misses = []
    for corner in args.corners.split():
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        corner_work = work / corner
        corner_work.mkdir(exist_ok=True)
        library_paths = libraries(corner, corner_work)
        for mode in args.modes.split():
            files = {
                "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_BLOCK_NETLIST": args.block_netlist,
                "FLAT_TOP_SPEF": args.top_spef.format(corner=CORNERS[corner]),
                "FLAT_BLOCK_SPEF": args.block_spef.format(corner=CORNERS[corner]),
                "FLAT_SDC": args.sdc.format(top=args.top, mode=mode),
            }
            for key, path in files.items():
                if not pathlib.Path(path).is_file():
                    fail(f"{path} does not exist ({mode}, {corner})")
            environment = {key: value for key, value in os.environ.items() if key != "SCAN_CONTROLS_FREE"}
            environment.update(files)
            environment.update({
                "FLAT_LIBRARIES": " ".join(map(str, library_paths)), "FLAT_TOP": args.top,
                "FLAT_INSTANCES": args.instances, "FLAT_TYPICAL_MACROS": " ".join(MACROS),
                "FLAT_REPORT": str(work / f"{mode}_{corner}.rpt"),
                "FLAT_CROSS_DELAYS": " ".join(CROSSING_CHECKS[corner]),
            })
            log = work / f"{mode}_{corner}.log"
            try:
                command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
                result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=environment)
            except FileNotFoundError:
                fail("sta is not on PATH")
            except subprocess.TimeoutExpired:
                fail(f"sta did not finish {mode} {corner} within {args.timeout} s")
            log.write_text(result.stdout + result.stderr)
            figures = dict(re.findall(r"^FLAT (\w+) (\S+)$", result.stdout, re.M))
            errors = re.findall(r"^Error.*$", result.stdout + result.stderr, re.M)
            kinds = CROSSING_CHECKS[corner]
            expected = ["hold_ns", "setup_ns", "unannotated"] + [
                f"cross_{kind}_{direction}_ns" for kind in kinds for direction in CROSSINGS]
            if result.returncode or errors or sorted(figures) != sorted(expected):
                print("\n".join(errors or (result.stdout + result.stderr).splitlines()[-20:]))
                fail(f"sta failed on {mode} {corner} (exit {result.returncode}); see {log}")
            warnings = re.findall(r"^Warning.*$", result.stdout + result.stderr, re.M)
            for line in warnings[:10]:
                print(f"{mode} {corner}: {line}")
            setup = float(figures["setup_ns"])
            hold = float(figures["hold_ns"])
            unannotated = int(figures["unannotated"])
            if abs(setup) > 1e6 or abs(hold) > 1e6:
                fail(f"no constrained path in {mode} {corner}; see {log}")
            print(f"{mode} {corner}: setup {setup:.4f} ns, hold {hold:.4f} ns, {unannotated} unannotated drivers, "
                  f"{len(warnings)} warnings")
            print(f"FIGURE flat_setup_slack_ns_{mode}_{corner} {setup:.4f}")
            print(f"FIGURE flat_hold_slack_ns_{mode}_{corner} {hold:.4f}")
            for (kind, group), slack in sorted(group_slacks(environment["FLAT_REPORT"]).items()):
                check = "setup" if kind == "max" else "hold"
                print(f"FIGURE flat_{check}_slack_ns_{mode}_{corner}_{group} {slack:.4f}")
            for kind in kinds:
                check = "setup" if kind == "max" else "hold"
                for direction in CROSSINGS:
                    print(f"FIGURE flat_{check}_slack_ns_{mode}_{corner}_{direction} "
                          f"{float(figures[f'cross_{kind}_{direction}_ns']):.4f}")
            results.append((mode, corner, setup, hold, unannotated))
            if "min" in kinds:
                crossing_hold = min(float(figures[f"cross_min_{direction}_ns"]) for direction in CROSSINGS)
                if crossing_hold < CROSSING_HOLD_NS:
                    crossing_misses.append(f"{mode} {corner} ({crossing_hold * 1000:.1f} ps)")

    misses = [f"{mode} {corner}" for mode, corner, setup, hold, unannotated in results
              if setup < 0 or hold < 0 or unannotated]
    if misses:
        fail(f"negative slack or unannotated nets in {', '.join(misses)}; reports in {work}")
    if crossing_misses:
        fail(f"hold across the hierarchy under {CROSSING_HOLD_NS * 1000:.0f} ps in {', '.join(crossing_misses)}; "
             f"paths in {work}/*.crossings")
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
