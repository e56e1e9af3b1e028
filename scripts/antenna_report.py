#!/usr/bin/env python3
# Antenna marker count

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the markers of an antenna rule-deck report.")
    parser.add_argument("report", help="marker database written by the rule deck")
    args = parser.parse_args()

    # Read the report and its rule list
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL, cannot read {args.report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna: FAIL, {args.report} has no rule list or no marker list")
        return 1
    rules = [category.findtext("name") for category in categories.findall("category")]
    if not rules:
        print(f"antenna: FAIL, {args.report} names no rule, so the deck did not run")
        return 1

    # Count the markers of each rule
    markers = collections.Counter(item.findtext("category", "").strip("'") for item in items.findall("item"))
    print(f"antenna: {len(rules)} rules checked, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"antenna: {rule} {count} markers")
    if markers:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
