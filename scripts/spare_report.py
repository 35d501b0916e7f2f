"""Spare-cell report and check of a level's final database (run under openroad -python)

Counts the spares by type, lists the clusters and gives, for each type, the
farthest distance (Manhattan, um) from any point of the standard-cell rows
to the nearest spare of that type. Fails when a spare of the placement's plan
is missing, moved or of another master, when a cluster lacks a configured
cell, and when a spare is not FIRM, lacks a supply, is not dont_touch (the
registers aside), drives a net or has an input off its own cluster's ties,
or when a tie net reaches beyond its cluster.
"""
import argparse
import pathlib
import re
import sys

import numpy
import odb

SUFFIX = "_ASAP7_75t_R"
TIES = {"TIELOx1": "tie_low", "TIEHIx1": "tie_high"}
HIGH_PINS = {"SETN", "RESETN"}
SPARE = re.compile(r"^(spare_\d+)_([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def configured_cells(config):
    """SPARE_CELLS of a flow configuration, as {type: count}"""
    text = pathlib.Path(config).read_text().replace("\\\n", " ")
    match = re.search(r"^export SPARE_CELLS\s*=\s*(.+)$", text, re.M)
    if not match:
        fail(f"no SPARE_CELLS in {config}")
    cells = {}
    for entry in match.group(1).split():
        kind, count = entry.split(":")
        cells[kind] = int(count)
    return cells


def is_supply(iterm):
    return iterm.getSigType() in ("POWER", "GROUND")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk, for SPARE_CELLS")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True, help="spare_plan.txt, written where the spares were placed")
    parser.add_argument("--step", type=float, default=1.0, help="sampling step along the rows (um)")
    parser.add_argument("--beside", help="also give the distances without the rows beside instances of this master")
    args = parser.parse_args()

    if not pathlib.Path(args.odb).exists():
        fail(f"no database {args.odb}")
    expected = configured_cells(args.config)
    expected.update({tie: 1 for tie in TIES})
    by_type = {kind.lower(): kind for kind in expected}

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    errors = []

    clusters = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in by_type:
            errors.append(f"{name}: not a configured spare name")
            continue
        clusters.setdefault(match.group(1), []).append((by_type[match.group(2)], inst))
    if not clusters:
        fail(f"no spare cells in {args.odb}")

    plan_path = pathlib.Path(args.plan)
    if not plan_path.exists():
        fail(f"no spare plan {plan_path}")
    plan = {}
    for line in plan_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"unreadable line in {plan_path}: {line}")
        plan[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    if not plan:
        fail(f"empty spare plan {plan_path}")
    found = {inst.getName(): inst for _, members in clusters.items() for _, inst in members}
    for name, (master, x, y, orient) in sorted(plan.items()):
        inst = found.get(name)
        if inst is None:
            errors.append(f"{name}: in the plan, missing from the database")
            continue
        if inst.getMaster().getName() != master:
            errors.append(f"{name}: master {inst.getMaster().getName()}, planned {master}")
        if tuple(inst.getLocation()) != (x, y) or inst.getOrient() != orient:
            errors.append(f"{name}: at {tuple(inst.getLocation())} {inst.getOrient()}, planned ({x}, {y}) {orient}")
    for name in sorted(found.keys() - plan.keys()):
        errors.append(f"{name}: not in the plan")

    positions = {kind: [] for kind in expected}
    corners = {}
    for cluster, members in sorted(clusters.items()):
        counts = {}
        nets = {}
        for kind, inst in members:
            counts[kind] = counts.get(kind, 0) + 1
            if kind in TIES:
                out = inst.findITerm("H" if kind == "TIEHIx1" else "L")
                net = out.getNet() if out else None
                if net is None:
                    errors.append(f"{inst.getName()}: tie output open")
                else:
                    nets[TIES[kind]] = net
        for kind, count in expected.items():
            if counts.get(kind, 0) != count:
                errors.append(f"{cluster}: {counts.get(kind, 0)} {kind} where {count} are configured")
        for kind, inst in members:
            name = inst.getName()
            if inst.getMaster().getName() != kind + SUFFIX:
                errors.append(f"{name}: master {inst.getMaster().getName()}, not {kind + SUFFIX}")
            if inst.getPlacementStatus() != "FIRM":
                errors.append(f"{name}: placement {inst.getPlacementStatus()}, not FIRM")
            if not kind.startswith("DFF") and not inst.isDoNotTouch():
                errors.append(f"{name}: not dont_touch")
            for iterm in inst.getITerms():
                if is_supply(iterm) and iterm.getNet() is None:
                    errors.append(f"{name}/{iterm.getMTerm().getName()}: supply pin open")
            box = inst.getBBox()
            positions[kind].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
            lower = corners.setdefault(cluster, [box.xMin(), box.yMin()])
            lower[0] = min(lower[0], box.xMin())
            lower[1] = min(lower[1], box.yMin())
            if kind in TIES:
                continue
            for iterm in inst.getITerms():
                if is_supply(iterm):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    if net is not None:
                        errors.append(f"{name}/{pin}: output on net {net.getName()}")
                    continue
                want = nets.get("tie_high" if pin in HIGH_PINS else "tie_low")
                if net is None or want is None or net.getName() != want.getName():
                    errors.append(f"{name}/{pin}: on {net.getName() if net else 'no net'}, not its cluster's tie")
        for net in nets.values():
            for iterm in net.getITerms():
                owner = iterm.getInst().getName()
                if not owner.startswith(cluster + "_"):
                    errors.append(f"{net.getName()}: reaches {owner}, outside {cluster}")
            if net.getBTerms():
                errors.append(f"{net.getName()}: reaches a port")

    # Points of the rows, outside blocks and macros
    blocked = []
    beside = []
    for inst in block.getInsts():
        if inst.getMaster().getType() in ("BLOCK", "RING", "PAD") or inst.getMaster().isBlock():
            box = inst.getBBox()
            blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if inst.getMaster().getName() == args.beside:
                beside.append((box.yMin(), box.yMax()))
    if args.beside and not beside:
        fail(f"no instance of {args.beside}")
    points = []
    aside = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2
        xs = numpy.arange(box.xMin(), box.xMax() + 1, args.step * dbu)
        keep = numpy.ones(len(xs), dtype=bool)
        for x0, y0, x1, y1 in blocked:
            if y0 <= y <= y1:
                keep &= (xs < x0) | (xs > x1)
        points.extend((x / dbu, y / dbu) for x in xs[keep])
        flag = any(y0 <= y <= y1 for y0, y1 in beside)
        aside.extend([flag] * int(keep.sum()))
    if not points:
        fail("no row points")
    grid = numpy.array(points)
    aside = numpy.array(aside)

    lines = [f"Spare cells of {block.getName()} in {args.odb}", ""]
    lines.append(f"{len(clusters)} clusters, {sum(len(members) for members in clusters.values())} cells")
    lines.append("")
    header = f"{'type':<14}{'count':>7}{'farthest um':>13}  at"
    if args.beside:
        header = f"{header:<52}{'not beside ' + args.beside:>30}  at"
    lines.append(header)
    worst_all = 0.0
    for kind in expected:
        spots = numpy.array(positions[kind])
        distance = numpy.full(len(grid), numpy.inf)
        for x, y in spots:
            distance = numpy.minimum(distance, numpy.abs(grid[:, 0] - x) + numpy.abs(grid[:, 1] - y))
        index = int(numpy.argmax(distance))
        worst_all = max(worst_all, distance[index])
        line = f"{kind:<14}{len(spots):>7}{distance[index]:>13.1f}  ({grid[index, 0]:.1f}, {grid[index, 1]:.1f})"
        if args.beside:
            inner = numpy.where(~aside, distance, -1.0)
            other = int(numpy.argmax(inner))
            line = f"{line:<52}{inner[other]:>30.1f}  ({grid[other, 0]:.1f}, {grid[other, 1]:.1f})"
        lines.append(line)
    lines.append("")
    lines.append("cluster    lower-left corner (um)")
    for cluster, (x, y) in sorted(corners.items()):
        lines.append(f"{cluster}   ({x / dbu:.2f}, {y / dbu:.2f})")
    lines.append("")
    lines.append(f"{len(grid)} row points every {args.step} um; farthest from a spare of any type {worst_all:.1f} um")
    if errors:
        lines.append("")
        lines.extend(f"error: {error}" for error in errors)
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    if errors:
        fail(f"{len(errors)} spare-cell errors, see {args.report}")
    print(f"PASS: {len(clusters)} spare clusters")


if __name__ == "__main__":
    main()
