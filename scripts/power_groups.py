#!/usr/bin/env python3
"""Power by group of a final netlist, from a gate-level bench run at one load"""
import argparse
import collections
import json
import pathlib
import re
import shutil
import statistics
import subprocess
import time
import tomllib

from sim_common import ROOT, cell_library, fail, macro_models, verilator_build

VOLTS = 0.7
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


# Netlist
ESCAPED = r"\\\S+\s"
SIMPLE = r"[A-Za-z_][\w$]*(?:\[\d+\])?"
CONNECTION = re.compile(rf"\.(\w+)\(((?:[^()\\]|{ESCAPED})*)\)")
TOKEN = re.compile(rf"{ESCAPED}|{SIMPLE}")
INSTANCE = re.compile(rf"^\s*(\w+)\s+({ESCAPED}|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def connections(text):
    """Pin to net, with a bus pin given as a concatenation split into its bits."""
    pins = {}
    for pin, value in CONNECTION.findall(text):
        value = value.strip()
        if value.startswith("{"):
            nets = [plain(net) for net in TOKEN.findall(value[1:-1])]
            pins.update((f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets))
        elif TOKEN.fullmatch(value.rstrip() + (" " if value.startswith("\\") else "")):
            pins[pin] = plain(value)
    return pins


def read_netlist(path, module):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no module {module}")
    body = match[1]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    wires = [plain(name) for name in re.findall(rf"^\s*wire\s+(?:\[\d+:\d+\]\s*)?({ESCAPED}|\w+)\s*;", body, re.M)]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        instances[plain(name)] = (master, connections(pins))
    assigns = [(plain(left), plain(right)) for left, right in
               re.findall(rf"^\s*assign\s+({ESCAPED}|{SIMPLE})\s*=\s*({ESCAPED}|{SIMPLE})\s*;", body, re.M)]
    if not instances:
        fail(f"no cell instances in {path}")
    return text, ports, wires, instances, assigns


def renamed_netlist(text, wires, path):
    """Copy with every internal net renamed n<k>, so that the trace holds plain names."""
    names = {name: f"n{k}" for k, name in enumerate(wires)}

    def swap(token):
        key = plain(token)
        return names[key] + " " if key in names else token

    body = CONNECTION.sub(lambda m: f".{m[1]}({TOKEN.sub(lambda t: swap(t[0]), m[2])})", text)
    body = re.sub(rf"^(\s*wire\s+)({ESCAPED}|\w+)(\s*;)", lambda m: m[1] + swap(m[2]) + m[3], body, flags=re.M)
    body = re.sub(rf"^(\s*assign\s+)({ESCAPED}|{SIMPLE})(\s*=\s*)({ESCAPED}|{SIMPLE})(\s*;)",
                  lambda m: m[1] + swap(m[2]) + m[3] + swap(m[4]) + m[5], body, flags=re.M)
    path.write_text("/* verilator tracing_on */\n" + body)
    return {new: old for old, new in names.items()}


# Simulation
def simulate(args, netlist_text, wires, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    original = renamed_netlist(netlist_text, wires, netlist)
    cells = cell_library([args.netlist, *args.below], work, "verilator")
    cells.write_text("/* verilator tracing_off */\n" + cells.read_text())
    models = work / "models.sv"
    models.write_text("/* verilator tracing_off */\n" +
                      "".join(f'`include "{path}"\n' for path in macro_models(args.rtl_dir)) +
                      "".join(f'`include "{pathlib.Path(path).resolve()}"\n' for path in args.below))
    sources = [models, cells, netlist]
    sources += [pathlib.Path(args.rtl_dir) / name for name in ("holme_pkg.sv", "flit_tables_pkg.sv")]
    sources += [pathlib.Path(name).resolve() for name in args.bench]
    if args.dump_from_start or args.window_signal:
        dump = work / "dump.sv"
        lines = ["module power_dump;", "  string file;", "  real start;", "  initial begin",
                 '    void\'($value$plusargs("dump=%s", file));']
        if args.window_signal:
            lines += [f"    wait ({args.window_signal});", "    start = $realtime;"]
        lines += ["    $dumpfile(file);", f"    $dumpvars(0, {args.bench_top});"]
        # SAIF counts to the end of the run, so the run ends with the window
        if args.window_signal:
            lines += [f"    wait (!({args.window_signal}));",
                      f'    $display("WINDOW %0.3f %0.3f", start, $realtime);',
                      f'    if ({args.bench_top}.errors != 0) $display("WINDOW FAIL: %0d errors", {args.bench_top}.errors);',
                      '    else $display("WINDOW PASS");', "    $finish;"]
        lines += ["  end", "endmodule", "", f"bind {args.bench_top} power_dump power_dump();", ""]
        dump.write_text("\n".join(lines))
        sources.append(dump)
    for path in sources:
        if not path.is_file():
            fail(f"{path} does not exist")

    started = time.monotonic()
    binary = verilator_build(sources, args.bench_top, work, args.threads, args.timeout,
                             ["--trace-saif", "--x-initial", "unique", "--x-assign", "unique",
                              "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
                              "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"])
    built = time.monotonic() - started

    saif = work / f"{args.label}.saif"
    saif.unlink(missing_ok=True)
    command = ["prlimit", "--stack=1000000000", "--core=0", str(binary), "+verilator+seed+1",
               "+verilator+rand+reset+2", f"+dump={saif}", *args.plusargs]
    (work / "run.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    ran = time.monotonic() - started
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = "WINDOW PASS" if args.window_signal else "BENCH PASS"
    if result.returncode or not lines or lines[-1] != passed:
        print(output[-3000:])
        fail(f"bench run failed (exit {result.returncode}), see {work / 'run.log'}")
    window = re.search(r"^WINDOW (\S+) (\S+)$", output, re.M)
    print(f"simulation: built in {built:.0f} s, ran in {ran:.0f} s", flush=True)
    return saif, original, (float(window[1]), float(window[2])) if window else None


def read_saif(path, scope, original, window):
    """Toggle rate per ns and duty of every net in scope, by original net name."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"activity file {path} was not written")
    text = path.read_text()
    if text.count("(") != text.count(")"):
        fail(f"{path} is cut short: its parentheses do not balance")
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not unit or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    per_ns = int(unit[1]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit[2]]
    start, end = window if window else (0.0, int(duration[1]) * per_ns)
    length = end - start
    if length <= 0:
        fail(f"{path}: empty window")

    # Walk the instance scopes down to the design
    depth, path_now, nets = 0, [], {}
    wanted = scope.split("/")
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            path_now.append(stripped.split()[1])
            continue
        if stripped.startswith("(NET"):
            depth = 1
            continue
        if depth and stripped == ")":
            depth = 0
            continue
        if stripped == ")" and path_now:
            path_now.pop()
            continue
        if depth and path_now == wanted:
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)", stripped)
            if match:
                name = match[1].replace("\\", "")
                nets[original.get(name, name)] = (int(match[4]) / length, int(match[3]) * per_ns / length)
    if not nets:
        fail(f"{path} has no nets under {scope}")
    return nets, start, end


# Power in OpenROAD
def libraries(platform, masters):
    folder = pathlib.Path(platform) / "lib/NLDM"
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in CELL_GROUPS:
            paths = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(paths) != 1:
                fail(f"expected one {group} {vt} TT Liberty file in {folder}, found {len(paths)}")
            found.append(paths[0])
    for master in sorted(masters):
        path = folder / f"{master}.lib"
        if not path.is_file():
            fail(f"no Liberty view {path} for macro {master}")
        found.append(path)
    return found


def run_power(args, activity, work, macros):
    tcl = pathlib.Path(__file__).with_name("power_groups.tcl")
    settings = work / "settings.tcl"
    values = {"libs": " ".join(str(path) for path in libraries(args.platform, macros)),
              "odb": args.odb, "spef": args.spef, "sdc": args.sdc, "activity": activity, "out": work}
    settings.write_text("".join(f"set power_{key} {{{value}}}\n" for key, value in values.items()))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(settings)]
    settings.write_text(settings.read_text() + f"source {tcl}\n")
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (work / "power.log").write_text(result.stdout + result.stderr)
    if result.returncode or "POWER DONE" not in result.stdout:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"OpenROAD power run failed (exit {result.returncode}), see {work / 'power.log'}")
    annotated = re.search(r"^ANNOTATED (\d+) (\d+) (\d+)$", result.stdout, re.M)
    if not annotated:
        fail("no annotation count in the power run")
    pins, total, nets = map(int, annotated.groups())
    if total == 0 or pins < 0.95 * total:
        fail(f"activity reached {pins} of {total} pins, under 95%")
    origins = re.search(r"^ORIGINS (.*)$", result.stdout, re.M)
    print(f"power: {pins} of {total} pins annotated from {nets} nets (activity origins {origins[1]}), "
          f"in {time.monotonic() - started:.0f} s", flush=True)
    return pins, total


# Classification
def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_SUFFIX[match[1]] if match else "macro"


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


def rtl_instances(rtl_dir):
    """Instance name to module name, for each RTL module."""
    found = {}
    for path in pathlib.Path(rtl_dir).glob("*.sv"):
        text = re.sub(r"//.*", "", path.read_text())
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            continue
        found[module[1]] = dict((name, kind) for kind, name in
                                re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, re.S | re.M))
    return found


def rtl_place(name, top, modules):
    """RTL module and register group of a register, from the hierarchy kept in its name."""
    if re.fullmatch(r"_\d+_", name):
        return "(renamed by synthesis)", "(renamed by synthesis)"
    stem = name.split("$")[0]
    parts = stem.split(".")
    current, path = top, []
    for part in parts[:-1]:
        base = re.sub(r"\[\d+\]", "", part)
        path.append(re.sub(r"\[\d+\]", "[*]", part))
        if base in modules.get(current, {}):
            current = modules[current][base]
    kind = re.search(r"\$_(\w+?)_", name)
    register = re.sub(r"\[\d+\]", "[*]", parts[-1]) + (f" ({kind[1]})" if kind else "")
    return current, ".".join(path + [register])


def build_graph(instances, assigns):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for left, right in assigns:
        loads[right].append(("assign", left))
    return drivers, loads


def clock_network(instances, loads, clock_ports):
    """Clock tree cells, clock gates, and the gate (or None) and root of each register's clock."""
    tree, gates, reached = set(), set(), {}
    stack = [(port, None, port) for port in clock_ports]
    while stack:
        net, gate, root = stack.pop()
        for name, pin in loads.get(net, []):
            if name == "assign" or name in reached:
                continue
            master, pins = instances[name]
            if master.startswith("ICG") and pin == "CLK":
                gates.add(name)
                reached[name] = (gate, root)
                stack.append((pins["GCLK"], name, root))
            elif is_buffer(master) and pin == "A":
                tree.add(name)
                reached[name] = (gate, root)
                out = pins.get("Y")
                if out:
                    stack.append((out, gate, root))
            elif pin == "CLK" or master.startswith("fakeram") and pin == "clk":
                reached[name] = (gate, root)
    return tree, gates, reached


def hold_classes(instances, drivers, loads, cells_table):
    """Hold buffers by the table of purposes if given, else by where their chain starts and ends."""
    holds = {}
    if cells_table:
        for row in cells_table:
            if row.get("purpose") == "hold":
                holds[row["instance"]] = row.get("class", "functional")
        return holds, "table"
    for name, (master, pins) in instances.items():
        if not name.startswith("hold"):
            continue
        ends, stack, seen = set(), [pins.get("Y")], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if not loads.get(net):
                ends.add("port")
            for load, pin in loads.get(net, []):
                if load == "assign":
                    ends.add("port")
                elif load.startswith("hold") or is_buffer(instances[load][0]):
                    stack.append(instances[load][1].get("Y"))
                else:
                    ends.add("scan hop" if pin == "SI" else "functional")
        source, steps = pins.get("A"), 0
        while source in drivers and is_buffer(instances[drivers[source][0]][0]) and steps < 100:
            source, steps = instances[drivers[source][0]][1].get("A"), steps + 1
        if source not in drivers:
            ends.add("port")
        holds[name] = "scan hop" if ends == {"scan hop"} else ("port" if "port" in ends else "functional")
    return holds, "rule"


def write_tsv(path, header, rows):
    with open(path, "w") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder with 6_final.{odb,v,spef,sdc}")
    parser.add_argument("--design", required=True)
    parser.add_argument("--label", required=True, help="name of the load")
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, packages first")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--scope", help="design scope in the activity file; default BENCH_TOP/dut")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--below", nargs="*", default=[], help="netlists of the hardened blocks inside, not traced")
    parser.add_argument("--dump-from-start", action="store_true",
                        help="dump from time 0, for benches that do not dump for themselves")
    parser.add_argument("--window-signal", help="dump only while this bench signal is high, and end the run there")
    parser.add_argument("--limits", required=True, help="locked limits with macro_mw")
    parser.add_argument("--cells", help="table of instance purposes; hold buffers are classified by rule without it")
    parser.add_argument("--signoff", help="sign-off's report.json of the same database, for the cross-check")
    parser.add_argument("--saif", help="use this activity file instead of simulating")
    parser.add_argument("--window", nargs=2, type=float, help="window of --saif in ns")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    results = pathlib.Path(args.results)
    args.odb, args.netlist, args.spef, args.sdc = (results / f"6_final.{kind}" for kind in ("odb", "v", "spef", "sdc"))
    for path in (args.odb, args.netlist, args.spef, args.sdc, pathlib.Path(args.limits),
                 *map(pathlib.Path, args.bench + args.below)):
        if not path.is_file():
            fail(f"{path} is missing")
    if args.saif and not pathlib.Path(args.saif).is_file():
        fail(f"{args.saif} is missing")
    for tool in ("verilator", "openroad", "prlimit"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    macro_mw = tomllib.loads(pathlib.Path(args.limits).read_text()).get("power", {}).get("macro_mw")
    if macro_mw is None:
        fail(f"{args.limits} has no [power] macro_mw")
    out = pathlib.Path(args.out) / args.label
    out.mkdir(parents=True, exist_ok=True)

    # Netlist and activity
    text, ports, wires, instances, assigns = read_netlist(args.netlist, args.design)
    if args.saif:
        original = {f"n{k}": name for k, name in enumerate(wires)}
        saif, window = pathlib.Path(args.saif), tuple(args.window) if args.window else None
    else:
        saif, original, window = simulate(args, text, wires, out / "sim")
    nets, start, end = read_saif(saif, args.scope or f"{args.bench_top}/dut", original, window)
    activity = out / "activity.tsv"
    with open(activity, "w") as file:
        for name, (rate, duty) in sorted(nets.items()):
            file.write(f"{name}\t{rate:.6g}\t{duty:.6g}\n")
    print(f"activity: {len(nets)} nets over {start:.1f} to {end:.1f} ns", flush=True)

    # Power
    macros = {master for master, _ in instances.values() if master.startswith("fakeram")}
    run_power(args, activity, out, macros)
    power = {}
    with open(out / "instances.tsv") as file:
        next(file)
        for line in file:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (master, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3,
                           float(total) * 1e3)
    missing = [name for name in instances if name not in power]
    if len(missing) > 0.01 * len(instances):
        fail(f"{len(missing)} netlist instances have no power row, for example {missing[:3]}")

    # Groups
    drivers, loads = build_graph(instances, assigns)
    tree, gates, reached = clock_network(instances, loads, args.clocks)
    cells_table = None
    if args.cells and pathlib.Path(args.cells).is_file():
        with open(args.cells) as file:
            header = file.readline().rstrip("\n").split("\t")
            cells_table = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in file]
    holds, hold_source = hold_classes(instances, drivers, loads, cells_table)
    if cells_table:
        spares = {row["instance"] for row in cells_table if row.get("purpose") == "spares and ties"}
        by_rule, _ = hold_classes(instances, drivers, loads, None)
        agree = sum(1 for name, kind in holds.items() if by_rule.get(name) == kind)
        print(f"hold buffers: the rule agrees with the table on {agree} of {len(holds)}", flush=True)
    else:
        spares = {name for name in instances if name.startswith("spare")}

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leak, total) in power.items():
        if master.startswith("fakeram"):
            group = "SRAMs (Liberty)"
        elif name in spares:
            group = "spares and ties"
        elif name in gates:
            group = "clock gates"
        elif name in tree:
            group = "clock tree buffers"
        elif is_register(master):
            group = "registers"
        elif name in holds:
            group = f"hold buffers, {holds[name]}"
        else:
            group = "combinational"
        row = groups[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leak
        row[4] += total
        leakage[vt_of(master)][0] += 1
        leakage[vt_of(master)][1] += leak
    cells_mw = sum(row[4] for row in groups.values())
    estimate = sum(macro_mw.get(master, 0.0) for master, _ in instances.values() if master.startswith("fakeram"))
    order = ["clock tree buffers", "clock gates", "registers", "combinational", "hold buffers, scan hop",
             "hold buffers, functional", "hold buffers, port", "spares and ties", "SRAMs (Liberty)"]
    order += sorted(set(groups) - set(order))
    rows = [(group, *groups[group]) for group in order if group in groups]
    rows.append(("SRAMs, specification estimate", sum(1 for m, _ in instances.values() if m.startswith("fakeram")),
                 0.0, 0.0, 0.0, estimate))
    total_mw = cells_mw + estimate
    rows.append(("total", sum(row[1] for row in rows[:-1]), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), total_mw))
    table = [(group, count, internal, switching, leak, mw, 100 * mw / total_mw)
             for group, count, internal, switching, leak, mw in rows]
    write_tsv(out / "groups.tsv", ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
              table)
    write_tsv(out / "leakage_vt.tsv", ["vt", "cells", "leakage_mw", "share_pct"],
              [(vt, count, mw, 100 * mw / max(sum(v[1] for v in leakage.values()), 1e-12))
               for vt, (count, mw) in sorted(leakage.items())])

    # Registers and gating
    modules = rtl_instances(args.rtl_dir)
    pin_caps = {}
    for line in (out / "pin_caps.tsv").read_text().splitlines():
        master, pin, cap = line.split("\t")
        pin_caps[master, pin] = float(cap)
    clock_caps = {master: cap for (master, pin), cap in pin_caps.items() if pin == "CLK"}
    registers = [name for name, (master, _) in instances.items() if is_register(master) and name not in spares]
    toggles = {}
    for name in registers:
        pins = instances[name][1]
        out_net = pins.get("QN") or pins.get("Q")
        toggles[name] = nets.get(out_net, (0.0, 0.0))[0] if out_net else 0.0
    once = 1.5 / (end - start)
    quiet = collections.defaultdict(list)
    for name in registers:
        master, pins = instances[name]
        data = nets.get(pins.get("D"), (0.0, 0.0))[0]
        clock = nets.get(pins.get("CLK"), (0.0, 0.0))[0]
        if toggles[name] < once and data < once and clock > 1.0 and name in power:
            quiet[master].append(power[name][1])
    clock_internal = {master: statistics.median(values) for master, values in quiet.items()}

    by_group = collections.defaultdict(lambda: {"count": 0, "changing": 0, "toggles": 0.0, "clock_mw": 0.0,
                                                "register_mw": 0.0})
    gated, gated_edges = 0, 0.0
    for name in registers:
        gate, root = reached.get(name, (None, None))
        if gate:
            gated += 1
            gated_edges += nets.get(instances[name][1].get("CLK"), (0.0, 0.0))[0] / 2
            continue
        master = instances[name][0]
        module, group = rtl_place(name, args.design, modules)
        rate = nets.get(instances[name][1].get("CLK"), (0.0, 0.0))[0]
        key = (module, group, root or "none")
        entry = by_group[key]
        entry["count"] += 1
        entry["changing"] += toggles[name] > once
        entry["toggles"] += toggles[name]
        # Clock pin: the register's internal power with its data still, and the pin's share of the clock net
        entry["clock_mw"] += clock_internal.get(master, 0.0) + 0.5 * clock_caps.get(master, 0.0) * 1e-15 * VOLTS ** 2 \
            * rate * 1e9 * 1e3
        entry["register_mw"] += power.get(name, ("", 0, 0, 0, 0.0))[4]
    ungated = []
    for (module, group, root), entry in by_group.items():
        ungated.append((module, group, root, entry["count"], entry["changing"],
                        entry["toggles"] / entry["count"], entry["clock_mw"], entry["register_mw"]))
    ungated.sort(key=lambda row: -row[6])
    write_tsv(out / "ungated_registers.tsv", ["rtl_module", "register_group", "clock", "registers", "changing",
                                              "toggles_per_ns", "clock_pin_mw", "register_mw"], ungated)
    modules_total = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for module, group, root, count, changing, rate, clock, own in ungated:
        entry = modules_total[module, root]
        entry[0] += count
        entry[1] += changing
        entry[2] += clock
        entry[3] += own
    by_module = sorted(((module, root, *entry) for (module, root), entry in modules_total.items()),
                       key=lambda row: -row[4])
    write_tsv(out / "ungated_by_module.tsv", ["rtl_module", "clock", "registers", "changing", "clock_pin_mw",
                                              "register_mw"], by_module)

    # Hold buffers: their own power with the nets they drive, and the load that the first of each chain adds
    hold_rows = []
    for kind in ("scan hop", "functional", "port"):
        members = [name for name, hold in holds.items() if hold == kind and name in instances]
        own = sum(power[name][4] for name in members if name in power)
        added = 0.0
        for name in members:
            master, pins = instances[name]
            source = pins.get("A")
            if source in drivers and drivers[source][0] in holds:
                continue
            rate = nets.get(source, (0.0, 0.0))[0]
            added += 0.5 * pin_caps.get((master, "A"), 0.0) * 1e-15 * VOLTS ** 2 * rate * 1e9 * 1e3
        hold_rows.append((kind, len(members), own, added, own + added, 100 * (own + added) / total_mw))
    write_tsv(out / "hold_buffers.tsv", ["class", "buffers", "own_mw", "input_load_mw", "total_mw", "share_pct"],
              hold_rows)

    # Report
    hold_counts = collections.Counter(holds.values())
    hold_mw = sum(row[4] for row in hold_rows)
    summary = {
        "design": args.design, "load": args.label, "window_ns": [start, end], "nets": len(nets),
        "total_mw": total_mw, "cells_mw": cells_mw, "sram_estimate_mw": estimate,
        "registers": len(registers), "gated_registers": gated, "gated_pct": 100 * gated / max(len(registers), 1),
        "gated_clock_enable_pct": 100 * gated_edges / max(gated, 1),
        "clock_gates": len(gates), "clock_tree_cells": len(tree),
        "hold_buffers": dict(hold_counts), "hold_source": hold_source, "hold_mw": hold_mw,
        "hold_pct": 100 * hold_mw / total_mw,
        "clock_internal_mw_per_register": clock_internal, "clock_pin_cap_ff": clock_caps,
    }
    report = {}
    for line in (out / "report_power.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            report[fields[0].lower()] = [float(value) * 1e3 for value in fields[1:5]]
    summary["report_power_mw"] = report
    if args.signoff:
        figures = json.loads(pathlib.Path(args.signoff).read_text())["figures"]
        ours = {"power_mw": report["total"][3] + estimate, "clock_power_mw": report["clock"][3],
                "sequential_power_mw": report["sequential"][3], "combinational_power_mw": report["combinational"][3],
                "macro_power_mw": report["macro"][3] + estimate, "leakage_power_mw": report["total"][2],
                "internal_power_mw": report["total"][0], "switching_power_mw": report["total"][1]}
        summary["signoff"] = {key: [figures.get(key), value] for key, value in ours.items()}
        write_tsv(out / "signoff_check.tsv", ["figure", "signoff_mw", "here_mw", "difference_mw"],
                  [(key, figures.get(key, 0.0), value, value - figures.get(key, 0.0)) for key, value in ours.items()])
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"\n{args.design}, {args.label}: {total_mw:.2f} mW ({cells_mw:.2f} mW from Liberty, "
          f"{estimate:.2f} mW SRAM estimate added)")
    print(f"{'group':32s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'mW':>8s} {'%':>6s}")
    for group, count, internal, switching, leak, mw, share in table:
        print(f"{group:32s} {count:7d} {internal:9.3f} {switching:9.3f} {leak:8.3f} {mw:8.3f} {share:6.1f}")
    print(f"\nregisters {len(registers)}, behind a clock gate {gated} ({summary['gated_pct']:.1f}%), "
          f"{len(gates)} clock gates; hold buffers by {hold_source}: {dict(hold_counts)}")
    print(f"gated registers see {summary['gated_clock_enable_pct']:.1f}% of the clock edges at this load")
    print(f"\n{'ungated registers by RTL module':32s} {'clock':9s} {'count':>6s} {'change':>6s} {'clock mW':>9s} "
          f"{'own mW':>8s}")
    for module, root, count, changing, clock, own in by_module:
        print(f"{module:32s} {root:9s} {count:6d} {changing:6d} {clock:9.4f} {own:8.4f}")
    print(f"\n{'leakage by Vt':16s} {'cells':>7s} {'mW':>8s}")
    for vt, (count, mw) in sorted(leakage.items()):
        print(f"{vt:16s} {count:7d} {mw:8.4f}")
    print(f"\n{'hold buffers':16s} {'cells':>7s} {'own mW':>8s} {'load mW':>8s} {'mW':>8s} {'%':>6s}")
    for kind, count, own, added, mw, share in hold_rows:
        print(f"{kind:16s} {count:7d} {own:8.3f} {added:8.3f} {mw:8.3f} {share:6.2f}")
    print(f"\nungated registers by RTL module and group, largest clock-pin power first")
    for module, group, root, count, changing, rate, clock, own in ungated[:25]:
        print(f"{module:22s} {group:48s} {root:9s} {count:5d} {changing:5d} {rate:8.4f} {clock:8.4f} {own:8.4f}")
    if args.signoff:
        print(f"\n{'report_power group':24s} {'sign-off':>9s} {'here':>9s}")
        for key, (theirs, ours) in summary["signoff"].items():
            print(f"{key:24s} {theirs:9.3f} {ours:9.3f}")
    print(f"tables in {out}")


if __name__ == "__main__":
    main()
