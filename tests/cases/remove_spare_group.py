#!/usr/bin/env python3
# Layout without one spare group

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--group", default="07", help="two-digit group number")
    arguments = parser.parse_args()
    prefix = f"spare_{arguments.group}_"

    with open(arguments.def_file) as file:
        text = file.read()

    # Drop the group's cells
    def components(match):
        statements = [s for s in re.split(r"(?<=;)\n", match.group(2)) if s.strip()]
        kept = [s for s in statements if not re.match(rf"\s*-\s+{prefix}\w+\s", s)]
        print(f"remove-spare-group: {len(statements) - len(kept)} cells of {prefix}* removed")
        return f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n" + match.group(3)

    text, found = re.subn(r"^COMPONENTS (\d+) ;\n(.*?)\n(END COMPONENTS)", components, text, flags=re.S | re.M)
    if not found:
        raise SystemExit(f"remove-spare-group: no COMPONENTS in {arguments.def_file}")

    # Drop the group's own nets and its pins on other nets
    def nets(match):
        statements = [s for s in re.split(r"(?<=;)\n", match.group(2)) if s.strip()]
        kept = [re.sub(rf"\(\s*{prefix}\w+\s+\w+\s*\)\s*", "", s) for s in statements
                if not re.match(rf"\s*-\s+{prefix}\w+\s", s)]
        print(f"remove-spare-group: {len(statements) - len(kept)} nets of {prefix}* removed")
        return f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + match.group(3)

    text = re.sub(r"^NETS (\d+) ;\n(.*?)\n(END NETS)", nets, text, flags=re.S | re.M)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"remove-spare-group: wrote {arguments.out}")


if __name__ == "__main__":
    main()
