# ==============================================================================
#  gds.py    final GDS and layout picture
# ==============================================================================

import os
import re
import sys

import pya

build = globals().get("build", os.environ.get("FLOW_BUILD", "build/flow"))
top = globals().get("top", os.environ.get("TOP", "vpd"))

# ------------------------------------------------------------------------------
#  Kit files
# ------------------------------------------------------------------------------

# The paths come from the generated technology set-up, so that every stage
# reads the same kit views.
settings = {}
with open(os.path.join(build, "tech", "tech.tcl")) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+::(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

klayout_tech = os.path.join(settings["kit_root"], "libs.tech", "klayout", "tech")
lef_files = [settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]]
gds_files = [settings["cell_gds"], settings["sram_gds"]]

# Empty cells of the SRAM's bit-cell kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# ------------------------------------------------------------------------------
#  DEF
# ------------------------------------------------------------------------------

# Every path is given absolute, because the technology's own LEF and map paths
# count from the DEF's folder and a miss loses the vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(klayout_tech, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "8_final.def"), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit("gds.py: the DEF holds no cell " + top)

# ------------------------------------------------------------------------------
#  Cell layouts
# ------------------------------------------------------------------------------

# The abstracts from LEF are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

errors = []
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != top and cell.parent_cells() == 0:
        errors.append("cell %s is an orphan" % cell.name)
if errors:
    sys.exit("gds.py: " + "; ".join(errors[:20]))

via_cells = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    sys.exit("gds.py: the layout holds no via cells")

# Time stamps are written as zero. The writer would otherwise put the time of
# writing into the library and every cell, and two builds would differ.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False

output = os.path.join(build, "8_final.gds")
result.write(output, save_options)
print("gds.py: wrote %s, %d cells, %d via cells" % (output, result.cells(), via_cells))

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(output, True)
view.load_layer_props(os.path.join(klayout_tech, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
picture = os.path.join(build, "reports", "layout.png")
view.save_image(picture, 1200, 620)
print("gds.py: wrote " + picture)
