#!/usr/bin/env python3
# ====================================================================
# eco_reuse.py   Cells whose logic the released layout keeps unchanged
# ====================================================================

"""Lists the instances of a released layout that an ECO may reuse. A
combinational cell of the synthesized netlist qualifies when the layout
still drives each of its inputs from the same cell and pin, through
buffers or an even number of inverters that layout repair put in, and
each of those drivers qualifies in turn. Registers, clock gates, macros,
ties and ports qualify by name. The list is written as the COMPONENTS
section of a DEF file."""

import argparse
import re
import sys

sys.setrecursionlimit(200000)

LEAF_MASTERS = re.compile(r"^(DFF|SDF|ICG|TIE|fakeram)")
OUTPUT_PINS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L"}


def read_netlist(path):
    """({instance: (master, {pin: net})}, {net: (instance, pin)}, input ports)"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    inputs = set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declared = re.match(r"^(?:module\s+\S+\s*\(.*\)\s*)?(input|output|wire|inout)\s+(\[[^\]]*\]\s*)?(.*)$", statement)
        if declared:
            if declared.group(1) == "input":
                for name in declared.group(3).split(","):
                    name = name.strip().lstrip("\\")
                    if declared.group(2):
                        high, low = (int(part) for part in declared.group(2).strip()[1:-1].split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if statement.startswith(("module", "endmodule", "assign")):
            if statement.startswith("assign"):
                sys.exit(f"eco_reuse: {path}: assign statements are not read: {statement[:80]}")
            continue
        found = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if found is None:
            sys.exit(f"eco_reuse: {path}: cannot read '{statement[:80]}'")
        master, name, body = found.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net and (pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))):
                drivers[net] = (name, pin)
    return instances, drivers, inputs


def family(master):
    """Cell function without drive strength and threshold voltage."""
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="released synthesized netlist")
    parser.add_argument("--layout", required=True, help="released routed netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth, synth_drivers, synth_inputs = read_netlist(args.synth)
    layout, layout_drivers, layout_inputs = read_netlist(args.layout)

    def source(net, drivers, inputs, instances, inserted):
        """The first driver of a net that synthesis made, and the parity of
        inverters that layout put in before it."""
        parity = 0
        while True:
            if net in inputs:
                return ("port", net), parity
            if net not in drivers:
                return None, parity
            name, pin = drivers[net]
            master = instances[name][0]
            if inserted(name) and re.match(r"^(BUF|HB|INV)", master):
                parity ^= master.startswith("INV")
                net = instances[name][1].get("A")
                continue
            return (name, pin), parity

    kept = {}

    def qualifies(name):
        if name in kept:
            return kept[name]
        kept[name] = False
        if name not in layout:
            return False
        master = synth[name][0]
        if LEAF_MASTERS.match(master):
            kept[name] = True
            return True
        if family(master) != family(layout[name][0]):
            return False
        # Repair may swap pins of one symmetric group (A1 and A2 of an
        # AO21, or the inputs of a NAND2), so drivers are compared by group.
        groups = {}
        for pin, net in synth[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            wanted, _ = source(net, synth_drivers, synth_inputs, synth, lambda other: False)
            found, parity = source(layout[name][1].get(pin, ""), layout_drivers, layout_inputs, layout,
                                   lambda other: other not in synth)
            if wanted is None or found is None or parity:
                return False
            group = re.match(r"^([A-Z]+)\d+$", pin)
            key = group.group(1) if group else "single"
            groups.setdefault(key, ([], []))
            groups[key][0].append(wanted)
            groups[key][1].append(found)
        for wanted_group, found_group in groups.values():
            if sorted(wanted_group) != sorted(found_group):
                return False
            for wanted in wanted_group:
                if wanted[0] != "port" and not qualifies(wanted[0]):
                    return False
        kept[name] = True
        return True

    names = []
    rejected = 0
    for name in layout:
        if name in synth and not LEAF_MASTERS.match(synth[name][0]) and not qualifies(name):
            rejected += 1
            continue
        names.append(name)

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_reuse.py from {args.synth} and {args.layout}\n")
        handle.write(f"COMPONENTS {len(names)} ;\n")
        for name in names:
            handle.write(f"    - {name} {layout[name][0]} ;\n")
        handle.write("END COMPONENTS\n")
    print(f"eco_reuse: {len(names)} instances may be reused, {rejected} cells of the synthesized netlist "
          f"no longer hold their logic in the layout")


if __name__ == "__main__":
    main()
