"""Summarise a KLayout antenna report: one line per gate polygon over its limit.

The report is the lyrdb that the kit's antenna deck (or the per-layer copy
that `make antenna-report` makes) writes. A gate polygon is listed once, with the
highest cumulative ratio of any of its items and the layers it fails at.
Where the report carries the areas of each layer's net (the per-layer copy
adds them), the first failing layer's gate, layer and diffusion areas are
printed too: a diffusion of 0.16 um2 or more there would have protected the
gate. The script fails if the file is missing or holds an item that it
cannot read.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's names of each rule's layer, as in its ratio properties.
LAYER_KEYS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
              "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
              "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def net_areas(path, category, ratios):
    """The gate, layer and diffusion areas of the net at the item's layer, or
    an empty string where the report carries no areas at all."""
    if not any(name.startswith("d_") for name in ratios):
        return ""
    rule = re.match(r"Ant\.[bdef]_(\w+)$", category)
    if rule is None or rule.group(1) not in LAYER_KEYS:
        return ""
    key = LAYER_KEYS[rule.group(1)] + "_ratio"
    try:
        return (f"{rule.group(1)}: gate {ratios['g_' + key]:.5g} um2, {rule.group(1)} {ratios['a_' + key]:.5g} um2, "
                f"diffusion {ratios['d_' + key]:.5g} um2")
    except KeyError as missing:
        raise SystemExit(f"{path}: item {category} carries areas but not {missing}")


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
        worst, layers, areas = gates.get(key, (0.0, [], None))
        if areas is None:
            areas = net_areas(path, category, ratios)
        gates[key] = (max(worst, max(sums)), layers + [category], areas)
    for (x, y), (worst, layers, areas) in gates.items():
        print(f"gate polygon at {x:.3f} {y:.3f} um: cumulative ratio {worst:.1f}; {', '.join(layers)}")
        if areas:
            print(f"    at {areas}")
    print(f"ANTENNA REPORT {len(gates)} gate polygons over their limit in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: antenna_report.py REPORT.lyrdb")
    main(sys.argv[1])
