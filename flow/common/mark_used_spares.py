#!/usr/bin/env python3
"""Spare groups that a change uses, on a layout picture"""

import re
import subprocess
import sys


def main():
    def_file, change_file, picture = sys.argv[1:4]
    with open(change_file) as handle:
        used = set(re.findall(r"\b(spare_\d+)_\w+", re.sub(r"#.*", "", handle.read())))
    if not used:
        sys.exit(f"picture: {change_file} uses no spare cell")
    with open(def_file) as handle:
        text = handle.read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    groups = {}
    for name, x, y in re.findall(r"- (spare_\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        if name in used:
            groups.setdefault(name, []).append((int(x), int(y)))
    missing = used - set(groups)
    if missing:
        sys.exit(f"picture: groups {' '.join(sorted(missing))} are not in {def_file}")

    # Map the die onto the picture
    width, height = (int(value) for value in subprocess.run(
        ["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True).stdout.split())
    scale = width / (die[2] - die[0])
    radius = max(4, round(width / 90))
    draws = []
    for places in groups.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = (x - die[0]) * scale
        row = height - (y - die[1]) * scale
        draws.append(f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}")

    # Draw a yellow ring on a black one around each used group
    subprocess.run(["convert", picture, "-fill", "none", "-stroke", "black", "-strokewidth", "5",
                    "-draw", " ".join(draws), "-stroke", "yellow", "-strokewidth", "3",
                    "-draw", " ".join(draws), picture], check=True)
    print(f"picture: {len(groups)} used spare groups marked on {picture}")


if __name__ == "__main__":
    main()
