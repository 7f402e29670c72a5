#!/usr/bin/env python3
# Spare flip-flop resets in a copy of a netlist

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(\s*sg13g2_sdfrbpq_\d+\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.S | re.M)


def say(text):
    print(f"spare-reset: {text}", flush=True)


def pin(body, name):
    match = re.search(rf"\.{name}\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body)
    return match.group(1).strip() if match else None


def domain(clock):
    for name in ("clk_smp", "clk_ring"):
        if clock and clock.endswith(name):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--rewire", action="store_true",
                        help="put every spare flip-flop on its domain's most used reset that is not a tie")
    parser.add_argument("--tie-high", metavar="INSTANCE", help="move this spare flip-flop's reset to a new tie-high")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    ties = set(re.findall(r"\.L_(?:HI|LO)\(\s*(\\\S+\s|\w+)\s*\)", text))
    ties = {net.strip() for net in ties}

    # Domain resets from the design's own flip-flops
    resets = {"clk_smp": collections.Counter(), "clk_ring": collections.Counter()}
    for match in FLOP.finditer(text):
        name, body = match.group(2), match.group(3)
        clock, reset = domain(pin(body, "CLK")), pin(body, "RESET_B")
        if clock and not name.startswith("spare_") and reset not in ties:
            resets[clock][reset] += 1

    # Rewrite the spares' reset pins
    changed = []

    def rewrite(match):
        name, body = match.group(2), match.group(3)
        if not re.fullmatch(r"spare_\d{2,}_dff", name):
            return match.group(0)
        reset = pin(body, "RESET_B")
        if arguments.tie_high == name:
            target = f"{name}_high"
        elif arguments.rewire:
            clock = domain(pin(body, "CLK"))
            if not clock or not resets[clock]:
                sys.exit(f"spare-reset: FAIL no reset of the domain of {name}")
            target = resets[clock].most_common(1)[0][0]
        else:
            return match.group(0)
        changed.append(f"{name} {reset} -> {target}")
        body = re.sub(r"\.RESET_B\([^)]*\)", f".RESET_B({target})", body)
        return match.group(1) + body + match.group(4)

    text = FLOP.sub(rewrite, text)
    if arguments.tie_high:
        if not any(line.startswith(arguments.tie_high + " ") for line in changed):
            sys.exit(f"spare-reset: FAIL no spare flip-flop {arguments.tie_high}")
        tie = f" wire {arguments.tie_high}_high;\n sg13g2_tiehi {arguments.tie_high}_tie (.L_HI({arguments.tie_high}_high));\n"
        text = re.sub(r"^endmodule", lambda match: tie + "endmodule", text, count=1, flags=re.M)
    for line in changed:
        say(line)

    with open(arguments.out, "w") as file:
        file.write(text)
    say(f"{len(changed)} resets changed in {arguments.out}")


if __name__ == "__main__":
    main()
