#!/usr/bin/env python3
# ====================================================================
# scan_faults.py   Scan chain faults written into a netlist copy
# ====================================================================

import argparse
import re
import sys

# The chain reader is shared with the header writer; no cache is left
# beside the scripts.
sys.dont_write_bytecode = True
from scan_chains import read_chains


def instance_span(text, name):
    """Start and end of the statement that places instance name."""
    found = re.search(r"\\" + re.escape(name) + r"\s|\b" + re.escape(name) + r"\s*\(", text)
    if not found:
        sys.exit(f"instance {name} is not in the netlist")
    start = text.rfind(";", 0, found.start()) + 1
    return start, text.index(";", found.end())


def scan_input(text, name):
    start, end = instance_span(text, name)
    return re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[start:end]).group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
    return text[:start] + statement + text[end:]


def cut_scan_output(text, chain):
    """Splits scan_out[chain] from its driver: the netlist, the net that
    the driver now drives, and the net to drive the port."""
    wire = f"scan_fault_{chain}"
    assign = re.compile(r"assign scan_out\[%d\] = ([^;]+);" % chain)
    found = assign.search(text)
    if found:
        return assign.sub(f"assign scan_out[{chain}] = {wire};", text), found.group(1).strip(), wire
    pin = re.compile(r"(\.\w+\()\s*scan_out\[%d\]\s*\)" % chain)
    if len(pin.findall(text)) != 1:
        sys.exit(f"scan_out[{chain}] has no single driver to cut")
    return pin.sub(lambda match: f"{match.group(1)}{wire})", text), wire, f"scan_out[{chain}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    text = open(options.netlist).read()
    added = []
    wires = []

    for line in open(options.case):
        words = line.split("#")[0].split()
        if not words:
            continue
        chain, fault = int(words[0]), words[1]
        flops = chains[chain]

        # SI left open, so the chain shifts unknowns
        if fault == "open":
            text = set_scan_input(text, flops[int(words[2]) - 1], "")

        # One flop skipped: the chain is one shorter and flips polarity
        elif fault == "bypass":
            position = int(words[2])
            text = set_scan_input(text, flops[position], scan_input(text, flops[position - 1]))

        # An inverter or one more flop in front of the scan output
        elif fault in ("invert", "extend"):
            text, source, target = cut_scan_output(text, chain)
            if fault == "invert":
                added.append(f" INVx1_ASAP7_75t_L scan_fault_cell_{chain} (.A({source}), .Y({target}));\n")
            else:
                start, end = instance_span(text, flops[-1])
                pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", text[start:end]))
                added.append(f" SDFHx1_ASAP7_75t_L scan_fault_cell_{chain} (.CLK({pins['CLK']}), .D(1'b0),"
                             f" .SE({pins['SE']}), .SI({source}), .QN({target}));\n")
            wires.append(f" wire scan_fault_{chain};\n")
        else:
            sys.exit(f"unknown fault '{fault}' in {options.case}")
        print(f"chain {chain}: {' '.join(words[1:])}")

    # New nets are declared ahead of their first use
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    first = text.index("\n wire ") + 1
    text = text[:first] + "".join(wires) + text[first:]
    open(options.out, "w").write(text)


if __name__ == "__main__":
    main()
