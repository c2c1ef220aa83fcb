import os
import sys

import pya

# in_def and out_gds come from klayout -rd

flow_home = os.environ["FLOW_HOME"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# DEF READER
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", sram + ".lef"),
]
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
top_name = layout.top_cell().name

# CELL LAYOUTS
# The DEF reader makes each cell from its LEF abstract. Those are emptied and filled again
# from the kit's GDS, while the via cells stay.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
layout.read(os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", sram + ".gds"))

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT")]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
if missing or orphans:
    print("stream: cells without layout %s, orphan cells %s" % (missing[:5], orphans[:5]))
    sys.exit(1)

# PIN LABELS
# The map file writes each port's shape on the layer's pin datatype (2) and its name on the
# text datatype (25). KLayout's LVS reads the text datatype, Magic takes a port only from a
# label on the pin datatype, so every name is written on both.
labels = 0
for layer_index in result.layer_indexes():
    info = result.get_info(layer_index)
    if info.datatype != 25:
        continue
    pin_layer = result.layer(info.layer, 2)
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        top.shapes(pin_layer).insert(shape.text)
        labels += 1
print("stream: %d port labels" % labels)
if labels == 0:
    print("stream: no port labels were written")
    sys.exit(1)

result.write(out_gds)
