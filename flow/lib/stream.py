# GDS from the final DEF

import os
import re
import sys
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
cells = kit + "/libs.ref/sg13g2_stdcell"
sram = kit + "/libs.ref/sg13g2_sram"
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Read the DEF with the kit's technology and layer map. The LEF paths are
# given in full, because the technology file would look for them beside
# the DEF and drop every via with only a warning.
technology = pya.Technology()
technology.load(kit + "/libs.tech/klayout/tech/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
options.lefdef_config.lef_files = [cells + "/lef/sg13g2_tech.lef", cells + "/lef/sg13g2_stdcell.lef"] + [
    sram + "/lef/" + name + ".lef" for name in srams]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print("stream: read " + def_file, flush=True)

# Empty the LEF views, keeping the vias, and read the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [cells + "/gds/sg13g2_stdcell.gds"] + [sram + "/gds/" + name + ".gds" for name in srams]:
    layout.read(gds)
    print("stream: merged " + gds, flush=True)

# Copy the design alone into a new layout
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# Stop on a cell without layout. The SRAM bit-cell kit has a few empty
# cells of its own, which are allowed.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("stream: %d cells without layout (%s), %d orphan cells (%s)" % (len(empty), " ".join(empty[:5]), len(orphans), " ".join(orphans[:5])))
    sys.exit(1)

final.write(gds_file)
print("stream: wrote " + gds_file, flush=True)
