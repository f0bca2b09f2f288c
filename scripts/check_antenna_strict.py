#!/usr/bin/env python3
# ============================================================================
# check_antenna_strict.py   Violations in a strict antenna report database
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a report database ({root.tag})")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path}: no categories or items section")
    names = [category.findtext("name", "").strip() for category in categories.iter("category")]
    if not any(name.startswith("Ant.") for name in names):
        raise ValueError(f"{path}: no antenna rule among {len(names)} categories")
    counts = Counter()
    for item in items.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        if not category:
            raise ValueError(f"{path}: an item without a category")
        counts[category] += 1
    return names, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        names, counts = read_report(args.report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"FAIL antenna-strict: {error}")
        return 1

    lines = [f"# written by scripts/check_antenna_strict.py from {args.report}",
             f"rules {len(names)}"]
    for name in names:
        lines.append(f"{name:24s} {counts.get(name, 0)}")
    unknown = sorted(set(counts) - set(names))
    for name in unknown:
        lines.append(f"{name:24s} {counts[name]} (not a listed rule)")
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")

    total = sum(counts.values())
    if total:
        worst = ", ".join(f"{name} {count}" for name, count in counts.most_common(5))
        print(f"FAIL antenna-strict: {total} violations ({worst})")
        return 1
    print(f"PASS antenna-strict: no violation of the {len(names)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
