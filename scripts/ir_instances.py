#!/usr/bin/env python3
"""Static IR drop at each partition instance, the top's and the partition's added"""
import argparse
import csv
import json
import math
import pathlib
import re
import tomllib

from sim_common import ROOT, fail

SCALE = 1.25
LIMIT_PCT = 3.0

# Sign-off's power corner is the kit's typical one
SUPPLY_VOLTS = 0.7
SUPPLY_TOLERANCE = 0.02
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Feed point to the top's node, half an M7 strap and some
NODE_TOLERANCE_UM = 0.5

# Point index bucket, about the feed points' pitch
BUCKET_UM = 6.0


def voltage_rows(path, supply):
    """(instance, x um, y um, volts) of every row of a voltage map written by analyze_power_grid."""
    if not path.is_file():
        fail(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                entry = (row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable row {row}")
            if not all(map(math.isfinite, entry[1:])) or not -0.01 * supply <= entry[3] <= 1.01 * supply:
                fail(f"{path}:{number}: {entry[3]} V lies outside the supply of {supply:.3f} V")
            rows.append(entry)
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


def feed_points(path, nets):
    """The partition's power.sources for each net, in its own frame."""
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        sources = tomllib.loads(path.read_text()).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    points = {}
    for net in nets:
        entries = sources.get(net)
        if not entries:
            fail(f"{path} gives no power.sources.{net}")
        try:
            points[net] = [(float(x), float(y)) for _, x, y in entries]
        except (TypeError, ValueError):
            fail(f"{path}: power.sources.{net} holds an entry that is not [layer, x, y]")
    return points


class PointIndex:
    """Nearest-point queries over (x, y, value) rows, by square buckets."""

    def __init__(self, rows):
        self.buckets = {}
        for row in rows:
            self.buckets.setdefault(self.key(row[0], row[1]), []).append(row)

    @staticmethod
    def key(x, y):
        return math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)

    def nearest(self, x, y):
        column, line = self.key(x, y)
        best = None
        for ring in range(1 + int(1e6 / BUCKET_UM)):
            cells = {(column + i, line + j) for i in range(-ring, ring + 1) for j in (-ring, ring)}
            cells |= {(column + i, line + j) for i in (-ring, ring) for j in range(-ring, ring + 1)}
            for cell in cells:
                for row in self.buckets.get(cell, ()):
                    distance = math.dist((x, y), row[:2])
                    if best is None or distance < best[0]:
                        best = (distance, row)
            # A later ring lies at least ring buckets away
            if best is not None and best[0] <= ring * BUCKET_UM:
                return best
        return best


def report_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    return report.get("figures", {})


def check_supply(run, supply):
    """The run's drop figures must refer to this supply; their rounding allows a little."""
    figures = report_figures(run)
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        fail(f"{run / 'report.json'} has no ir_drop_mv and ir_drop_pct figures")
    volts = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    if abs(volts - supply) > SUPPLY_TOLERANCE * supply:
        fail(f"{run} reports its drop against {volts:.3f} V, not {supply:.3f} V; give --supply")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", default=str(ROOT / "build/signoff/holme_lbc"))
    parser.add_argument("--block-run", default=str(ROOT / "build/signoff/link_checker"))
    parser.add_argument("--top-def", help="default: layout/final.def of the top's run")
    parser.add_argument("--sources", default=str(ROOT / "signoff/link_checker.power.toml"),
                        help="the partition's power settings, whose sources are its feed points")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--nets", default="VDD:power VSS:ground", help="NET:power or NET:ground")
    parser.add_argument("--supply", type=float, default=SUPPLY_VOLTS, help="volts of the power nets in both runs")
    args = parser.parse_args()

    top_run, block_run = pathlib.Path(args.top_run), pathlib.Path(args.block_run)
    instances = args.instances.split()
    nets = []
    for entry in args.nets.split():
        net, _, kind = entry.partition(":")
        if kind not in ("power", "ground"):
            fail(f"{entry}: the kind is power or ground")
        nets.append((net, kind))
    offsets = placements(pathlib.Path(args.top_def or top_run / "layout/final.def"), instances)
    points = feed_points(pathlib.Path(args.sources), [net for net, _ in nets])
    supply = args.supply
    check_supply(top_run, supply)
    check_supply(block_run, supply)
    print(f"supply of both runs {supply:.3f} V; limit {LIMIT_PCT:g}% at {SCALE:g} times the power")

    failed = []
    for net, kind in nets:
        def drop(volts):
            return supply - volts if kind == "power" else volts

        top_rows = voltage_rows(top_run / f"ir/{net}.voltage.csv", supply)
        block_rows = voltage_rows(block_run / f"ir/{net}.voltage.csv", supply)
        own = [(x, y, drop(volts)) for _, x, y, volts in block_rows]
        own_worst = max(own, key=lambda row: row[2])

        for instance in instances:
            # Top's drop at each feed point
            nodes = [(x, y, drop(volts)) for name, x, y, volts in top_rows if name == instance]
            if not nodes:
                fail(f"{net}: the top's map has no row for {instance}")
            offset_x, offset_y = offsets[instance]
            if len(nodes) == 1:
                # The top drew the partition's whole current at one node, so its drop there, which includes
                # the spreading of that current from one point, stands for every feed point.
                fed = [(x, y, nodes[0][2]) for x, y in points[net]]
                how = f"one top node at ({nodes[0][0]:.2f}, {nodes[0][1]:.2f})"
            else:
                node_index = PointIndex(nodes)
                fed = []
                for x, y in points[net]:
                    distance, node = node_index.nearest(x + offset_x, y + offset_y)
                    if distance > NODE_TOLERANCE_UM:
                        fail(f"{instance} {net}: the top has no node at the feed point ({x:.3f}, {y:.3f}) of the "
                             f"partition; the nearest lies {distance:.2f} um away")
                    fed.append((x, y, node[2]))
                how = f"{len(fed)} feed points on {len(nodes)} top nodes"

            # A cell's voltage is a weighted mean of its feed points' (weights summing to one) less its own
            # drop, so the worst feed point plus the worst own drop bounds it from above.
            top_worst = max(fed, key=lambda row: row[2])
            bound = top_worst[2] + own_worst[2]
            where = "its node" if len(nodes) == 1 else f"({top_worst[0]:.2f}, {top_worst[1]:.2f})"

            # Likely figure, from the nearest feed point
            fed_index = PointIndex(fed)
            likely = max((fed_index.nearest(x, y)[1][2] + own_drop, x, y) for x, y, own_drop in own)
            share = 100.0 * SCALE * bound / supply
            print(f"{instance} {net}: bound {1e3 * bound:.2f} mV = top {1e3 * top_worst[2]:.2f} at "
                  f"{where} + partition {1e3 * own_worst[2]:.2f} at "
                  f"({own_worst[0]:.2f}, {own_worst[1]:.2f}); nearest feed point {1e3 * likely[0]:.2f} mV at "
                  f"({likely[1]:.2f}, {likely[2]:.2f}); {how}")
            print(f"FIGURE ir_total_pct_{instance}_{net} {share:.3f}")
            if share > LIMIT_PCT:
                failed.append(f"{instance} {net} {share:.3f}%")
    if failed:
        fail(f"above {LIMIT_PCT:g}%: {', '.join(failed)}")
    print("IR INSTANCES PASS")


if __name__ == "__main__":
    main()
