#!/usr/bin/env python3
# Scan shift and capture check

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CHAINS = 8
SMP_PHASES = [0.0, 1.0, 2.3, 3.333, 4.4, 5.7]
RING_PHASES = [0.0, 8.3, 17.5, 25.0, 33.3, 41.7]
MARGIN = 48
WAIT_CYCLES = 8

# The reset distribution is loaded inactive, so that capture runs out of
# reset.
RESET_STAGES = re.compile(r"(reset(_sync)?\.stage[12]|(smp|ring)_reset_q)\$")


def progress(text):
    print(f"check-scan: {text}", flush=True)


def run(command, log, timeout=1800):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def lines_of(log, prefix):
    with open(log) as file:
        return [line.rstrip() for line in file if line.startswith(prefix)]


def write_columns(path, columns):
    with open(path, "w") as file:
        for row in columns:
            file.write("".join(str(row[k]) for k in reversed(range(CHAINS))) + "\n")


# Stream into one chain: a marker that carries the chain's number, then 0011
def flush_stream(k, length):
    marker = [1, 1, 1, 0, (k >> 2) & 1, (k >> 1) & 1, k & 1, 0]
    return [marker[n] if n < len(marker) else (1 if n % 4 >= 2 else 0) for n in range(length)]


# Files of a flush through every chain
# A bit shifted in at cycle n leaves a chain of length L before the edge of
# cycle n + L, inverted where the chain inverts.
def flush_files(folder, chains):
    lengths = [sum(1 for cell in chain["cells"] if not cell["lockup"]) for chain in chains]
    cycles = max(lengths) + MARGIN
    streams = [flush_stream(k, cycles) for k in range(CHAINS)]
    stimulus = [[streams[k][n] for k in range(CHAINS)] for n in range(cycles)]
    expected = [[0] * CHAINS for _ in range(cycles)]
    mask = [[0] * CHAINS for _ in range(cycles)]
    for k, chain in enumerate(chains):
        for n in range(lengths[k], cycles):
            expected[n][k] = streams[k][n - lengths[k]] ^ chain["parity"]
            mask[n][k] = 1
    write_columns(f"{folder}/stimulus.mem", stimulus)
    write_columns(f"{folder}/expected.mem", expected)
    write_columns(f"{folder}/mask.mem", mask)
    return cycles, lengths


def build(name, folder, sources, defines, threads):
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", *defines,
               "--top-module", "scan_tb", "-j", str(threads), "--Mdir", f"{folder}/obj", "-o", "scan_tb", *sources]
    status = run(command, f"{folder}/build.log")
    progress(f"{name}: model built in {time.time() - start:.0f} s (exit {status})")
    return status == 0


