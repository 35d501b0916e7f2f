#!/usr/bin/env python3
"""Hand-off package of both levels from their final databases, sign-off runs and views, with a manifest"""
import argparse
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import pathlib
import re
import shutil
import struct
import subprocess
import sys
import tomllib
import zlib

from flat_timing import cell_libraries
from sim_common import ROOT, fail

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LEVELS = ["link_checker", "holme_lbc"]
MACROS = {"link_checker": ["fakeram7_64x256", "fakeram_256x128"], "holme_lbc": ["fakeram_256x64"]}
BLOCKS = {"holme_lbc": ["link_checker"]}
NETS = {"VDD": "power", "VSS": "ground"}
TIMING_REPORTS = ["setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt"]

# Port groups by interface, with their sides read from the LEF
PORT_GROUPS = {
    "link_checker": [
        ("rx", ["rx_data[*]", "rx_valid", "rx_start"]),
        ("tx_ready", ["tx_ready"]),
        ("tx", ["tx_data[*]", "tx_valid", "tx_start"]),
        ("cor", ["cor_data[*]", "cor_flags[*]", "cor_valid", "cor_start"]),
        ("log", ["log_data[*]", "log_valid"]),
        ("log_ready", ["log_ready"]),
        ("ring_in", ["ring_in_data[*]", "ring_in_valid"]),
        ("ring_out", ["ring_out_data[*]", "ring_out_valid"]),
        ("scan_in", ["scan_in[*]"]),
        ("scan_out", ["scan_out[*]"]),
        ("test", ["scan_en", "test_mode"]),
        ("reset", ["rst_n", "ring_rst_n"]),
    ],
    "holme_lbc": [
        ("rx", ["rx_data[*]", "rx_valid[*]", "rx_start[*]"]),
        ("tx_ready", ["tx_ready[*]"]),
        ("tx", ["tx_data[*]", "tx_valid[*]", "tx_start[*]"]),
        ("cor", ["cor_data[*]", "cor_flags[*]", "cor_valid[*]", "cor_start[*]"]),
        ("ring_in", ["ring_in_data[*]", "ring_in_valid"]),
        ("ring_out", ["ring_out_data[*]", "ring_out_valid"]),
        ("scan_in", ["scan_in[*]"]),
        ("scan_out", ["scan_out[*]"]),
        ("test", ["scan_en", "test_mode"]),
        ("reset", ["rst_n", "ring_rst_n"]),
    ],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def gds_content(path):
    """sha256 of a GDS with the dates of BGNLIB and BGNSTR cleared, so that two streams of one layout compare equal."""
    digest = hashlib.sha256()
    data = pathlib.Path(path).read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            fail(f"{path}: broken record at byte {offset}")
        record = data[offset:offset + length]
        if kind in (0x0102, 0x0502):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            return digest.hexdigest()
    fail(f"{path}: no ENDLIB record")


def pattern_regex(patterns):
    """Tcl port patterns as one regex: brackets are literal, '*' matches anything."""
    return re.compile("|".join(".*".join(map(re.escape, pattern.split("*"))) for pattern in patterns) + r"\Z")


class Inputs:
    """Every file the package reads, checked before any work is done."""

    def __init__(self):
        self.missing = []

    def need(self, path, what):
        path = pathlib.Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            self.missing.append(f"{path} ({what})")
        return path


def read_runs():
    path = ROOT / "runs/runs.csv"
    if not path.is_file():
        fail(f"{path} does not exist")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def parse_run(text):
    """LEVEL=NAME@COMMIT, where NAME is a signed-off run of runs/runs.csv and COMMIT a commit of the checkout."""
    match = re.fullmatch(r"(\w+)=(.+)@([0-9a-f]{7,40})", text)
    if not match or match[1] not in LEVELS:
        fail(f"--run {text!r}: expected LEVEL=NAME@COMMIT for one of {', '.join(LEVELS)}")
    level, name, commit = match.groups()
    rows = [row for row in read_runs() if row["run"] == name and row["level"] == level]
    if not rows or not any(row["stage reached"] == "sign-off" for row in rows):
        fail(f"run {name!r} of {level} is not recorded as a sign-off run in runs/runs.csv")
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"run {name!r}: {commit} is not a commit of this checkout")
    return level, {"run": name, "commit": result.stdout.strip()[:12]}


