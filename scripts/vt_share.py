#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, from a netlist or a DEF"""
import argparse
import collections
import re
import sys

import netlist

LIMIT_PCT = 25.0
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


def def_masters(path):
    """Design name and the master of every component of a DEF."""
    design = None
    masters = []
    with open(path) as stream:
        text = stream.read()
    if match := re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M):
        design = match[1]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise netlist.NetlistError(f"{path}: no DESIGN or COMPONENTS section")
    for statement in section[2].split(";"):
        if not statement.strip():
            continue
        match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?", statement, re.S)
        if not match:
            raise netlist.NetlistError(f"{path}: unreadable component: {statement.strip()[:80]}")
        masters.append(match[2])
    if len(masters) != int(section[1]):
        raise netlist.NetlistError(f"{path}: COMPONENTS says {section[1]}, found {len(masters)}")
    return design, masters


def netlist_masters(path):
    """Top module of the file and the master of every leaf instance under it."""
    modules = netlist.read([path])
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise netlist.NetlistError(f"{path}: expected one top module, found {tops}")

    def leaves(name):
        for instance in modules[name].instances:
            if instance.master in modules:
                yield from leaves(instance.master)
            else:
                yield instance.master
    return tops[0], list(leaves(tops[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="one netlist (.v) or DEF (.def) per level")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            level, masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
        except OSError as error:
            print(f"FAIL: cannot read {path}: {error.strerror}")
            sys.exit(1)
        except netlist.NetlistError as error:
            print(f"FAIL: {error}")
            sys.exit(1)
        cells = []
        others = collections.Counter()
        for master in masters:
            physical = PHYSICAL.match(master)
            if physical:
                others[physical[1]] += 1
            elif CELL.fullmatch(master):
                cells.append(master)
            else:
                others[master] += 1
        if not cells:
            print(f"FAIL: {path} holds no standard cell")
            sys.exit(1)
        flavours = collections.Counter(CELL.fullmatch(master)[1] for master in cells)
        share = 100.0 * flavours["SL"] / len(cells)
        counts = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
        skipped = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"{level}: {len(cells)} standard cells, {counts}" + (f"; not counted: {skipped}" if others else ""))
        print(f"FIGURE slvt_share_pct_{level} {share:.2f}")
        if share > LIMIT_PCT:
            print(f"FAIL: {level} has {share:.2f}% SLVT cells, above {LIMIT_PCT:g}%")
            failed = True
    if failed:
        sys.exit(1)
    print("VT SHARE PASS")


if __name__ == "__main__":
    main()
