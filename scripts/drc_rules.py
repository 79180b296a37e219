#!/usr/bin/env python3
# DRC markers by rule

import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: drc_rules.py REPORT.lyrdb')
    path = sys.argv[1]
    print(f'reading {path}')
    root = ElementTree.parse(path).getroot()
    categories = root.find('categories')
    items = root.find('items')
    if categories is None or items is None:
        sys.exit(f'{path}: no categories or items section')

    # Count the markers of each rule
    counts = {category.findtext('name'): 0 for category in categories.iter('category')}
    for item in items.iter('item'):
        rule = (item.findtext('category') or '').strip("'")
        if rule not in counts:
            sys.exit(f'{path}: marker of unknown rule {rule}')
        counts[rule] += 1

    total = sum(counts.values())
    for rule, count in sorted(counts.items()):
        if count:
            print(f'{rule:24s} {count:8d}')
    print(f'{len(counts)} rules checked, {total} markers')
    sys.exit(1 if total else 0)


if __name__ == '__main__':
    main()
