# Global-route congestion picture

import csv
import sys

import numpy

from png_image import write_png

# Usage in percent of the routing capacity, by colour
STEPS = [
    (0.0, (20, 20, 60)),
    (40.0, (30, 90, 200)),
    (70.0, (40, 190, 90)),
    (90.0, (240, 220, 40)),
    (100.0, (240, 60, 30)),
]
OVER = (255, 255, 255)


def colour(value):
    if value > STEPS[-1][0]:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(STEPS, STEPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STEPS[-1][1]


csv_file, png_file = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 0.4

# Read the tiles of the heat map
tiles = []
with open(csv_file) as handle:
    for row in csv.DictReader(handle):
        tiles.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
if not tiles:
    sys.exit("congestion_map: no tiles in " + csv_file)

# Paint each tile, north up
width = int(max(tile[2] for tile in tiles) * scale) + 1
height = int(max(tile[3] for tile in tiles) * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
for x0, y0, x1, y1, value in tiles:
    image[height - int(y1 * scale):height - int(y0 * scale), int(x0 * scale):int(x1 * scale)] = colour(value)
write_png(png_file, image)
over = sum(1 for tile in tiles if tile[4] > 100.0)
print(f"congestion_map: wrote {png_file} ({width} x {height}), {len(tiles)} tiles, {over} over capacity, "
      f"highest {max(tile[4] for tile in tiles):.0f}%")
