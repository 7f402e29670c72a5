"""Nets of a flat netlist that equal a function, by random simulation

Every register output, macro output and input port takes random values,
and each combinational cell is evaluated from the kit's Liberty functions
over all of them at once. A net whose values equal a function's (or its
inverse's) in every run is a candidate cut for that function; the
equivalence proofs of the changed layout then decide.
"""

import argparse
import collections
import os
import random
import re
import sys

RUNS = 1024
MASK = (1 << RUNS) - 1
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dllr", "sg13g2_slgcp", "sg13g2_lgcp", "RM_")


def progress(text):
    print(f"net-signatures: {text}", flush=True)


def read_functions(path):
    """Output functions of each cell of a Liberty file."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, stop = 1, pin.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[stop], 0)
                stop += 1
            pin_body = body[pin.end():stop]
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if function and re.search(r'direction\s*:\s*"?output', pin_body):
                outputs[pin.group(1)] = function.group(1)
        cells[match.group(1)] = outputs
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1'b0\b|\b0\b", "ZERO", python)
    python = re.sub(r"\b1'b1\b|\b1\b", "ONE", python)
    python = re.sub(r"\b([A-Z]\w*)\b", lambda m: m.group(1) if m.group(1) in ("ZERO", "ONE") else f'pins["{m.group(1)}"]', python)
    return compile(python, expression, "eval")


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").replace(" ", "")
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    return cells


class Simulator:
    def __init__(self, cells, functions, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.drivers = {}
        self.gates = []
        self.code = {}
        for master, name, pins in cells:
            outputs = functions.get(master)
            if master.startswith("sg13g2_fill") or master in ("sg13g2_antennanp",):
                continue
            if outputs is None or master.startswith(SEQUENTIAL):
                continue
            self.gates.append((master, pins, outputs))
            for pin in outputs:
                if pins.get(pin):
                    self.drivers[pins[pin]] = len(self.gates) - 1
            if master not in self.code:
                self.code[master] = {pin: compile_function(function) for pin, function in outputs.items()}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            self.values[net] = self.random.getrandbits(RUNS)
            return self.values[net]
        master, pins, outputs = self.gates[self.drivers[net]]
        inputs = {pin: self.value(other) for pin, other in pins.items() if pin not in outputs and other}
        for pin, code in self.code[master].items():
            if pins.get(pin):
                self.values[pins[pin]] = eval(code, {"ZERO": 0, "ONE": MASK, "pins": inputs}) & MASK
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--shadow", required=True, help="the shadow register's output, with {} for the bit")
    parser.add_argument("--minimum", type=int, required=True, help="bit of the shadow that holds the minimum's bit 0")
    parser.add_argument("--maximum", type=int, required=True, help="bit of the shadow that holds the maximum's bit 0")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    sys.setrecursionlimit(200000)
    simulator = Simulator(read_netlist(args.netlist), read_functions(args.liberty), args.seed)
    progress(f"{len(simulator.gates)} cells of {args.netlist}")

    # Draw widths near the in-word range, so that every compare varies
    draw = random.Random(args.seed + 1)

    def width():
        choice = draw.random()
        if choice < 0.7:
            return draw.randrange(0, 10)
        if choice < 0.85:
            return draw.randrange(0, 65536)
        return 65535 - draw.randrange(0, 10)

    minimum = [width() for run in range(RUNS)]
    maximum = [width() for run in range(RUNS)]
    for bit in range(16):
        for first, words in ((args.minimum, minimum), (args.maximum, maximum)):
            net = args.shadow.format(first + bit)
            simulator.values[net] = sum(((words[run] >> bit) & 1) << run for run in range(RUNS))

    for net in list(simulator.drivers):
        simulator.value(net)
    by_value = collections.defaultdict(list)
    for net, value in simulator.values.items():
        by_value[value].append(net)

    missing = 0
    for w in range(1, 8):
        for name, test in ((f"min <= {w} <= max", lambda run: minimum[run] <= w <= maximum[run]),
                           (f"min <= {w}", lambda run: minimum[run] <= w),
                           (f"{w} <= max", lambda run: w <= maximum[run])):
            target = sum(1 << run for run in range(RUNS) if test(run))
            equal = sorted(by_value.get(target, []))
            inverse = sorted(by_value.get(target ^ MASK, []))
            print(f"{name:18} equal: {' '.join(equal) or '-'}  inverse: {' '.join(inverse) or '-'}")
            if name.startswith("min <=") and "max" in name and not equal and not inverse:
                missing += 1
    progress(f"{7 - missing} of 7 in-word compares have a net of their own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
