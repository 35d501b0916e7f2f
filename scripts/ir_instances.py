#!/usr/bin/env python3
"""Static IR drop at each partition instance: the top's drop at the instance plus the partition's own"""
import argparse
import csv
import json
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCALE = 1.25
SUPPLY_VOLTS = 0.63
LIMIT_PCT = 3.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def voltage_rows(path):
    """(instance, x um, y um, volts) of every row of a voltage map written by analyze_power_grid."""
    if not path.is_file():
        fail(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable row {row}")
    if not rows:
        fail(f"{path} holds no row")
    return rows


def placements(path, names):
    """Lower-left corner in um of each named instance of a DEF; every one must be placed unrotated."""
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    found = {}
    for name in names:
        statement = re.search(rf"^\s*-\s+{re.escape(name)}\s+\S+([^;]*);", text, re.M)
        match = statement and re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement[1])
        if not match:
            fail(f"{path}: instance {name} is not placed")
        if match[3] != "N":
            fail(f"{path}: instance {name} has orientation {match[3]}, expected N (R0)")
        found[name] = (int(match[1]) / int(units[1]), int(match[2]) / int(units[1]))
    return found


def supply_volts(run):
    """The supply that the run's drop figures refer to, from its report."""
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} does not exist; give --supply")
    figures = json.loads(path.read_text()).get("figures", {})
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        fail(f"{path} has no ir_drop_mv and ir_drop_pct figures; give --supply")
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", default=str(ROOT / "build/signoff/holme_lbc"))
    parser.add_argument("--block-run", default=str(ROOT / "build/signoff/link_checker"))
    parser.add_argument("--top-def", help="default: layout/final.def of the top's run")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--nets", default="VDD:power VSS:ground", help="NET:power or NET:ground")
    parser.add_argument("--supply", type=float, help="volts of the power nets in both runs; default from their reports")
    args = parser.parse_args()

    top_run, block_run = pathlib.Path(args.top_run), pathlib.Path(args.block_run)
    instances = args.instances.split()
    offsets = placements(pathlib.Path(args.top_def or top_run / "layout/final.def"), instances)
    supply = args.supply
    if supply is None:
        supply, block_supply = supply_volts(top_run), supply_volts(block_run)
        if abs(supply - block_supply) > 0.01 * supply:
            fail(f"the top's run was at {supply:.3f} V and the partition's at {block_supply:.3f} V")
    print(f"supply of both runs {supply:.3f} V; limit {LIMIT_PCT:g}% of {SUPPLY_VOLTS} V at {SCALE} times the power")

    failed = []
    for entry in args.nets.split():
        net, kind = entry.split(":")
        if kind not in ("power", "ground"):
            fail(f"{entry}: the kind is power or ground")

        def drop(volts):
            return supply - volts if kind == "power" else volts

        top_rows = voltage_rows(top_run / f"ir/{net}.voltage.csv")
        block_rows = voltage_rows(block_run / f"ir/{net}.voltage.csv")
        for instance in instances:
            # The top's drop where the partition's supply pins meet the top's grid
            crossings = [(x, y, drop(volts)) for name, x, y, volts in top_rows if name == instance]
            if not crossings:
                fail(f"{net}: the top's map has no row for {instance}")
            ox, oy = offsets[instance]
            worst = None
            for _, x, y, volts in block_rows:
                x, y = x + ox, y + oy
                top_drop = min(crossings, key=lambda crossing: math.dist((x, y), crossing[:2]))[2]
                total = top_drop + drop(volts)
                if worst is None or total > worst[0]:
                    worst = (total, top_drop, drop(volts), x, y)
            total, top_drop, own_drop, x, y = worst
            share = 100.0 * SCALE * total / SUPPLY_VOLTS
            print(f"{instance} {net}: {1e3 * total:.2f} mV at ({x:.2f}, {y:.2f}) = top {1e3 * top_drop:.2f} + "
                  f"partition {1e3 * own_drop:.2f}; {len(crossings)} top rows")
            print(f"FIGURE ir_total_pct_{instance}_{net} {share:.3f}")
            if share > LIMIT_PCT:
                failed.append(f"{instance} {net} {share:.3f}%")
    if failed:
        fail(f"above {LIMIT_PCT:g}%: {', '.join(failed)}")
    print("IR INSTANCES PASS")


if __name__ == "__main__":
    main()
