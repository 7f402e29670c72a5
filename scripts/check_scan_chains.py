#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dll")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CHAINS = 8


def progress(text):
    print(f"chains: {text}", flush=True)


class Netlist:
    def __init__(self, path, top):
        with open(path) as file:
            text = file.read()
        match = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M)
        if not match:
            raise ValueError(f"no module {top} in {path}")
        body = match.group(1)
        self.widths = {}
        self.outputs = set()
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, flags=re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)] if msb else [name]
                if msb:
                    self.widths[name] = (int(msb), int(lsb))
                if kind == "output":
                    self.outputs.update(bits)
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        statements = re.sub(r"^\s*(input|output|wire|inout)\b[^;]*;", "", body, flags=re.M)
        for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", statements, flags=re.S | re.M):
            if cell == "assign":
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                for index, net in self.bits(value):
                    key = pin if index is None else f"{pin}[{index}]"
                    pins[key] = net
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", statements, flags=re.M):
            self.loads.setdefault(self.net(source), []).append(("=", self.net(target)))

    @staticmethod
    def net(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    # Bits of a connection, index None for a single bit
    def bits(self, value):
        value = value.strip()
        if value.startswith("{"):
            parts = [part for part in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
            width = len(parts)
            return [(width - 1 - position, self.net(part)) for position, part in enumerate(parts)]
        name = self.net(value)
        if name in self.widths and "[" not in name:
            msb, lsb = self.widths[name]
            return [(i - lsb, f"{name}[{i}]") for i in range(lsb, msb + 1)]
        return [(None, name)]

    # Follow a net through buffers to the next element of a chain
    def next_stops(self, net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                stops.append(("port", current, None, parity))
            for name, pin in self.loads.get(current, []):
                if name == "=":
                    pending.append((pin, parity))
                    continue
                cell, pins = self.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", name, cell, parity))
                elif LOCKUP.match(cell) and pin == "D":
                    stops.append(("lockup", name, cell, parity))
                elif re.match(r"scan_in\[\d+\]", pin) and not cell.startswith("sg13g2_"):
                    stops.append(("block", name, pin, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins.get("X"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), parity ^ 1))
        return stops

    # Trace one chain from a net to an output port or a block's scan input
    def trace(self, start):
        cells = []
        net = start
        parity = 0
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                raise ValueError(f"after {net} the chain reaches {found}")
            kind, name, detail, step = stops[0]
            parity ^= step
            if kind == "port":
                return cells, parity, ("port", name)
            if kind == "block":
                return cells, parity, ("block", name, detail)
            cells.append({"name": name, "cell": detail, "parity": parity, "lockup": kind == "lockup"})
            net = self.instances[name][1]["Q"]

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell))


# Trace every chain of a partition
def partition_chains(path):
    netlist = Netlist(path, "trg_lane")
    chains = []
    for k in range(CHAINS):
        cells, parity, end = netlist.trace(f"scan_in[{k}]")
        if end != ("port", f"scan_out[{k}]"):
            raise ValueError(f"chain {k} ends at {end}, not scan_out[{k}]")
        chains.append({"cells": cells, "parity": parity})
    return netlist, chains


# Trace every chain of the top through its partitions
def top_chains(path, lane_chains, top):
    netlist = Netlist(path, top)
    chains = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        cells = []
        parity = 0
        segments = []
        while True:
            found, step, end = netlist.trace(net)
            for cell in found:
                cell["parity"] ^= parity
            cells += found
            parity ^= step
            if found or not segments:
                segments.append(sum(1 for cell in found if not cell["lockup"]))
            if end[0] == "port":
                if end[1] != f"scan_out[{k}]":
                    raise ValueError(f"chain {k} leaves at {end[1]}")
                break
            _, block, pin = end
            if pin != f"scan_in[{k}]":
                raise ValueError(f"chain {k} enters {block} at {pin}")
            inner = lane_chains[k]
            cells += [dict(cell, name=f"{block}/{cell['name']}", parity=cell["parity"] ^ parity) for cell in inner["cells"]]
            parity ^= inner["parity"]
            segments.append(sum(1 for cell in inner["cells"] if not cell["lockup"]))
            net = netlist.instances[block][1][f"scan_out[{k}]"]
        chains.append({"cells": cells, "parity": parity, "segments": segments})
    return netlist, chains


def check_coverage(netlist, chains, level):
    on_chains = [cell["name"] for chain in chains for cell in chain["cells"] if not cell["lockup"] and "/" not in cell["name"]]
    flops = netlist.scan_flops()
    missing = sorted(set(flops) - set(on_chains))
    twice = len(on_chains) - len(set(on_chains))
    progress(f"{level}: {len(flops)} scan flip-flops, {len(set(on_chains))} on chains, {twice} on two")
    for name in missing[:10]:
        print(f"chains: {level}: not on a chain: {name}")
    return not missing and not twice


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top")
    parser.add_argument("--top-module", default="lluta_trg")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        lane, lane_chains = partition_chains(arguments.partition)
        complete = check_coverage(lane, lane_chains, "trg_lane")
        result = {"trg_lane": lane_chains}
        for k, chain in enumerate(lane_chains):
            flops = sum(1 for cell in chain["cells"] if not cell["lockup"])
            progress(f"trg_lane chain {k}: {flops} flip-flops, {'inverting' if chain['parity'] else 'not inverting'}")
        if arguments.top:
            level = arguments.top_module
            top, chains = top_chains(arguments.top, lane_chains, level)
            complete = check_coverage(top, chains, level) and complete
            result[level] = chains
            for k, chain in enumerate(chains):
                flops = sum(1 for cell in chain["cells"] if not cell["lockup"])
                parts = " + ".join(str(count) for count in chain["segments"])
                progress(f"{level} chain {k}: {flops} flip-flops ({parts}), {'inverting' if chain['parity'] else 'not inverting'}")
    except (ValueError, KeyError) as error:
        print(f"chains: FAIL {error}")
        return 1

    with open(arguments.output, "w") as file:
        json.dump(result, file)
    if not complete:
        print("chains: FAIL scan flip-flops left off the chains")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
