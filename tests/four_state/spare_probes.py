#!/usr/bin/env python3
# Device and spare flip-flop probes for the gate-level reset bench

import argparse
import re
import sys

# Ports that the bench drives itself
BENCH_PORTS = ("clk_smp", "clk_ring", "scan_clk", "rst_smp_n", "rst_ring_n")
SPARE_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq_\d+)\s+(spare_\d{2,}_dff)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def say(text):
    print(f"four-state-spares: {text}", flush=True)


def module_text(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^module\s+{name}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"four-state-spares: FAIL no module {name} in {path}")
    return match.group(1)


# Pins of every instance of a module and the nets that tie cells drive
def connections(text):
    pins = {}
    ties = {"high": {"1'b1"}, "low": {"1'b0"}}
    for cell, name, body in INSTANCE.findall(text):
        found = {pin: net.strip() for pin, net in PIN.findall(body)}
        pins[name.strip()] = found
        if cell == "sg13g2_tiehi":
            ties["high"].update(found.values())
        elif cell == "sg13g2_tielo":
            ties["low"].update(found.values())
    return pins, ties


# Spare flip-flops that a change gave a load and a tied-off reset
# A spare's D is tied low until a change uses it. A used spare whose reset
# is tied high is never reset, so the bench judges it from its first load.
def load_judged(text, names):
    pins, ties = connections(text)
    tied = ties["high"] | ties["low"]
    judged = []
    for name in names:
        flop = pins.get(name, {})
        if flop.get("D") not in tied and flop.get("RESET_B") in ties["high"]:
            judged.append(name)
        elif flop.get("D") not in tied:
            say(f"{name} used by a change, reset on {flop.get('RESET_B')}")
    return judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="MODULE=NETLIST of the device")
    parser.add_argument("--partition", help="MODULE=NETLIST of the partition inside it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top, top_netlist = arguments.top.split("=", 1)
    top_text = module_text(top_netlist, top)

    # Ports of the device
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", top_text, flags=re.M)
    if not ports:
        sys.exit(f"four-state-spares: FAIL no ports of {top} in {top_netlist}")
    missing = [port for port in ("clk_smp", "clk_ring", "rst_smp_n", "rst_ring_n") if port not in {p[2] for p in ports}]
    if missing:
        sys.exit(f"four-state-spares: FAIL {top} lacks {' '.join(missing)}")

    # Spare flip-flops of the device and of each partition copy
    flops = [name for _, name in SPARE_FLOP.findall(top_text)]
    judged = load_judged(top_text, flops)
    if arguments.partition:
        partition, partition_netlist = arguments.partition.split("=", 1)
        copies = re.findall(rf"^\s*{partition}\s+(\w+)\s*\(", top_text, flags=re.M)
        partition_text = module_text(partition_netlist, partition)
        inner = [name for _, name in SPARE_FLOP.findall(partition_text)]
        say(f"{len(copies)} copies of {partition} with {len(inner)} spare flip-flops each")
        flops += [f"{copy}.{name}" for copy in copies for name in inner]
        judged += [f"{copy}.{name}" for copy in copies for name in load_judged(partition_text, inner)]
    if not flops:
        sys.exit(f"four-state-spares: FAIL no spare flip-flop in {top_netlist}")

    lines = ["// Written by tests/four_state/spare_probes.py", ""]
    for direction, width, name in ports:
        if name in BENCH_PORTS:
            continue
        if direction == "input":
            lines.append(f"logic {width or ''}{name} = '0;")
        else:
            lines.append(f"wire {width or ''}{name};")
    connections = ",\n  ".join(f".{name}({name})" for _, _, name in ports)
    lines += ["", f"{top} dut (", f"  {connections}", ");", ""]

    lines.append(f"localparam int SPARES = {len(flops)};")
    lines.append("wire [SPARES-1:0] spare_q;")
    lines.append("wire [SPARES-1:0] spare_reset_n;")
    lines.append("string spare_name [SPARES];")
    for index, flop in enumerate(flops):
        lines.append(f"assign spare_q[{index}] = dut.{flop}.Q;")
        lines.append(f"assign spare_reset_n[{index}] = dut.{flop}.RESET_B;")
    lines.append("wire [SPARES-1:0] spare_clock;")
    for index, flop in enumerate(flops):
        lines.append(f"assign spare_clock[{index}] = dut.{flop}.CLK;")
    mask = "".join("1" if flop in judged else "0" for flop in reversed(flops))
    lines.append(f"localparam logic [SPARES-1:0] SPARE_LOAD_JUDGED = {len(flops)}'b{mask};")
    lines.append("initial begin")
    for index, flop in enumerate(flops):
        lines.append(f"  spare_name[{index}] = \"{flop}\";")
    lines.append("end")

    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    for flop in judged:
        say(f"{flop} used by a change with its reset tied high, judged from its first load after both resets")
    say(f"{len(flops)} spare flip-flops of {top} probed in {arguments.out}")


if __name__ == "__main__":
    main()
