#!/usr/bin/env python3
# Placed cells by class

import argparse
import os
import re
import sys

# Masters by role
BUFFER = r"sg13g2_(buf|inv|dlygate4sd[123])_\d+"
TIE = r"sg13g2_tie(hi|lo)"
REGISTER = r"sg13g2_s?df\w+"
SPARE = r"spare_\w+"

# Cells that the flow adds, by the name that each step gives
# Each rule is (class, step, name, master). A tie that repair gives to a
# load is named after that load, which the rule "load" stands for.
ADDED = [
    ("port buffers", "buffer_ports, placement", r"(input|output)\d+", BUFFER),
    ("port buffers", "clock stage, bare ports", r"(clock_)?port_buffer_\d+", BUFFER),
    ("repair buffers", "repair_design", r"(load_slew|max_cap|max_length|fanout|wire)\d+", BUFFER),
    ("repair buffers", "timing-driven placement, repair_timing", r"(rebuffer|split)\d+", BUFFER),
    ("rebuilt logic", "repair_timing", r"(remap|clone)\d+", r"sg13g2_\w+"),
    ("hold cells", "repair_timing, hold repair", r"hold\d+", BUFFER),
    ("clock tree", "clock_tree_synthesis", r"clkbuf_\w+|clkload\d+", BUFFER),
    ("clock tree", "schedule, early branch", r"(bank_clock|delay_clock)_(leaf_\d+|root\d*)", BUFFER),
    ("clock delay cells", "schedule, delay chains", r"(clk_smp|clk_ring|bank_clock|delay_clock)_delay_\d+", BUFFER),
    ("tie cells", "repair_design, a tie a load", "load", TIE),
    ("tie cells", "clock stage, split_tie_trees", r"tie_split_\d+", TIE),
    ("tie cells", "scan stitch, lockup reset", r"scan_lockup_tie_\d+", TIE),
    ("lockup latches", "scan stitch", r"scan_lockup_\d+", r"sg13g2_dllrq_\d+"),
    ("antenna diodes", "routing, partition pins", r"lane_diode_\d+", r"sg13g2_antennanp"),
    ("antenna diodes", "repair_antennas", r"ANTENNA_\d+", r"sg13g2_antennanp"),
]
ORDER = ["registers", "logic", "spare", "port buffers", "repair buffers", "rebuilt logic", "hold cells", "clock tree",
         "clock delay cells", "tie cells", "lockup latches", "antenna diodes"]


def say(text):
    print(f"cell-classes: {text}", flush=True)


class Failure(Exception):
    pass


