# ==============================================================================
#  layout_picture.py    layout picture with the spare groups marked
# ==============================================================================

import os
import re
import sys

import pya

gds = globals().get("gds", "build/flow/8_final.gds")
listing = globals().get("listing", "build/rc/spare_report_8_final.cells.txt")
tech = globals().get("tech", "build/flow/tech/tech.tcl")
picture = globals().get("picture", "runs/layout.png")

for path in (gds, listing, tech):
    if not os.path.isfile(path):
        sys.exit("layout_picture.py: no file " + path)

kit_root = None
with open(tech) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+::kit_root\s+(\S+)\s*$", line)
        if match:
            kit_root = match.group(1)
if kit_root is None:
    sys.exit("layout_picture.py: no kit_root in " + tech)
layer_properties = os.path.join(kit_root, "libs.tech", "klayout", "tech", "sg13g2.lyp")

# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------

# Each group's box from its cells' origins, widened so that a group of 16 um
# shows at the picture's scale of about 2.4 um a pixel.
groups = {}
with open(listing) as handle:
    next(handle)
    for line in handle:
        fields = line.split()
        if len(fields) != 7:
            sys.exit("layout_picture.py: unread line in %s: %s" % (listing, line.strip()))
        group, x, y = fields[0], float(fields[4]), float(fields[5])
        box = groups.setdefault(group, [x, y, x, y])
        groups[group] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not groups:
    sys.exit("layout_picture.py: no spares in " + listing)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(1000, 0))
widen = 9.0
for x1, y1, x2, y2 in groups.values():
    top.shapes(marker).insert(pya.DBox(x1 - widen, y1 - widen, x2 + widen, y2 + widen))

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layer_properties)
node = pya.LayerPropertiesNode()
node.source = "1000/0@1"
node.name = "spare groups"
node.fill_color = 0xff00ff
node.frame_color = 0xff00ff
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 620)
print("layout_picture.py: wrote %s with %d spare groups" % (picture, len(groups)))
