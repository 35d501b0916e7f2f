"""Purpose of every placed cell of a routed database (run under openroad -python)"""
import argparse
import collections
import pathlib
import re
import sys

import odb

# Names of the flow's own cells
REPAIR_NAMES = [
    (re.compile(r"^(input|output)\d+$"), "port buffer"),
    (re.compile(r"^scan_(in|out)_buffer_\d+$"), "scan port buffer"),
    (re.compile(r"^channel_repeater\d+$"), "channel repeater"),
    (re.compile(r"^place\d+$"), "timing-driven placement"),
    (re.compile(r"^(wire|load_slew|max_cap|max_length|fanout)\d+$"), "repair_design"),
    (re.compile(r"^(rebuffer|split|clone|gate|sizeup)\d+$"), "repair_timing"),
]
CLOCK_TOOL_NAMES = re.compile(r"^(clkbuf_(?!branch_)|clkload\d|delaybuf_)")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")
END_CAP_NAME = re.compile(r"^PHY_EDGE_ROW_")

PURPOSES = [
    "synthesised logic",
    "taps and end caps",
    "spares and ties",
    "repair",
    "clock tree",
    "hold",
    "ECO",
    "fill",
    "macro",
]


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_block(path):
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def masters_by_name(block):
    return {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


def is_inverter(master):
    return master.getName().startswith(("INV", "CKINV"))


def is_sequential(master):
    return master.isBlock() or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def output_net(inst):
    for iterm in signal_iterms(inst):
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in signal_iterms(inst):
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_ports(net):
    return [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def output_ports(net):
    return [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


# Clock network
def clock_network(block):
    """Clock ports, and the nets and cells from them through buffers, inverters and clock gates"""
    ports = set()
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "CLOCK" or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            for _ in range(64):
                if input_ports(net):
                    ports.update(bterm.getName() for bterm in input_ports(net))
                    break
                source = driver(net)
                if source is None:
                    break
                master = source.getInst().getMaster()
                if master.getName().startswith("ICG"):
                    net = source.getInst().findITerm("CLK").getNet()
                elif is_buffer(master) or is_inverter(master):
                    net = input_net(source.getInst())
                else:
                    break
                if net is None:
                    break

    nets = set()
    cells = set()
    data_loads = set()
    pending = [block.findBTerm(name).getNet() for name in ports]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in loads(net):
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                pending.append(inst.findITerm("GCLK").getNet())
            elif is_buffer(master) or is_inverter(master):
                cells.add(inst.getName())
                pending.append(output_net(inst))
            elif iterm.getMTerm().getSigType() != "CLOCK":
                data_loads.add(inst.getName())
    return ports, nets, cells, data_loads


# Combinational cones of the ports
def port_cones(block, clock_ports, clock_nets):
    from_input = set()
    pending = [bterm.getNet() for bterm in block.getBTerms()
               if bterm.getIoType() == "INPUT" and bterm.getName() not in clock_ports]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in from_input or net.getSigType() in ("POWER", "GROUND"):
            continue
        from_input.add(net.getName())
        for iterm in loads(net):
            inst = iterm.getInst()
            if not is_sequential(inst.getMaster()):
                pending.extend(pin.getNet() for pin in signal_iterms(inst) if pin.isOutputSignal())

    to_output = set()
    pending = [bterm.getNet() for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT"]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in to_output or net.getName() in clock_nets:
            continue
        to_output.add(net.getName())
        source = driver(net)
        if source is not None and not is_sequential(source.getInst().getMaster()):
            pending.extend(pin.getNet() for pin in signal_iterms(source.getInst()) if pin.isInputSignal())
    return from_input, to_output


# Hold buffer chains
def chain_source(net):
    """Pin or port that drives a net through a chain of buffers, as (kind, instance, pin)"""
    for _ in range(256):
        if net is None:
            return ("open", None, None)
        if input_ports(net):
            return ("input port", None, input_ports(net)[0].getName())
        source = driver(net)
        if source is None:
            return ("open", None, None)
        master = source.getInst().getMaster()
        if not is_buffer(master):
            return ("pin", source.getInst(), source.getMTerm().getName())
        net = input_net(source.getInst())
    return ("loop", None, None)


def chain_sinks(inst):
    sinks = []
    pending = [output_net(inst)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in output_ports(net):
            sinks.append(("output port", None, bterm.getName()))
        for iterm in loads(net):
            load = iterm.getInst()
            if is_buffer(load.getMaster()):
                pending.append(output_net(load))
            else:
                sinks.append(("pin", load, iterm.getMTerm().getName()))
    return sinks


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def hold_class(inst, from_input, to_output):
    source_kind, source_inst, source_pin = chain_source(input_net(inst))
    sinks = chain_sinks(inst)
    if not sinks:
        return None, "no load", []

    # A buffer is a port's when a port's path passes through it, not when
    # it only shares an endpoint with one. So the port round's buffers on
    # the register branch of such an endpoint count as functional.
    outputs = [pin for kind, _, pin in sinks if kind == "output port"]
    if source_kind == "input port":
        return "port", f"input {bus(source_pin)}", []
    if outputs:
        return "port", f"output {bus(outputs[0])}", []
    if input_net(inst).getName() in from_input:
        return "port", "input, through logic", []
    if output_net(inst).getName() in to_output:
        return "port", "output, through logic", []

    if all(kind == "pin" and pin == "SI" and is_scan_flop(load.getMaster()) for kind, load, pin in sinks):
        if source_kind == "pin" and (is_scan_flop(source_inst.getMaster()) or source_inst.getMaster().isBlock()):
            return "scan hop", "", [(source_inst.getName(), load.getName()) for _, load, _ in sinks]
        return None, f"scan input from {source_kind}", []

    kinds = set()
    for kind, load, pin in sinks:
        if pin == "SI" or load.findITerm(pin).getMTerm().getSigType() != "SIGNAL":
            continue
        if load.getMaster().isBlock():
            kinds.add("macro")
        elif is_sequential(load.getMaster()):
            kinds.add("register")
        else:
            kinds.add("logic")
    if kinds:
        return "functional", " and ".join(sorted(kinds)), []
    return None, "no data load", []


# Purpose of one cell
def hold_purpose(inst, purpose, context):
    hold, detail, hops = hold_class(inst, context["from_input"], context["to_output"])
    context["hold_details"][(purpose, hold, detail)] += 1
    context["hops"][purpose].extend(hops)
    if purpose == "ECO":
        return purpose, f"hold, {hold}" if hold else None
    return purpose, hold


def classify(inst, context):
    name = inst.getName()
    master = inst.getMaster()
    master_type = master.getType()
    synthesised = context["synth"].get(name)
    routed = context["routed"].get(name)

    if master.isBlock():
        return "macro", "partition" if master.getName() == context["partition"] else "SRAM"
    if master_type == "CORE_SPACER":
        return "fill", "decap" if master.getName().startswith("DECAP") else "filler"
    if master_type == "CORE_WELLTAP" or master_type.startswith("ENDCAP"):
        return "taps and end caps", "end cap" if END_CAP_NAME.match(name) else "tap"

    if routed is None and HOLD_NAME.match(name):
        return hold_purpose(inst, "ECO", context)
    if routed != master.getName():
        step = "added" if routed is None else "resized"
        kinds = [kind for pattern, kind in REPAIR_NAMES if pattern.match(name)]
        return "ECO", ", ".join([step] + kinds)

    if master_type in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "spares and ties", "spare tie" if SPARE_NAME.match(name) else "tie"
    if SPARE_NAME.match(name):
        return "spares and ties", "spare register" if is_sequential(master) else "spare gate"

    if synthesised is None and name in context["clock_cells"]:
        if not CLOCK_TOOL_NAMES.match(name):
            return "clock tree", "flow branch"
        net = output_net(inst)
        open_output = net is None or not (loads(net) or output_ports(net))
        return "clock tree", "dummy load" if open_output else "tree builder"

    if synthesised is None and HOLD_NAME.match(name):
        return hold_purpose(inst, "hold", context)

    if synthesised is not None:
        scan_swap = synthesised.startswith("DFFHQN") and master.getName() == synthesised.replace("DFFHQN", "SDFH", 1)
        if synthesised != master.getName() and not scan_swap and not is_sequential(master):
            return "repair", "resized"
        if master.getName().startswith("ICG"):
            return "synthesised logic", "clock gate"
        if is_sequential(master):
            return "synthesised logic", "register"
        return "synthesised logic", "combinational"

    for pattern, kind in REPAIR_NAMES:
        if pattern.match(name):
            return "repair", kind
    return None, None


# Summary
def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def purpose_table(rows, areas):
    by_purpose = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for _, master, purpose, kind in rows:
        for entry in (by_purpose[purpose], by_class[(purpose, kind)]):
            entry[0] += 1
            entry[1] += areas[master]

    header = f"{'purpose':<20} {'class':<32} {'cells':>8} {'area (um2)':>12}"
    lines = [header, "-" * len(header)]
    for purpose in PURPOSES + ["unclassified"]:
        if purpose not in by_purpose:
            continue
        count, total = by_purpose[purpose]
        lines.append(f"{purpose:<20} {'':<32} {count:>8} {total:>12.1f}")
        classes = [(kind, entry) for (group, kind), entry in by_class.items() if group == purpose]
        for kind, (count, total) in sorted(classes, key=lambda item: -item[1][0]):
            lines.append(f"{'':<20} {kind or 'unclassified':<32} {count:>8} {total:>12.1f}")
    lines.append("-" * len(header))

    counted = [purpose for purpose in PURPOSES if purpose not in ("fill", "macro")]
    cells = sum(by_purpose[purpose][0] for purpose in counted)
    cell_area = sum(by_purpose[purpose][1] for purpose in counted)
    taps, tap_area = by_purpose["taps and end caps"]
    lines.append(f"{'cells, fill and macros aside':<53} {cells:>8} {cell_area:>12.1f}")
    lines.append(f"{'cells, also taps and end caps aside':<53} {cells - taps:>8} {cell_area - tap_area:>12.1f}")
    lines.append("")
    lines.append("Fill and macros are listed but not counted in the cell totals.")
    return lines, by_purpose, by_class


def scan_hops(block):
    hops = set()
    for inst in block.getInsts():
        if not is_scan_flop(inst.getMaster()):
            continue
        kind, source, _ = chain_source(inst.findITerm("SI").getNet())
        if kind == "pin" and (is_scan_flop(source.getMaster()) or source.getMaster().isBlock()):
            hops.add((source.getName(), inst.getName()))
    return hops


def hold_lines(by_purpose, by_class, scan_flops, all_hops, details, hops):
    holds = by_purpose["hold"][0]
    eco_holds = sum(count for (purpose, kind), (count, _) in by_class.items()
                    if purpose == "ECO" and kind and kind.startswith("hold"))
    lines = ["", f"Scan flops: {scan_flops}"]
    if scan_flops:
        lines.append(f"Hold buffers: {holds} before the ECO and {eco_holds} in it, "
                     f"{holds / scan_flops:.3f} and {(holds + eco_holds) / scan_flops:.3f} a scan flop")
    before = collections.Counter(hops["hold"])
    both = set(before) | set(hops["ECO"])
    lines.append(f"Scan hops: {len(all_hops)}, of which {len(before)} carry a hold buffer before the ECO "
                 f"and {len(both)} with it")
    if set(before) - all_hops:
        lines.append(f"Hold buffers on {len(set(before) - all_hops)} hops that the chains do not show")
    if before:
        lines.append(f"Hold buffers on one such hop: at most {max(before.values())}, "
                     f"{sum(before.values()) / len(before):.2f} on average")

    lines += ["", f"{'hold buffers':<12} {'class':<12} {'detail':<36} {'cells':>8}"]
    for (purpose, hold, detail), count in sorted(details.items(), key=lambda item: (item[0][0] != "hold", -item[1])):
        lines.append(f"{purpose:<12} {hold or 'unclassified':<12} {detail:<36} {count:>8}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="the routed database to classify (6_final.odb)")
    parser.add_argument("--routed", required=True, help="the database before the ECO (5_route.odb)")
    parser.add_argument("--synth", required=True, help="the synthesised database (1_synth.odb)")
    parser.add_argument("--partition", default="link_checker", help="master of the hardened partition")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    for path in (args.final, args.routed, args.synth):
        if not pathlib.Path(path).is_file():
            fail(f"no database {path}")

    context = {
        "synth": masters_by_name(read_block(args.synth)),
        "routed": masters_by_name(read_block(args.routed)),
        "partition": args.partition,
        "hold_details": collections.Counter(),
        "hops": {"hold": [], "ECO": []},
    }
    block = read_block(args.final)
    dbu = block.getDbUnitsPerMicron()

    clock_ports, clock_nets, clock_cells, clock_data_loads = clock_network(block)
    if not clock_ports:
        fail(f"{args.final}: no clock port found")
    context["clock_cells"] = clock_cells
    context["from_input"], context["to_output"] = port_cones(block, clock_ports, clock_nets)

    rows = []
    areas = {}
    unclassified = []
    scan_flops = 0
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        master = inst.getMaster()
        areas.setdefault(master.getName(), area(master, dbu))
        purpose, kind = classify(inst, context) if inst.isPlaced() else (None, "unplaced")
        if purpose is None or kind is None:
            unclassified.append(f"{inst.getName()} {master.getName()} {purpose or kind or ''}".strip())
            purpose = purpose or "unclassified"
        if is_scan_flop(master):
            scan_flops += 1
        rows.append((inst.getName(), master.getName(), purpose, kind))

    tsv = pathlib.Path(args.tsv)
    tsv.parent.mkdir(parents=True, exist_ok=True)
    with tsv.open("w") as out:
        out.write("instance\tmaster\tpurpose\tclass\n")
        for name, master, purpose, kind in rows:
            out.write(f"{name}\t{master}\t{purpose}\t{kind or 'unclassified'}\n")

    lines = [f"Cells of {block.getName()} in {args.final}", ""]
    table, by_purpose, by_class = purpose_table(rows, areas)
    lines += table
    lines += hold_lines(by_purpose, by_class, scan_flops, scan_hops(block), context["hold_details"], context["hops"])
    lines.append("")
    lines.append(f"Clock ports: {', '.join(sorted(clock_ports))}")
    lines.append(f"Cells that take a clock net as data: {len(clock_data_loads)}")
    lines.append(f"Unclassified cells: {len(unclassified)}")
    lines += [f"  {entry}" for entry in unclassified[:20]]
    summary = pathlib.Path(args.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if unclassified:
        fail(f"{len(unclassified)} cells of {block.getName()} without a purpose")


if __name__ == "__main__":
    main()
