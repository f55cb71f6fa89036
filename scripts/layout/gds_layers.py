# ============================================================================
# gds_layers.py : metal shapes in a GDS, none above M7
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# V9 stays in the trimmed stack above M7, and the detailed route stage
# defines a via on it for the router; no shape may use it.
REMOVED = ["M8", "M9", "V7", "V8", "V9"]

parser = argparse.ArgumentParser(description="Counts shapes per metal layer and rejects any above M7")
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="KLayout technology file whose LEF/DEF layer map streamed the GDS")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish():
    if failures:
        print(f"gds-layers FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("gds-layers PASS")
    sys.exit(0)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# Each name takes the GDS layer numbers of its own entry and of its
# variants (M8.PIN, M8.LABEL). Every datatype on those numbers counts.
entries = []
try:
    root = ElementTree.parse(arguments.map).getroot()
    for element in root.iter("layer-map"):
        entries += re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", element.text or "")
except (OSError, ElementTree.ParseError) as error:
    fail(f"layer map {arguments.map} cannot be read: {error}")
    finish()

layer_numbers = {}
for name in METALS + REMOVED:
    if not any(entry == name for entry, _, _ in entries):
        fail(f"layer map {arguments.map} has no entry for {name}")
        continue
    layer_numbers[name] = sorted({int(number) for entry, number, _ in entries
                                  if entry == name or entry.startswith(name + ".")})
if failures:
    finish()

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if not os.path.isfile(arguments.gds):
    fail(f"{arguments.gds} does not exist")
    finish()
layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"{arguments.gds} cannot be read: {error}")
    finish()
top_cells = layout.top_cells()
if not top_cells:
    fail(f"{arguments.gds} holds no cell")
    finish()

# How often each cell is placed, through every level of the hierarchy
placements = {index: 0 for index in layout.each_cell_top_down()}
for cell in top_cells:
    placements[cell.cell_index()] = 1
for index in layout.each_cell_top_down():
    count = placements[index]
    if count == 0:
        continue
    for instance in layout.cell(index).each_inst():
        placements[instance.cell_index] += count * instance.size()

# ----------------------------------------------------------------------------
# Shapes per layer
# ----------------------------------------------------------------------------

print(f"GDS        {arguments.gds}")
print(f"layer map  {arguments.map}")
print(f"top cells  {' '.join(cell.name for cell in top_cells)}, {layout.cells()} cells in all")
print()
print(f"{'layer':<6} {'GDS layers':<12} {'shapes in cells':>16} {'placed shapes':>16} {'cells':>8}")

for name in METALS + REMOVED:
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in layer_numbers[name]]
    in_cells = 0
    placed = 0
    holders = {}
    for index in indexes:
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count == 0:
                continue
            in_cells += count
            placed += count * placements[cell.cell_index()]
            holders[cell.name] = holders.get(cell.name, 0) + count
    numbers = ",".join(str(number) for number in layer_numbers[name])
    print(f"{name:<6} {numbers:<12} {in_cells:>16} {placed:>16} {len(holders):>8}")
    if name in REMOVED and holders:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(holders.items())[:10])
        fail(f"{name}: {in_cells} shapes in {len(holders)} cells: {listed}")

print()
finish()
