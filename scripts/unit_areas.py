#!/usr/bin/env python3
"""Cells and area of a synthesized top by unit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)")


def cell_areas(libraries):
    areas = {}
    for path in libraries:
        name = None
        with open(path) as handle:
            for line in handle:
                start = CELL_START.match(line)
                if start:
                    name = start.group(1)
                    continue
                area = AREA.match(line)
                if area and name and name not in areas:
                    areas[name] = float(area.group(1))
    return areas


def unit_of(instance):
    name = instance.lstrip("\\")
    if "." not in name:
        return "(top glue)"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--against", help="another netlist, whose areas are subtracted")
    args = parser.parse_args()
    areas = cell_areas(args.lib)

    def count(path):
        cells = collections.Counter()
        area = collections.Counter()
        unknown = set()
        with open(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                master, instance = match.groups()
                if master not in areas:
                    unknown.add(master)
                    continue
                unit = unit_of(instance)
                cells[unit] += 1
                area[unit] += areas[master]
        return cells, area, unknown

    cells, area, unknown = count(args.netlist)
    unknown.discard("trg_lane")
    if unknown:
        print(f"unit-areas: FAIL no area for {sorted(unknown)}")
        sys.exit(1)
    base_cells, base_area = collections.Counter(), collections.Counter()
    if args.against:
        base_cells, base_area, _ = count(args.against)
    print(f"unit-areas: {args.netlist}" + (f" against {args.against}" if args.against else ""))
    print(f"{'unit':28s} {'cells':>7s} {'area um2':>11s}" + (f" {'cells +':>8s} {'area +':>10s}" if args.against else ""))
    for unit in sorted(set(area) | set(base_area), key=lambda name: -area[name]):
        line = f"{unit:28s} {cells[unit]:7d} {area[unit]:11.1f}"
        if args.against:
            line += f" {cells[unit] - base_cells[unit]:8d} {area[unit] - base_area[unit]:10.1f}"
        print(line)
    total = sum(area.values())
    line = f"{'total':28s} {sum(cells.values()):7d} {total:11.1f}"
    if args.against:
        line += f" {sum(cells.values()) - sum(base_cells.values()):8d} {total - sum(base_area.values()):10.1f}"
    print(line)


if __name__ == "__main__":
    main()
