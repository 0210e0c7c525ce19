"""Summarizes a KLayout antenna report database (.lyrdb) by gate.

python3 scripts/antenna_report.py REPORT.lyrdb

The stricter antenna deck (make antenna-strict) marks each gate polygon
over its ratio limit once for every layer whose cumulative ratio breaks
the rule. This prints one line for each marked polygon with its largest
cumulative ratio and the first layer that breaks, and a count. It is a
report, not a gate: it exits 0 whatever it finds, and 1 only when the
database is missing or cannot be read.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA REPORT FAILED: {error}")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print("ANTENNA REPORT FAILED: no <items> in the database")
        sys.exit(1)
    polygons = {}
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = []
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: ([-\d.e+]+)$", value)
            if match:
                ratios.append(float(match.group(2)))
        if polygon is None or not ratios:
            print(f"ANTENNA REPORT FAILED: an item of {category} has no polygon or no cumulative ratio")
            sys.exit(1)
        corner = re.match(r"polygon: \(([-\d.]+),([-\d.]+)", polygon)
        key = (float(corner.group(1)), float(corner.group(2)))
        worst, first = polygons.get(key, (0.0, category))
        polygons[key] = (max(worst, max(ratios)), first)
    for (x, y), (worst, first) in sorted(polygons.items(), key=lambda entry: -entry[1][0]):
        print(f"gate polygon at ({x:.2f}, {y:.2f}) um  cumulative ratio {worst:.1f}  first marked by {first}")
    largest = max((worst for worst, _ in polygons.values()), default=0.0)
    print(f"ANTENNA REPORT: {len(polygons)} gate polygons marked, largest cumulative ratio {largest:.1f}")


if __name__ == "__main__":
    main()
