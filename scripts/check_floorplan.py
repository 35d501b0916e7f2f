#!/usr/bin/env python3
"""Floorplan and scan check of a placed link_checker and its flow settings"""

import argparse
import os
import re
import subprocess
import sys

# Targets of the specification
UTILISATION_PCT = (53.0, 5.0)
ASPECT_RATIO = (1.3, 0.1)
SIGNAL_LAYERS = ("M2", "M6")
SUPPLY_PIN_LAYER = "M6"
KEEPOUT_UM = 1.0
MACRO_GAP_UM = 1.0
# M4 track pitch, the most that a macro moves to put its pins on the tracks
TRACK_PITCH_UM = 0.048

CHAINS = {"clk": list(range(8)), "ring_clk": [8]}
PIN_SIDES = [
    (r"rx_", "west", {"M4", "M6"}),
    (r"tx_|cor_", "east", {"M4", "M6"}),
    (r"log_|ring_out_", "south", {"M5"}),
    (r"ring_in_|scan_|test_mode$|clk$|ring_clk$|rst_n$|ring_rst_n$", "north", {"M5"}),
]
MACRO_PLAN = {
    "fakeram7_64x256": {"pins": "east", "edge": "north", "count": 2},
    "fakeram_256x128": {"pins": "east", "edge": "south", "count": 1},
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


def read_config(path):
    """Variables assigned in a make fragment, as plain text."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_settings(config, report):
    core = [float(value) for value in config.get("CORE_AREA", "").split()]
    if len(core) != 4:
        raise SystemExit("check_floorplan: CORE_AREA is not four coordinates in the flow settings")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report.check(abs(aspect - ASPECT_RATIO[0]) <= 0.05, f"settings: core height {aspect:.3f} x width")
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    report.check(layers == SIGNAL_LAYERS, f"settings: routing layers {layers[0]} to {layers[1]}")
    chains = config.get("SCAN_CHAINS", "")
    report.check(chains.split() == ["clk:0-7", "ring_clk:8"], f"settings: SCAN_CHAINS {chains!r}")


def side_of(box, die):
    """Edge of the die that a pin box touches."""
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_side(inst):
    """Edge of a placed macro that holds its signal pins."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        raise SystemExit(f"check_floorplan: macro {inst.getName()} has no signal pins")
    box = inst.getBBox()
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def pins_off_track(block, inst):
    """Signal pins of a macro whose centre lies off the routing tracks of the pin's layer."""
    off = []
    grids = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
        if layer.getName() not in grids:
            grid = block.findTrackGrid(layer)
            horizontal = layer.getDirection() == "HORIZONTAL"
            grids[layer.getName()] = (horizontal, set(grid.getGridY() if horizontal else grid.getGridX()))
        horizontal, tracks = grids[layer.getName()]
        box = iterm.getBBox()
        centre = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
        if centre not in tracks:
            off.append(iterm.getMTerm().getName())
    return off


def check_layout(odb_path, report):
    import odb

    if not os.path.isfile(odb_path):
        raise SystemExit(f"check_floorplan: {odb_path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: {odb_path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = (core.xMax() - core.xMin()) / dbu
    height = (core.yMax() - core.yMin()) / dbu
    if width <= 0 or height <= 0:
        raise SystemExit("check_floorplan: the block has no core area")

    # Shape and utilisation
    aspect = height / width
    report.check(abs(aspect - ASPECT_RATIO[0]) <= ASPECT_RATIO[1],
                 f"core {width:.1f} x {height:.1f} um, height/width {aspect:.2f}")
    instances = list(block.getInsts())
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    area = 0.0
    for inst in instances:
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    utilisation = 100.0 * area / (width * height)
    report.check(abs(utilisation - UTILISATION_PCT[0]) <= UTILISATION_PCT[1],
                 f"utilisation {utilisation:.1f}% (cells, taps and macros over the core)")

    # Macro count, orientation and edges
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    for master_name, plan in MACRO_PLAN.items():
        placed = [inst for inst in macros if inst.getMaster().getName() == master_name]
        report.check(len(placed) == plan["count"], f"{master_name}: {len(placed)} placed, {plan['count']} planned")
        for inst in placed:
            box = inst.getBBox()
            fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED")
            report.check(fixed, f"{inst.getName()}: fixed ({inst.getPlacementStatus()})")
            facing = pin_side(inst)
            wanted = plan["pins"]
            if plan["edge"] == "north":
                centre = (box.xMin() + box.xMax()) / 2
                centred = abs(centre - (core.xMin() + core.xMax()) / 2) <= 2 * dbu
                offset = (centre - core.xMin()) / dbu
                report.check(centred, f"{inst.getName()}: centred ({offset:.1f} um from the west core edge)")
            report.check(facing == wanted, f"{inst.getName()}: {inst.getOrient()}, pins face {facing}, planned {wanted}")
            upright = inst.getOrient() in ("R0", "MX", "MY", "R180")
            report.check(upright, f"{inst.getName()}: {inst.getOrient()} keeps the M4 pins along the M4 tracks")
            pitch = TRACK_PITCH_UM * dbu
            if plan["edge"] == "north":
                top = max(other.getBBox().yMax() for other in placed)
                report.check(0 <= core.yMax() - top < pitch, f"{master_name}: stack flush with the north core edge")
            else:
                report.check(0 <= box.yMin() - core.yMin() < pitch, f"{inst.getName()}: flush with the south core edge")
            off_track = pins_off_track(block, inst)
            report.check(not off_track, f"{inst.getName()}: signal pins on their layer's tracks ({len(off_track)} off)")

    # Gaps between macros
    crowded = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if max(gap_x, gap_y) < MACRO_GAP_UM * dbu:
                crowded.append(f"{first.getName()} and {second.getName()}")
    report.check(not crowded, f"macros at least {MACRO_GAP_UM} um apart ({', '.join(crowded) or 'none closer'})")

    keepout = int(KEEPOUT_UM * dbu)
    intruders = []
    for inst in macros:
        box = inst.getBBox()
        x0, y0 = box.xMin() - keepout, box.yMin() - keepout
        x1, y1 = box.xMax() + keepout, box.yMax() + keepout
        for other in instances:
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            cell = other.getBBox()
            if cell.xMin() < x1 and x0 < cell.xMax() and cell.yMin() < y1 and y0 < cell.yMax():
                intruders.append(f"{other.getName()} at {inst.getName()}")
    example = f": {intruders[0]}" if intruders else ""
    report.check(not intruders, f"keep-outs of {KEEPOUT_UM:g} um round the macros ({len(intruders)} cells inside{example})")

    # Pin sides and layers
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            found_layers = ", ".join(sorted(layers)) or "no layer"
            report.check(layers == {SUPPLY_PIN_LAYER}, f"supply pins of {name}: {len(boxes)} on {found_layers}")
            continue
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for pattern, side, layers in PIN_SIDES:
            if re.match(pattern, name):
                break
        else:
            misplaced.append(f"{name} has no planned side")
            continue
        for box in boxes:
            found_side = side_of(box, die)
            layer = box.getTechLayer().getName()
            if found_side != side or layer not in layers:
                misplaced.append(f"{name} on the {found_side} on {layer}")
    examples = f": {', '.join(misplaced[:3])}" if misplaced else ""
    report.check(not misplaced, f"pin sides and layers ({len(misplaced)} misplaced{examples})")

    # Signal routing layers
    top_level = block.getTech().findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.add(net.getName())
    report.check(not high, f"signal wiring at or below {SIGNAL_LAYERS[1]} ({len(high)} nets above)")

    # Scan chains from scan_in through SI and QN
    # Spare registers, whose clock a tie cell holds, stay out of the chains
    def tied_clock(inst):
        net = inst.findITerm("CLK").getNet()
        return net is not None and any(re.match(r"TIE(LO|HI)", pin.getInst().getMaster().getName())
                                       for pin in net.getITerms() if pin.isOutputSignal())

    registers = [inst for inst in instances if re.match(r"DFF", inst.getMaster().getName())]
    plain = [inst.getName() for inst in registers if not tied_clock(inst)]
    report.check(not plain, f"every register a scan register ({len(plain)} plain, "
                 f"{len(registers) - len(plain)} spares with a tied clock)")
    scan = {inst.getName(): inst for inst in instances if inst.getMaster().getName().startswith("SDFH")}

    def fanout(net, depth=0):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        scan_inputs = []
        ports = [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in scan:
                scan_inputs.append(inst)
            elif re.match(r"(BUF|INV|HB)", master) and depth < 8:
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    more_inputs, more_ports = fanout(output, depth + 1)
                    scan_inputs += more_inputs
                    ports += more_ports
        return scan_inputs, ports

    seen = set()
    for domain, bits in CHAINS.items():
        for bit in bits:
            bterm = block.findBTerm(f"scan_in[{bit}]")
            net = bterm.getNet() if bterm else None
            length, ended, broken = 0, False, "" if net else "no scan_in port"
            while net is not None:
                loads, ports = fanout(net)
                if not loads and f"scan_out[{bit}]" in ports:
                    ended = True
                    break
                if len(loads) != 1:
                    broken = f"{len(loads)} scan inputs behind {net.getName()}"
                    break
                inst = loads[0]
                if inst.getName() in seen:
                    broken = f"{inst.getName()} twice"
                    break
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
            reason = f", {broken}" if broken else ""
            report.check(ended and length > 0, f"chain {bit} ({domain}): {length} registers{reason}")
    report.check(len(seen) == len(scan), f"every scan register on a chain ({len(scan) - len(seen)} left out)")
    planned = sum(CHAINS.values(), [])
    extra = []
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]", bterm.getName())
        if match and int(match.group(1)) not in planned:
            extra.append(bterm.getName())
    report.check(not extra, f"{len(planned)} chains planned, no other scan ports ({len(extra)} more)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed or routed database of the block")
    parser.add_argument("--config", required=True, help="the block's config.mk")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--odb", args.odb, "--config", args.config]
        sys.exit(subprocess.call(command))

    if not os.path.isfile(args.config):
        raise SystemExit(f"check_floorplan: {args.config} does not exist")
    report = Report()
    check_settings(read_config(args.config), report)
    check_layout(args.odb, report)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
