"""Summarise a KLayout antenna report: one line per gate polygon over its limit.

The report is the lyrdb that the kit's antenna deck (or the per-layer copy
that `make antenna-report` makes) writes. A gate polygon is listed once, with the
highest cumulative ratio of any of its items and the layers it fails at.
The script fails if the file is missing or holds an item that it cannot
read.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    root = ElementTree.parse(path).getroot()
    gates = collections.OrderedDict()
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text for value in item.iter("value")]
        corner = re.match(r"polygon: \(([-\d.]+),([-\d.]+);", values[0])
        if corner is None:
            raise SystemExit(f"{path}: item without a polygon: {values[0]}")
        ratios = {}
        for value in values[1:]:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        sums = [ratio for name, ratio in ratios.items() if name.startswith("sum_")]
        if not sums:
            raise SystemExit(f"{path}: item {category} carries no cumulative ratio")
        key = (float(corner.group(1)), float(corner.group(2)))
        worst, layers = gates.get(key, (0.0, []))
        gates[key] = (max(worst, max(sums)), layers + [category])
    for (x, y), (worst, layers) in gates.items():
        print(f"gate polygon at {x:.3f} {y:.3f} um: cumulative ratio {worst:.1f}; {', '.join(layers)}")
    print(f"ANTENNA REPORT {len(gates)} gate polygons over their limit in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: antenna_report.py REPORT.lyrdb")
    main(sys.argv[1])
