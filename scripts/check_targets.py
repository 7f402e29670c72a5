#!/usr/bin/env python3
# Layout targets outside sign-off

import argparse
import glob
import json
import os
import re
import subprocess
import sys

import numpy

HOLD_SHARE_LIMIT = 10.0
# release 1.1 target for the top, kept by the deep-delay top of release 2.1
HOLD_SHARE_TARGET = {"lluta_trg": 3.3, "lluta_trg_deep": 3.3}
UTILIZATION_AIM = 52.0
CHANNEL_LIMIT = 30.0
IR_DROP_LIMIT = 3.0
# release 2.0 and 2.1 caps at the workload, mW
POWER_LIMIT = {"trg_lane": 17.5, "lluta_trg": 140.0, "lluta_trg_deep": 140.0}
POWER_GROUPS = ("clock", "sequential", "combinational", "macro", "pad", "internal", "switching", "leakage")
PARTITIONS = 4
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_REACH_LIMIT = 200.0
SPARE_SHARE_LIMIT = 3.0
SPARE_NAME = re.compile(r"^spare_(\d{2,})_(\w+)$")
SPARE_TIE = re.compile(r"^tie\d+$")
# members of the two kinds of group, name suffix to kind
SPARE_GROUPS = {
    "register": {"dff": "dff", "inv0": "inv", "inv1": "inv", "nand2": "nand2", "nor2": "nor2", "buf1": "buf1"},
    "gate": {"and2": "and2", "or2": "or2", "xor2": "xor2", "xnor2": "xnor2", "mux2": "mux2", "aoi21": "aoi21",
             "oai21": "oai21", "buf4": "buf4", "delay": "delay", "diode0": "diode", "diode1": "diode"},
}
SPARE_KINDS = ("dff", "inv", "nand2", "nor2", "buf1", "and2", "or2", "xor2", "xnor2", "mux2",
               "aoi21", "oai21", "buf4", "delay", "diode")
# pins that the flow wires on every spare flip-flop, used or not
SPARE_WIRED_PINS = {"CLK", "RESET_B", "SCD", "SCE"}
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
# the input that leads back to a clock port: clock gates, clock multiplexers
# in functional mode, buffers and inverters
CLOCK_INPUTS = ("CLK", "A0", "A")


def say(text):
    print(f"check-targets: {text}", flush=True)


class Verdicts:
    def __init__(self):
        self.failed = []

    def judge(self, name, passed, text):
        say(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


# Sizes and classes of the LEF macros
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            uses = re.findall(r"^\s*PIN\s+\S+(?:(?!^\s*END\b).)*?\bUSE\s+(\w+)", body, flags=re.S | re.M)
            directions = re.findall(r"^\s*PIN\s+(\S+)(?:(?!^\s*END\b).)*?\bDIRECTION\s+(\w+)", body, flags=re.S | re.M)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part) if kind else "CORE",
                "signal": any(use not in ("POWER", "GROUND") for use in uses),
                "inputs": {pin for pin, direction in directions if direction == "INPUT"},
                "outputs": {pin for pin, direction in directions if direction == "OUTPUT"},
            }
    return masters


# Die, rows and components of a DEF
def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, flags=re.M):
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, flags=re.S | re.M).group(1)
    components = []
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components.append({"name": match.group(1).replace("\\", ""), "master": match.group(2), "place": location})
    return die, rows, components


# Layout of a level: final DEF, else the latest stage's
def latest_layout(root, level):
    final = f"{root}/build/{level}/final.def"
    if os.path.exists(final):
        return final
    stages = sorted(glob.glob(f"{root}/build/{level}/[0-9]*_*/{level}.def"),
                    key=lambda path: int(re.search(r"/(\d+)_[^/]*/[^/]*$", path).group(1)))
    return stages[-1] if stages else None


def area(masters, component):
    master = masters[component["master"]]
    return master["width"] * master["height"]


def centre(masters, component):
    master = masters[component["master"]]
    x, y, orient = component["place"]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Standard cells with a signal pin: fill, decap and tap cells are left out
