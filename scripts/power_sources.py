#!/usr/bin/env python3
"""Write the supply feed points of the partition and of the top into their [power] settings."""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = "build/{level}/results/asap7/{level}/base"
STAGES = ("2_floorplan", "3_place", "4_cts", "5_route", "6_final")
PARTITION = "link_checker"
TOP = "holme_lbc"
RAILS = ("VDD", "VSS")

# Package bump array
BUMP_FIRST_UM = 25.0
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0

# Longest gap between feed points along a strap under a pad
POINT_STEP_UM = 2.0


def fail(message):
    print(f"power_sources: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def newest_database(level):
    folder = ROOT / RESULTS.format(level=level)
    found = [folder / f"{stage}.odb" for stage in STAGES if (folder / f"{stage}.odb").is_file()]
    return max(found, key=lambda path: path.stat().st_mtime) if found else None


# Database reading
# The odb module exists only inside OpenROAD, so this script runs itself there
# and hands the shapes back as JSON.
def dump_database(odb_path, output):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, str(odb_path)) is None or db.getChip() is None:
        fail(f"{odb_path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    straps = []
    vias = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    straps.append([net.getName(), box.getTechLayer().getName(), rect(box)])
                    continue
                via = box.getTechVia() or box.getBlockVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                if layers == ["M6", "M7"]:
                    vias.append([net.getName(), (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu])
    blocks = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            x, y = inst.getLocation()
            blocks.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                           "placed": inst.isPlaced(), "x": x / dbu, "y": y / dbu,
                           "width": master.getWidth() / dbu, "height": master.getHeight() / dbu})
    pathlib.Path(output).write_text(json.dumps({
        "die": rect(block.getDieArea()), "core": rect(block.getCoreArea()), "straps": straps, "vias": vias,
        "blocks": blocks}))


def read_database(odb_path):
    if not odb_path.is_file():
        fail(f"{odb_path} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        output = pathlib.Path(folder) / "shapes.json"
        command = ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__),
                   "--dump", str(odb_path), str(output)]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode or not output.is_file():
            fail(f"reading {odb_path} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        layout = json.loads(output.read_text())
    if not layout["straps"]:
        fail(f"{odb_path} has no supply wires")
    return layout


def straps_of(layout, net, layer):
    return [box for name, level, box in layout["straps"] if name == net and level == layer]


# Grid definitions
# pdngen places the first strap's centre at the core's corner plus -offset,
# and a grid starts with its ground net unless -starts_with says otherwise.
def make_values(names, **overrides):
    config = ROOT / f"flow/{TOP}/config.mk"
    targets = "".join(f"\t@echo {name}=$({name})\n" for name in names)
    command = ["make", "-s", "-f", str(config), "--eval", f"values:\n{targets}", "values",
               f"DESIGN_CONFIG={config}"] + [f"{key}={value}" for key, value in overrides.items()]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    values = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not values.get(name, "").strip()]
    if run.returncode or missing:
        fail(f"the top's flow settings give no {', '.join(missing) or names}:\n{run.stderr[-2000:]}")
    return {name: [float(value) for value in values[name].split()] for name in names}


def stripe_options(text, layer):
    """Options of the core grid's stripes on a layer, one dict for each add_pdn_stripe."""
    found = []
    for line in text.splitlines():
        if re.match(rf"\s*add_pdn_stripe\s.*-grid core\b.*-layer {layer}\b", line):
            found.append(dict(re.findall(r"-(\w+)\s+(\S+)", line)))
    if not found:
        fail(f"the top's grid has no {layer} stripe")
    return found


def strap_centres(start, pitch, low, high):
    """Centres from start at the pitch, as far as a strap fits between low and high."""
    centres = []
    position = start
    while position <= high:
        if position >= low:
            centres.append(position)
        position += pitch
    return centres


