import csv
import sys

import klayout.lay as lay

# a map of each tile's busiest layer, from congestion_map.tcl's numbers
# A net whose guides touch a tile is counted there whether or not it takes a track, so the
# figures are relative demand, scaled here to the busiest tile, not a use of capacity.
source, target = sys.argv[1], sys.argv[2]
scale = int(sys.argv[3]) if len(sys.argv) > 3 else 12

use = {}
layers = {}
with open(source) as handle:
    for row in csv.DictReader(handle):
        key = (int(row["column"]), int(row["row"]))
        ratio = int(row["nets"]) / float(row["capacity"])
        if ratio > use.get(key, (-1.0, ""))[0]:
            use[key] = (ratio, row["layer"])
        layers.setdefault(row["layer"], []).append(ratio)
if not use:
    sys.exit(f"congestion_png: no tiles in {source}")

columns = max(key[0] for key in use) + 1
rows = max(key[1] for key in use) + 1
image = lay.PixelBuffer(columns * scale, rows * scale)


def colour(ratio):
    # blue below a quarter, then green, yellow and red at full use
    steps = [(0.0, (20, 20, 90)), (0.25, (30, 120, 200)), (0.5, (40, 180, 60)), (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(1.0, ratio))
    for (low, first), (high, second) in zip(steps, steps[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(first, second))
            return (0xFF << 24) | (red << 16) | (green << 8) | blue
    return 0xFFDC1E1E


highest = max(ratio for ratio, _ in use.values())
for (column, row), (ratio, _) in use.items():
    pixel = colour(ratio / highest)
    for dy in range(scale):
        for dx in range(scale):
            image.set_pixel(column * scale + dx, (rows - 1 - row) * scale + dy, pixel)
image.write_png(target)

for name, ratios in sorted(layers.items()):
    ratios.sort()
    print(f"congestion_png: {name} nets per track, median {ratios[len(ratios) // 2]:.2f}, "
          f"99th percentile {ratios[int(len(ratios) * 0.99)]:.2f}, highest {ratios[-1]:.2f}")
hot = sorted(use.items(), key=lambda item: -item[1][0])[:5]
for (column, row), (ratio, layer) in hot:
    print(f"congestion_png: tile at {column * 5.4:.0f},{row * 5.4:.0f} um, {layer} at {ratio:.2f}")
