#!/usr/bin/env python3
# Hold cells by the mode they serve

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("fast", "slow")
TIE_NS = 0.05


def say(text):
    print(f"hold-modes: {text}", flush=True)


# One session's rows: name to (master, area, slack, delay, endpoint)
def read_rows(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 7")
            name, master, area, state, slack, delay, endpoint = fields
            if state == "untimed":
                rows[name] = (master, float(area), None, None, None)
            elif state == "timed":
                rows[name] = (master, float(area), float(slack), float(delay), endpoint)
            else:
                raise ValueError(f"{path}:{number}: state {state}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.folder, f"{mode}.{corner}.tsv")
            if not os.path.exists(path):
                say(f"FAIL {arguments.level}: no {path}")
                return 1
            tables[mode, corner] = read_rows(path)
    names = set(tables["func", "fast"])
    if any(set(table) != names for table in tables.values()):
        say(f"FAIL {arguments.level}: the sessions list different hold cells")
        return 1

    # Bind each cell to the mode with the least hold slack through it
    # A path that one mode leaves untimed binds the other. Slacks within
    # TIE_NS of each other bind both modes.
    groups = {}
    for name in sorted(names):
        worst = {}
        for mode in MODES:
            slacks = [tables[mode, corner][name][2] for corner in CORNERS]
            slacks = [slack for slack in slacks if slack is not None]
            worst[mode] = min(slacks) if slacks else None
        if worst["func"] is None and worst["shift"] is None:
            key = "untimed"
        elif worst["func"] is None:
            key = "shift"
        elif worst["shift"] is None:
            key = "func"
        elif worst["func"] < worst["shift"] - TIE_NS:
            key = "func"
        elif worst["shift"] < worst["func"] - TIE_NS:
            key = "shift"
        else:
            key = "func and shift"
        groups.setdefault(key, []).append(tables["func", "fast"][name][1])

    total = sum(sum(areas) for areas in groups.values())
    say(f"{arguments.level}: {len(names)} hold cells, {total:.0f} um2")
    for key in ("func", "func and shift", "shift", "untimed"):
        areas = groups.get(key, [])
        share = 100.0 * sum(areas) / total if total else 0.0
        say(f"{arguments.level}: {key:15s} {len(areas):5d} cells {sum(areas):9.0f} um2 {share:5.1f}%")
    if "untimed" in groups:
        say(f"FAIL {arguments.level}: {len(groups['untimed'])} hold cells on no timed path")
        return 1
    say(f"{arguments.level}: done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"hold-modes: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
