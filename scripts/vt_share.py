#!/usr/bin/env python3
# ====================================================================
# vt_share.py   Threshold-voltage mix of the standard cells
# ====================================================================

# Counts placed instances, not area. Fill, tap and decap cells carry no
# logic and are left out, as are the SRAM macros, which are no standard
# cells. Tie cells, clock buffers, clock gates and flops all count.

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+([A-Za-z_]\w*)\b", re.M)


def masters(path):
    """Master name of every instance of a DEF or Verilog netlist."""
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("END COMPONENTS", start)
        if start < 0 or end < 0:
            sys.exit(f"{path}: no COMPONENTS section")
        return DEF_CELL.findall(text[start:end])
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [cell for cell in VERILOG_CELL.findall(text) if cell not in keywords]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT, percent")
    options = parser.parse_args()

    failed = False
    for path in options.designs:
        counts = collections.Counter()
        left_out = collections.Counter()
        for cell in masters(path):
            found = re.match(r"^(.*)_ASAP7_75t_([A-Z]+)$", cell)
            if not found:
                left_out["macro"] += 1
            elif PHYSICAL.match(found.group(1)):
                left_out["fill, tap, decap"] += 1
            elif found.group(2) in FLAVOURS:
                counts[FLAVOURS[found.group(2)]] += 1
            else:
                counts["other"] += 1

        total = sum(counts.values())
        print(f"{path}")
        print(f"  {'flavour':<8} {'cells':>8} {'share':>7}")
        for flavour in ("SLVT", "LVT", "RVT", "other"):
            share = 100.0 * counts[flavour] / total if total else 0.0
            print(f"  {flavour:<8} {counts[flavour]:>8} {share:>6.2f}%")
        print(f"  {'total':<8} {total:>8}")
        for kind, number in sorted(left_out.items()):
            print(f"  left out: {number} {kind} cells")

        if total == 0:
            print("FAIL  no standard cells found")
            failed = True
            continue
        if counts["other"]:
            print(f"FAIL  {counts['other']} cells of no known threshold flavour")
            failed = True
        slvt = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if slvt <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  SLVT share {slvt:.2f}% of {total} standard cells, limit {options.limit:g}%")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
