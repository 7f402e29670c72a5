# Parasitics of one extraction corner

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Scale every capacitance, each net's total included, and keep the rest
# The typical corner is the flow's own extraction, copied line by line.
nets = 0
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                sys.exit(f"spef: FAIL {source} gives capacitance in {' '.join(fields[1:])}, not 1 PF")
            if section == "*D_NET" and factor != 1.0:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            nets += section == "*D_NET"
        elif section == "*CAP" and len(fields) in (3, 4) and factor != 1.0:
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        writer.write(line)

if not nets:
    sys.exit(f"spef: FAIL no nets in {source}")
print(f"spef: {target}, {nets} nets, capacitance times {factor}")
