#!/usr/bin/env python3
# ====================================================================
# spare_reach.py   Distance from every logic cell to each spare kind
# ====================================================================

"""Reads a placed or routed DEF and measures, for every logic cell, the
Manhattan distance from its origin to the nearest spare of each kind of
the spare cluster. Prints the worst distance by unit (the hierarchy of
the register names) and fails where any exceeds the bound. With --remove,
the spares whose names match the given patterns are taken out first."""

import argparse
import collections
import fnmatch
import re
import sys

NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "fakeram")

# Clock-tree and pocket buffers belong to no unit and are never the
# subject of a logic change.
CLOCK_CELLS = ("clkbuf_", "clkload", "pocket_clock_", "clkbuf_port_")


def components(path):
    cells = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if match is None:
        sys.exit(f"spare_reach: {path} has no COMPONENTS section")
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        sys.exit(f"spare_reach: {path} gives no distance units")
    scale = float(units.group(1))
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if found is None:
            sys.exit(f"spare_reach: cannot read the component '{statement[:80]}'")
        name, master, x, y = found.groups()
        cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if len(cells) != int(match.group(1)):
        sys.exit(f"spare_reach: read {len(cells)} components, the header gives {match.group(1)}")
    return cells


def unit_of(name):
    """The hierarchy of a register name, or the group of unnamed cells."""
    if "." not in name:
        return "(cells without a hierarchical name)"
    path = name.split("$")[0].rsplit(".", 1)[0]
    return re.sub(r"\.g_\w+\[\d+\]$", "", path) if path else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cluster", required=True, help="the spare cluster's table of names and masters")
    parser.add_argument("--bound", type=float, required=True, help="largest allowed distance, um")
    parser.add_argument("--remove", nargs="*", default=[], help="spare name patterns taken out first")
    args = parser.parse_args()

    kinds = {}
    for line in open(args.cluster):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            kinds[fields[0]] = fields[1]

    spares = collections.defaultdict(list)
    logic = []
    for name, master, x, y in components(args.def_file):
        if name.startswith("spare_"):
            kind = name.split("_", 2)[2]
            if any(fnmatch.fnmatch(name, pattern) for pattern in args.remove):
                continue
            if kind in kinds:
                spares[kind].append((x, y))
        elif not master.startswith(NOT_LOGIC) and not name.startswith(CLOCK_CELLS):
            logic.append((name, x, y))

    missing = [kind for kind in kinds if not spares[kind]]
    if missing:
        print(f"FAIL  no spare of kind {', '.join(missing)} on the die")
        return 1

    # Kinds that stand in the same places are measured once.
    places = collections.defaultdict(list)
    for kind, points in spares.items():
        places[tuple(sorted(points))].append(kind)

    worst = {}
    for points, group in places.items():
        for name, x, y in logic:
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            unit = unit_of(name)
            for kind in group:
                if distance > worst.get((unit, kind), (-1.0, ""))[0]:
                    worst[(unit, kind)] = (distance, name)

    by_unit = collections.defaultdict(dict)
    for (unit, kind), value in worst.items():
        by_unit[unit][kind] = value

    status = 0
    print(f"spare reach: {len(logic)} logic cells, {sum(len(points) for points in spares.values())} spares "
          f"of {len(kinds)} kinds, bound {args.bound:.0f} um (Manhattan, from cell origins)")
    for unit in sorted(by_unit):
        kind, (distance, name) = max(by_unit[unit].items(), key=lambda item: item[1][0])
        verdict = "PASS" if distance <= args.bound else "FAIL"
        if verdict == "FAIL":
            status = 1
            far = sorted(k for k, (d, _) in by_unit[unit].items() if d > args.bound)
            print(f"{verdict}  {unit}: {distance:.1f} um to a {kind} spare from {name} (over the bound: {', '.join(far)})")
        else:
            print(f"{verdict}  {unit}: worst {distance:.1f} um ({kind})")
    overall = max(value[0] for value in worst.values())
    print(f"{'PASS' if status == 0 else 'FAIL'}  every logic cell has a spare of each kind within {overall:.1f} um")
    return status


if __name__ == "__main__":
    sys.exit(main())
