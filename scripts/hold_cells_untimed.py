#!/usr/bin/env python3
# Hold cells that the constraints still need

import argparse
import os
import sys

MODES = ("func", "shift")


def say(text):
    print(f"hold-untimed: {text}", flush=True)


# One session's rows: name to (area, state)
def read_rows(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 6")
            name, master, area, state, slack, spare = fields
            if state not in ("needed", "spare", "untimed"):
                raise ValueError(f"{path}:{number}: state {state}")
            rows[name] = (float(area), state)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    tables = {}
    for mode in MODES:
        path = os.path.join(arguments.folder, f"{mode}.tsv")
        if not os.path.exists(path):
            say(f"FAIL {arguments.level}: no {path}")
            return 1
        tables[mode] = read_rows(path)
    names = set(tables["func"])
    if set(tables["shift"]) != names:
        say(f"FAIL {arguments.level}: the sessions list different hold cells")
        return 1

    # Sort the cells by the modes that need them
    groups = {"needed by func": [], "needed by shift only": [], "spare": [], "on no timed path": []}
    for name in sorted(names):
        area = tables["func"][name][0]
        needed = [mode for mode in MODES if tables[mode][name][1] == "needed"]
        if "func" in needed:
            groups["needed by func"].append(area)
        elif needed:
            groups["needed by shift only"].append(area)
        elif all(tables[mode][name][1] == "untimed" for mode in MODES):
            groups["on no timed path"].append(area)
        else:
            groups["spare"].append(area)
    say(f"{arguments.level}: {len(names)} hold cells, {sum(tables['func'][name][0] for name in names):.0f} um2")
    for key, areas in groups.items():
        say(f"{arguments.level}: {key:21s} {len(areas):5d} cells {sum(areas):8.0f} um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"hold-untimed: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
