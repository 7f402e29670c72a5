# Routing layers over a block, from its abstract

import re
import sys

abstract, technology = sys.argv[1], sys.argv[2]

# Routing layers of the kit, lowest first
with open(technology) as handle:
    kit = re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", handle.read(), re.MULTILINE)

with open(abstract) as handle:
    text = handle.read()
name, body = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL).groups()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())

# Obstructions that cover the whole outline
closed = []
obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.MULTILINE | re.DOTALL)
for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", obstructions.group(1) if obstructions else ""):
    for rect in re.findall(r"RECT ([^;]+);", rects):
        x1, y1, x2, y2 = map(float, rect.split())
        if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height:
            closed.append(layer)

# Pins by use, layer and edge
supplies = {}
signals = {}
for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.MULTILINE | re.DOTALL):
    use = re.search(r"USE (\S+) ;", pin_body).group(1)
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin_body):
        if use in ("POWER", "GROUND"):
            supplies.setdefault(layer, set()).add(pin)
            continue
        for rect in re.findall(r"RECT ([^;]+);", rects):
            x1, y1, x2, y2 = map(float, rect.split())
            edges = [edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                                 ("south", y1 <= 0), ("north", y2 >= height)) if touches]
            signals.setdefault(layer, set()).update(edges or ["inside"])

free = [layer for layer in kit if layer not in closed and layer not in signals]
print(f"{name}: abstract of {width} x {height} um")
print(f"Closed over the whole outline: {', '.join(closed) or 'none'}")
for layer, pins in sorted(supplies.items()):
    print(f"Supply pins on {layer}: {', '.join(sorted(pins))}")
for layer, edges in sorted(signals.items()):
    print(f"Signal pins on {layer}: {', '.join(sorted(edges))} edge")
if free:
    print(f"Free for routing over the block: {', '.join(free)}")
else:
    print("Free for routing over the block: none; supplies join at the supply pins")
