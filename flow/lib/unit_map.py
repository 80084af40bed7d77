# Placement picture by unit

import sys

import numpy
import odb
from png_image import write_png

# Unit colours, by the first part of each instance name
COLOURS = {
    "u_pix_in": (230, 25, 75),
    "u_linebuf": (245, 130, 48),
    "u_window": (255, 225, 25),
    "g_lane": (210, 245, 60),
    "u_lane_tag": (210, 245, 60),
    "u_dotlist": (60, 180, 75),
    "u_vote": (0, 130, 200),
    "u_hist0": (70, 240, 240),
    "u_hist1": (70, 240, 240),
    "u_peak": (145, 30, 180),
    "u_lattice": (240, 50, 230),
    "u_sampler": (128, 0, 0),
    "u_result": (170, 110, 40),
    "u_seq": (128, 128, 0),
    "u_regs": (0, 0, 128),
    "u_regport": (0, 0, 128),
    "spare": (255, 255, 255),
}
OTHER = (90, 90, 96)
MACRO = (60, 60, 70)
BACKGROUND = (20, 20, 24)


def unit_of(name):
    if name.startswith("spare"):
        return "spare"
    head = name.split(".")[0].split("[")[0]
    return head


database, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND

# Paint macros and cells. Only registers keep their unit's name after
# flattening, so gates stay grey and the registers show the units.
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - int((box.yMax() - die.yMin()) * scale)
    y1 = max(y0 + 1, height - int((box.yMin() - die.yMin()) * scale))
    if master.isBlock():
        colour = MACRO
    else:
        unit = unit_of(inst.getName())
        colour = COLOURS.get(unit, OTHER)
        counts[unit if unit in COLOURS else "other"] = counts.get(unit if unit in COLOURS else "other", 0) + 1
    image[max(y0, 0):y1, max(x0, 0):x1] = colour

write_png(png_file, image)
print("unit_map: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
print(f"unit_map: wrote {png_file} ({width} x {height})")