# The signal pin is taken from the LEF, not from the connections, so the
# spare cells count, unconnected diodes included.
def standard_cell(masters, component):
    master = masters[component["master"]]
    return master["class"].startswith("CORE") and master["signal"]


# Names of the cells that hold repair added
# The flow lists them in reports/hold_cells.txt, and its repair names them
# hold<n>.
def hold_cells(root, level, components):
    listed = set()
    for path in glob.glob(f"{root}/build/{level}/*/reports/hold_cells*.txt"):
        with open(path) as file:
            listed |= {line.split()[0] for line in file if line.strip()}
    return [c for c in components if c["name"] in listed or HOLD_NAME.match(c["name"])], bool(listed)


# Largest distance from a point to its nearest spare, with both names
# The points are taken in blocks to bound the memory of the distance table.
def farthest(points, spares):
    names = [name for name, _, _ in points]
    where = numpy.array([(x, y) for _, x, y in points])
    targets = numpy.array([(x, y) for _, x, y in spares])
    worst = (-1.0, None, None)
    for start in range(0, len(where), 2000):
        block = where[start:start + 2000]
        table = (numpy.abs(block[:, None, 0] - targets[None, :, 0]) + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        nearest = table.argmin(axis=1)
        reach = table[numpy.arange(len(block)), nearest]
        index = int(reach.argmax())
        if reach[index] > worst[0]:
            worst = (float(reach[index]), names[start + index], spares[nearest[index]][0])
    return worst


# Groups that the flow planned at global placement
def planned_spare_groups(root, level):
    lists = sorted(glob.glob(f"{root}/build/{level}/*/reports/spare_places.txt"))
    if not lists:
        return None, None
    with open(lists[0]) as file:
        return sum(1 for line in file if line.strip()), os.path.relpath(lists[0], root)


def check_spares(verdicts, root, level, masters, cells, cell_area):
    groups = {}
    for cell in cells:
        match = SPARE_NAME.match(cell["name"])
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = cell
    if not groups:
        verdicts.judge(f"{level} spare_groups", False, "no spare cell in the layout")
        return None, None

    # Group count, numbering and contents
    numbers = sorted(int(number) for number in groups)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    broken = []
    group_kinds = {}
    for number, members in sorted(groups.items()):
        suffixes = {suffix for suffix in members if not SPARE_TIE.match(suffix)}
        ties = len(members) - len(suffixes)
        kind = next((kind for kind, contents in SPARE_GROUPS.items() if suffixes == set(contents)), None)
        if kind is None or not ties:
            broken.append(f"spare_{number} ({' '.join(sorted(members))})")
        else:
            group_kinds[kind] = group_kinds.get(kind, 0) + 1
    planned, source = planned_spare_groups(root, level)
    problems = []
    if missing:
        problems.append("numbers missing: " + " ".join(f"{number:02d}" for number in missing))
    if broken:
        problems.append("incomplete: " + ", ".join(broken[:3]))
    if planned is None:
        problems.append("no spare_places.txt from global placement")
    elif planned != len(groups):
        problems.append(f"{planned} planned in {source}")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(group_kinds.items()))
    verdicts.judge(f"{level} spare_groups", not problems,
                   f"{len(groups)} groups ({summary})" + (f", {'; '.join(problems)}" if problems else f", as planned in {source}"))

    # Reach of every kind from each placed standard cell
    unplaced = [cell["name"] for cell in cells if cell["place"] is None]
    if unplaced:
        verdicts.judge(f"{level} spare_reach", False, f"{len(unplaced)} standard cells unplaced, first {unplaced[0]}")
        return groups, None
    points = [(cell["name"], *centre(masters, cell)) for cell in cells]
    spares = {kind: [] for kind in SPARE_KINDS}
    for number, members in groups.items():
        for suffix, cell in members.items():
            kind = SPARE_GROUPS["register"].get(suffix) or SPARE_GROUPS["gate"].get(suffix)
            if kind:
                spares[kind].append((cell["name"], *centre(masters, cell)))
    for kind in SPARE_KINDS:
        if not spares[kind]:
            verdicts.judge(f"{level} spare_reach {kind}", False, "no spare of this kind")
            continue
        distance, cell, spare = farthest(points, spares[kind])
        verdicts.judge(f"{level} spare_reach {kind}", distance <= SPARE_REACH_LIMIT,
                       f"{len(spares[kind])} spares, farthest cell {cell} at {distance:.1f} um from {spare} "
                       f"(limit {SPARE_REACH_LIMIT:.0f} um)")

    # Spare area against the cells with signal pins
    spare_area = sum(area(masters, cell) for members in groups.values() for cell in members.values())
    share = 100.0 * spare_area / cell_area
    verdicts.judge(f"{level} spare_share", share <= SPARE_SHARE_LIMIT,
                   f"{sum(len(members) for members in groups.values())} spare cells with their ties, "
                   f"{spare_area:.0f} of {cell_area:.0f} um2 of cells with signal pins, {share:.2f}% "
                   f"(limit {SPARE_SHARE_LIMIT:.0f}%)")
    return groups, points


