#!/usr/bin/env python3
# ====================================================================
# eco_layers.py   Wiring changes by layer between two routed DEFs
# ====================================================================

"""Compares the signal and special wiring of two routed DEF files of one
design, net by net and layer by layer, and writes which nets and layers
changed. Fails on a net or section that it cannot read."""

import argparse
import collections
import re
import sys

ROUTE_WORDS = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\w+)")


def sections(path):
    """{"NETS": {net: statement}, "SPECIALNETS": {...}} from a DEF file."""
    result = {}
    with open(path) as handle:
        current = None
        statement = []
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(NETS|SPECIALNETS)\s+(\d+)\s*;", stripped)
                if match:
                    current = match.group(1)
                    result[current] = {}
                    expected = int(match.group(2))
                continue
            if stripped.startswith("END " + current):
                if len(result[current]) != expected:
                    sys.exit(f"eco_layers: {path} {current} holds {len(result[current])} nets, its header says {expected}")
                current = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if match is None:
                    sys.exit(f"eco_layers: cannot read '{text[:80]}' in {path}")
                result[current][match.group(1)] = text
    for name in ("NETS", "SPECIALNETS"):
        if name not in result:
            sys.exit(f"eco_layers: {path} has no {name} section")
    return result


def by_layer(statement):
    """Routing of one net as a multiset of segments for each layer."""
    layers = collections.defaultdict(collections.Counter)
    for part in re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b)", statement):
        part = part.strip()
        match = ROUTE_WORDS.match(part)
        if match:
            words = part.split()
            layers[match.group(1)][" ".join(words[3:] if words[0] == "+" else words[2:])] += 1
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--touched", help="nets that the ECO rewired, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    touched = set(open(args.touched).read().split()) if args.touched else None

    before = sections(args.released)
    after = sections(args.changed)

    lines = []
    for section in ("NETS", "SPECIALNETS"):
        old, new = before[section], after[section]
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        layer_nets = collections.Counter()
        for name in changed + added:
            old_layers = by_layer(old.get(name, ""))
            new_layers = by_layer(new[name])
            for layer in set(old_layers) | set(new_layers):
                if old_layers.get(layer) != new_layers.get(layer):
                    layer_nets[layer] += 1
        lines.append(f"{section.lower()}: {len(changed)} changed, {len(added)} added, {len(removed)} removed")
        if touched is not None and section == "NETS":
            others = [name for name in changed + added if name.replace("\\", "") not in touched]
            lines.append(f"  {len(others)} of them were not rewired by the change and were rerouted by the router")
        for layer in sorted(layer_nets):
            lines.append(f"  {layer:6s} {layer_nets[layer]} nets")
        for name in changed + added:
            lines.append(f"  net {name}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  net ")))


if __name__ == "__main__":
    main()