def flush(name, folder, chains, seed):
    cycles, lengths = flush_files(folder, chains)
    progress(f"{name}: flushing chains of {' '.join(map(str, lengths))} flip-flops in {cycles} cycles")
    log = f"{folder}/flush.log"
    status = run([f"{folder}/obj/scan_tb", f"+cycles={cycles}", f"+stimulus={folder}/stimulus.mem",
                  f"+expected={folder}/expected.mem", f"+mask={folder}/mask.mem",
                  "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log)
    for line in lines_of(log, "scan: chain"):
        print(f"check-scan: {name}: {line[6:]}")
    summary = lines_of(log, "scan: flush compared")
    done = lines_of(log, "scan: done")
    matched = re.search(r"compared (\d+) bits, (\d+) mismatches", summary[0]) if summary else None
    if status or not done or not matched:
        progress(f"{name}: flush did not finish (exit {status}), see {log}")
        return False
    progress(f"{name}: flush compared {matched.group(1)} bits, {matched.group(2)} mismatches")
    return int(matched.group(2)) == 0 and int(matched.group(1)) > 0


# Load values for a capture pattern
# Each chain's cells get pseudo-random values, except the reset stages. A
# chain shorter than the longest takes filler first.
def load_pattern(chains, seed):
    generator = random.Random(seed)
    lengths = [sum(1 for cell in chain["cells"] if not cell["lockup"]) for chain in chains]
    cycles = max(lengths)
    values = []
    stimulus = [[0] * CHAINS for _ in range(cycles)]
    for k, chain in enumerate(chains):
        flops = [cell for cell in chain["cells"] if not cell["lockup"]]
        chain_values = [1 if RESET_STAGES.search(cell["name"]) else generator.randint(0, 1) for cell in flops]
        values.append(chain_values)
        offset = cycles - lengths[k]
        for position, cell in enumerate(flops):
            stimulus[offset + lengths[k] - 1 - position][k] = chain_values[position] ^ cell["parity"]
    return cycles, lengths, values, stimulus


def read_response(path, cycles):
    with open(path) as file:
        rows = [line.strip() for line in file if re.fullmatch(r"[01xzXZ]{8}\s*", line)]
    if len(rows) != cycles:
        raise ValueError(f"{path} has {len(rows)} rows, not {cycles}")
    return [[row[CHAINS - 1 - k] for k in range(CHAINS)] for row in rows]


# Captured value of each cell, from the unloaded bits
def captured(chains, lengths, response):
    cells = []
    for k, chain in enumerate(chains):
        flops = [cell for cell in chain["cells"] if not cell["lockup"]]
        chain_cells = []
        for n in range(lengths[k]):
            cell = flops[lengths[k] - 1 - n]
            bit = response[n][k]
            chain_cells.append(bit if bit not in "01" else str(int(bit) ^ chain["parity"] ^ cell["parity"]))
        cells.append(list(reversed(chain_cells)))
    return cells


def capture_run(folder, name, cycles, arguments):
    log = f"{folder}/{name}.log"
    response = f"{folder}/{name}.mem"
    status = run([f"{folder}/obj/scan_tb", f"+cycles={cycles}", f"+load={folder}/load.mem",
                  f"+response={response}", "+verilator+rand+reset+0", *arguments], log)
    pulses = lines_of(log, "scan: ")
    counted = [re.search(r"(\d+) pulses on clk_smp, (\d+) on clk_ring", line) for line in pulses]
    counted = [match for match in counted if match]
    if status or not lines_of(log, "scan: done") or not counted:
        raise ValueError(f"{name} did not finish (exit {status}), see {log}")
    return int(counted[0].group(1)), int(counted[0].group(2)), response


def capture(folder, chains, threads):
    cycles, lengths, values, stimulus = load_pattern(chains, 7)
    write_columns(f"{folder}/load.mem", stimulus)
    domains = ((0, "clk_smp", SMP_PHASES), (1, "clk_ring", RING_PHASES))
    runs = {}
    for domain, clock, phases in domains:
        runs[f"reference_{clock}"] = [f"+domain={domain}", "+reference"]
        for phase in phases:
            runs[f"{clock}_{phase}"] = [f"+domain={domain}", f"+{clock[4:]}_phase={phase}"]
    progress(f"capture: {len(runs)} runs of {cycles} cycles in and out, {threads} at a time")
    with ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {name: pool.submit(capture_run, folder, name, cycles, arguments) for name, arguments in runs.items()}
        results = {name: future.result() for name, future in futures.items()}

    passed = True
    for domain, clock, phases in domains:
        smp, ring, path = results[f"reference_{clock}"]
        reference = captured(chains, lengths, read_response(path, cycles))
        changed = [sum(1 for a, b in zip(reference[k], values[k]) if a != str(b)) for k in range(CHAINS)]
        unknown = sum(1 for chain in reference for bit in chain if bit not in "01")
        progress(f"capture in {clock}: the reference, two pulses at the port, changed "
                 f"{sum(changed[:7])} bits on chains 0 to 6 and {changed[7]} on chain 7, {unknown} unknown")
        own = changed[7] if domain else sum(changed[:7])
        other = sum(changed[:7]) if domain else changed[7]
        if own == 0 or other != 0 or unknown:
            progress(f"capture in {clock}: FAIL the reference response does not come from {clock} alone")
            passed = False
        wanted_pulses = (2, 0) if domain == 0 else (0, 2)
        for phase in phases:
            smp, ring, path = results[f"{clock}_{phase}"]
            response = captured(chains, lengths, read_response(path, cycles))
            differences = []
            for k in range(CHAINS):
                flops = [cell for cell in chains[k]["cells"] if not cell["lockup"]]
                for position, (seen, wanted) in enumerate(zip(response[k], reference[k])):
                    if seen != wanted:
                        differences.append(f"chain {k} {flops[position]['name']}")
            result = "same as the reference" if not differences else f"{len(differences)} bits differ"
            progress(f"capture in {clock} at phase {phase} ns: {smp} pulses on clk_smp, {ring} on clk_ring, {result}")
            for difference in differences[:5]:
                progress(f"  differs: {difference}")
            if differences or (smp, ring) != wanted_pulses:
                passed = False
    return passed


# Delay of the scan_en tree against the controllers' wait
# A partition's own tree is added to the top's arrival at its pins.
def scan_enable_delay(root, folder, arguments):
    top_level = arguments.top_level
    latest = {}
    for level in ("trg_lane", top_level):
        log = f"{folder}/scan_enable_{level}.log"
        environment = dict(os.environ, CHECK_ROOT=root, CHECK_LEVEL=level, CHECK_TOP_DEF=arguments.top_def,
                           CHECK_LANE_DEF=arguments.lane_def, CHECK_LANE_LEF=arguments.lane_lef)
        with open(log, "w") as file:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", f"{root}/scripts/check_scan_enable.tcl"],
                                    stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=1200).returncode
        for line in lines_of(log, "scan_en:"):
            progress(line)
            match = re.match(r"scan_en: (\S+) (\S+): \d+ sinks, latest ([\d.]+) ns", line)
            if match:
                latest[(match.group(1), match.group(2))] = float(match.group(3))
        if status or not any(key[0] == level for key in latest):
            progress(f"scan_en tree: FAIL {level} not timed (exit {status}), see {log}")
            return False
    lane = max(value for (level, _), value in latest.items() if level == "trg_lane")
    top = max(value for (level, kind), value in latest.items() if level == top_level and kind != "block")
    through = latest.get((top_level, "block"), 0.0) + lane
    tree = max(top, through)
    wait = WAIT_CYCLES * arguments.smp_period
    verdict = "PASS" if tree < wait else "FAIL"
    progress(f"scan_en tree: {tree:.2f} ns at most (top {top:.2f} ns, through the partitions {through:.2f} ns) "
             f"against the wait of {WAIT_CYCLES} clk_smp cycles, {wait:.1f} ns: {verdict}")
    return tree < wait


# Untimed D pins of shift on the routed levels
# A patch given with --shift-patch is applied to a copy of the constraints first.
def shift_untimed(root, folder, arguments):
    constraints = f"{root}/constraints"
    if arguments.shift_patch:
        copy = f"{folder}/patched"
        subprocess.run(["rm", "-rf", copy], check=True)
        os.makedirs(copy)
        subprocess.run(["cp", "-r", constraints, copy], check=True)
        with open(arguments.shift_patch) as patch:
            if subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=patch).returncode:
                progress(f"shift D pins: FAIL {arguments.shift_patch} does not apply")
                return False
        progress(f"shift D pins: constraints patched with {arguments.shift_patch}")
        constraints = f"{copy}/constraints"
    passed = True
    for level, routed in (("trg_lane", arguments.lane_routed_def), (arguments.top_level, arguments.top_routed_def)):
        log = f"{folder}/shift_untimed_{level}.log"
        environment = dict(os.environ, CHECK_ROOT=root, CHECK_LEVEL=level, CHECK_ROUTED_DEF=os.path.abspath(routed),
                           CHECK_LANE_LEF=os.path.abspath(arguments.lane_lef),
                           CHECK_SHIFT_SDC=os.path.abspath(f"{constraints}/{level}.shift.sdc"), CHECK_OUT=os.path.abspath(folder))
        # A derivative's constraints read its base's from the working folder
        with open(log, "w") as file:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     f"{root}/scripts/check_scan_enable.tcl"],
                                    stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=1200,
                                    cwd=os.path.dirname(constraints)).returncode
        for line in lines_of(log, "scan_en:"):
            progress(line)
        if status or not any(" PASS " in line for line in lines_of(log, "scan_en:")):
            progress(f"shift D pins: FAIL {level} (exit {status}), see {log}")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-level", default="lluta_trg")
    parser.add_argument("--smp-period", type=float, required=True, help="clk_smp period of the top, ns")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-routed-def", required=True)
    parser.add_argument("--top-routed-def", required=True)
    parser.add_argument("--shift-patch", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default=4, type=int)
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = arguments.out
    for path in (arguments.lane, arguments.top):
        if not os.path.exists(path):
            progress(f"FAIL no netlist {path}")
            return 1
    os.makedirs(f"{folder}/trg_lane", exist_ok=True)
    top_level = arguments.top_level
    os.makedirs(f"{folder}/{top_level}", exist_ok=True)

    # Models and chains from the netlists
    liberty = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    own_gate = f"{root}/tb/cells/sg13g2_slgcp_1.v"
    if subprocess.run([sys.executable, f"{root}/scripts/check_scan_models.py", liberty, f"{folder}/cells.v",
                       arguments.lane, arguments.top, "--own", "sg13g2_slgcp_1"]).returncode:
        progress("FAIL cell models")
        return 1
    if subprocess.run([sys.executable, f"{root}/scripts/check_scan_chains.py", "--partition", arguments.lane,
                       "--top", arguments.top, "--top-module", top_level, f"{folder}/chains.json"]).returncode:
        progress("FAIL chains")
        return 1
    with open(f"{folder}/chains.json") as file:
        chains = json.load(file)

    sram = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    lane_sources = [f"{folder}/cells.v", own_gate, f"{sram}/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
                    f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", arguments.lane]
    macros = subprocess.run(["tclsh", f"{root}/scripts/level_macros.tcl", top_level],
                            capture_output=True, text=True, check=True).stdout.split()
    top_sources = lane_sources + [f"{sram}/{macro}.v" for macro in macros] + \
        [f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", arguments.top]
    bench = f"{root}/tests/scan/scan_tb.sv"
    passed = True

    # Flush the partition's chains
    lane_folder = f"{folder}/trg_lane"
    if build("trg_lane", lane_folder, lane_sources + [bench], ["-DPARTITION"], arguments.threads):
        passed = flush("trg_lane", lane_folder, chains["trg_lane"], 1) and passed
    else:
        progress(f"trg_lane: FAIL the model did not build, see {lane_folder}/build.log")
        passed = False

    # Flush the top's chains, then capture at several phases
    top_folder = f"{folder}/{top_level}"
    top_defines = [f"-DLLUTA_TOP={top_level}", f"-DLLUTA_SMP_PERIOD={arguments.smp_period}"]
    if build(top_level, top_folder, top_sources + [bench], top_defines, arguments.threads):
        passed = flush(top_level, top_folder, chains[top_level], 2) and passed
        try:
            passed = capture(top_folder, chains[top_level], arguments.threads) and passed
        except ValueError as error:
            progress(f"capture: FAIL {error}")
            passed = False
    else:
        progress(f"{top_level}: FAIL the model did not build, see {top_folder}/build.log")
        passed = False

    passed = scan_enable_delay(root, folder, arguments) and passed
    passed = shift_untimed(root, folder, arguments) and passed

    progress("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check-scan: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
