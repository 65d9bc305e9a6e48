#!/usr/bin/env python3
"""Map of routing markers as a PNG, with counts by layer and by region.

Usage: marker_map.py OUT_PNG WIDTH_UM HEIGHT_UM REPORT...

Reads reports in the router's format (a 'violation type:' line, then
'bbox = (x0, y0) - (x1, y1) on Layer L'), counts the markers in 6 um bins
of the die and draws each bin from white (none) through yellow and red to
black at the busiest bin. Prints the markers by layer and by half and third
of the die, so that a record can cite them. A marker that several reports
give (the same type, box and layer) counts once. A report without one
marker line that parses is an error.
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import colour, write_png  # noqa: E402

BIN_UM = 6.0
SCALE = 4
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    png_path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    bins = collections.Counter()
    layers = collections.Counter()
    kinds = collections.Counter()
    regions = collections.Counter()
    total = 0
    seen = set()
    for path in sys.argv[4:]:
        found = 0
        kind = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("violation type:"):
                    kind = line.split(":", 1)[1].strip()
                    continue
                match = BOX.search(line)
                if not match:
                    continue
                found += 1
                key = (kind,) + match.groups()
                if key in seen:
                    continue
                seen.add(key)
                total += 1
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                bins[(int(x / BIN_UM), int(y / BIN_UM))] += 1
                layers[match.group(5)] += 1
                kinds[kind] += 1
                regions["north" if y >= height / 2 else "south"] += 1
                regions[("west", "middle", "east")[min(2, int(3 * x / width))]] += 1
        if found == 0 and os.path.getsize(path) > 0:
            sys.exit(f"marker_map: no marker line parsed in {path}")
    columns, lines = int(width / BIN_UM) + 1, int(height / BIN_UM) + 1
    peak = max(bins.values()) if bins else 1
    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            pixels.extend(colour(bins[(column, line)] / peak) * SCALE)
        rows.extend([pixels] * SCALE)
    write_png(png_path, columns * SCALE, lines * SCALE, rows)
    print(f"markers: {total}, busiest {BIN_UM:.0f} um bin {peak}")
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in layers.most_common()))
    print("by type: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    print("by region: " + ", ".join(f"{name} {regions[name]}" for name in
                                     ("north", "south", "west", "middle", "east")))


if __name__ == "__main__":
    main()
