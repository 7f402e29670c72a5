#!/usr/bin/env python3
# Top-level pin list and comparison

import argparse
import os
import re
import sys


def progress(text):
    print(f"check-top-pins: {text}", flush=True)


# Read the die area and every pin of a DEF as one line each
def pin_lines(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check-top-pins: FAIL no layout {path}")
    with open(path) as file:
        text = file.read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    block = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not block:
        raise SystemExit(f"check-top-pins: FAIL {path} has no DIEAREA or PINS section")
    lines = [f"DIEAREA {die.group(1)}"]
    for entry in block.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"check-top-pins: FAIL unparsed pin entry: {entry.strip()[:80]}")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not direction or not shapes or not place:
            raise SystemExit(f"check-top-pins: FAIL pin {name} lacks a direction, shape or place")
        for layer, x1, y1, x2, y2 in shapes:
            x, y = int(place.group(2)), int(place.group(3))
            lines.append(f"{name} {direction.group(1)} {layer} "
                         f"{x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)} {place.group(4)}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--write")
parser.add_argument("--compare")
args = parser.parse_args()

lines = pin_lines(args.def_file)
pins = len({line.split()[0] for line in lines[1:]})
progress(f"{args.def_file}: {pins} pins, {len(lines) - 1} shapes")

# Write the reference list
if args.write:
    with open(args.write, "w") as file:
        file.write("# Pins of the routed top, one shape a line, in DEF units, written by\n")
        file.write(f"# scripts/top_pins.py --write from {args.def_file.split('/')[-1]}\n")
        file.write("\n".join(lines) + "\n")
    progress(f"wrote {args.write}")

# Compare with the reference, shape by shape
if args.compare:
    with open(args.compare) as file:
        reference = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    missing = sorted(set(reference) - set(lines))
    added = sorted(set(lines) - set(reference))
    for line in missing[:20]:
        progress(f"only in the reference: {line}")
    for line in added[:20]:
        progress(f"only in the layout: {line}")
    if missing or added:
        progress(f"FAIL {len(missing)} shapes of the reference differ, {len(added)} shapes are new")
        sys.exit(1)
    progress(f"PASS die area and {len(reference) - 1} pin shapes as in {args.compare}")
