#!/usr/bin/env python3
"""Channel check of the top's partition column"""
import argparse
import pathlib
import re
import sys

from sim_common import fail

INSTANCES = ["u_link0", "u_link1", "u_link2", "u_link3"]
MAX_CHANNEL_UM = 12.0


def read_def(path, master):
    """Die box and placed components of one master, in um, from a DEF."""
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA statement")
    scale = int(units[1])
    components = {}
    placed = r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    pattern = rf"^\s*-\s+(\S+)\s+{re.escape(master)}\b[^;]*?" + placed
    for match in re.finditer(pattern, text, re.M | re.S):
        name = match[1].replace("\\", "")
        components[name] = (int(match[2]) / scale, int(match[3]) / scale, match[4])
    box = [int(value) / scale for value in die.groups()]
    return box, components


def size_from_lef(path, master):
    if not path.is_file():
        fail(f"{path} does not exist")
    macro = re.search(rf"^MACRO\s+{re.escape(master)}\b(.*?)^END\s+{re.escape(master)}", path.read_text(), re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1], re.M)
    if not size:
        fail(f"{path}: no SIZE for {master}")
    return float(size[1]), float(size[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="the partition's abstract")
    parser.add_argument("--master", default="link_checker")
    args = parser.parse_args()

    width, height = size_from_lef(args.lef, args.master)
    die, components = read_def(args.def_file, args.master)
    missing = [name for name in INSTANCES if name not in components]
    if missing or len(components) != len(INSTANCES):
        fail(f"partitions found {sorted(components)}, expected {INSTANCES}")

    failures = 0

    def check(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += not passed

    # Column and order
    columns = {components[name][0] for name in INSTANCES}
    check(len(columns) == 1, f"one column at x = {sorted(columns)} um")
    for name in INSTANCES:
        check(components[name][2] == "N", f"{name}: orientation {components[name][2]}, R0 planned")
    ys = [components[name][1] for name in INSTANCES]
    check(ys == sorted(ys, reverse=True), f"u_link0 north to u_link3 south (y = {ys} um)")

    # Channels and margins
    for upper, lower in zip(INSTANCES, INSTANCES[1:]):
        channel = components[upper][1] - (components[lower][1] + height)
        check(0 < channel <= MAX_CHANNEL_UM, f"channel {lower} to {upper}: {channel:.3f} um (at most {MAX_CHANNEL_UM})")
    x = components[INSTANCES[0]][0]
    margins = {
        "west": x - die[0],
        "east": die[2] - (x + width),
        "north": die[3] - (components[INSTANCES[0]][1] + height),
    }
    for side, margin in margins.items():
        check(0 < margin <= MAX_CHANNEL_UM, f"{side} margin {margin:.3f} um (at most {MAX_CHANNEL_UM})")
    strip = components[INSTANCES[-1]][1] - die[1]
    check(strip > MAX_CHANNEL_UM, f"strip along the south edge {strip:.3f} um high")

    print(f"check_channels: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
