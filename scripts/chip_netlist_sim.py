#!/usr/bin/env python3
"""Top bench on the final netlists of both levels, in Verilator with the kit's cell models"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import time

from sim_common import ROOT, cell_library, fail, macro_models, verilator_build

DESIGN = ROOT / "designs/holme_lbc.json"
LINKS = 4
LATENCY_LIMIT = 16
MACROS = {"top": ("histogram bank 0", "histogram bank 1", "event history"),
          "link": ("raw-beat bank 0", "raw-beat bank 1", "error log")}

# Starts as sign-off's gate-level runs give them: random fills from three seeds, and all ones
STARTS = {"seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
          "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
          "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
          "ones": ["+verilator+rand+reset+1", "+verilator+seed+1"]}

LATENCY_LINE = re.compile(r"link (\d+) latency (-?\d+) cycles over (\d+) flits, line rate (\d+) of (\d+) cycles")
BIST_LINE = re.compile(r"BIST (top|u_link\d+) (.+): (.+)")


def inverted_copy(source, bit, folder):
    """Copy of the partition netlist with an inverter after the driver of cor_data[bit]."""
    text = source.read_text()
    port = f"cor_data[{bit}]"
    connections = re.findall(rf"\.(\w+)\({re.escape(port)}\)", text)
    if len(connections) != 1:
        fail(f"expected one cell pin on {port} in {source}, found {len(connections)}")
    net = f"cor_data_{bit}_before_inverter"
    text = text.replace(f".{connections[0]}({port})", f".{connections[0]}({net})")
    splice = (f" wire {net};\n"
              f" INVx2_ASAP7_75t_R cor_data_{bit}_inverter (.A({net}),\n    .Y({port}));\n"
              "endmodule")
    text, count = re.subn(r"^endmodule", lambda _: splice, text, count=1, flags=re.M)
    if count != 1:
        fail(f"no endmodule in {source}")
    path = folder / f"link_checker_cor_data_{bit}_inverted.v"
    path.write_text(f"// Written by scripts/chip_netlist_sim.py from {source}: cor_data[{bit}] inverted\n" + text)
    print(f"bad partition netlist {path}: cor_data[{bit}] driven through an inverter")
    return path


def judge(name, lines, returncode):
    """Problems of one run; an empty list when it passed."""
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    problems = [line for line in own
                if line.startswith(("ERROR", "BENCH FAIL", "%Error", "%Fatal")) or "Assertion failed" in line]
    if returncode:
        problems.append(f"exit {returncode}")
    if not own or own[-1] != "BENCH PASS":
        problems.append(f"last line of the bench is '{own[-1] if own else ''}', not BENCH PASS")

    test = re.search(r"test=(\w+)", name)[1]
    figures = {}
    if test == "workload":
        latency = {}
        for line in own:
            if match := LATENCY_LINE.fullmatch(line):
                latency[int(match[1])] = tuple(map(int, match.groups()[1:]))
            elif match := re.fullmatch(r"FIGURE (\w+) (\S+)", line):
                figures[match[1]] = match[2]
        if sorted(latency) != list(range(LINKS)):
            problems.append(f"latency lines for links {sorted(latency)}, expected 0 to {LINKS - 1}")
        for link, (cycles, flits, beats, window) in sorted(latency.items()):
            if not 0 < cycles <= LATENCY_LIMIT:
                problems.append(f"link {link}: latency {cycles} cycles, limit {LATENCY_LIMIT}")
            if beats != window:
                problems.append(f"link {link}: {beats} corrected beats in {window} cycles")
        if len({cycles for cycles, _, _, _ in latency.values()}) > 1:
            problems.append("the links differ in latency")
        for figure in ("line_rate_pct", "latency_cycles"):
            if figure not in figures:
                problems.append(f"no FIGURE {figure}")
        figures["links"] = latency
    elif test == "bist":
        verdicts = {}
        for line in own:
            if match := BIST_LINE.fullmatch(line):
                verdicts[(match[1], match[2])] = match[3]
        expected = [("top", macro) for macro in MACROS["top"]]
        expected += [(f"u_link{link}", macro) for link in range(LINKS) for macro in MACROS["link"]]
        missing = [f"{level} {macro}" for level, macro in expected if (level, macro) not in verdicts]
        if missing or len(verdicts) != len(expected):
            problems.append(f"{len(verdicts)} BIST lines for the {len(expected)} macros, missing: {', '.join(missing)}")
        failing = [f"{level} {macro} {verdict}" for (level, macro), verdict in verdicts.items() if verdict != "pass"]
        if failing:
            problems.append(f"BIST: {', '.join(failing)}")
        figures["macros_passed"] = sum(verdict == "pass" for verdict in verdicts.values())
    return problems, figures


def run_bench(binary, name, plusargs, folder, timeout):
    # Stack as sign-off's runs have it
    command = ["prlimit", "--stack=1000000000", "--core=0", str(binary)] + plusargs
    log = folder / f"{name}.log"
    (folder / f"{name}.log.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        log.write_text(output)
        return name, [f"did not finish within {timeout} s"], {}, time.monotonic() - started, []
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    problems, figures = judge(name, lines, result.returncode)
    return name, problems, figures, time.monotonic() - started, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--tests", nargs="+", help="bench runs by test name; default every run of the design")
    parser.add_argument("--starts", nargs="+", default=list(STARTS), choices=list(STARTS))
    parser.add_argument("--invert-cor-data", type=int, metavar="BIT",
                        help="simulate a copy of the partition netlist with cor_data[BIT] inverted")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--work", default=str(ROOT / "build/chipsim/check"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one run")
    args = parser.parse_args()

    for tool in ("verilator", "prlimit"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    top = pathlib.Path(args.top_netlist).resolve()
    partition = pathlib.Path(args.partition_netlist).resolve()
    for path in [top, partition] + [ROOT / name for name in design["files"] + bench["files"]]:
        if not path.is_file():
            fail(f"{path} does not exist")
    if not re.search(r"^module holme_lbc\b", top.read_text(), flags=re.M):
        fail(f"{top} holds no module holme_lbc")
    if not re.search(r"^module link_checker\b", partition.read_text(), flags=re.M):
        fail(f"{partition} holds no module link_checker")
    if args.invert_cor_data is not None:
        partition = inverted_copy(partition, args.invert_cor_data, work)

    runs = []
    for plusargs in bench["plusargs"]:
        test = re.search(r"\+test=(\w+)", plusargs)[1]
        if args.tests and test not in args.tests:
            continue
        for start in args.starts:
            name = plusargs.lstrip("+").replace(" +", ",") + f".{start}"
            period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
            runs.append((name, [STARTS[start][1]] + plusargs.split() + [period, STARTS[start][0], STARTS[start][1]]))
    if args.tests:
        unknown = set(args.tests) - {re.search(r"test=(\w+)", name)[1] for name, _ in runs}
        if unknown:
            fail(f"the bench has no run {', '.join(sorted(unknown))}")
    if not runs:
        fail("no bench run selected")

    # Build
    print(f"top {top}\npartition {partition}", flush=True)
    sources = [top, partition, *macro_models(args.rtl_dir), cell_library([top, partition], work, "verilator")]
    # The bench reads RECORDS_PER_BEAT from the RTL's package
    sources += [ROOT / name for name in design["files"] if name.endswith("_pkg.sv")]
    sources += [ROOT / name for name in bench["files"]]
    started = time.monotonic()
    binary = verilator_build(sources, bench["top"], work, args.threads, args.build_timeout,
                             ["--x-initial", "unique", "--x-assign", "unique"])
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    print(f"{version}: built in {time.monotonic() - started:.0f} s", flush=True)

    # Runs
    folder = work / "runs"
    folder.mkdir(exist_ok=True)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run_bench, binary, name, plusargs, folder, args.timeout) for name, plusargs in runs]
        for job in jobs:
            name, problems, figures, seconds, lines = job.result()
            speed = [line for line in lines if "Verilator: $finish at" in line]
            simulated = re.search(r"\$finish at (\S+);", speed[0])[1] if speed else "?"
            print(f"{'FAIL' if problems else 'PASS'}  {name:28s} {seconds:6.1f} s, {simulated} simulated", flush=True)
            if "links" in figures:
                print(f"      FIGURE line_rate_pct {figures.get('line_rate_pct')}, "
                      f"FIGURE latency_cycles {figures.get('latency_cycles')}")
                for link, (cycles, flits, beats, window) in sorted(figures["links"].items()):
                    print(f"      u_link{link}: latency {cycles} cycles over {flits} flits, "
                          f"{beats} corrected beats in {window} cycles")
            if "macros_passed" in figures:
                print(f"      BIST: {figures['macros_passed']} of 15 macros pass")
            for problem in problems[:12]:
                print(f"      {problem}")
            if problems:
                failures.append(name)

    if failures:
        fail(f"{len(failures)} of {len(runs)} runs failed: {', '.join(failures)}")
    print(f"CHIP NETLIST PASS {len(runs)} runs on {top.name} and four instances of {partition.name}")


if __name__ == "__main__":
    main()