def lef_sides(path, name):
    """Side of every pin of the LEF's macro: the edge nearest its first shape."""
    text = path.read_text()
    size = re.search(rf"MACRO\s+{re.escape(name)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not size:
        fail(f"{path}: no SIZE for macro {name}")
    width, height = float(size[1]), float(size[2])
    sides = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not rect or "USE POWER" in body or "USE GROUND" in body:
            continue
        x = (float(rect[1]) + float(rect[3])) / 2
        y = (float(rect[2]) + float(rect[4])) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        sides[pin] = min(distances, key=distances.get)
    if not sides:
        fail(f"{path}: no signal pins")
    return (width, height), sides


def sdc_budgets(path):
    """Port -> {(kind, bound): (value ns, clock)} from an SDC as write_sdc gives it."""
    budgets = {}
    statement = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(.*?)"
                           r"\[get_ports\s+\{(\S+)\}\]\s*$")
    for line in path.read_text().splitlines():
        match = statement.match(line)
        if not match:
            continue
        kind, value, clock, options, port = match.groups()
        bounds = [bound for bound in ("min", "max") if f"-{bound}" in options.split()] or ["min", "max"]
        for bound in bounds:
            budgets.setdefault(port, {})[(kind, bound)] = (float(value), clock)
    if not budgets:
        fail(f"{path}: no set_input_delay or set_output_delay read")
    return budgets


def clocks_of(path):
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)", path.read_text(), re.M)
    if not clocks:
        fail(f"{path}: no create_clock")
    return clocks


def corner_libraries(corner, level, views, work):
    """The corner's cell libraries, the SRAMs' typical views and the blocks' views, as the flat timing check reads them."""
    paths = cell_libraries(corner, MACROS[level], work)
    for block in BLOCKS.get(level, []):
        paths.append(views[block] / f"{block}_{ROLES[corner]}.lib")
    return paths


def run_sta(job):
    """One sta session: port slack and port-register clocks of one level, mode and corner."""
    level, mode, corner, environment, work, timeout = job
    log = work / "sta.log"
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/handoff_timing.tcl")],
                                capture_output=True, text=True, timeout=timeout, env=environment)
    except FileNotFoundError:
        return "sta is not on PATH"
    except subprocess.TimeoutExpired:
        return f"sta did not finish {level} {mode} {corner} within {timeout} s"
    log.write_text(result.stdout + result.stderr)
    errors = re.findall(r"^Error.*$", result.stdout + result.stderr, re.M)
    if result.returncode or errors or "HANDOFF TIMING DONE" not in result.stdout:
        return f"sta failed on {level} {mode} {corner} (exit {result.returncode}): {' '.join(errors)[:300]}; see {log}"
    return None


def read_tsv(path):
    lines = path.read_text().splitlines()
    scale = re.fullmatch(r"# time unit (\S+) s", lines[0] if lines else "")
    if not scale:
        fail(f"{path}: no time unit line")
    rows = list(csv.DictReader(lines[1:], delimiter="\t"))
    return float(scale[1]) * 1e9, rows


