#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ("trg_lane", "lluta_trg", "lluta_trg_deep")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
DESIGNS = {"trg_lane": "designs/trg_lane.json", "lluta_trg": "design.json",
           "lluta_trg_deep": "designs/lluta_trg_deep.json"}
SRAMS = {"trg_lane": "RM_IHPSG13_1P_256x48_c2_bm_bist", "lluta_trg": "RM_IHPSG13_2P_256x32_c2_bm_bist",
         "lluta_trg_deep": "RM_IHPSG13_2P_512x32_c2_bm_bist"}

# Hardened blocks inside each level
BLOCKS = {"trg_lane": [], "lluta_trg": ["trg_lane"], "lluta_trg_deep": ["trg_lane"]}
MAKE = {"trg_lane": "final-lane", "lluta_trg": "final-top", "lluta_trg_deep": "final-deep"}
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

# The top's model against its routed netlist, per port and clock
# The intact views differ by up to 9.3 ps, at the models' index points as
# well as between them, so the gap comes from how the model folds the paths
# of a port into one arc. 20 ps leaves room for that and stays below the
# 50 ps of hold uncertainty that the top's constraints carry.
TOLERANCE_NS = 0.020

# Stand-alone constraints against the project's
CONSTRAINT_TOLERANCE_NS = 0.002

# Probe conditions, between the models' index points
PROBE_TRANSITION_NS = 0.15
PROBE_LOAD_PF = 0.02

# The arc that the fault changes, and by how much
FAULT_CORNER = "fast"
FAULT_PIN = "math_valid"
FAULT_SHIFT_NS = 0.05


# Where each level's layout and project constraints stand. With --change
# NAME the top's are those of the metal-only change NAME: its final DEF and
# GDS, and its functional constraints, the top's followed by the change's
# own, as make handoff HANDOFF_CHANGE=NAME writes them.
ROUTED = {level: {"def": f"build/{level}/final.def", "gds": f"build/{level}/final.gds",
                  "func": f"constraints/{level}.func.sdc", "shift": f"constraints/{level}.shift.sdc"}
          for level in LEVELS}


def use_change(name):
    folder = f"build/lluta_trg/change/{name}"
    ROUTED["lluta_trg"].update({"def": f"{folder}/final.def", "gds": f"{folder}/final.gds",
                                "func": f"{folder}/lluta_trg.func.sdc"})
    for path in ROUTED["lluta_trg"].values():
        if not os.path.isfile(path):
            fail(f"no {path} of the change {name}: make change-top and make handoff HANDOFF_CHANGE={name}")
    say(f"lluta_trg is the change {name}: {folder}")


def say(text):
    print(f"check-views: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def views(handoff, level):
    folder = os.path.join(handoff, level)
    files = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v",
             "supplies": f"{level}.pg.v", "layers": "layers.txt"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{level}_{corner}.lib"
        files[f"spef_{corner}"] = f"{level}_{corner}.spef"
        for mode in MODES:
            files[f"sdc_{corner}_{mode}"] = f"{level}_{corner}.{mode}.sdc"
    return {key: os.path.join(folder, name) for key, name in files.items()}


def setting(level, name):
    with open(f"flow/{level}/setup.tcl") as handle:
        text = handle.read()
    found = re.search(rf"^set {name} (\S+)$", text, re.MULTILINE)
    if found:
        return found.group(1)
    # A derivative's settings read its base's first
    base = re.search(r"^source \S*flow/(\w+)/setup\.tcl$", text, re.MULTILINE)
    if base and base.group(1) != level:
        return setting(base.group(1), name)
    fail(f"no {name} in flow/{level}/setup.tcl")


# Ports of the model's cell, buses whole
def model_ports(path, level):
    with open(path) as handle:
        text = handle.read()
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type \("(\S+)"\) \{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text)}
    start = text.find(f'cell ("{level}")')
    if start < 0:
        fail(f"no cell {level} in {path}")
    ports = []
    depth = 0
    for line in text[start:].splitlines():
        if depth == 1:
            group = re.match(r'\s*(pin|bus)\("(\S+)"\)', line)
            if group:
                ports.append([group.group(2), None, None])
        elif depth == 2 and ports:
            field = re.match(r"\s*(direction|bus_type) : (\S+);", line)
            if field and field.group(1) == "direction":
                ports[-1][1] = field.group(2)
            elif field:
                if field.group(2) not in widths:
                    fail(f"bus type {field.group(2)} of {ports[-1][0]} not declared in {path}")
                ports[-1][2] = widths[field.group(2)]
        depth += line.count("{") - line.count("}")
        if depth == 0 and ports:
            break
    return ports


