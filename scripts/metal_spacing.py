#!/usr/bin/env python3
"""Summary of the metal edge spacing deck (scripts/metal_spacing.drc).

Reads the deck's marker database, counts the markers of each rule, gives the narrowest gap of each
and the first places, and exits 1 on any marker. A rule that the database does not list, an
unreadable database or a marker that cannot be parsed also fails: a check that did not run is no pass.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

RULES = {"M1": ["S.1", "S.2", "S.3", "S.4", "S.5", "S.6"], "M4": ["S.1", "S.2"]}
RULES["M2"] = RULES["M3"] = RULES["M1"]
RULES["M5"] = RULES["M4"]
LIMIT_NM = {"M1": {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31, "S.6": 20}, "M4": {"S.1": 24, "S.2": 40}}
LIMIT_NM["M2"] = LIMIT_NM["M3"] = LIMIT_NM["M1"]
LIMIT_NM["M5"] = LIMIT_NM["M4"]
EDGE = re.compile(r"\(([-\d.eE]+),([-\d.eE]+);([-\d.eE]+),([-\d.eE]+)\)")


def gap_nm(text):
    """The distance between the two edges of an edge pair, in nm."""
    edges = EDGE.findall(text)
    if len(edges) != 2:
        raise ValueError("not an edge pair: " + text)
    (ax1, ay1, ax2, ay2), (bx1, by1, bx2, by2) = [tuple(float(v) for v in e) for e in edges]

    def point_segment(px, py, x1, y1, x2, y2):
        dx, dy = x2 - x1, y2 - y1
        length2 = dx * dx + dy * dy
        t = 0.0 if length2 == 0 else max(0.0, min(1.0, ((px - x1) * dx + (py - y1) * dy) / length2))
        return ((px - x1 - t * dx) ** 2 + (py - y1 - t * dy) ** 2) ** 0.5

    return 1000.0 * min(point_segment(ax1, ay1, bx1, by1, bx2, by2), point_segment(ax2, ay2, bx1, by1, bx2, by2),
                        point_segment(bx1, by1, ax1, ay1, ax2, ay2), point_segment(bx2, by2, ax1, ay1, ax2, ay2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's marker database (.lyrdb)")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5", help="the layers the deck was run on")
    parser.add_argument("--name", default="", help="the layout's name, for the summary's first line")
    parser.add_argument("--places", type=int, default=5, help="places listed for each rule")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
        categories = [c.findtext("name") for c in root.find("categories")]
        items = root.find("items")
        if items is None:
            raise ValueError("no items section")
    except (OSError, ET.ParseError, TypeError, ValueError) as error:
        print(f"FAIL {args.name}: marker database {args.report} unreadable: {error}")
        return 1

    layers = args.layers.split(",")
    unknown = [layer for layer in layers if layer not in RULES]
    if unknown:
        print(f"FAIL {args.name}: no rules for {', '.join(unknown)}")
        return 1
    wanted = [f"{layer}.{rule}" for layer in layers for rule in RULES[layer]]
    missing = [name for name in wanted if name not in categories]
    markers = {name: [] for name in wanted}
    unparsed = 0
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        text = values[0].text if values is not None and len(values) else ""
        try:
            markers.setdefault(category, []).append((gap_nm(text), text))
        except ValueError:
            unparsed += 1

    failed = bool(missing) or unparsed > 0
    print(f"metal edge spacing {args.name}: {args.report}")
    for name in sorted(markers):
        found = markers[name]
        layer, rule = name.split(".", 1)
        limit = LIMIT_NM.get(layer, {}).get(rule)
        if found:
            failed = True
            narrowest = min(gap for gap, _ in found)
            print(f"  {name:8} FAIL {len(found):6} markers, narrowest {narrowest:.1f} nm (at least {limit} nm)")
            for gap, text in sorted(found)[: args.places]:
                print(f"           {gap:5.1f} nm  {text}")
        else:
            print(f"  {name:8} pass      0 markers (at least {limit} nm)")
    for name in missing:
        print(f"  {name:8} FAIL the database has no such rule: the deck did not measure it")
    if unparsed:
        print(f"  FAIL {unparsed} markers could not be read")
    print(("FAIL" if failed else "PASS") + f" metal edge spacing {args.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
