#!/usr/bin/env python3
# ====================================================================
# scan_chains.py   Chain lengths and polarities for the shift testbench
# ====================================================================

import argparse
import re
import sys

# Scan flops whose only output inverts
INVERTING = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF")


def read_netlist(path):
    """Instance name to cell and connections, for the module's cells."""
    text = open(path).read()
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for part in text.split(";"):
        found = statement.match(part)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = found.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)))
        cells[name] = (found.group(1), pins)
    return cells


def read_chains(path):
    """Chain index to its flops, scan input first."""
    chains = {}
    for line in open(path):
        words = line.split(None, 3)
        if len(words) < 3 or words[0] != "chain":
            continue
        names = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", words[3] if len(words) > 3 else "")]
        names = [re.sub(r"\\(.)", r"\1", name) for name in names]
        if len(names) != int(words[2]):
            sys.exit(f"chain {words[1]}: list gives {words[2]} flops but names {len(names)}")
        chains[int(words[1])] = names
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_netlist(options.netlist)
    chains = read_chains(options.chains)
    errors = []

    if sorted(chains) != list(range(options.count)):
        errors.append(f"chain list holds chains {sorted(chains)}, not 0 to {options.count - 1}")

    # Polarity from the cells named in the list
    lengths, inverts, seen = [], [], set()
    for index in range(options.count):
        names = chains.get(index, [])
        inversions = 0
        for name in names:
            if name in seen:
                errors.append(f"chain {index}: {name} is on a chain twice")
            seen.add(name)
            if name not in cells:
                errors.append(f"chain {index}: {name} is not in the netlist")
                continue
            cell = cells[name][0]
            if not SCAN_FLOP.match(cell):
                errors.append(f"chain {index}: {name} is a {cell}, not a scan flop")
            inversions += bool(INVERTING.match(cell))
        lengths.append(len(names))
        inverts.append(inversions % 2)

    # Every scan flop of the netlist must be on a chain
    loose = [name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and name not in seen]
    for name in loose[:10]:
        errors.append(f"scan flop {name} is on no chain")
    if len(loose) > 10:
        errors.append(f"{len(loose) - 10} more scan flops are on no chain")

    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(1)

    with open(options.out, "w") as out:
        out.write(f"localparam int CHAINS = {options.count};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))
    for index in range(options.count):
        print(f"chain {index:2d}  {lengths[index]:5d} flops  {'inverting' if inverts[index] else 'non-inverting'}")
    print(f"{len(seen)} scan flops on {options.count} chains")


if __name__ == "__main__":
    main()