# A wrapper that instantiates the model's cell with every port
def write_wrapper(path, level, ports):
    lines = [f"module {level}_probe ({', '.join(port[0] for port in ports)});"]
    for name, direction, width in ports:
        if direction not in ("input", "output"):
            fail(f"port {name} of {level} is {direction}")
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    connections = ", ".join(f".{port[0]}({port[0]})" for port in ports)
    lines += [f"  {level} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Text of a constraint file with the files that it reads
def constraint_text(path):
    with open(path) as handle:
        text = handle.read()
    for source in re.findall(r"^source (constraints/\S+\.sdc)$", text, re.MULTILINE):
        text += "\n" + constraint_text(source)
    return text


# Clocks, case analysis, transitions, loads and port delays of 0
def write_probe(path, level):
    with open(DESIGNS[level]) as handle:
        clocks = [(clock["port"], clock["period_ns"]) for clock in json.load(handle)["clocks"]]
    text = constraint_text(ROUTED[level]["func"])
    held = re.findall(r"^set_case_analysis (\d) \[get_ports (\w+)\]", text, re.MULTILINE)
    cuts = re.findall(r"^\s*(set_false_path -hold -(?:from|to) \[get_ports [^\]]+\])$", text, re.MULTILINE)
    fixed = " ".join([port for port, _ in clocks] + [port for _, port in held])
    lines = [f"create_clock -name {port} -period {period} [get_ports {port}]" for port, period in clocks]
    lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {port}" for port, _ in clocks))
    lines.append("set_propagated_clock [all_clocks]")
    lines += [f"set_case_analysis {value} [get_ports {port}]" for value, port in held]
    lines += cuts
    lines.append(f"set_input_transition {PROBE_TRANSITION_NS} [all_inputs]")
    lines.append(f"set_load {PROBE_LOAD_PF} [all_outputs]")
    for index, (port, _) in enumerate(clocks):
        add = " -add_delay" if index else ""
        lines.append(f"set_input_delay 0 -clock {port}{add} [delete_from_list [all_inputs] [get_ports {{{fixed}}}]]")
        lines.append(f"set_output_delay 0 -clock {port}{add} [all_outputs]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Shift every delay of one clock-to-output arc in a copy of a model
def write_fault(source, target):
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{FAULT_PIN}")')
    arc = text.find("timing_type : rising_edge;", start)
    table = text.find("cell_rise(", arc)
    values = text.find("values(", table)
    end = text.find(");", values)
    if min(start, arc, table, values, end) < 0:
        fail(f"no clock-to-output arc of {FAULT_PIN} in {source}")
    shifted = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + FAULT_SHIFT_NS:.5f}", text[values:end])
    with open(target, "w") as handle:
        handle.write(text[:values] + shifted + text[end:])
    say(f"fault: {target}, rising clock-to-output of {FAULT_PIN} {FAULT_SHIFT_NS * 1000:.0f} ps later")


def prepare(arguments):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    missing = []
    for level in LEVELS:
        for key, path in views(arguments.handoff, level).items():
            if not os.path.isfile(path) or not os.path.getsize(path):
                missing.append(path)
    if missing:
        for path in missing:
            say(f"missing {path}")
        fail(f"{len(missing)} views missing: make handoff")
    say(f"every view of {' and '.join(LEVELS)} is in {arguments.handoff}")

    sessions = []
    for level in LEVELS:
        files = views(arguments.handoff, level)
        out = os.path.join(arguments.out, level)
        os.makedirs(out, exist_ok=True)
        write_probe(os.path.join(out, "probe.sdc"), level)
        lefs = [f"{kit}/sg13g2_sram/lef/{SRAMS[level]}.lef"]
        for block in BLOCKS[level]:
            lefs.append(views(arguments.handoff, block)["lef"])
        for corner in CORNERS:
            library = files[f"lib_{corner}"]
            if arguments.fault and BLOCKS[level] and corner == FAULT_CORNER:
                library = os.path.join(out, os.path.basename(library))
                write_fault(files[f"lib_{corner}"], library)
            folder = os.path.join(out, corner)
            os.makedirs(folder, exist_ok=True)
            libraries = [f"{cells}/sg13g2_stdcell_{CELL_CORNERS[corner]}.lib",
                         f"{kit}/sg13g2_sram/lib/{SRAMS[level]}_{SRAM_CORNERS[corner]}.lib"]
            for block in BLOCKS[level]:
                libraries.append(views(arguments.handoff, block)[f"lib_{corner}"])
            common = {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_OUT": folder}
            abstract = dict(common, CHECK_LEF=files["lef"], CHECK_LIB=library)
            routed = dict(common, CHECK_LEFS=":".join(lefs), CHECK_LIBS=":".join(libraries),
                          CHECK_NETLIST=files["netlist"], CHECK_SPEF=files[f"spef_{corner}"])
            write_wrapper(os.path.join(folder, "probe.v"), level, model_ports(library, level))
            abstract.update(CHECK_PROBE=os.path.join(out, "probe.sdc"), CHECK_WRAPPER=os.path.join(folder, "probe.v"))
            routed.update(CHECK_PROBE=os.path.join(out, "probe.sdc"))
            sessions.append((f"{level}_{corner}_abstract", "scripts/check_views_abstract.tcl", abstract))
            sessions.append((f"{level}_{corner}_routed", "scripts/check_views_routed.tcl", routed))
            for mode in MODES:
                constraints = dict(common, CHECK_LEFS=routed["CHECK_LEFS"], CHECK_LIBS=routed["CHECK_LIBS"],
                                   CHECK_NETLIST=files["netlist"], CHECK_SPEF=files[f"spef_{corner}"])
                sessions.append((f"{level}_{corner}_{mode}", "scripts/check_views_sdc.tcl",
                                 dict(constraints, CHECK_SDC=files[f"sdc_{corner}_{mode}"])))
                sessions.append((f"{level}_{corner}_{mode}_project", "scripts/check_views_project.tcl",
                                 dict(constraints, CHECK_SDC=os.path.abspath(ROUTED[level][mode]))))
    with open(os.path.join(arguments.out, "sessions.txt"), "w") as handle:
        for name, script, settings in sessions:
            handle.write(f"{name} {script} {' '.join(f'{key}={value}' for key, value in settings.items())}\n")
    say(f"{len(sessions)} sessions to run")


def read_rows(path, width):
    if not os.path.isfile(path):
        fail(f"no {path}: its session wrote nothing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < width:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            rows.append(fields)
    return rows


def spef_total(path):
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
    return total


class Verdicts:
    def __init__(self):
        self.failed = []

    def judge(self, name, passed, text):
        say(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def compare_abstract(verdicts, level, files, out):
    rows = read_rows(os.path.join(out, "slow", "abstract.tsv"), 3)
    kit_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    macro = [row for row in rows if row[0] == "macro"]
    if len(macro) != 1 or len(macro[0]) != 7:
        fail(f"no macro line in the abstract dump of {level}")
    _, _, kind, x1, y1, x2, y2 = macro[0]
    width, height = float(x2) - float(x1), float(y2) - float(y1)
    routed = ROUTED[level]["def"]
    if not os.path.isfile(routed):
        fail(f"no {routed} to hold the abstract's outline to: make {MAKE[level]}")
    with open(routed) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    verdicts.judge(f"{level}:outline", kind == "BLOCK" and abs(width - (die[2] - die[0])) < 0.001
                   and abs(height - (die[3] - die[1])) < 0.001,
                   f"{kind} of {width:.2f} x {height:.2f} um, routed die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # The GDS holds one top cell of the block's name over the die
    layout = read_rows(os.path.join(out, "gds.tsv"), 2)
    tops = [row for row in layout if row[0] == "top"]
    cells = {row[1] for row in layout if row[0] == "cell"}
    inner = [name for name in BLOCKS[level] if name not in cells]
    matched = len(tops) == 1 and tops[0][1] == level and all(
        abs(float(value) - edge) < 0.001 for value, edge in zip(tops[0][2:6], die))
    sums = []
    for path in (files["gds"], ROUTED[level]["gds"]):
        with open(path, "rb") as handle:
            sums.append(hashlib.md5(handle.read()).hexdigest())
    verdicts.judge(f"{level}:gds", matched and not inner and sums[0] == sums[1],
                   f"top cells {', '.join(row[1] for row in tops)}, {len(cells)} cells"
                   + (f", lacks {', '.join(inner)}" if inner else "")
                   + f", {'same as' if sums[0] == sums[1] else 'differs from'} {ROUTED[level]['gds']}")

    # Signal pins on the edges, supply pins on the supply layer
    supply_layer = setting(level, "supply_pin_layer")
    signals, supplies, inside, layers = {}, {}, [], {}
    for row in rows:
        if row[0] != "pin":
            continue
        _, name, direction, use, layer, x1, y1, x2, y2 = row
        x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
        if use in ("POWER", "GROUND"):
            supplies.setdefault((name, use), set()).add(layer)
            continue
        signals[name] = direction
        edges = [edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= width - 0.001),
                                             ("south", y1 <= 0), ("north", y2 >= height - 0.001)) if touches]
        if not edges:
            inside.append(name)
        for edge in edges:
            layers.setdefault(layer, set()).add(edge)
    verdicts.judge(f"{level}:pins", signals and not inside,
                   f"{len(signals)} signal pins, {len(inside)} off the edges, "
                   + ", ".join(f"{layer} on the {' and '.join(sorted(edges))} edge" for layer, edges in sorted(layers.items())))
    verdicts.judge(f"{level}:supplies", set(supplies) == {("VDD", "POWER"), ("VSS", "GROUND")}
                   and all(found == {supply_layer} for found in supplies.values()),
                   ", ".join(f"{name} ({use.lower()}) on {', '.join(sorted(found))}" for (name, use), found in sorted(supplies.items()))
                   + f", expected on {supply_layer}")

    # Obstructions over the whole outline and the layers left free
    closed = sorted({row[1] for row in rows if row[0] == "obstruction" and float(row[2]) <= 0 and float(row[3]) <= 0
                     and float(row[4]) >= width - 0.001 and float(row[5]) >= height - 0.001}, key=kit_layers.index)
    used = kit_layers[kit_layers.index(setting(level, "min_routing_layer")) - 1:kit_layers.index(setting(level, "max_routing_layer")) + 1]
    free = [layer for layer in kit_layers if layer not in closed]
    with open(files["layers"]) as handle:
        note = re.search(r"^Free for routing over the block: (.*)$", handle.read(), re.MULTILINE)
    stated = [] if not note or note.group(1).startswith("none") else note.group(1).split(", ")
    verdicts.judge(f"{level}:obstructions", set(used + [supply_layer]) <= set(closed) and note and stated == free,
                   f"closed {', '.join(closed)}; free {', '.join(free) or 'none'}, layers.txt says {note.group(1) if note else 'nothing'}")

    # The abstract's pins against each model's ports
    for corner in CORNERS:
        model = {row[1]: row[2] for row in read_rows(os.path.join(out, corner, "abstract.tsv"), 3) if row[0] == "model"}
        abstract = {name: direction.lower() for name, direction in signals.items()}
        verdicts.judge(f"{level}:model_pins/{corner}", model == abstract,
                       f"{len(model)} model pins, {len(abstract)} signal pins, {len(set(model) ^ set(abstract))} unmatched, "
                       f"{sum(1 for name in set(model) & set(abstract) if model[name] != abstract[name])} of other direction")
    return signals


def compare_routed(verdicts, level, files, out, signals):
    for corner in CORNERS:
        rows = read_rows(os.path.join(out, corner, "routed.tsv"), 3)
        annotation = [row for row in rows if row[0] == "annotation"]
        ports = {row[1] for row in rows if row[0] == "port"}
        if not annotation:
            fail(f"no annotation line for {level} at {corner}")
        _, unannotated, partial = annotation[0]
        verdicts.judge(f"{level}:netlist/{corner}", ports == set(signals) and unannotated == "0" and partial == "0",
                       f"{len(ports)} ports against {len(signals)} abstract pins, {unannotated} drivers unannotated, {partial} partially")

    totals = {corner: spef_total(files[f"spef_{corner}"]) for corner in CORNERS}
    ratios = {corner: totals[corner] / totals["typ"] for corner in CORNERS}
    verdicts.judge(f"{level}:spef_corners", all(abs(ratios[corner] - SCALES[corner]) < 0.001 for corner in CORNERS),
                   ", ".join(f"{corner} {totals[corner]:.2f} pF ({ratios[corner]:.3f})" for corner in CORNERS))

    # The netlist with supplies holds the same instances
    instances = re.compile(r"^\s+(\S+)\s+(\S+)\s+\(", re.MULTILINE)
    with open(files["netlist"]) as handle:
        plain = set(instances.findall(handle.read()))
    with open(files["supplies"]) as handle:
        text = handle.read()
    header = text[:text.find(";")]
    verdicts.judge(f"{level}:supply_netlist", plain <= set(instances.findall(text)) and "VDD" in header and "VSS" in header
                   and ".VDD(VDD)" in text, f"{len(plain)} instances of the netlist, VDD and VSS among the ports")


def compare_timing(verdicts, level, out):
    for corner in CORNERS:
        model = {tuple(row[:3]): row[3:5] for row in read_rows(os.path.join(out, corner, "model_ports.tsv"), 5)}
        routed = {tuple(row[:3]): row[3:5] for row in read_rows(os.path.join(out, corner, "routed_ports.tsv"), 5)}
        if not routed:
            fail(f"no port of {level} was timed at {corner}")
        misses, gaps = [], []
        for key in sorted(set(model) | set(routed)):
            for side, (left, right) in zip(("late", "early"), zip(model.get(key, ["none"] * 2), routed.get(key, ["none"] * 2))):
                if left == "none" and right == "none":
                    continue
                if "none" in (left, right):
                    misses.append(f"{key[0]} {key[2]} {side}: model {left}, routed {right}")
                    continue
                gap = float(left) - float(right)
                gaps.append((abs(gap), gap, key, side))
        gaps.sort(reverse=True)
        over = [gap for gap in gaps if gap[0] > TOLERANCE_NS]
        for _, gap, key, side in gaps[:3]:
            say(f"{level} {corner}: {key[0]} ({key[1]}, {key[2]}, {side}) model minus routed {gap * 1000:+.1f} ps")
        for miss in misses[:5]:
            say(f"{level} {corner}: only one side times {miss}")
        verdicts.judge(f"{level}:arcs/{corner}", gaps and not over and not misses,
                       f"{len(gaps)} slacks compared, {len(over)} beyond {TOLERANCE_NS * 1000:.0f} ps, "
                       f"{len(misses)} timed on one side only, largest {gaps[0][1] * 1000 if gaps else 0:+.1f} ps")


# Stand-alone constraints against the project's, port by port
# Inputs must time alike, and outputs never better than with the project's
# constraints, which give them the credit for a shared clock path.
def compare_constraints(verdicts, level, out):
    for corner in CORNERS:
        for mode in MODES:
            alone = {row[0]: row for row in read_rows(os.path.join(out, corner, f"{level}_{corner}.{mode}.tsv"), 4)}
            project = {row[0]: row for row in read_rows(os.path.join(out, corner, f"project.{mode}.tsv"), 4)}
            if set(alone) != set(project) or not alone:
                fail(f"{level} {corner} {mode}: the two sessions timed other ports")
            inputs, outputs, optimistic, pessimism, misses = 0, 0, [], 0.0, []
            for port, row in sorted(alone.items()):
                for left, right in zip(row[2:4], project[port][2:4]):
                    if left == "none" and right == "none":
                        continue
                    if "none" in (left, right):
                        misses.append(port)
                        continue
                    gap = float(left) - float(right)
                    if row[1] == "input":
                        inputs += 1
                        if abs(gap) > CONSTRAINT_TOLERANCE_NS:
                            optimistic.append(f"{port} {gap * 1000:+.1f} ps")
                    else:
                        outputs += 1
                        if gap > CONSTRAINT_TOLERANCE_NS:
                            optimistic.append(f"{port} {gap * 1000:+.1f} ps")
                        pessimism = max(pessimism, -gap)
            for text in optimistic[:3] + misses[:3]:
                say(f"{level} {corner} {mode}: {text}")
            verdicts.judge(f"{level}:constraints/{corner}/{mode}", not optimistic and not misses,
                           f"{inputs} input and {outputs} output slacks, {len(optimistic)} off, {len(misses)} timed once, "
                           f"outputs up to {pessimism * 1000:.0f} ps pessimistic")


def compare(arguments):
    verdicts = Verdicts()
    statuses = read_rows(os.path.join(arguments.out, "sessions.status"), 1)
    with open(os.path.join(arguments.out, "sessions.txt")) as handle:
        expected = [line.split()[0] for line in handle if line.strip()] + [f"{level}_gds" for level in LEVELS]
    codes = {row[0].split()[0]: row[0].split()[1] for row in statuses}
    broken = [name for name in expected if codes.get(name) != "0"]
    verdicts.judge("sessions", not broken, f"{len(expected) - len(broken)} of {len(expected)} sessions ended cleanly"
                   + (f", not {', '.join(broken)}" if broken else ""))
    for level in LEVELS:
        files = views(arguments.handoff, level)
        out = os.path.join(arguments.out, level)
        signals = compare_abstract(verdicts, level, files, out)
        compare_routed(verdicts, level, files, out, signals)
        compare_timing(verdicts, level, out)
        compare_constraints(verdicts, level, out)
    if verdicts.failed:
        say(f"FAIL {len(verdicts.failed)} checks: {', '.join(verdicts.failed)}")
        sys.exit(1)
    say("PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--change", default="")
    arguments = parser.parse_args()
    if arguments.change:
        use_change(arguments.change)
    (prepare if arguments.step == "prepare" else compare)(arguments)


if __name__ == "__main__":
    main()