def port_budget_report(level, mode, corner, groups, sides, budgets, work, path):
    """Budget, side and worst slack of each port group."""
    scale, slack_rows = read_tsv(work / "port_slack.tsv")
    slack = {(row["group"], row["check"]): row for row in slack_rows}
    lines = [f"Port budgets of {level}, mode {mode}, corner {corner}",
             "Delays from the SDC as sign-off read it (ns, counted from the mean clock arrival at the level's registers);",
             "slack from sta on sign-off's netlist and parasitics (ns).", ""]
    header = f"{'group':<10} {'ports':>5} {'side':<12} {'clock':<9} {'input max/min':<14} {'output max/min':<15} " \
             f"{'setup slack':>11} {'hold slack':>10}  worst setup path"
    lines += [header, "-" * len(header)]
    for group, patterns in groups:
        regex = pattern_regex(patterns)
        ports = [port for port in sides if regex.match(port)]
        if not ports:
            fail(f"{level}: port group {group} matches no pin of the LEF")
        group_sides = sorted({sides[port] for port in ports})
        values = {}
        for port in ports:
            for key, (value, clock) in budgets.get(port, {}).items():
                values.setdefault(key, set()).add(value)
                values.setdefault("clock", set()).add(clock)

        def span(kind):
            top = values.get((kind, "max"))
            bottom = values.get((kind, "min"))
            if not top:
                return "-"
            text = "/".join(f"{value:g}" for value in (max(top), min(bottom or {0.0})))
            return text + ("*" if len(top) > 1 else "")

        figures = []
        for check in ("setup", "hold"):
            row = slack.get((group, check))
            if row is None:
                fail(f"{work / 'port_slack.tsv'}: no {check} row for group {group}")
            figures.append("none" if row["slack"] == "unconstrained" else f"{float(row['slack']) * scale:.4f}")
        worst = slack[(group, "setup")]
        path_text = f"{worst['startpoint']} -> {worst['endpoint']}" if worst["startpoint"] else ""
        lines.append(f"{group:<10} {len(ports):>5} {','.join(group_sides):<12} {','.join(sorted(values.get('clock', {'-'}))):<9} "
                     f"{span('input'):<14} {span('output'):<15} {figures[0]:>11} {figures[1]:>10}  {path_text}")
    lines += ["", "* the largest of several values in the group.",
              "Full paths: port_paths_setup.rpt and port_paths_hold.rpt."]
    path.write_text("\n".join(lines) + "\n")


def port_clock_report(level, mode, corner, groups, signoff_means, work, path):
    """Clock arrival at the registers next to each port group, against the mean over the level's registers."""
    scale, rows = read_tsv(work / "port_registers.tsv")
    _, mean_rows = read_tsv(work / "clock_means.tsv")
    means = {row["clock"]: (float(row["mean"]) * scale, int(row["registers"])) for row in mean_rows}
    lines = [f"Clock insertion at the port registers of {level}, mode {mode}, corner {corner}",
             "Late arrival at each register's clock pin (ns, with the SDC's 5% derate), from sta on sign-off's netlist",
             "and parasitics. The level mean is the same arrival averaged over every register of the level's own, SRAMs",
             "and partitions aside. At the top, a partition's clock pin stands for its registers.", ""]
    for clock, (mean, count) in sorted(means.items()):
        reference = signoff_means.get(clock)
        reference_text = f"{reference:.4f} ns" if reference is not None else "not given"
        lines.append(f"{clock}: level mean {mean:.4f} ns over {count} registers; sign-off's mean arrival "
                     f"(clock_arrival figure) {reference_text}")
    header = f"{'group':<10} {'clock':<9} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7} " \
             f"{'most off level mean':>19}  register"
    lines += ["", header, "-" * len(header)]
    for group, _ in groups:
        by_clock = {}
        for row in rows:
            if row["group"] == group:
                by_clock.setdefault(row["clock"], []).append((float(row["arrival"]) * scale, row["pin"]))
        if not by_clock:
            lines.append(f"{group:<10} {'-':<9} {0:>9}  no register next to these ports")
            continue
        for clock, arrivals in sorted(by_clock.items()):
            values = [value for value, _ in arrivals]
            if clock not in means:
                fail(f"{work / 'clock_means.tsv'}: no mean arrival of {clock}")
            off, pin = max(((value - means[clock][0], pin) for value, pin in arrivals), key=lambda item: abs(item[0]))
            lines.append(f"{group:<10} {clock:<9} {len(values):>9} {min(values):>7.4f} {sum(values) / len(values):>7.4f} "
                         f"{max(values):>7.4f} {max(values) - min(values):>7.4f} {off:>+19.4f}  {pin}")
    path.write_text("\n".join(lines) + "\n")


def check_timing_report(path, clocks):
    text = path.read_text()
    if path.name in ("setup.rpt", "hold.rpt"):
        groups = set(re.findall(r"^Path Group: (\S+)", text, re.M))
        absent = [clock for clock in clocks if clock not in groups]
        if absent:
            fail(f"{path}: no path of clock group {', '.join(absent)}")
    elif not re.search(r"^Pin\s+Limit", text, re.M) or not re.search(r"\((MET|VIOLATED)\)", text):
        fail(f"{path}: no pin table")


