# ------------------------------------------------------------------
# gds.py   Check of the hand-off GDS, and its faulty copies
# ------------------------------------------------------------------
#
# klayout -zz -r scripts/views/gds.py -rd folder=DIR -rd lyp=LYP             check DIR/lpm.gds
# klayout -zz -r scripts/views/gds.py -rd folder=DIR -rd lyp=LYP -rd damage=1 write the faulty copies

import os
import re
import sys

import pya

top_name = "lpm"
gds = os.path.join(folder, "lpm.gds")
making_faults = "damage" in globals() and damage == "1"


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Layers of the kit
# ------------------------------------------------------------------

# GDS layer numbers by name, from the names of the kit's layer properties
# ('70 / 0 M7 drawing'); only the metals and vias are kept
try:
    with open(lyp) as source:
        names = re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([MV]\d+)\s", source.read())
except OSError as error:
    stop(f"layer properties: {error}")

numbers = {}
for layer, _, name in names:
    numbers[name] = int(layer)
if "M7" not in numbers or "M1" not in numbers:
    stop(f"{lyp} names no M1 or M7 layer")

# The stack ends at M7, so V7 and every layer from M8 up must be empty.
above = {number: name for name, number in numbers.items()
         if (name[0] == "M" and int(name[1:]) > 7) or (name[0] == "V" and int(name[1:]) >= 7)}
if not above:
    stop(f"{lyp} names no layer above M7")

# ------------------------------------------------------------------
# Faulty copies
# ------------------------------------------------------------------

# Each faulty folder already links the good views, so the link is
# deleted before the damaged file is written in its place.
if making_faults:
    for fault in ("gds_layer", "gds_top"):
        path = os.path.join(folder, f"bad_{fault}", "lpm.gds")
        if not os.path.islink(path):
            stop(f"{path} is not a link to the good view; run the damage step of flow/views.tcl first")
    layer = min(number for number, name in above.items() if name.startswith("M"))

    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        stop(f"{gds} has no cell {top_name}")
    box = pya.Box(0, 0, int(10 / layout.dbu), int(10 / layout.dbu))
    shapes = top.shapes(layout.layer(layer, 0))
    shapes.insert(box)
    path = os.path.join(folder, "bad_gds_layer", "lpm.gds")
    os.remove(path)
    layout.write(path)

    shapes.clear()
    top.name = "lpm_top"
    path = os.path.join(folder, "bad_gds_top", "lpm.gds")
    os.remove(path)
    layout.write(path)
    print(f"faulty copies: bad_gds_layer (a 10 um square on {above[layer]}), bad_gds_top (top cell lpm_top)")
    sys.exit(0)

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    stop(f"{gds} is missing or empty")
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"{gds}: {error}")

problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    problems.append(f"{gds}: top cells {', '.join(tops) or 'none'}, not {top_name} alone")

used = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    cells = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
    if cells:
        used.setdefault(info.layer, []).extend(cells)
for number, name in sorted(above.items()):
    if number in used:
        cells = used[number]
        problems.append(f"{gds}: shapes on {name} (layer {number}) in {len(cells)} cells, the first {cells[0]}")
for name in ("M1", "M7"):
    if numbers[name] not in used:
        problems.append(f"{gds}: no shape on {name} (layer {numbers[name]})")

fill = [cell.name for cell in layout.each_cell() if cell.name.startswith("FILLER") and cell.parent_cells()]
if not fill:
    problems.append(f"{gds}: no fill cell is placed")

for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(1)
size = layout.top_cell().dbbox()
print(f"check: {'lpm.gds':<16} top cell {top_name}, {size.width():.3f} x {size.height():.3f} um,"
      f" nothing above M7, {len(fill)} fill masters placed")
print(f"check: gds clean: {folder}")
