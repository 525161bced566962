#!/usr/bin/env python3
"""Markers of a KLayout DRC report, with the cumulative ratio of each antenna marker."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        shape = ""
        ratios = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif not shape:
                shape = text
            else:
                raise ValueError(f"{path}: unparsed value '{text}' in a {category} marker")
        markers.append((category, cell, shape, ratios))
    return markers


# An Ant.b marker of a metal carries each layer's ratio, and its figure is their sum up to that metal.
def cumulative_ratio(category, ratios):
    metal = category.split("_", 1)[1]
    if metal not in METALS:
        raise ValueError(f"unknown metal in {category}")
    names = METAL_RATIOS[: METALS.index(metal) + 1]
    missing = [name for name in names if name not in ratios]
    if missing:
        raise ValueError(f"{category} marker without {', '.join(missing)}")
    return sum(ratios[name] for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--metal-ratio-allowed", type=float, default=None,
                        help="an Ant.b marker up to this cumulative ratio stands")
    parser.add_argument("--expect", default=None, help="a bad case: pass only when this category has a marker")
    args = parser.parse_args()

    markers = read_markers(args.report)
    counted = {}
    stand = 0
    for category, cell, shape, ratios in markers:
        if category.startswith("Ant.b_") and args.metal_ratio_allowed is not None:
            ratio = cumulative_ratio(category, ratios)
            if ratio <= args.metal_ratio_allowed:
                stand += 1
                continue
            print(f"marker {category} ratio {ratio:.1f} in {cell} at {shape}")
        else:
            print(f"marker {category} in {cell} at {shape}")
        counted[category] = counted.get(category, 0) + 1

    for category, count in sorted(counted.items()):
        print(f"category {category}: {count}")
    if args.metal_ratio_allowed is not None:
        print(f"antenna markers up to a ratio of {args.metal_ratio_allowed:g}: {stand}")

    if args.expect is not None:
        if counted.get(args.expect, 0) == 0:
            print(f"FAIL: the bad case has no {args.expect} marker, so the check is broken")
            return 1
        print(f"PASS: the bad case has {counted[args.expect]} {args.expect} markers, as it must")
        return 0
    if counted:
        print(f"FAIL: {sum(counted.values())} markers in {args.report}")
        return 1
    print(f"PASS: no marker in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
