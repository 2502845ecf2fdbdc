# ====================================================================
# drc_die.py   Marker classes of a whole-die DRC run
# ====================================================================

# Usage: python3 scripts/drc_die.py REPORT.lyrdb [...] --stock VIOLATIONS.txt [...]
# The reports are those of the parts of one run.
# Each --stock file is the marker list of a sign-off DRC run of the same
# layout. Every rule that it lists is one that stock blocks break too,
# since that run passed. A marker of any other rule fails.

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def rule_of(name, description):
    # The deck names some classes twice over, or leaves the name blank
    # and puts the rule into the description.
    text = name.strip() or description.strip()
    text = text.split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    if not re.fullmatch(r"[A-Z][A-Za-z0-9._\-]*", text):
        raise SystemExit(f"drc_die: cannot read a rule from class {name!r} ({description!r})")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--stock", nargs="+", required=True)
    args = parser.parse_args()

    stock = set()
    for path in args.stock:
        with open(path) as markers:
            for line in markers:
                fields = line.split()
                if len(fields) != 5:
                    raise SystemExit(f"drc_die: unread line in {path}: {line.rstrip()}")
                stock.add(fields[0])
    if not stock:
        raise SystemExit("drc_die: the sign-off marker lists name no rule")

    counts = collections.Counter()
    rules = set()
    for report in args.reports:
        classes = {}
        for event, element in ElementTree.iterparse(report, events=("end",)):
            if element.tag == "category" and element.find("name") is not None:
                name = element.findtext("name")
                classes[f"'{name}'"] = rule_of(name, element.findtext("description") or "")
                classes[name] = classes[f"'{name}'"]
                rules.add(classes[name])
            elif element.tag == "item":
                category = element.findtext("category")
                if category not in classes:
                    raise SystemExit(f"drc_die: marker of unknown class {category!r} in {report}")
                counts[classes[category]] += 1
                element.clear()
        if not classes:
            raise SystemExit(f"drc_die: {report} holds no rule classes")

    new = sorted(rule for rule in counts if rule not in stock)
    print(f"reports {len(args.reports)}, rules run {len(rules)}, markers {sum(counts.values())} in {len(counts)} rules")
    for rule, count in sorted(counts.items()):
        status = "stock" if rule in stock else "FAIL "
        print(f"{status}  {rule:<16} {count:>8}")
    if new:
        print(f"FAIL  markers in {len(new)} rules that sign-off's run of this layout did not list as stock: "
              + " ".join(new))
        return 1
    print(f"PASS  every marker is in a rule that sign-off's run of this layout lists as stock "
          f"({len(stock)} rules)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
