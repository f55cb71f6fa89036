# ============================================================================
# layout_gds_m8_box.py : GDS copy with one M8 box added
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Adds one 1 um box on M8 at the centre of the top cell")
parser.add_argument("--map", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

# M8 drawing layer, as KLayout itself reads the map
with open(arguments.map) as technology_file:
    technology = db.Technology.technology_from_xml(technology_file.read())
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map
if not layer_map.is_mapped(db.LayerInfo("M8")):
    sys.exit(f"{arguments.map} maps no layer named M8")
metal8 = layer_map.mapping(layer_map.logical(db.LayerInfo("M8")))

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
centre = top.bbox().center()
half = int(round(0.5 / layout.dbu))
box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
top.shapes(layout.layer(metal8.layer, metal8.datatype)).insert(box)
layout.write(arguments.target)
print(f"Wrote {arguments.target} with one box on {metal8.layer}/{metal8.datatype} (M8) in {top.name}")
