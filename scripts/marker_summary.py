#!/usr/bin/env python3
"""Count the markers of a KLayout report database, by rule and by cell.

Exits 0 when the report holds no marker, 1 when it holds any, and 2 when
the file is missing or cannot be read, so that a run that left no report
never reads as clean. A report without its category list is unreadable too.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="a .lyrdb file")
    parser.add_argument("--show", type=int, default=3, help="markers to print for each rule")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"markers: cannot read {args.report}: {error}")
        return 2
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print(f"markers: {args.report} is not a report database with categories and items")
        return 2

    rules = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    counts = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    shown = collections.defaultdict(list)
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        try:
            many = int(item.findtext("multiplicity", "1"))
        except ValueError:
            print(f"markers: unreadable multiplicity in {args.report}")
            return 2
        counts[rule] += many
        cells[rule][cell] += many
        if len(shown[rule]) < args.show:
            values = [v.text or "" for v in item.iter("value")]
            shown[rule].append(f"{cell}: " + "; ".join(values)[:160])

    print(f"markers: {args.report}: {len(rules)} rules read, {sum(counts.values())} markers")
    for rule, count in counts.most_common():
        where = ", ".join(f"{c} {n}" for c, n in cells[rule].most_common(4))
        print(f"  {rule:30s} {count:8d}   in {where}")
        for line in shown[rule]:
            print(f"      {line}")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