def top_from_definitions(partition):
    """The top's M7, M8 and M9 straps and the partitions' places, as its grid and floorplan define them."""
    text = (ROOT / f"flow/{TOP}/pdn.tcl").read_text()
    grid = re.search(r"define_pdn_grid -name core\b.*", text)
    first = re.search(r"-starts_with (POWER|GROUND)", grid[0]) if grid else None
    power_first = bool(first) and first[1] == "POWER"

    # The column is fixed in the top's settings; the partition gives only its size
    width = partition["die"][2] - partition["die"][0]
    height = partition["die"][3] - partition["die"][1]
    values = make_values(["TOP_PLAN", "CORE_AREA", "DIE_AREA"])
    column_x, south, pitch = values["TOP_PLAN"][:3]
    core = values["CORE_AREA"]
    straps = []

    # M7 over the whole core
    options = stripe_options(text, "M7")[0]
    strap_width, spacing = float(options["width"]), float(options["spacing"])
    first_net, second_net = ("VDD", "VSS") if power_first else ("VSS", "VDD")
    for net, shift in ((first_net, 0.0), (second_net, strap_width + spacing)):
        start = core[0] + float(options["offset"]) + shift
        for x in strap_centres(start, float(options["pitch"]), core[0] + strap_width / 2, core[2] - strap_width / 2):
            straps.append([net, "M7", [x - strap_width / 2, core[1], x + strap_width / 2, core[3]]])

    # M8 and M9 under the bumps and midway between them; an M9 strap ends with the last M8 strap of its net
    listed = re.search(r"set bump_straps \{([^}]*)\}", text)
    if not listed:
        fail("the top's grid lists no bump_straps")
    pairs = " ".join(re.findall(r"set \w+_straps \{([^}]*)\}", text)).split()
    offsets = [(pairs[k], float(pairs[k + 1])) for k in range(0, len(pairs), 2)]
    m8 = stripe_options(text, "M8")[0]
    m9 = stripe_options(text, "M9")[0]
    for net in RAILS:
        rows = []
        m8_width = float(m8["width"])
        for name, offset in offsets:
            if name == net:
                rows += strap_centres(core[1] + offset, float(m8["pitch"]), core[1] + m8_width / 2, core[3] - m8_width / 2)
        if not rows:
            continue
        bottom, top = min(rows) - m8_width / 2, max(rows) + m8_width / 2
        m9_width = float(m9["width"])
        for name, offset in offsets:
            if name == net:
                for x in strap_centres(core[0] + offset, float(m9["pitch"]), core[0] + m9_width / 2, core[2] - m9_width / 2):
                    straps.append([net, "M9", [x - m9_width / 2, bottom, x + m9_width / 2, top]])

    # Partitions in one column, the last one in the south
    names = [f"u_link{k}" for k in range(4)]
    blocks = [{"name": name, "master": PARTITION, "orient": "R0", "placed": True, "x": column_x,
               "y": south + (3 - k) * pitch, "width": width, "height": height} for k, name in enumerate(names)]
    return {"die": values["DIE_AREA"], "core": core, "straps": straps, "blocks": blocks}


# Feed points
def overlap(a, b):
    box = [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]
    return box if box[0] < box[2] and box[1] < box[3] else None


def partition_sources(partition, top):
    """Crossings of the top's M7 straps over the partition's M6 straps of the same net, in the partition's frame."""
    instances = [entry for entry in top["blocks"] if entry["master"] == PARTITION]
    if not instances:
        fail(f"the top has no instance of {PARTITION}")
    for entry in instances:
        if not entry["placed"] or entry["orient"] != "R0":
            fail(f"{entry['name']} is {'placed ' + entry['orient'] if entry['placed'] else 'not placed'}; "
                 "the feed points assume every partition unrotated (R0)")
    sources = {}
    for net in RAILS:
        pins = straps_of(partition, net, "M6")
        if not pins:
            fail(f"the partition has no {net} straps on M6")
        columns = straps_of(top, net, "M7")
        per_instance = {}
        for entry in instances:
            points = set()
            boxes = []
            for column in columns:
                local = [column[0] - entry["x"], column[1] - entry["y"], column[2] - entry["x"], column[3] - entry["y"]]
                for pin in pins:
                    box = overlap(local, pin)
                    # A column that only clips a pin's end is no crossing
                    if box and box[2] - box[0] >= 0.99 * (column[2] - column[0]):
                        points.add((round((box[0] + box[2]) / 2, 4), round((pin[1] + pin[3]) / 2, 4)))
                        boxes.append(box)
            if not points:
                fail(f"no {net} M7 strap of the top crosses {entry['name']}")
            per_instance[entry["name"]] = points

            # From a database, every crossing must also hold an M6 to M7 via of the net
            if "vias" in top:
                cuts = [(x - entry["x"], y - entry["y"]) for name, x, y in top["vias"] if name == net]
                bare = [box for box in boxes
                        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in cuts)]
                if bare:
                    fail(f"{entry['name']}: {len(bare)} of {len(boxes)} {net} crossings have no M6 to M7 via, "
                         f"the first at ({bare[0][0]:.3f}, {bare[0][1]:.3f}) in the partition")
        reference = per_instance[instances[0]["name"]]
        for name, points in per_instance.items():
            if points != reference:
                fail(f"{net}: {name} has {len(points)} crossings, {len(points ^ reference)} of them unlike "
                     f"{instances[0]['name']}'s; the partition would need feed points for each instance")
        sources[net] = sorted(reference, key=lambda point: (point[1], point[0]))
    return sources, len(instances)