def colour(fraction):
    """Blue through green to red."""
    stops = [(0.0, (40, 40, 200)), (0.35, (40, 200, 220)), (0.6, (60, 200, 60)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def drop_map(voltage_csv, net, supply, size, feed, path):
    """Picture of the drop at every node of one rail, feed points in black, with a colour bar below; returns
    the worst node."""
    nodes = []
    with open(voltage_csv, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{voltage_csv}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{voltage_csv}:{number}: unreadable row")
            drop = supply - volts if NETS[net] == "power" else volts
            nodes.append((drop, x, y, row[0]))
    if not nodes:
        fail(f"{voltage_csv} holds no node")
    worst = max(nodes)
    scale = min(4.0, 800.0 / max(size))
    width, height = max(1, math.ceil(size[0] * scale)), max(1, math.ceil(size[1] * scale))
    grid = [None] * (width * height)

    # Each node covers about half a micron, so that the rows read as a surface
    reach = int(scale * 0.3)
    for drop, x, y, _ in nodes:
        column = min(width - 1, max(0, int(x * scale)))
        line = min(height - 1, max(0, int((size[1] - y) * scale)))
        for row in range(max(0, line - reach), min(height, line + reach + 1)):
            for index in range(row * width + max(0, column - reach), row * width + min(width, column + reach + 1)):
                if grid[index] is None or drop > grid[index]:
                    grid[index] = drop
    top = worst[0] if worst[0] > 0 else 1.0
    pixels = [(235, 235, 235) if value is None else colour(max(0.0, value) / top) for value in grid]
    for x, y in feed:
        column, line = int(x * scale), int((size[1] - y) * scale)
        if 0 <= column < width and 0 <= line < height:
            pixels[line * width + column] = (0, 0, 0)
    bar = 16
    pixels += [(255, 255, 255)] * (width * 4)
    for _ in range(bar):
        pixels += [colour(column / max(1, width - 1)) for column in range(width)]
    write_png(path, width, height + 4 + bar, pixels)
    return worst, len(nodes), scale


class Package:
    def __init__(self, out, level, run):
        self.out, self.level, self.run = out, level, run
        self.entries = []

    def add(self, source, relative):
        """Copy a file into the package and hash it on the way."""
        target = self.out / self.level / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        digest = hashlib.sha256()
        with open(source, "rb") as reader, open(target, "wb") as writer:
            for chunk in iter(lambda: reader.read(1 << 22), b""):
                digest.update(chunk)
                writer.write(chunk)
        self.entries.append((target, digest.hexdigest(), source))

    def write(self, relative, text):
        target = self.out / self.level / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if isinstance(text, bytes):
            target.write_bytes(text)
        else:
            target.write_text(text)
        self.entries.append((target, sha256(target), "scripts/handoff.py"))

    def generated(self, target):
        self.entries.append((target, sha256(target), "scripts/handoff.py"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME@COMMIT",
                        help="the signed-off run of a level, as named in runs/runs.csv, and its commit")
    parser.add_argument("--build", default=str(ROOT / "build"), help="the flow's build folder")
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff"), help="folder of the sign-off runs")
    parser.add_argument("--out", default=str(ROOT / "build/handoff"))
    parser.add_argument("--jobs", type=int, default=1, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    levels = args.levels.split()
    runs = dict(parse_run(text) for text in args.run)
    for level in levels:
        if level not in runs:
            fail(f"no --run for {level}")
    build, signoff_dir, out = pathlib.Path(args.build), pathlib.Path(args.signoff), pathlib.Path(args.out)

    # Inputs, all found before anything runs
    inputs = Inputs()
    plan = {}
    views = {level: build / level / "views" for level in LEVELS}
    for level in levels:
        results = build / level / f"results/asap7/{level}/base"
        run_dir = signoff_dir / level
        entry = {
            "results": results, "run_dir": run_dir,
            "odb": inputs.need(results / "6_final.odb", "final database"),
            "final_gds": inputs.need(results / "6_final.gds", "final GDS"),
            "report": inputs.need(run_dir / "report.json", "sign-off report"),
            "netlist_timed": inputs.need(run_dir / "layout/final.v", "sign-off's final netlist"),
            "sources": inputs.need(ROOT / f"signoff/{level}.power.toml", "feed points"),
            "views": {name: inputs.need(views[level] / name, "view") for name in
                      [f"{level}.gds", f"{level}.lef", f"{level}.v"]
                      + [f"{level}_{role}.{kind}" for role in ("slow", "fast", "typical") for kind in ("lib", "clock")]},
            "voltage": {net: inputs.need(run_dir / f"ir/{net}.voltage.csv", "voltage map") for net in NETS},
        }
        timing = run_dir / "timing"
        modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
        if not modes:
            inputs.missing.append(f"{timing}/MODE (sign-off timing)")
        entry["modes"] = {}
        for mode in modes:
            corners = sorted(path.name for path in (timing / mode).iterdir() if path.is_dir())
            if sorted(corners) != sorted(ROLES):
                inputs.missing.append(f"{timing / mode}/{{{','.join(sorted(ROLES))}}} (found {', '.join(corners) or 'none'})")
            entry["modes"][mode] = {
                "sdc": inputs.need(ROOT / f"constraints/{level}/{mode}.sdc", "constraints"),
                "corners": {corner: {name: inputs.need(timing / mode / corner / name, "sign-off timing")
                                     for name in TIMING_REPORTS + ["effective.sdc"]} for corner in corners},
            }
        entry["spef"] = {corner: inputs.need(run_dir / f"parasitics/{corner}.spef", "extracted parasitics")
                         for corner in ROLES}
        for block in BLOCKS.get(level, []):
            for role in ROLES.values():
                inputs.need(views[block] / f"{block}_{role}.lib", f"view of {block} for the timing of {level}")
        plan[level] = entry
    if "holme_lbc" in levels:
        inputs.need(ROOT / "scripts/ir_instances.py", "instance IR check")
        inputs.need(signoff_dir / "link_checker/report.json", "the partition's sign-off run, for the instance IR sums")
    if inputs.missing:
        for line in inputs.missing:
            print(f"missing: {line}")
        fail(f"{len(inputs.missing)} inputs of the package are missing")

    # Files that sign-off judged
    reports = {}
    for level, entry in plan.items():
        try:
            report = json.loads(entry["report"].read_text())
        except json.JSONDecodeError as error:
            fail(f"{entry['report']}: {error}")
        reports[level] = report
        recorded = report.get("inputs", {})
        for key in ("odb", "final_gds"):
            relative = os.path.relpath(entry[key], ROOT)
            if relative not in recorded:
                fail(f"{entry['report']} does not list {relative} among its inputs")
            if sha256(entry[key]) != recorded[relative]:
                fail(f"{relative} is not the file that sign-off judged in {entry['run_dir']}")
        if gds_content(entry["views"][f"{level}.gds"]) != gds_content(entry["final_gds"]):
            fail(f"{entry['views'][f'{level}.gds']} differs from the GDS that sign-off judged")
        # make views keeps the date of an unchanged view, so the views.done
        # stamp beside the folder is compared instead.
        stamp = next(iter(entry["views"].values())).parent.with_name("views.done")
        if not stamp.is_file() or stamp.stat().st_mtime < entry["odb"].stat().st_mtime:
            fail(f"the views of {level} were written before {entry['odb']}; run make views")
        for block in BLOCKS.get(level, []):
            for path in sorted(views[block].glob(f"{block}*")):
                relative = os.path.relpath(path, ROOT)
                if relative in recorded and sha256(path) != recorded[relative]:
                    fail(f"{relative} changed since the sign-off run in {entry['run_dir']}")
        print(f"{level}: run {runs[level]['run']!r} at {runs[level]['commit']}, sign-off verdict {report.get('verdict')}, "
              f"modes {', '.join(entry['modes'])}")

    # Timing at the ports, one sta session for each level, mode and corner
    work_root = out.parent / (out.name + ".work")
    shutil.rmtree(work_root, ignore_errors=True)
    jobs = []
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("FLOW_TEST_FREE", "IDEAL_CLOCK_DRIVE", "SCAN_CONTROLS_FREE")}
    for level, entry in plan.items():
        groups_file = work_root / level / "groups.txt"
        groups_file.parent.mkdir(parents=True, exist_ok=True)
        groups_file.write_text("".join(f"{group} {' '.join(patterns)}\n" for group, patterns in PORT_GROUPS[level]))
        for mode, mode_entry in entry["modes"].items():
            for corner in mode_entry["corners"]:
                work = work_root / level / f"{mode}_{corner}"
                work.mkdir(parents=True)
                session = dict(environment)
                session.update({
                    "HANDOFF_LIBRARIES": " ".join(map(str, corner_libraries(corner, level, views, work))),
                    "HANDOFF_NETLIST": str(entry["netlist_timed"]), "HANDOFF_TOP": level,
                    "HANDOFF_SPEF": str(entry["spef"][corner]), "HANDOFF_SDC": str(mode_entry["sdc"]),
                    "HANDOFF_GROUPS": str(groups_file), "HANDOFF_OUT": str(work),
                    "HANDOFF_BLOCKS": " ".join(BLOCKS.get(level, [])),
                })
                jobs.append((level, mode, corner, session, work, args.timeout))
    print(f"{len(jobs)} sta sessions, {args.jobs} at once")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        errors = [error for error in pool.map(run_sta, jobs) if error]
    if errors:
        for error in errors:
            print(error)
        fail(f"{len(errors)} sta sessions failed")

    # Package
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    packages = []
    for level, entry in plan.items():
        package = Package(out, level, runs[level])
        packages.append(package)
        report = reports[level]
        level_views = entry["views"]
        size, sides = lef_sides(level_views[f"{level}.lef"], level)

        # Layout, abstract, timing models, netlist
        package.add(level_views[f"{level}.gds"], f"layout/{level}.gds")
        package.add(level_views[f"{level}.lef"], f"layout/{level}.lef")
        for role in ("slow", "fast", "typical"):
            package.add(level_views[f"{level}_{role}.lib"], f"liberty/{level}_{role}.lib")
            package.add(level_views[f"{level}_{role}.clock"], f"liberty/{level}_{role}.clock")
        package.add(level_views[f"{level}.v"], f"netlist/{level}.v")

        # Parasitics and constraints
        for corner, path in entry["spef"].items():
            package.add(path, f"parasitics/{level}_{corner}.spef")
        for mode, mode_entry in entry["modes"].items():
            package.add(mode_entry["sdc"], f"constraints/{level}_{mode}.sdc")
            for corner, files in mode_entry["corners"].items():
                package.add(files["effective.sdc"], f"constraints/{level}_{mode}_{corner}.effective.sdc")

        # Timing by mode and corner
        for mode, mode_entry in entry["modes"].items():
            for corner, files in mode_entry["corners"].items():
                clocks = clocks_of(files["effective.sdc"])
                folder = f"timing/{mode}_{corner}"
                for name in TIMING_REPORTS:
                    check_timing_report(files[name], clocks)
                    package.add(files[name], f"{folder}/{name}")
                work = work_root / level / f"{mode}_{corner}"
                budgets = sdc_budgets(files["effective.sdc"])
                target = out / level / folder
                port_budget_report(level, mode, corner, PORT_GROUPS[level], sides, budgets, work,
                                   target / "port_budgets.rpt")
                package.generated(target / "port_budgets.rpt")
                means = {clock: report["figures"][f"clock_arrival_{clock}_{mode}_{corner}_ns"] for clock in clocks
                         if f"clock_arrival_{clock}_{mode}_{corner}_ns" in report.get("figures", {})}
                port_clock_report(level, mode, corner, PORT_GROUPS[level], means, work, target / "port_clocks.rpt")
                package.generated(target / "port_clocks.rpt")
                for check in ("setup", "hold"):
                    package.add(work / f"port_paths_{check}.rpt", f"{folder}/port_paths_{check}.rpt")
                items = [f"{check}: {item['status']}: {item['name']}: {item['text']}"
                         for check in ("slack", "clocks", "electrical")
                         for item in report.get("checks", {}).get(check, {}).get("items", [])
                         if f"/{mode}/{corner}" in item["name"]]
                if not items:
                    fail(f"{entry['report']}: no slack, clock or electrical item for {mode} {corner}")
                package.write(f"{folder}/signoff_items.txt", "\n".join(items) + "\n")

        # Power grid
        ir_items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
        figures = report.get("figures", {})
        if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
            fail(f"{entry['report']} has no ir_drop_mv and ir_drop_pct figures")
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
        try:
            sources = tomllib.loads(entry["sources"].read_text())["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            fail(f"{entry['sources']}: no power.sources ({error})")
        lines = [f"Static IR drop of {level}, sign-off run {runs[level]['run']!r} ({runs[level]['commit']})",
                 f"Supply {supply:.3f} V at the typical corner; workload power {figures.get('power_mw', float('nan')):.2f} mW. "
                 "The SRAM views are typical only, so every figure here is an estimate.", ""]
        for net in NETS:
            item = ir_items.get(f"drop/{net}")
            if item is None:
                fail(f"{entry['report']}: no ir item drop/{net}")
            feed = [(float(x), float(y)) for _, x, y in sources.get(net, [])]
            if not feed:
                fail(f"{entry['sources']}: no feed points for {net}")
            layers = sorted({layer for layer, _, _ in sources[net]})
            picture = out / level / f"power/{level}_{net}_drop.png"
            picture.parent.mkdir(parents=True, exist_ok=True)
            worst, count, scale = drop_map(entry["voltage"][net], net, supply, size, feed, picture)
            package.generated(picture)
            lines += [f"{net}: sign-off {item['status']}: {item['text']}",
                      f"{net}: {count} nodes, worst {1e3 * worst[0]:.2f} mV ({100 * worst[0] / supply:.3f}%) at {worst[3]} "
                      f"({worst[1]:.2f}, {worst[2]:.2f}); {len(feed)} feed points on {', '.join(layers)}",
                      f"{net}: {picture.name}, {scale:g} pixels per um, colour from 0 (blue) to {1e3 * worst[0]:.2f} mV "
                      "(red), feed points black, no node grey", ""]
        package.add(entry["sources"], f"power/{level}_feed_points.toml")

        # Both levels' drops at each instance
        if level == "holme_lbc":
            result = subprocess.run([sys.executable, str(ROOT / "scripts/ir_instances.py"),
                                     "--top-run", str(entry["run_dir"]),
                                     "--block-run", str(signoff_dir / "link_checker")],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            sums = re.findall(r"^FIGURE ir_total_pct_(\S+) (\S+)$", output, re.M)
            if len(sums) != 4 * len(NETS):
                print(output)
                fail("scripts/ir_instances.py gave no sum for every instance and rail")
            verdict = "PASS" if result.returncode == 0 else "FAIL"
            package.write("power/ir_instances.txt", f"scripts/ir_instances.py on {entry['run_dir']} and "
                          f"{signoff_dir / 'link_checker'}: {verdict}\n\n{output}")
            lines += ["Sum of both levels' drops at 1.25 times the power, by instance and rail (scripts/ir_instances.py, "
                      f"{verdict}):"] + [f"  {name}: {float(value):.3f}%" for name, value in sums] + [""]
        package.write(f"power/{level}_ir.txt", "\n".join(lines))

    # Manifest
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    checkout = head.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")
    rows = []
    for package in packages:
        for target, digest, source in package.entries:
            source_text = os.path.relpath(source, ROOT) if os.path.isabs(source) else source
            rows.append((os.path.relpath(target, out), target.stat().st_size, digest, package.level,
                         package.run["run"], package.run["commit"], source_text))
    manifest = out / "manifest.tsv"
    with open(manifest, "w", newline="") as stream:
        stream.write(f"# Holme-LBC hand-off package, written by scripts/handoff.py from checkout {checkout}\n")
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "level", "run", "commit", "source"])
        writer.writerows(sorted(rows))
    shutil.rmtree(work_root, ignore_errors=True)
    total = sum(row[1] for row in rows)
    print(f"{len(rows)} files, {total / 1e6:.1f} MB, in {out}; manifest {manifest}")
    print("HANDOFF DONE")


if __name__ == "__main__":
    main()