# Connections of every net of a DEF, ports as component PIN
def read_nets(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, flags=re.S | re.M).group(1)
    nets = {}
    for statement in section.split(";"):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if match:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[match.group(1)] = [(cell.replace("\\", ""), pin) for cell, pin in pins]
    return nets


# Clock port that reaches a pin in functional mode, or None
def clock_port(net, nets, pin_nets, master_of, masters):
    for _ in range(200):
        connections = nets.get(net, [])
        ports = [pin for cell, pin in connections if cell == "PIN"]
        if ports:
            return ports[0]
        drivers = [cell for cell, pin in connections
                   if cell != "PIN" and pin in masters[master_of[cell]]["outputs"]]
        if len(drivers) != 1:
            return None
        inputs = masters[master_of[drivers[0]]]["inputs"]
        follow = next((pin for pin in CLOCK_INPUTS if pin in inputs), None)
        if follow is None or (drivers[0], follow) not in pin_nets:
            return None
        net = pin_nets[(drivers[0], follow)]
    return None


# Spare cells that a change used, against its change file
# A spare is used when one of its inputs is on a net that no tie cell
# drives. The clock, reset and scan pins of a spare flip-flop are wired in
# every group and don't count. The pool that is left is measured as the
# whole pool is.
def check_used_spares(verdicts, root, level, layout, change, masters, components, points, groups):
    nets = read_nets(layout)
    master_of = {component["name"]: component["master"] for component in components}
    pin_nets = {(cell, pin): name for name, connections in nets.items() for cell, pin in connections}
    ties = {name for name, connections in nets.items()
            if any(cell != "PIN" and TIE_MASTER.match(master_of.get(cell, "")) for cell, _ in connections)}

    used = {}
    for number, members in sorted(groups.items()):
        for suffix, cell in members.items():
            kind = SPARE_GROUPS["register"].get(suffix) or SPARE_GROUPS["gate"].get(suffix)
            if not kind:
                continue
            inputs = masters[cell["master"]]["inputs"] - (SPARE_WIRED_PINS if kind == "dff" else set())
            moved = sorted(pin for pin in inputs if (cell["name"], pin) in pin_nets and pin_nets[cell["name"], pin] not in ties)
            if moved:
                used[cell["name"]] = (number, kind, suffix, moved)

    # Spares that the change file names
    with open(change) as file:
        named = set()
        for line in file:
            words = line.split("#", 1)[0].split()
            named |= {word for word in words[1:2] if SPARE_NAME.match(word) and not SPARE_TIE.match(SPARE_NAME.match(word).group(2))}
    shown = os.path.relpath(change, root)
    unnamed = sorted(set(used) - named)
    unused = sorted(named - set(used))
    problems = ([f"used but not named: {' '.join(unnamed[:5])}"] if unnamed else []) + \
               ([f"named but still tied: {' '.join(unused[:5])}"] if unused else [])
    by_group = sorted({number for number, _, _, _ in used.values()})
    verdicts.judge(f"{level} spares_used", bool(used) and not problems,
                   f"{len(used)} spares of {len(by_group)} groups used, "
                   + ("; ".join(problems) if problems else f"as {shown} names them"))

    # Used spares by group and by kind
    for number in by_group:
        members = groups[number]
        group_kind = "register" if "dff" in members else "gate"
        cells = [f"{suffix} ({' '.join(pins)})" for group, _, suffix, pins in sorted(used.values()) if group == number]
        say(f"{level} spare_{number} {group_kind} group used: {', '.join(cells)}")
    counts = {}
    for _, kind, _, _ in used.values():
        counts[kind] = counts.get(kind, 0) + 1
    say(f"{level} spares used by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in SPARE_KINDS if kind in counts))

    # Reach of the spares still free
    for kind in SPARE_KINDS:
        free = []
        total = 0
        for members in groups.values():
            for suffix, cell in members.items():
                if (SPARE_GROUPS["register"].get(suffix) or SPARE_GROUPS["gate"].get(suffix)) == kind:
                    total += 1
                    if cell["name"] not in used:
                        free.append((cell["name"], *centre(masters, cell)))
        if not free:
            say(f"figure {level} free spare_reach {kind}: none of {total} left")
            continue
        distance, far, spare = farthest(points, free)
        say(f"figure {level} free spare_reach {kind}: {len(free)} of {total} free, farthest cell {far} at "
            f"{distance:.1f} um from {spare}")

    # Spare flip-flops of clk_ring
    flops = sorted(cell["name"] for members in groups.values() for suffix, cell in members.items() if suffix == "dff")
    ring = [name for name in flops if (name, "CLK") in pin_nets
            and clock_port(pin_nets[name, "CLK"], nets, pin_nets, master_of, masters) == "clk_ring"]
    left = [name for name in ring if name not in used]
    say(f"{level} clk_ring spare flip-flops: {len(ring)} ({' '.join(ring) or 'none'}), "
        + (f"{len(left)} free ({' '.join(left)})" if left else "no clk_ring spare flip-flop is left"))


def check_level(verdicts, root, level, layout, masters, change=None):
    die, rows, components = read_def(layout)
    unknown = sorted({c["master"] for c in components} - set(masters))
    if unknown:
        verdicts.judge(f"{level} layout", False, f"masters without LEF: {' '.join(unknown[:5])}")
        return None
    say(f"{level}: {len(components)} components in {os.path.relpath(layout, root)}")

    # Hold cells against cell area
    cells = [c for c in components if standard_cell(masters, c)]
    cell_area = sum(area(masters, c) for c in cells)
    holds, listed = hold_cells(root, level, cells)
    hold_area = sum(area(masters, c) for c in holds)
    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    source = "the flow's list and names" if listed else "names alone, no list written yet"
    verdicts.judge(f"{level} hold_share", share < HOLD_SHARE_LIMIT,
                   f"{len(holds)} hold cells, {hold_area:.0f} of {cell_area:.0f} um2 of cells with signal pins, "
                   f"{share:.2f}% (limit {HOLD_SHARE_LIMIT:.0f}%, from {source})")
    if level in HOLD_SHARE_TARGET:
        target = HOLD_SHARE_TARGET[level]
        verdicts.judge(f"{level} hold_share_target", share <= target,
                       f"{share:.2f}% (release 1.1 target at most {target}%)")

    # Utilization of the partition's core
    if level == "trg_lane":
        core_width = max(row[2] for row in rows) - min(row[0] for row in rows)
        row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
        core_height = max(row[1] for row in rows) + row_height - min(row[1] for row in rows)
        blocks = [c for c in components if masters[c["master"]]["class"].startswith("BLOCK")]
        used = 100.0 * (cell_area + sum(area(masters, c) for c in blocks)) / (core_width * core_height)
        say(f"figure {level} utilization: {used:.1f}% of the {core_width:.2f} x {core_height:.2f} um core "
            f"by cells and banks, outline sized for {UTILIZATION_AIM:.0f}%")

    # Channels and end gutters between the partitions
    if level != "trg_lane":
        lanes = sorted((c for c in components if c["master"] == "trg_lane" and c["place"]), key=lambda c: c["place"][0])
        if len(lanes) != 4:
            verdicts.judge(f"{level} channels", False, f"{len(lanes)} placed partitions, not 4")
        else:
            spans = []
            for lane in lanes:
                x, y, orient = lane["place"]
                master = masters["trg_lane"]
                width = master["height"] if orient in ("E", "W", "FE", "FW") else master["width"]
                spans.append((x, x + width, lane["name"]))
            gaps = [("west gutter", spans[0][0] - die[0])]
            gaps += [(f"{a[2]} to {b[2]}", b[0] - a[1]) for a, b in zip(spans, spans[1:])]
            gaps.append(("east gutter", die[2] - spans[-1][1]))
            widest = max(width for _, width in gaps)
            listing = ", ".join(f"{name} {width:.2f}" for name, width in gaps)
            verdicts.judge(f"{level} channels", widest <= CHANNEL_LIMIT and min(w for _, w in gaps) >= 0,
                           f"{listing} um (limit {CHANNEL_LIMIT:.0f})")

    groups, points = check_spares(verdicts, root, level, masters, cells, cell_area)
    if change:
        if not groups or not points:
            verdicts.judge(f"{level} spares_used", False, "no placed spare groups to compare with the change")
        else:
            check_used_spares(verdicts, root, level, layout, change, masters, components, points, groups)
    return share


# Worst static IR drop of a level's sign-off run
def ir_drop(report, shown, level):
    if not os.path.exists(report):
        return None, f"no report {shown}"
    with open(report) as file:
        data = json.load(file)
    if data.get("top") != level:
        return None, f"{shown}, a run of {data.get('top')}"
    figures = {key: value for key, value in data.get("figures", {}).items() if key.startswith("ir_drop_pct")}
    figures.update({key: value for key, value in data.get("checks", {}).get("ir", {}).get("figures", {}).items()
                    if key.startswith("ir_drop_pct")})
    if not figures:
        status = "not run" if "ir" in data.get("not_run", []) else data.get("checks", {}).get("ir", {}).get("status", "absent")
        return None, f"no ir_drop_pct in {shown}, ir check {status}"
    values = [value["value"] if isinstance(value, dict) else value for value in figures.values()]
    return max(float(value) for value in values), f"{shown}, verdict {data.get('verdict', '?')}"


# Power figures of a level's sign-off run and the partition power it counts
def power_figures(report, shown, level):
    if not os.path.exists(report):
        return None, None, f"no report {shown}"
    with open(report) as file:
        data = json.load(file)
    if data.get("top") != level:
        return None, None, f"{shown} is a run of {data.get('top')}"
    check = data.get("checks", {}).get("power", {})
    figures = {key: value["value"] if isinstance(value, dict) else value
               for key, value in check.get("figures", {}).items() if key.endswith("_power_mw") or key == "power_mw"}
    if "power_mw" not in figures:
        return None, None, f"no power_mw in {shown}, power check {check.get('status', 'absent')}"
    counted = None
    for note in check.get("notes", []):
        match = re.search(r"each trg_lane counts with the ([0-9.]+) mW of its own run", note)
        if match:
            counted = float(match.group(1))
    return figures, counted, f"{shown}, verdict {data.get('verdict', '?')}"


def check_power(verdicts, root, top_level, reports):
    levels = {}
    for level in ("trg_lane", top_level):
        figures, counted, source = power_figures(reports[level], os.path.relpath(reports[level], root), level)
        say(f"{level} power: {source}")
        if figures is None:
            verdicts.judge(f"{level} power", False, source)
            continue
        groups = ", ".join(f"{group} {figures[group + '_power_mw']:.2f}" for group in POWER_GROUPS
                           if group + "_power_mw" in figures)
        say(f"{level} power by group (mW): {groups}")
        levels[level] = (figures["power_mw"], counted)
    if len(levels) != 2:
        return

    # Add the four partitions to the top's own cells and RAMs
    limit = POWER_LIMIT[top_level]
    lane, _ = levels["trg_lane"]
    top, counted = levels[top_level]
    if counted is None:
        verdicts.judge("power_sum", False, "the top's power check does not say what each partition counts with")
        return
    own = top - PARTITIONS * counted
    total = own + PARTITIONS * lane
    verdicts.judge("trg_lane power", lane <= POWER_LIMIT["trg_lane"],
                   f"{lane:.2f} mW (limit {POWER_LIMIT['trg_lane']})")
    verdicts.judge("power_counted", abs(counted - lane) < 0.01,
                   f"the top counts each partition at {counted:.2f} mW, the partition's run gives {lane:.2f} mW")
    verdicts.judge("power_sum", total <= limit,
                   f"top's own {own:.2f} mW + {PARTITIONS} x {lane:.2f} mW = {total:.2f} mW "
                   f"(limit {limit:.0f}, sign-off's top figure {top:.2f} mW)")


def main():
    # The top's options are named after it, so it is read first
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--top", default="lluta_trg", choices=sorted(set(POWER_LIMIT) - {"trg_lane"}))
    top = parser.parse_known_args()[0].top
    levels = ("trg_lane", top)
    for level in levels:
        parser.add_argument(f"--{level}-def", default="")
        parser.add_argument(f"--{level}-report", default="")
        parser.add_argument(f"--{level}-change", default="", help="change file whose used spares are reported")
    arguments = parser.parse_args()
    root = arguments.root
    verdicts = Verdicts()

    platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef"
    sram = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    macros = []
    for level in levels:
        macros += subprocess.run(["tclsh", f"{root}/scripts/level_macros.tcl", level],
                                 capture_output=True, text=True, check=True).stdout.split()
    lefs = [f"{platform}/sg13g2_stdcell.lef"] + [f"{sram}/{macro}.lef" for macro in macros]
    # the top is laid out on the partition's routed views
    lane_lef = f"{root}/build/trg_lane/final/views/trg_lane.lef"
    masters = read_lef(lefs + ([lane_lef] if os.path.exists(lane_lef) else []))

    for level in levels:
        layout = getattr(arguments, f"{level}_def") or latest_layout(root, level)
        if not layout or not os.path.exists(layout):
            verdicts.judge(f"{level} layout", False, f"no layout {layout or 'under build/' + level}")
            continue
        change = getattr(arguments, f"{level}_change")
        if change and not os.path.exists(change):
            verdicts.judge(f"{level} spares_used", False, f"no change file {change}")
            change = ""
        check_level(verdicts, root, level, layout, masters, change)

    # Both levels' drops add at the partition's cells
    drops = {}
    for level in levels:
        report = getattr(arguments, f"{level}_report") or f"{root}/build/signoff/{level}.full/report.json"
        drops[level], source = ir_drop(report, os.path.relpath(report, root), level)
        say(f"{level} ir drop: {'%.2f%%' % drops[level] if drops[level] is not None else 'none'} from {source}")
    if None in drops.values():
        verdicts.judge("ir_drop_sum", False, "no report with a drop for " + " and ".join(level for level, drop in drops.items() if drop is None))
    else:
        total = sum(drops.values())
        verdicts.judge("ir_drop_sum", total <= IR_DROP_LIMIT,
                       f"{drops['trg_lane']:.2f}% + {drops[top]:.2f}% = {total:.2f}% (limit {IR_DROP_LIMIT:.0f}%)")

    check_power(verdicts, root, top, {level: getattr(arguments, f"{level}_report")
                                      or f"{root}/build/signoff/{level}.full/report.json" for level in levels})

    say("PASS" if not verdicts.failed else f"FAIL {', '.join(verdicts.failed)}")
    return 0 if not verdicts.failed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check-targets: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
