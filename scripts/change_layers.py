"""Routed layers of every net that a change file touches."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_TOP = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
           "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}


def read_nets(path):
    """Each net's pins and routed layers from a DEF."""
    text = open(path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    pins = {}
    layers = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        head = block.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[(instance.replace("\\", ""), pin)] = name
        used = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", block))
        for via in re.findall(r"\)\s+((?:Top)?Via\d)", block):
            used.add(VIA_TOP[via])
        layers[name] = used
    return pins, layers


def touched_nets(path, pins):
    """Nets that the change file's lines name or reach through a pin."""
    nets = []
    new = set()
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        verb = words[0]
        if verb == "net":
            new.add(words[1])
            continue
        if verb in ("cut", "disconnect"):
            key = (words[1].replace("\\", ""), words[2])
            if key not in pins:
                sys.exit(f"change-layers: FAIL {path}:{number}: {words[1]} {words[2]} is on no net of the base")
            names = [pins[key]]
        elif verb == "connect":
            names = [words[3]]
        elif verb == "move":
            names = words[1:3]
        else:
            sys.exit(f"change-layers: FAIL {path}:{number}: unknown verb {verb}")
        for name in names:
            if name not in nets:
                nets.append(name)
    return nets, new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, layers = read_nets(args.def_path)
    nets, new = touched_nets(args.change, pins)
    limit = LAYERS.index(args.top_layer)
    above = []
    rows = []
    for name in nets:
        if name in new:
            rows.append((name, "new", "-"))
            continue
        key = name.replace("\\", "")
        found = layers.get(name, layers.get(key))
        if found is None:
            sys.exit(f"change-layers: FAIL net {name} is not in {args.def_path}")
        ordered = [layer for layer in LAYERS if layer in found]
        highest = ordered[-1] if ordered else "unrouted"
        if ordered and LAYERS.index(highest) > limit:
            above.append(name)
        rows.append((name, highest, " ".join(ordered)))

    with open(args.out, "w") as report:
        report.write(f"{'net':44} {'highest':10} layers\n")
        for name, highest, used in rows:
            report.write(f"{name:44} {highest:10} {used}\n")
    print(f"change-layers: {len(rows)} nets, {len(new)} of them new, listed in {args.out}")
    if above:
        print(f"change-layers: FAIL {len(above)} touched nets have wires above {args.top_layer}: {' '.join(above)}")
        return 1
    print(f"change-layers: PASS no touched net has wires above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
