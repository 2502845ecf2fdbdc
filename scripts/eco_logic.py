#!/usr/bin/env python3
# ====================================================================
# eco_logic.py   Patch cells rewritten as logic for remapping
# ====================================================================

"""Rewrites the cells of an ECO patch module as assign statements taken
from the Liberty functions, so that synthesis can build the patch anew
from the spare cell kinds alone. Flip-flops become registers."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_functions(paths):
    """{cell: {"outputs": {pin: function}, "inputs": [pins], "flop": (clock, next_state) or None}}"""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            entry = {"outputs": {}, "inputs": [], "flop": None}
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            if flop:
                group = block_at(body, flop.end() - 1)
                clock = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", group)
                state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group)
                entry["flop"] = (flop.group(1), clock.group(1).strip(), state.group(1).strip())
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    entry["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        entry["outputs"][pin.group(1)] = function.group(1).strip()
            cells[name] = entry
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def verilog_expression(function, pins):
    """Liberty function to Verilog, with pin names replaced by nets."""
    tokens = re.findall(r"\w+|[!'*&+|^()]|\s+", function)
    if "".join(tokens) != function:
        raise ValueError(f"cannot read the function '{function}'")
    words = []
    for token in tokens:
        if token.isspace():
            continue
        if token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "^":
            words.append("^")
        elif token == "'":
            raise ValueError(f"postfix complement in '{function}' is not read")
        elif token in "()":
            words.append(token)
        elif token in ("0", "1"):
            words.append("1'b" + token)
        elif token in pins:
            words.append(pins[token])
        else:
            raise ValueError(f"pin {token} of '{function}' is not connected")
    text = ""
    for word in words:
        needs_and = text and (text[-1].isalnum() or text[-1] in "_)]") and (word[0].isalnum() or word[0] in "_(~")
        text += (" & " if needs_and else " ") + word
    return text.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = cell_functions(args.liberty)
    text = open(args.patch).read()
    header = re.search(r"module\s+(\w+)\s*\(([^)]*)\)\s*;", text)
    if header is None:
        sys.exit("eco_logic: no module header in " + args.patch)
    declarations = re.findall(r"^\s*(input|output|wire)\s+([^;]+);", text, re.M)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\s*\([^)]*\)\s*,?)*)\s*\)\s*;", text, re.M)

    lines = [f"module {header.group(1)} ({header.group(2).strip()});"]
    for kind, names in declarations:
        lines.append(f"  {kind} {names.strip()};")
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M):
        lines.append(f"  assign {left} = {right.strip()};")
    for number, (master, name, connections) in enumerate(instances):
        if master not in cells:
            sys.exit(f"eco_logic: cell {name} is of {master}, which no Liberty file describes")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^)\s]*)\s*\)", connections))
        entry = cells[master]
        if entry["flop"]:
            state, clock, next_state = entry["flop"]
            register = f"state_{number}"
            lines.append(f"  reg {register};")
            lines.append(f"  always @(posedge {pins[clock]}) {register} <= {verilog_expression(next_state, pins)};")
            for pin, function in entry["outputs"].items():
                if pin in pins:
                    value = register if function == state else f"~{register}"
                    lines.append(f"  assign {pins[pin]} = {value};")
            continue
        for pin, function in entry["outputs"].items():
            if pin in pins and pins[pin]:
                lines.append(f"  assign {pins[pin]} = {verilog_expression(function, pins)};")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("// generated by scripts/eco_logic.py from " + args.patch + "\n")
        handle.write("\n".join(lines) + "\n")
    print(f"eco_logic: {len(instances)} cells written as logic")


if __name__ == "__main__":
    main()