def top_sources(top):
    """Points along each rail's M9 straps under each pad of that rail."""
    die = top["die"]
    columns = int((die[2] - die[0] - BUMP_FIRST_UM - PAD_UM / 2) // BUMP_PITCH_UM) + 1
    rows = int((die[3] - die[1] - BUMP_FIRST_UM - PAD_UM / 2) // BUMP_PITCH_UM) + 1
    sources = {net: [] for net in RAILS}
    pads = {net: 0 for net in RAILS}
    for i in range(columns):
        for j in range(rows):
            net = RAILS[(i + j) % 2]
            x, y = die[0] + BUMP_FIRST_UM + BUMP_PITCH_UM * i, die[1] + BUMP_FIRST_UM + BUMP_PITCH_UM * j
            pad = [x - PAD_UM / 2, y - PAD_UM / 2, x + PAD_UM / 2, y + PAD_UM / 2]
            found = 0
            for strap in straps_of(top, net, "M9"):
                box = overlap(pad, strap)
                if not box:
                    continue
                found += 1
                centre = round((strap[0] + strap[2]) / 2, 4)
                # Points along the part of the strap under the pad, half a step in from its ends
                count = max(1, round((box[3] - box[1]) / POINT_STEP_UM))
                step = (box[3] - box[1]) / count
                sources[net] += [(centre, round(box[1] + step * (k + 0.5), 4)) for k in range(count)]
            if not found:
                fail(f"the {net} bump at ({x:g}, {y:g}) um has no {net} M9 strap under its pad")
            pads[net] += 1
    for net in RAILS:
        sources[net].sort(key=lambda point: (point[1], point[0]))
    return sources, pads, (columns, rows)


# Output
def settings(text):
    return [line for line in text.splitlines() if line.strip() and not line.startswith("#")]


def write_power(level, command, made_from, notes, sources, layer, check):
    lines = [f"# Generated by '{command}'; do not edit",
             f"# From {made_from}"]
    lines += [f"# {note}" for note in notes]
    # The peak workload is the workload run's line-rate window, whose ends the bench prints
    lines += ["[power]", 'mode = "func"', 'from_ns = "peak_from_ns"', 'to_ns = "peak_to_ns"', ""]
    for net in RAILS:
        lines.append(f"# {net}: {len(sources[net])} points")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.4f}, {y:.4f}],' for x, y in sources[net]]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    path = ROOT / f"signoff/{level}.power.toml"
    counts = ", ".join(f"{net} {len(sources[net])}" for net in RAILS)
    if check:
        if not path.is_file() or settings(path.read_text()) != settings(text):
            fail(f"{path.relative_to(ROOT)} differs from the feed points of {made_from}; run make power-sources")
        print(f"{path.relative_to(ROOT)} matches {made_from}: {counts}")
        return
    path.write_text(text)
    print(f"wrote {path.relative_to(ROOT)}: {counts}")


def relative(path):
    path = pathlib.Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def main():
    if sys.argv[1:2] == ["--dump"]:
        dump_database(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=[PARTITION, TOP, "both"], default="both")
    parser.add_argument("--partition-odb", help="default: the partition's newest database")
    parser.add_argument("--top-odb", help="default: the top's newest database")
    parser.add_argument("--definitions", action="store_true",
                        help="take the top's straps and places from its grid and floorplan settings, not a database")
    parser.add_argument("--check", action="store_true", help="compare with the written settings instead of writing")
    args = parser.parse_args()
    command = shlex.join(["python3", "scripts/power_sources.py"] + sys.argv[1:])

    partition_path = pathlib.Path(args.partition_odb) if args.partition_odb else newest_database(PARTITION)
    if partition_path is None:
        fail(f"the partition has no database under {RESULTS.format(level=PARTITION)}")
    partition = read_database(partition_path)

    top_path = None if args.definitions else (pathlib.Path(args.top_odb) if args.top_odb else newest_database(TOP))
    if top_path is None:
        top = top_from_definitions(partition)
        top_origin = f"flow/{TOP}/pdn.tcl and the floorplan settings in flow/{TOP}/config.mk"
    else:
        top = read_database(top_path)
        top_origin = relative(top_path)

    if args.level in (PARTITION, "both"):
        sources, instances = partition_sources(partition, top)
        notes = [f"Crossings of the top's M7 straps over this block's M6 straps, alike at all {instances} instances"]
        write_power(PARTITION, command, f"{relative(partition_path)} and {top_origin}", notes, sources, "M6", args.check)
    if args.level in (TOP, "both"):
        sources, pads, (columns, rows) = top_sources(top)
        notes = [f"{columns} x {rows} bumps, {pads['VDD']} VDD and {pads['VSS']} VSS; points at most "
                 f"{POINT_STEP_UM:g} um apart along each M9 strap of the bump's net under its {PAD_UM:g} um pad"]
        write_power(TOP, command, top_origin, notes, sources, "M9", args.check)


if __name__ == "__main__":
    main()
