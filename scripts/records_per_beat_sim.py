#!/usr/bin/env python3
"""Partition bench at other RECORDS_PER_BEAT values"""
import argparse
import json
import pathlib
import re

from sim_common import ROOT, fail, run

DESIGN = ROOT / "designs/link_checker.json"
MACROS = ("fakeram7_64x256.sv", "fakeram_256x128.sv")

# Lint warnings do not stop the build
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def package_copy(rtl_dir, records, folder):
    text = (rtl_dir / "holme_pkg.sv").read_text()
    changed, count = re.subn(r"(parameter int RECORDS_PER_BEAT = )\d+;", rf"\g<1>{records};", text)
    if count != 1:
        fail(f"expected one RECORDS_PER_BEAT line in {rtl_dir / 'holme_pkg.sv'}, found {count}")
    path = folder / "holme_pkg.sv"
    path.write_text(changed)
    return path


def build(design, rtl_dir, records, folder, threads, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [package_copy(rtl_dir, records, folder)]
    for name in design["files"]:
        path = rtl_dir / pathlib.Path(name).name
        if path.name == "holme_pkg.sv":
            continue
        if not path.exists():
            fail(f"{path} is missing")
        sources.append(path)
    sources += [rtl_dir / "macros" / name for name in MACROS]
    sources += [ROOT / name for name in design["bench"]["files"]]
    command = VERILATOR + ["-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "bench",
                           "--top-module", design["bench"]["top"]] + [str(path) for path in sources]
    result = run(command, timeout, "verilator")
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-4000:])
        fail(f"verilator could not build the bench at {records} records a beat, see {folder / 'build.log'}")
    return folder / "obj/bench"


def check_run(lines, records):
    """The run's problem, or None when its own last line is BENCH PASS and no line reports a failure."""
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    problems = [line for line in own if line.startswith(("BENCH FAIL", "ERROR", "%Error"))]
    header = [re.match(r"NOTE run \S+, seed \d+, records per beat (\d+),", line) for line in own]
    header = [match for match in header if match]
    if not header or int(header[0].group(1)) != records:
        return f"the bench does not report {records} records a beat"
    if problems:
        return problems[0]
    if not own or own[-1] != "BENCH PASS":
        return f"last line '{own[-1] if own else ''}'"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--work", default=str(ROOT / "build/records_per_beat"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads(DESIGN.read_text())
    rtl_dir = pathlib.Path(args.rtl_dir).resolve()
    work = pathlib.Path(args.work)
    period = design["clocks"][0]["period_ns"]
    failures = []
    runs = 0
    for records in args.records:
        if not 1 <= records <= 4:
            fail(f"RECORDS_PER_BEAT {records} is outside the accepted range of 1 to 4")
        folder = work / f"records_{records}"
        bench = build(design, rtl_dir, records, folder, args.threads, args.timeout)
        for plusargs in design["bench"]["plusargs"]:
            for seed in args.seeds:
                name = plusargs.lstrip("+").replace(" +", ",") + f",seed={seed}"
                command = [str(bench), f"+verilator+seed+{seed}", f"+seed={seed}"] + plusargs.split()
                command.append(f"+period_ns={period}")
                result = run(command, 120, "bench")
                (folder / f"{name}.log").write_text(result.stdout + result.stderr)
                lines = result.stdout.splitlines()
                problem = check_run(lines, records)
                if result.returncode and problem is None:
                    problem = f"exit {result.returncode}"
                burst_note = "NOTE long burst: "
                burst = [line[len(burst_note):] for line in lines if line.startswith(burst_note)]
                runs += 1
                verdict = "PASS" if problem is None else f"FAIL ({problem})"
                print(f"records {records}  {name:32s} {verdict}{'  ' + burst[0] if burst else ''}", flush=True)
                if problem is not None:
                    failures.append(f"{records} records a beat, {name}")
    if failures:
        fail(f"{len(failures)} of {runs} runs: {'; '.join(failures)}")
    print(f"PASS: {runs} runs at {' and '.join(map(str, args.records))} records a beat")


if __name__ == "__main__":
    main()
