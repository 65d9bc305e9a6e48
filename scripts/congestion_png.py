#!/usr/bin/env python3
"""Guide demand of one routing layer as a PNG.

Usage: congestion_png.py TSV LAYER OUT_PNG

Reads the table of scripts/congestion_map.tcl (layer, gcell corners,
usage, capacity), sums usage and capacity over blocks of 3 x 3 gcells and
draws the ratio from white (empty) through yellow and red to black at 1.5
times the capacity. Gcells without capacity on the layer are grey-blue.
Prints the share of blocks over their capacity.
"""
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import colour, write_png  # noqa: E402

BLOCK = 3
SCALE = 2
TOP = 1.5


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    tsv_path, layer, png_path = sys.argv[1:]
    cells = {}
    xs, ys = set(), set()
    with open(tsv_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["layer"] != layer:
                continue
            x0, y0 = float(row["x0"]), float(row["y0"])
            xs.add(x0)
            ys.add(y0)
            cells[(x0, y0)] = (int(row["usage"]), float(row["capacity"]))
    if not cells:
        sys.exit(f"congestion_png: no rows of layer {layer} in {tsv_path}")
    column_of = {x: index // BLOCK for index, x in enumerate(sorted(xs))}
    line_of = {y: index // BLOCK for index, y in enumerate(sorted(ys))}
    blocks = {}
    for (x0, y0), (usage, capacity) in cells.items():
        key = (column_of[x0], line_of[y0])
        total = blocks.setdefault(key, [0, 0.0])
        total[0] += usage
        total[1] += capacity
    columns = max(key[0] for key in blocks) + 1
    lines = max(key[1] for key in blocks) + 1
    rows = []
    over = 0
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            usage, capacity = blocks.get((column, line), (0, 0.0))
            if capacity <= 0:
                rgb = (200, 200, 230)
            else:
                ratio = usage / capacity
                over += ratio > 1.0
                rgb = colour(ratio / TOP)
            pixels.extend(rgb * SCALE)
        rows.extend([pixels] * SCALE)
    write_png(png_path, columns * SCALE, lines * SCALE, rows)
    print(f"{layer}: {over} of {len(blocks)} blocks of {BLOCK} x {BLOCK} gcells over their capacity "
          f"({100.0 * over / len(blocks):.1f}%)")


if __name__ == "__main__":
    main()
