#!/usr/bin/env python3
#===============================================================================
# views_gds.py: read-back of the GDS view in KLayout
#===============================================================================
# Usage: views_gds.py GDS LEF LAYER_PROPERTIES TECHNOLOGY [EMPTY_LAYERS]

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

gds_file, lef_file, properties_file, technology_file = sys.argv[1:5]
empty_layers = sys.argv[5].split() if len(sys.argv) > 5 else []
failures = []

# Layers that neither platform file names
LISTED_LAYERS = {
    (31, 0): "soft placement blockages of the floorplan (PLACEMENT_BLK), which"
             " the flow's GDS merge writes from the DEF with no mask meaning",
}

# Layer names of the platform's KLayout properties, "M7 drawing" for 70/0
names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    source = entry.findtext("source", "")
    label = entry.findtext("name", "")
    match = re.match(r"(\d+)/(\d+)", source)
    if match and label:
        names[(int(match[1]), int(match[2]))] = " ".join(label.split()[3:]) or label

# Layer map of the platform's KLayout technology, "DIEAREA" for 235/0
technology = ElementTree.parse(technology_file).getroot()
layer_map = technology.findtext(".//lefdef/layer-map", "")
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map):
    names.setdefault((int(layer), int(datatype)), name)
if not layer_map:
    failures.append(f"no layer map in {technology_file}")

lef = open(lef_file).read()
macro = re.search(r"^MACRO (\S+)", lef, re.M)[1]
size = [float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups()]

layout = kdb.Layout()
layout.read(gds_file)
tops = layout.top_cells()
print(f"{gds_file}: {len(tops)} top cell(s), database unit {layout.dbu} um")
if [cell.name for cell in tops] != [macro]:
    failures.append(f"top cells {[cell.name for cell in tops]}, expected {macro} of the LEF")
    top = tops[0] if tops else None
else:
    top = tops[0]

#-------------------------------------------------------------------------------
# Outline
#-------------------------------------------------------------------------------
if top:
    box = top.dbbox()
    print(f"top cell {top.name}: ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um")
    if (round(box.left, 3), round(box.bottom, 3), round(box.width(), 3), round(box.height(), 3)) != (0, 0, *size):
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um at ({box.left}, {box.bottom}),"
                        f" LEF SIZE {size[0]} x {size[1]}")

#-------------------------------------------------------------------------------
# Layers
#-------------------------------------------------------------------------------
if top:
    print(f"\n{'layer':>8}  {'name':<16} {'shapes':>9}  reason")
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for layer, datatype, index in layers:
        name = names.get((layer, datatype), "?")
        reason = LISTED_LAYERS.get((layer, datatype), "")
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        print(f"{layer:>4}/{datatype:<3}  {name:<16} {count:>9}  {reason}")
        if count and name.split(" ")[0] in empty_layers:
            failures.append(f"{count} shapes on {name} ({layer}/{datatype})")
        if count and name == "?" and not reason:
            failures.append(f"{count} shapes on {layer}/{datatype}, a layer that the platform does not name")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"\nempty cells (abstracts without layout): {', '.join(empty) or 'none'}")

if failures:
    print("\nGDS read-back: FAIL")
    for failure in failures:
        print(f"  {failure}")
    sys.exit(1)
print("\nGDS read-back: PASS")
