#!/usr/bin/env python3
"""Spare pool figures"""

import argparse
import json
import re
import sys

KINDS = ("dff", "inv", "nand2", "nor2", "buf1", "and2", "or2", "xor2", "xnor2", "mux2",
         "aoi21", "oai21", "buf4", "delay", "diode")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            block = re.search(r"CLASS (BLOCK|PAD|RING)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def components(path, sizes):
    """Placed instances of a DEF as (name, master, centre x, centre y, area)."""
    found = []
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("spares: FAIL no COMPONENTS section in " + path)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            if entry.strip():
                sys.exit("spares: FAIL unplaced or unread component: " + entry.strip()[:80])
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"spares: FAIL no LEF size for {master}")
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name.replace("\\", ""), master, float(x) / units + width / 2, float(y) / units + height / 2,
                      width * height, block))
    return found


def kind_of(name):
    match = re.match(r"spare_(\d+)_([a-z]+?)(\d*)$", name)
    if not match:
        return None, None
    suffix = match.group(2) + match.group(3)
    if suffix.startswith("tie"):
        return match.group(1), "tie"
    for kind in KINDS:
        if suffix == kind or (kind in ("inv", "diode") and re.fullmatch(kind + r"\d", suffix)):
            return match.group(1), kind
    return match.group(1), "unknown:" + suffix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    placed = components(args.def_file, sizes)
    cells = []
    spares = {kind: [] for kind in KINDS}
    groups = set()
    spare_area = 0.0
    cell_area = 0.0
    for name, master, x, y, area, block in placed:
        if block or master.startswith("RM_") or "_fill_" in master or "decap" in master:
            continue
        cell_area += area
        group, kind = kind_of(name)
        if group is None:
            cells.append((x, y))
            continue
        groups.add(group)
        spare_area += area
        if kind == "tie":
            continue
        if kind not in spares:
            sys.exit(f"spares: FAIL {name} is of no known kind")
        spares[kind].append((x, y))

    figures = {"spare_groups": len(groups), "spare_area_um2": round(spare_area, 1),
               "cell_area_um2": round(cell_area, 1),
               "spare_area_pct": round(100.0 * spare_area / cell_area, 3) if cell_area else None,
               "placed_cells": len(cells), "reach_um": {}}
    for kind in KINDS:
        if not spares[kind]:
            figures["reach_um"][kind] = None
            continue
        worst = 0.0
        for x, y in cells:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in spares[kind])
            worst = max(worst, nearest)
        figures["reach_um"][kind] = round(worst, 1)
        print(f"spares: {kind:6s} {len(spares[kind]):3d} spares, farthest cell {worst:6.1f} um")
    print(f"spares: {len(groups)} groups, {spare_area:.1f} um2 of {cell_area:.1f} um2 cell area "
          f"({figures['spare_area_pct']}%)")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
