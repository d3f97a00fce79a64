# ------------------------------------------------------------------
# fingerprint_gds.py   Hashes of the base layers of a GDS
# ------------------------------------------------------------------
#
# klayout -zz -r scripts/fingerprint/fingerprint_gds.py -rd gds=GDS -rd lyp=LYP -rd part=FILE
# klayout -zz -r scripts/fingerprint/fingerprint_gds.py -rd gds=GDS -rd copy=GDS -rd change=CHANGE [-rd layer=L/D]
#
# CHANGE is shift (one shape one unit up), remove (one shape) or flatten.

import hashlib
import os
import re
import sys
import time

import pya

start = time.time()


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_key(text):
    found = re.fullmatch(r"(\d+)/(\d+)", text)
    if not found:
        stop(f"layer '{text}' is not LAYER/DATATYPE")
    return int(found.group(1)), int(found.group(2))


# ------------------------------------------------------------------
# Changed copies
# ------------------------------------------------------------------

# first shape on the layer, the top cell before the others by name
if "copy" in globals():
    layout, top = read_layout(gds)
    if change == "flatten":
        layout.flatten(top.cell_index(), -1, True)
        layout.write(copy)
        print(f"fingerprint_gds.py: {copy}, {gds} flattened in {time.time() - start:.0f} s")
        sys.exit(0)
    if change not in ("shift", "remove"):
        stop(f"change '{change}' is not shift, remove or flatten")

    number, datatype = layer_key(layer)
    index = layout.find_layer(number, datatype)
    if index is None:
        stop(f"{gds} has no layer {layer}")
    cells = [top] + sorted((cell for cell in layout.each_cell() if cell is not top), key=lambda cell: cell.name)
    owner = next((cell for cell in cells if not cell.shapes(index).is_empty()), None)
    if owner is None:
        stop(f"{gds} has no shape on layer {layer}")
    shapes = owner.shapes(index)
    chosen = min(shapes.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
    before = str(chosen)
    if change == "shift":
        chosen.transform(pya.Trans(0, 1))
    else:
        shapes.erase(chosen)
    layout.write(copy)
    print(f"fingerprint_gds.py: {copy}, {change} of {before} on {layer} in cell {owner.name}")
    sys.exit(0)

# ------------------------------------------------------------------
# Layers below V1
# ------------------------------------------------------------------

# Layer names come from the kit's layer properties ('21 / 0 V1 drawing').
# V1 and M2 upward are the routing that a later change may touch, and
# every other layer counts as base, unnamed ones included.
try:
    with open(lyp) as source:
        entries = re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", source.read())
except OSError as error:
    stop(f"layer properties: {error}")

names = {}
upper = set()
for number, datatype, name in entries:
    key = (int(number), int(datatype))
    names[key] = re.sub(r"\s+", "_", name)
    found = re.match(r"([MV])(\d+)\s", name + " ")
    if found and int(found.group(2)) >= (1 if found.group(1) == "V" else 2):
        upper.add(key)
for name in ("M1_drawing", "V1_drawing"):
    if name not in names.values():
        stop(f"{lyp} names no {name.replace('_', ' ')} layer")

# ------------------------------------------------------------------
# Hashes
# ------------------------------------------------------------------

layout, top = read_layout(gds)
lines = [f"top {top.name}", f"gds_units {round(1 / layout.dbu)}"]
hashed = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in upper:
        continue

    # Merged polygons depend neither on the cell hierarchy nor on how the
    # shapes were cut, and sorting their text fixes the order.
    region = pya.Region(top.begin_shapes_rec(index))
    polygons = sorted(str(polygon) for polygon in region.merged().each())
    texts = sorted({f"{text.string}\t{text.trans.rot}\t{text.x}\t{text.y}"
                    for text in pya.Texts(top.begin_shapes_rec(index)).each()})
    if not polygons and not texts:
        continue
    digest = hashlib.sha256()
    for polygon in polygons:
        digest.update(f"polygon {polygon}\n".encode())
    for text in texts:
        digest.update(f"text {text}\n".encode())
    hashed.append((key, f"layer {key[0]}/{key[1]} {names.get(key, 'unnamed')} polygons {len(polygons)}"
                        f" texts {len(texts)} sha256 {digest.hexdigest()}"))

m1 = next(key for key, name in names.items() if name == "M1_drawing")
if m1 not in [key for key, _ in hashed]:
    stop(f"{gds} has no shape on M1 ({m1[0]}/{m1[1]})")
lines.append(f"layers {len(hashed)}")
lines += [line for _, line in sorted(hashed)]

with open(part + ".tmp", "w") as target:
    target.write("\n".join(lines) + "\n")
os.replace(part + ".tmp", part)
print(f"fingerprint_gds.py: {len(hashed)} base layers of {gds} in {time.time() - start:.0f} s")