# Instances of the synthesized netlist: name to master
def read_netlist(path):
    if not os.path.exists(path):
        raise Failure(f"no synthesized netlist {path}")
    cells = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\($", line.rstrip())
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Failure(f"no cell in {path}")
    return cells


# One stage's table: core, masters and instances
def read_stage(path):
    if not os.path.exists(path):
        raise Failure(f"no table {path}")
    core = None
    masters = {}
    instances = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "core" and len(fields) == 5:
                x1, y1, x2, y2 = map(float, fields[1:])
                core = (x2 - x1) * (y2 - y1)
            elif fields[0] == "master" and len(fields) == 4:
                masters[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "cell" and len(fields) == 7:
                name = fields[1].replace("\\", "")
                instances[name] = (fields[2], fields[3], fields[4] == "1", fields[5] == "1", float(fields[6]))
            else:
                raise Failure(f"{path}:{number}: unreadable line")
    if core is None or not instances:
        raise Failure(f"{path}: no core or no instances")
    return core, masters, instances


# Class and step of one instance, or None
def classify(name, master, kind, netlist, instances):
    if re.fullmatch(SPARE, name):
        return ("spare", "global placement, spare groups")
    if kind == "BLOCK":
        return ("macros", "floorplan")
    if kind == "CORE_SPACER":
        return ("fill", "filler_placement")
    if name in netlist:
        if re.fullmatch(TIE, master):
            return ("tie cells", "synthesis")
        if re.fullmatch(REGISTER, master):
            return ("registers", "synthesis, scan swap")
        return ("logic", "synthesis")
    for group, step, pattern, masters in ADDED:
        if pattern == "load":
            load = re.fullmatch(r"(.+)_\d+", name)
            matched = load and load.group(1) in instances
        else:
            matched = re.fullmatch(pattern, name)
        if matched and re.fullmatch(masters, master):
            return (group, step)
    return None


def classify_stage(netlist, stage):
    core, masters, instances = stage
    rows = {}
    stray = []
    for name, (master, kind, signal, inside, area) in instances.items():
        found = classify(name, master, kind, netlist, instances)
        if found is None:
            stray.append(f"{name} ({master})")
            continue
        row = rows.setdefault(found, {"cells": 0, "area": 0.0, "synthesized": 0, "synthesized_area": 0.0})
        row["cells"] += 1
        row["area"] += area
    # Cells of the netlist gone by this stage count at synthesis
    for name, master in netlist.items():
        if master not in masters:
            raise Failure(f"synthesized cell {name} of unknown master {master}")
        kind, area = masters[master]
        found = classify(name, master, kind, netlist, netlist)
        row = rows.setdefault(found, {"cells": 0, "area": 0.0, "synthesized": 0, "synthesized_area": 0.0})
        row["synthesized"] += 1
        row["synthesized_area"] += area
    return rows, stray


def counted(key):
    return key[0] not in ("macros", "fill")


# Cells with a signal pin and the macros within the rows, over the rows' box
# Fill has supply pins alone. At the top the rows span the strip below the
# partitions, which are left out.
def utilization(stage):
    core, masters, instances = stage
    used = sum(area for master, kind, signal, inside, area in instances.values()
               if (kind == "BLOCK" and inside) or (kind.startswith("CORE") and signal))
    return 100.0 * used / core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=TABLE, earliest first")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist)
    stages = []
    for item in arguments.stage:
        name, _, path = item.partition("=")
        stages.append((name, read_stage(path)))

    # Classify every stage and stop on a cell of no class
    results = []
    strays = 0
    for name, stage in stages:
        rows, stray = classify_stage(netlist, stage)
        for cell in stray[:10]:
            say(f"{arguments.level} {name}: no class for {cell}")
        strays += len(stray)
        results.append((name, stage, rows))
    if strays:
        raise Failure(f"{arguments.level}: {strays} instances of no class")

    # Spare cells stay from the stage that adds them to the last
    spares = [(name, sum(row["cells"] for key, row in rows.items() if key[0] == "spare")) for name, _, rows in results]
    first = next((index for index, (_, count) in enumerate(spares) if count), None)
    if first is None:
        raise Failure(f"{arguments.level}: no spare cell at any stage")
    gone = [name for name, count in spares[first:] if count != spares[first][1]]
    if gone:
        raise Failure(f"{arguments.level}: {spares[first][1]} spare cells at {spares[first][0]}, "
                      f"other counts at {' '.join(gone)}")

    # Class table of the last stage
    last_name, last_stage, last_rows = results[-1]
    keys = sorted(last_rows, key=lambda key: (ORDER.index(key[0]) if key[0] in ORDER else len(ORDER), key[1]))
    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, f"{arguments.level}.classes.tsv")
    total = {field: sum(last_rows[key][field] for key in keys if counted(key))
             for field in ("cells", "area", "synthesized", "synthesized_area")}
    say(f"{arguments.level} {last_name}: {total['cells']} cells of {total['area']:.0f} um2 against "
        f"{total['synthesized']} synthesized of {total['synthesized_area']:.0f} um2")
    say(f"{arguments.level} {'class':18s} {'step':40s} {'synth':>6s} {'um2':>8s} {'cells':>6s} {'um2':>8s} {'share':>6s}")
    with open(table, "w") as file:
        file.write("class\tstep\tsynthesized\tsynthesized_area\tcells\tarea\tshare\n")
        for key in keys:
            row = last_rows[key]
            share = 100.0 * row["area"] / total["area"] if counted(key) else 0.0
            file.write(f"{key[0]}\t{key[1]}\t{row['synthesized']}\t{row['synthesized_area']:.1f}\t"
                       f"{row['cells']}\t{row['area']:.1f}\t{share:.2f}\n")
            shown = f"{share:5.2f}%" if counted(key) else "     -"
            say(f"{arguments.level} {key[0]:18s} {key[1]:40s} {row['synthesized']:6d} {row['synthesized_area']:8.0f} "
                f"{row['cells']:6d} {row['area']:8.0f} {shown}")

    # Area by class and stage
    growth = os.path.join(arguments.out, f"{arguments.level}.stages.tsv")
    classes = [group for group in ORDER if any(key[0] == group for _, _, rows in results for key in rows)]
    say(f"{arguments.level} {'stage':12s} {'cells':>6s} {'um2':>8s} {'util':>6s} " + " ".join(f"{group[:9]:>9s}" for group in classes))
    with open(growth, "w") as file:
        file.write("stage\tcells\tarea\tutilization\t" + "\t".join(classes) + "\n")
        for name, stage, rows in results:
            by_class = {group: sum(row["area"] for key, row in rows.items() if key[0] == group) for group in classes}
            cells = sum(row["cells"] for key, row in rows.items() if counted(key))
            area = sum(row["area"] for key, row in rows.items() if counted(key))
            file.write(f"{name}\t{cells}\t{area:.1f}\t{utilization(stage):.2f}\t"
                       + "\t".join(f"{by_class[group]:.1f}" for group in classes) + "\n")
            say(f"{arguments.level} {name:12s} {cells:6d} {area:8.0f} {utilization(stage):5.2f}% "
                + " ".join(f"{by_class[group]:9.0f}" for group in classes))
    say(f"{arguments.level}: tables in {table} and {growth}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
