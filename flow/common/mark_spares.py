#!/usr/bin/env python3
"""Spare groups on a layout picture"""

import re
import subprocess
import sys


def main():
    def_file, picture = sys.argv[1:3]
    with open(def_file) as handle:
        text = handle.read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    groups = {}
    for name, x, y in re.findall(r"- (spare_\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        groups.setdefault(name, []).append((int(x), int(y)))
    if not groups:
        sys.exit(f"picture: no spare group in {def_file}")

    # Read the picture's size and map the die onto it
    width, height = (int(value) for value in subprocess.run(
        ["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True).stdout.split())
    scale = width / (die[2] - die[0])
    radius = max(3, round(width / 125))
    draws = []
    for places in groups.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = (x - die[0]) * scale
        row = height - (y - die[1]) * scale
        draws.append(f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}")
    # Draw a white ring on a black one, which stands out on any layer
    subprocess.run(["convert", picture, "-fill", "none", "-stroke", "black", "-strokewidth", "4",
                    "-draw", " ".join(draws), "-stroke", "white", "-strokewidth", "2",
                    "-draw", " ".join(draws), picture], check=True)
    print(f"picture: {len(groups)} spare groups marked on {picture}")


if __name__ == "__main__":
    main()
