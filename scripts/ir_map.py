#!/usr/bin/env python3
"""Map of static IR drop from the voltage tables that scripts/ir_drop.tcl writes.

Usage: ir_map.py NET.voltage.csv SUPPLY_V OUT.ppm [CELL_UM [RED_MV]]

Each cell of a CELL_UM grid (2 um unless given) takes the worst drop of the
instance terminals inside it: for a VDD table the supply minus the voltage,
for a VSS table the voltage itself. Colours run from dark blue (no drop)
through green and yellow to red at the worst drop, or at RED_MV where two
maps must share a scale; empty cells stay black. The scale's end is printed,
so a picture is read with its figures. The output is a plain PPM; convert it
with 'magick OUT.ppm OUT.png'.
"""
import csv
import sys


def colour(f):
    """Blue, cyan, green, yellow, red for f from 0 to 1."""
    stops = [(0, 0, 128), (0, 160, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    f = min(max(f, 0.0), 1.0) * (len(stops) - 1)
    i = min(int(f), len(stops) - 2)
    t = f - i
    a, b = stops[i], stops[i + 1]
    return tuple(int(a[k] + (b[k] - a[k]) * t) for k in range(3))


def main(argv):
    if len(argv) not in (4, 5, 6):
        sys.exit(__doc__)
    table, supply, out = argv[1], float(argv[2]), argv[3]
    step = float(argv[4]) if len(argv) >= 5 else 2.0
    ground = "VSS" in table.split("/")[-1]
    points = []
    with open(table) as f:
        for row in csv.DictReader(f):
            try:
                x, y, v = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"ir_map: unparsed row {row}: {error}")
            points.append((x, y, v if ground else supply - v))
    if not points:
        sys.exit(f"ir_map: no rows in {table}")
    width = int(max(p[0] for p in points) / step) + 1
    height = int(max(p[1] for p in points) / step) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        i, j = int(y / step), int(x / step)
        if grid[i][j] is None or drop > grid[i][j]:
            grid[i][j] = drop
    worst = max(p[2] for p in points)
    red = float(argv[5]) / 1000 if len(argv) == 6 else worst
    with open(out, "w") as f:
        f.write(f"P3\n{width} {height}\n255\n")
        for i in reversed(range(height)):
            row = []
            for j in range(width):
                d = grid[i][j]
                row.append("0 0 0" if d is None else "%d %d %d" % colour(d / red if red > 0 else 0))
            f.write(" ".join(row) + "\n")
    print(f"IR MAP {table}: {len(points)} terminals, {width} x {height} cells of {step} um, "
          f"worst {worst * 1000:.2f} mV, red = {red * 1000:.2f} mV")


if __name__ == "__main__":
    main(sys.argv)
