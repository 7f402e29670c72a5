#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import re
import sys


def progress(text):
    print(f"models: {text}", flush=True)


# Read Liberty into nested groups
# A group is (kind, name, attributes, children). Only the cells asked for
# are parsed, since the whole library is large.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\'*+^&|$\-\[\]]+|[(){}:;,]')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, children, position + 1
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, grandchildren, position = parse_group(tokens, position + 1)
                children.append((token, arguments, inner, grandchildren))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                children.append((token, arguments, {}, []))
        else:
            position += 1
    return attributes, children, position


def find_cells(text, names):
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in names:
            continue
        depth = 1
        end = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        attributes, children, _ = parse_group(tokens_of(text[match.end():end]), 0)
        cells[name] = (attributes, children)
    return cells


# Turn a Liberty function into a Verilog expression
# Liberty writes NOT as a leading ! or a trailing ', AND as * & or a space,
# OR as + or |, and XOR as ^.
def verilog_expression(function):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced: {function}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected {token} in {function}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"{value} ^ {both()}"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {exclusive()}"
        return value

    result = either()
    if position != len(items):
        raise ValueError(f"left over in {function}")
    return result


# Find the pin of a simple asynchronous control
# Only a pin or its inverse is allowed, which is what the kit uses.
def async_control(expression):
    match = re.fullmatch(r"(!?)\s*(\w+)|(\w+)\s*'", expression.strip())
    if not match:
        raise ValueError(f"asynchronous control too complex: {expression}")
    if match.group(3):
        return match.group(3), "negedge", f"!{match.group(3)}"
    edge = "negedge" if match.group(1) else "posedge"
    return match.group(2), edge, f"{match.group(1)}{match.group(2)}"


def cell_model(name, attributes, children):
    pins = [(arguments[0], inner) for kind, arguments, inner, _ in children if kind == "pin"]
    inputs = [pin for pin, inner in pins if inner.get("direction") == "input"]
    outputs = [(pin, inner) for pin, inner in pins if inner.get("direction") == "output"]
    lines = [f"module {name} ({', '.join([p for p, _ in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    for kind, arguments, inner, _ in children:
        if kind == "statetable":
            raise ValueError("a state table needs a model of its own")
        if kind not in ("ff", "latch"):
            continue
        state, inverse = arguments[0], arguments[1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        controls = []
        if "clear" in inner:
            controls.append((*async_control(inner["clear"]), "1'b0"))
        if "preset" in inner:
            controls.append((*async_control(inner["preset"]), "1'b1"))
        if kind == "ff":
            clock = inner["clocked_on"].strip()
            if not re.fullmatch(r"\w+", clock):
                raise ValueError(f"clock too complex: {clock}")
            events = [f"posedge {clock}"] + [f"{edge} {pin}" for pin, edge, _, _ in controls]
            lines.append(f"  always @({' or '.join(events)})")
            for number, (_, _, active, value) in enumerate(controls):
                keyword = "if" if number == 0 else "else if"
                lines.append(f"    {keyword} ({active}) {state} <= {value};")
            keyword = "else " if controls else ""
            lines.append(f"    {keyword}{state} <= {verilog_expression(inner['next_state'])};")
        else:
            lines.append("  always_latch")
            for number, (_, _, active, value) in enumerate(controls):
                keyword = "if" if number == 0 else "else if"
                lines.append(f"    {keyword} ({active}) {state} = {value};")
            keyword = "else if" if controls else "if"
            lines.append(f"    {keyword} ({verilog_expression(inner['enable'])}) {state} = {verilog_expression(inner['data_in'])};")

    for pin, inner in outputs:
        if "function" not in inner:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(inner['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--own", action="append", default=[], help="cells that have a model of their own")
    arguments = parser.parse_args()

    # Collect the cells that the netlists use
    used = set()
    for netlist in arguments.netlists:
        with open(netlist) as file:
            used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", file.read(), flags=re.M))
    wanted = used - set(arguments.own)
    progress(f"{len(used)} cell types in {len(arguments.netlists)} netlists, {len(wanted)} to model")

    with open(arguments.liberty) as file:
        cells = find_cells(file.read(), wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"models: FAIL not in the library: {' '.join(missing)}")
        return 1

    # Write the models
    models = []
    for name in sorted(cells):
        try:
            models.append(cell_model(name, *cells[name]))
        except ValueError as error:
            print(f"models: FAIL {name}: {error}")
            return 1
    with open(arguments.output, "w") as file:
        file.write(f"// Generated by scripts/check_scan_models.py from {arguments.liberty}\n")
        file.write("`timescale 1ns/1ps\n\n")
        file.write("\n\n".join(models) + "\n")
    progress(f"wrote {len(models)} models to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
