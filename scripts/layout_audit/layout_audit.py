# ------------------------------------------------------------------
# layout_audit.py   Clock spacing and SE pins beside supply stacks
# ------------------------------------------------------------------
#
# klayout -zz -r scripts/layout_audit/layout_audit.py -rd def_file=DEF -rd odb=ODB -rd spef=SPEF
#     -rd tech=DIR -rd platform=DIR -rd report=FILE -rd work=DIR [-rd bad=1]

import glob
import math
import os
import re
import subprocess
import sys
import time

import pya

METALS = ("M2", "M3", "M4", "M5", "M6", "M7")
ORIENTS = ("N", "S", "FN", "FS")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SESSION_LIMIT = 2
SESSION_TIMEOUT = 1200
FAKE_NET = "audit_fake_net"

# layout units per nm, as KLayout reads a DEF
SCALE = 4
GRID = 2000

start_time = time.time()
making_faults = globals().get("bad", "0") == "1"
sta_script = os.path.join("scripts", "layout_audit", "layout_audit_sta.tcl")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def lef_files():
    files = [os.path.join(tech, "asap7_tech_m7.lef")]
    files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    return files


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Failure(f"{path} is missing") from error


def read_technology(path):
    """Width and spacing of each metal, and the metal shapes of each via, in nm."""
    text = read_text(path)
    metals = {}
    for name in ("M1",) + METALS:
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not block:
            raise Failure(f"{path} has no layer {name}")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
        if not width or not spacing:
            raise Failure(f"{path}: no plain WIDTH or SPACING in layer {name}")
        metals[name] = (round(float(width.group(1)) * 1000), round(float(spacing.group(1)) * 1000))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.M | re.S):
        shapes = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in METALS + ("M1",):
                shapes.setdefault(layer, []).append(tuple(round(float(word) * 1000) for word in words[1:5]))
        vias[name] = shapes
    if "VIA23" not in vias:
        raise Failure(f"{path} defines no VIA23")
    return metals, vias


def read_scan_pins(paths):
    """Size and M2 rectangles of the SE pin of each SDFH master, in nm."""
    masters = {}
    for path in paths[1:]:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (SDFH\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            pin = re.search(r"^\s*PIN SE\s*$(.*?)^\s*END SE\s*$", body, re.M | re.S)
            if not size or not pin:
                raise Failure(f"{path}: {name} has no SIZE or no SE pin")
            strips = []
            layer = None
            for line in pin.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "M2":
                    strips.append(tuple(round(float(word) * 1000) for word in words[1:5]))
            if not strips:
                raise Failure(f"{path}: the SE pin of {name} has no M2 shape")
            masters[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), strips)
    if not masters:
        raise Failure("no SDFH master in the cell LEFs")
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Block:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.rules = {}
        self.rules_section = False
        self.flops = []
        self.nets = []
        self.uses = []
        self.net_rules = []
        self.supply = []
        # boxes and their nets by metal
        self.boxes = {metal: [] for metal in METALS}
        self.owners = {metal: [] for metal in METALS}
        self.supply_boxes = {metal: [] for metal in METALS}
        self.pad_boxes = []
        self.pad_types = []
        # statements of ruled nets, plain and TAPER
        self.ruled_pieces = [0, 0]


def via_from_rule(name, words, metals):
    """Metal shapes of a DEF via given by a via rule's parameters."""
    values = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise Failure(f"unparsed via {name}: {' '.join(words)}")
        key = words[index + 1]
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
        if count is None:
            raise Failure(f"unparsed via {name}: {key}")
        values[key] = words[index + 2:index + 2 + count]
        index += 2 + count
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
        if key not in values:
            raise Failure(f"via {name} has no {key}")
    cut_x, cut_y = (int(word) for word in values["CUTSIZE"])
    space_x, space_y = (int(word) for word in values["CUTSPACING"])
    rows, columns = (int(word) for word in values["ROWCOL"])
    enclosure = [int(word) for word in values["ENCLOSURE"]]
    origin = [int(word) for word in values.get("ORIGIN", ["0", "0"])]
    offset = [int(word) for word in values.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = values["LAYERS"]
    shapes = {}
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        if layer not in metals:
            raise Failure(f"via {name} names an unknown layer {layer}")
        cx, cy = origin[0] + ox, origin[1] + oy
        shapes[layer] = [(cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey)]
    return shapes


def via_from_rects(name, words, metals):
    if "POLYGON" in words:
        raise Failure(f"unparsed via {name}: polygons")
    shapes = {}
    for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
        if layer in metals:
            x0, y0, x1, y1 = (int(value) for value in corners)
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not shapes:
        raise Failure(f"unparsed via {name}: no metal shape")
    return shapes


def statements(source, end):
    """Statements of a DEF section, each as its words, up to the line END <end>."""
    words = []
    for line in source:
        if line.startswith(f"END {end}"):
            if words:
                raise Failure(f"unterminated statement in {end}: {' '.join(words[:8])}")
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
    raise Failure(f"no END {end}")


def add_box(block, layer, box, owner, special):
    if layer not in block.boxes:
        return
    if special:
        block.supply_boxes[layer].append(box)
    else:
        block.boxes[layer].append(box)
        block.owners[layer].append(owner)


def place_via(block, name, x, y, owner, special):
    for layer, rects in block.vias[name].items():
        for x0, y0, x1, y1 in rects:
            box = (x + x0, y + y0, x + x1, y + y1)
            add_box(block, layer, box, owner, special)
            if special and layer == "M3":
                block.pad_boxes.append(box)
                block.pad_types.append(name)


def read_routing(block, words, index, owner, width_of, special):
    """Wires and vias of a net's routing, from its '+ ROUTED' up to the next key or the end."""
    name = block.supply[owner] if special else block.nets[owner]
    index += 2
    while True:
        layer = words[index]
        index += 1
        taper = False
        if special:
            width = int(words[index])
            index += 1
        else:
            taper = words[index] == "TAPER"
            index += taper
            width = width_of(layer, taper)
        last = None
        while True:
            word = words[index]
            if word == ";":
                return index
            if word == "NEW":
                index += 1
                break
            if word == "+":
                key = words[index + 1]
                if key == "SHAPE":
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER"):
                    index += 2
                    break
                return index
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or (last is None and "*" in values):
                    raise Failure(f"unparsed point in net {name}: {' '.join(words[index:close + 1])}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if last is not None:
                    add_wire(block, layer, last, point, width, owner, special, name)
                last = point
                index = close + 1
            elif word == "RECT" and last is not None and words[index + 1] == "(" and words[index + 6] == ")":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                add_box(block, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), owner, special)
                index += 7
            elif word in block.vias and last is not None:
                place_via(block, word, last[0], last[1], owner, special)
                index += 1
            else:
                raise Failure(f"unparsed word '{word}' in the routing of net {name}")


def add_wire(block, layer, first, second, width, owner, special, name):
    (x0, y0, e0), (x1, y1, e1) = first, second
    half = width / 2
    default = 0 if special else half
    e0 = default if e0 is None else e0
    e1 = default if e1 is None else e1
    if x0 == x1 and y0 == y1:
        return
    if x0 != x1 and y0 != y1:
        raise Failure(f"net {name} has a diagonal wire on {layer}")
    if y0 == y1:
        (low, e_low), (high, e_high) = sorted(((x0, e0), (x1, e1)))
        box = (low - e_low, y0 - half, high + e_high, y0 + half)
    else:
        (low, e_low), (high, e_high) = sorted(((y0, e0), (y1, e1)))
        box = (x0 - half, low - e_low, x0 + half, high + e_high)
    add_box(block, layer, box, owner, special)


def read_def(path, metals, tech_vias):
    block = Block()
    block.vias = dict(tech_vias)
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"{path} is missing") from error
    sections = set()
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                block.units = int(words[3])
            elif words[0] == "VIAS":
                sections.add("VIAS")
                for statement in statements(source, "VIAS"):
                    name, body = statement[1], statement[2:-1]
                    if "VIARULE" in body:
                        block.vias[name] = via_from_rule(name, body, metals)
                    else:
                        block.vias[name] = via_from_rects(name, body, metals)
            elif words[0] == "NONDEFAULTRULES":
                block.rules_section = True
                for statement in statements(source, "NONDEFAULTRULES"):
                    rule = {}
                    for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)",
                                                            " ".join(statement)):
                        rule[layer] = (int(width), int(spacing))
                    if any(metal not in rule for metal in METALS):
                        raise Failure(f"rule {statement[1]} gives no width and spacing on some of M2 to M7")
                    block.rules[statement[1]] = rule
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in statements(source, "COMPONENTS"):
                    if not statement[2].startswith("SDFH"):
                        continue
                    text = " ".join(statement)
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not found:
                        raise Failure(f"scan flop {statement[1]} is not placed")
                    x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                    if orient not in ORIENTS:
                        raise Failure(f"scan flop {statement[1]} has orientation {orient}")
                    block.flops.append((statement[1], statement[2], x, y, orient))
            elif words[0] == "SPECIALNETS":
                sections.add("SPECIALNETS")
                for statement in statements(source, "SPECIALNETS"):
                    block.supply.append(statement[1])
                    owner = len(block.supply) - 1
                    index = statement.index("+") if "+" in statement else len(statement) - 1
                    while statement[index] != ";":
                        if statement[index + 1] in ("ROUTED", "FIXED", "COVER"):
                            index = read_routing(block, statement, index, owner, None, True)
                        else:
                            index += 2
                            while statement[index] not in ("+", ";"):
                                index += 1
            elif words[0] == "NETS":
                sections.add("NETS")
                read_nets(block, source, metals)
    if block.units != 1000:
        raise Failure(f"{path}: DEF units {block.units}, 1000 expected")
    for section in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if section not in sections:
            raise Failure(f"{path} has no {section} section")
    return block


def read_nets(block, source, metals):
    for statement in statements(source, "NETS"):
        name = statement[1]
        block.nets.append(name)
        owner = len(block.nets) - 1
        rule = None
        use = "SIGNAL"
        index = 2
        while statement[index] == "(":
            index = statement.index(")", index) + 1
        while statement[index] != ";":
            if statement[index] != "+":
                raise Failure(f"unparsed word '{statement[index]}' in net {name}")
            key = statement[index + 1]
            if key == "USE":
                use = statement[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                rule = statement[index + 2]
                if rule not in block.rules:
                    where = "" if block.rules_section else ", and the DEF has no NONDEFAULTRULES section"
                    raise Failure(f"net {name} names rule {rule}, which the DEF does not define{where}")
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER"):
                rule_layers = block.rules.get(rule)

                def width_of(layer, taper):
                    if layer not in metals:
                        raise Failure(f"net {name} is routed on an unknown layer {layer}")
                    if rule_layers:
                        block.ruled_pieces[taper] += 1
                    if rule_layers and not taper and layer in rule_layers:
                        return rule_layers[layer][0]
                    return metals[layer][0]
                index = read_routing(block, statement, index, owner, width_of, False)
            elif key in ("SOURCE", "WEIGHT"):
                index += 3
            else:
                raise Failure(f"unparsed word '+ {key}' in net {name}")
        block.uses.append(use)
        block.net_rules.append(rule)


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def scaled(box):
    return pya.Box(*(round(value * SCALE) for value in box))


def region_of(boxes, numbers=None):
    """Boxes as a region; with numbers, each keeps its own number and stays unmerged."""
    region = pya.Region()
    if numbers is None:
        for box in boxes:
            region.insert(scaled(box))
        return region
    for number in numbers:
        region.insert(pya.BoxWithProperties(scaled(boxes[number]), {0: number}))
    region.merged_semantics = False
    return region


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return math.hypot(dx, dy)


def midpoint(first, second):
    """Centre of the gap between two boxes, in um."""
    x = (max(first[0], second[0]) + min(first[2], second[2])) / 2
    y = (max(first[1], second[1]) + min(first[3], second[3])) / 2
    return x / 1000, y / 1000


class Grid:
    def __init__(self, boxes, numbers):
        self.cells = {}
        for number in numbers:
            x0, y0, x1, y1 = boxes[number]
            for gx in range(int(x0 // GRID), int(x1 // GRID) + 1):
                for gy in range(int(y0 // GRID), int(y1 // GRID) + 1):
                    self.cells.setdefault((gx, gy), []).append(number)

    def near(self, box, reach):
        found = set()
        x0, y0, x1, y1 = box
        for gx in range(int((x0 - reach) // GRID), int((x1 + reach) // GRID) + 1):
            for gy in range(int((y0 - reach) // GRID), int((y1 + reach) // GRID) + 1):
                found.update(self.cells.get((gx, gy), ()))
        return found


def close_pairs(subjects, numbers, others, other_numbers, limit):
    """Pairs of a subject and an other box closer than limit nm, by KLayout's check."""
    subject_region = region_of(subjects, numbers)
    other_region = region_of([others[number] for number in other_numbers])
    grid = Grid(others, other_numbers)
    found = set(int(polygon.properties()[0]) for polygon in subject_region.interacting(other_region).each())
    edge_pairs = subject_region.separation_check(
        other_region, limit * SCALE, False, pya.Metrics.Euclidian, None, None, None, False,
        pya.Region.NoOppositeFilter, pya.Region.NoRectFilter, False, pya.PropertyConstraint.NoPropertyConstraint)
    for edge_pair in edge_pairs.each():
        properties = edge_pair.properties()
        if 0 not in properties:
            raise Failure(f"an edge pair at {edge_pair.bbox()} lost the number of its shape")
        found.add(int(properties[0]))
    pairs = {}
    for number in found:
        box = subjects[number]
        matched = False
        for other in grid.near(box, limit):
            distance = gap(box, others[other])
            if distance < limit:
                pairs[(number, other)] = distance
                matched = True
        if not matched:
            raise Failure(f"KLayout finds a shape at {box} closer than {limit} nm to another that the"
                          f" boxes do not give")
    return pairs


# ------------------------------------------------------------------
# Cross-check with KLayout's DEF reader
# ------------------------------------------------------------------

# The audit parses the routing itself to keep the net of each shape, so
# its metal on M2 to M7 must equal what KLayout's own reader makes of the
# DEF with the project's layer map.
def reader_check(block, files, path):
    technology = pya.Technology()
    technology.load(os.path.abspath(os.path.join(tech, "asap7_m7.lyt")))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(file) for file in files]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(path, options)
    if abs(layout.dbu * 1000 * SCALE - 1) > 1e-9:
        raise Failure(f"KLayout reads {path} at {layout.dbu} um, not {1 / (1000 * SCALE)} um")
    top = layout.top_cell()
    indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    counts = {}
    for metal in METALS:
        if metal not in indexes:
            raise Failure(f"KLayout finds no layer {metal} in {path}")
        theirs = pya.Region(top.shapes(indexes[metal]))
        vias = top.begin_shapes_rec(indexes[metal])
        vias.unselect_all_cells()
        vias.select_cells("VIA_*")
        theirs.insert(vias)
        ours = region_of(block.boxes[metal] + block.supply_boxes[metal])
        difference = ours ^ theirs
        if not difference.is_empty():
            box = difference.bbox()
            raise Failure(f"the audit's reading of {metal} differs from KLayout's in {difference.count()} places,"
                          f" within {box.left / SCALE / 1000:.3f} {box.bottom / SCALE / 1000:.3f}"
                          f" to {box.right / SCALE / 1000:.3f} {box.top / SCALE / 1000:.3f} um")
        counts[metal] = theirs.count()
    return counts


# ------------------------------------------------------------------
# Clock spacing
# ------------------------------------------------------------------

def clock_cases(block):
    """Signal shapes closer to a shape of a net with a non-default rule than its spacing."""
    cases = {}
    for metal in METALS:
        boxes = block.boxes[metal]
        owners = block.owners[metal]
        signals = [number for number, owner in enumerate(owners) if block.net_rules[owner] is None]
        by_spacing = {}
        for number, owner in enumerate(owners):
            rule = block.net_rules[owner]
            if rule is not None:
                by_spacing.setdefault(block.rules[rule][metal][1], []).append(number)
        for spacing, clocks in sorted(by_spacing.items()):
            for (signal, clock), distance in close_pairs(boxes, signals, boxes, clocks, spacing).items():
                key = (owners[signal], owners[clock], metal)
                case = cases.setdefault(key, {"distance": distance, "spacing": spacing, "pairs": 0,
                                              "where": midpoint(boxes[signal], boxes[clock])})
                case["pairs"] += 1
                if distance < case["distance"]:
                    case["distance"] = distance
                    case["where"] = midpoint(boxes[signal], boxes[clock])
    return cases


# ------------------------------------------------------------------
# SE pins beside supply stacks
# ------------------------------------------------------------------

def placed(box, x, y, orient, width, height):
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def stack_pins(block, masters, metals, vias):
    """Scan flops whose SE strip takes a VIA23 that would come too close to a stack pad."""
    pads = block.pad_boxes
    grid = Grid(pads, range(len(pads)))
    spacing = metals["M3"][1]
    landing = vias["VIA23"]["M3"][0]
    counts = {"scan": [0, 0], "spare": [0, 0]}
    types = {}
    for name, master, x, y, orient in block.flops:
        if master not in masters:
            raise Failure(f"scan flop {name} is a {master}, which the cell LEFs do not hold")
        width, height, strips = masters[master]
        kind = "spare" if name.startswith("spare_") else "scan"
        counts[kind][0] += 1
        nearest = None
        kind_of_pad = None
        for strip in strips:
            x0, y0, x1, y1 = placed(strip, x, y, orient, width, height)
            centre = (y0 + y1) / 2
            reach = (x0 + landing[0], centre + landing[1], x1 + landing[2], centre + landing[3])
            for pad in grid.near(reach, spacing):
                distance = gap(reach, pads[pad])
                if nearest is None or distance < nearest:
                    nearest = distance
                    kind_of_pad = block.pad_types[pad]
        if nearest is not None and nearest < spacing:
            counts[kind][1] += 1
            if kind == "scan":
                types[kind_of_pad] = types.get(kind_of_pad, 0) + 1
    return counts, types


# ------------------------------------------------------------------
# Slack at the clock sinks
# ------------------------------------------------------------------

def run_sessions(clocks, signals, work):
    """Sinks and worst slack of each clock net, one session a mode and corner."""
    if not os.path.isfile(sta_script):
        raise Failure(f"{sta_script} is missing")
    logs = os.path.join(work, "logs")
    os.makedirs(logs, exist_ok=True)
    net_file = os.path.join(work, "nets.txt")
    with open(net_file, "w") as output:
        output.write("".join(f"clock {name}\n" for name in clocks) + "".join(f"signal {name}\n" for name in signals))
    # reroute lists of the kept tries
    reroutes = [path for path in sorted(glob.glob(os.path.join(os.path.dirname(odb), "7_0_fix*.nets")))
                if os.path.isfile(os.path.splitext(path)[0] + ".odb")]
    settings = dict(os.environ, TECH_DIR=tech, OUT_DIR=work, FLOW_HOME=os.path.dirname(os.path.dirname(platform)),
                    FLOW_THREADS="1", AUDIT_DB=odb, AUDIT_SPEF=spef, AUDIT_NETS=net_file,
                    AUDIT_REROUTES=" ".join(reroutes))
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    failures = []
    for first in range(0, len(jobs), SESSION_LIMIT):
        running = []
        for mode, corner in jobs[first:first + SESSION_LIMIT]:
            result = os.path.join(logs, f"sta_{mode}_{corner}.result")
            log = os.path.join(logs, f"sta_{mode}_{corner}.log")
            if os.path.exists(result):
                os.remove(result)
            with open(log, "w") as output:
                process = subprocess.Popen(
                    ["timeout", str(SESSION_TIMEOUT), "openroad", "-no_init", "-exit", sta_script],
                    stdout=output, stderr=subprocess.STDOUT,
                    env=dict(settings, AUDIT_MODE=mode, AUDIT_CORNER=corner, AUDIT_RESULT=result))
            running.append((mode, corner, process, result, log))
        for mode, corner, process, result, log in running:
            code = process.wait()
            if code == 124:
                failures.append(f"the {mode} {corner} session timed out after {SESSION_TIMEOUT} s, log in {log}")
            elif code != 0 or not os.path.isfile(result):
                with open(log) as source:
                    faults = [line.strip() for line in source if line.startswith(("FAIL", "[ERROR", "Error"))]
                failures.append(f"the {mode} {corner} session ended with exit code {code}"
                                f"{': ' + faults[0] if faults else ''}, log in {log}")
            else:
                results[(mode, corner)] = read_session(result)
    if failures:
        raise Failure("\n".join(failures))
    return results, reroutes


def read_session(path):
    nets = {}
    rerouted = set()
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "missing" and len(fields) == 3:
                nets[fields[2]] = {"found": False}
            elif kind == "found" and len(fields) in (3, 4):
                nets[fields[2]] = {"found": True, "rule": fields[3] if len(fields) == 4 else None,
                                   "sinks": [], "slack": {}}
            elif kind == "sink" and len(fields) == 4 and fields[1] in nets:
                nets[fields[1]]["sinks"].append((fields[2], fields[3]))
            elif kind == "slack" and len(fields) == 5 and fields[1] in nets and fields[2] in ("max", "min"):
                if fields[3] == "-":
                    value = None
                elif re.match(r"^-?\d+(\.\d+)?$", fields[3]):
                    value = float(fields[3])
                else:
                    raise Failure(f"unparsed line '{line.strip()}' in {path}")
                nets[fields[1]]["slack"][fields[2]] = (value, fields[4])
            elif kind == "rerouted" and len(fields) == 2:
                rerouted.add(fields[1])
            else:
                raise Failure(f"unparsed line '{line.strip()}' in {path}")
    return nets, rerouted


def listing(block, cases, results):
    """Sinks and worst slack of each clock net, and why a net of a case cannot be listed."""
    database = os.path.basename(odb)
    clocks = {}
    for name in sorted(set(block.nets[clock] for _, clock, _ in cases)):
        rule = block.net_rules[block.nets.index(name)]
        entry = {"sinks": None, "slack": {}, "fault": None}
        for (mode, corner), (nets, _) in sorted(results.items()):
            found = nets.get(name)
            if found is None or not found["found"]:
                entry["fault"] = f"{name} is not in {database}"
            elif found["rule"] != rule:
                entry["fault"] = f"{name} carries rule {found['rule']} in {database} and {rule} in the DEF"
            elif entry["sinks"] is not None and len(found["sinks"]) != len(entry["sinks"]):
                entry["fault"] = f"{name} has another sink count in the {mode} {corner} session"
            if entry["fault"]:
                break
            entry["sinks"] = found["sinks"]
            for side in ("max", "min"):
                value, pin = found["slack"].get(side, (None, "-"))
                if value is None:
                    check = "setup" if side == "max" else "hold"
                    entry["fault"] = f"no {check} path at the sinks of {name} in {mode} mode at {corner}"
                    break
                key = (side, corner)
                if key not in entry["slack"] or value < entry["slack"][key][0]:
                    entry["slack"][key] = (value, pin, mode)
            if entry["fault"]:
                break
        if entry["fault"] is None and not entry["sinks"]:
            entry["fault"] = f"{name} reaches no clock pin"
        clocks[name] = entry
    signals = {}
    for name in sorted(set(block.nets[signal] for signal, _, _ in cases)):
        missing = any(name not in nets or not nets[name]["found"] for nets, _ in results.values())
        signals[name] = f"{name} is not in {database}" if missing else None
    rerouted = set()
    for _, names in results.values():
        rerouted |= names
    return clocks, signals, rerouted


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def short_name(name, width):
    name = name.replace("\\", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def clock_section(block, cases, work, report_path, failures):
    ruled = sum(1 for rule in block.net_rules if rule)
    lines = ["", "1. Clock spacing", "",
             f"{ruled} nets carry one of the DEF's {len(block.rules)} non-default rules. The table lists every shape",
             "of another net on M2 to M7 that lies closer to a shape of such a net than the rule's spacing on",
             "that layer, edge to edge, one line for each pair of nets and layer, with the gap of its closest",
             "shape pair and the centre of that gap. Pairs counts the shape pairs of a line. The other net is",
             "a signal net, or a clock net without a rule (use clock), and it is marked rerouted when the",
             "route stage routed it again.", "",
             f"The DEF writes {block.ruled_pieces[1]} of the {sum(block.ruled_pieces)} wire statements of these nets"
             " with TAPER, the keyword",
             "for the default rule. The audit takes the rule's spacing against every shape of these nets,",
             "TAPER pieces included.", ""]
    if not cases:
        return lines + ["none", "", "clock spacing: PASS, no case"]

    for (signal, clock, metal), case in cases.items():
        if case["distance"] == 0:
            failures.append(f"clock spacing: {block.nets[signal]} touches clock net {block.nets[clock]} on {metal}"
                            f" at {case['where'][0]:.3f} {case['where'][1]:.3f}")
    clock_names = sorted(set(block.nets[clock] for _, clock, _ in cases))
    signal_names = sorted(set(block.nets[signal] for signal, _, _ in cases))
    results, reroutes = run_sessions(clock_names, signal_names, work)
    clocks, signals, rerouted = listing(block, cases, results)

    ordered = sorted(cases.items(), key=lambda item: (item[1]["distance"], block.nets[item[0][0]], item[0][2]))
    lines.append(f"{'layer':<6} {'cases':>6} {'signal':>6} {'clock':>6} {'rerouted':>8} {'nearest nm':>10}")
    for metal in METALS + ("all",):
        keys = [key for key in cases if metal in (key[2], "all")]
        if not keys:
            continue
        uses = [block.uses[key[0]] for key in keys]
        moved = sum(1 for key in keys if block.nets[key[0]] in rerouted)
        nearest = min(cases[key]["distance"] for key in keys)
        lines.append(f"{metal:<6} {len(keys):>6} {len(keys) - uses.count('CLOCK'):>6} {uses.count('CLOCK'):>6} "
                     f"{moved:>8} {nearest:>10.1f}")
    if reroutes:
        lines += ["", f"The route stage routed {len(rerouted)} nets again, by "
                  + ", ".join(os.path.basename(path) for path in reroutes) + "."]
    else:
        lines += ["", "No reroute list of the route stage lies beside the database, so no net is marked rerouted."]
    lines += ["", f"{'signal net':<40} {'use':<6} {'clock net':<36} {'layer':<5} {'nm':>5} {'rule':>4} "
              f"{'x um':>8} {'y um':>8} {'pairs':>5} rerouted"]
    for (signal, clock, metal), case in ordered:
        x, y = case["where"]
        lines.append(f"{short_name(block.nets[signal], 40):<40} {block.uses[signal].lower():<6} "
                     f"{short_name(block.nets[clock], 36):<36} {metal:<5} {case['distance']:>5.1f} "
                     f"{case['spacing']:>4} {x:>8.3f} {y:>8.3f} {case['pairs']:>5} "
                     f"{'yes' if block.nets[signal] in rerouted else 'no'}")

    lines += ["", "Sinks of each clock net above, through its buffers, inverters and clock gates, and the worst",
              "slack that the timer keeps at their pins, which covers the paths that they launch and capture.",
              "Logic counts other cells that the clock reaches. Each figure is the worse of func and shift",
              "mode, in ps, and the pin is that of the worst one.", ""]
    lines.append(f"{'clock net':<36} {'flops':>6} {'gates':>5} {'srams':>5} {'logic':>5} {'setup SS':>8} "
                 f"{'setup FF':>8} {'hold SS':>8} {'hold FF':>8}  worst pin")
    sink_lines = []
    for name, entry in clocks.items():
        if entry["fault"]:
            lines.append(f"{short_name(name, 36):<36} not listed, {entry['fault']}")
            continue
        kinds = [kind for kind, _ in entry["sinks"]]
        slacks = [entry["slack"][key] for key in (("max", "SS"), ("max", "FF"), ("min", "SS"), ("min", "FF"))]
        worst = min(slacks, key=lambda item: item[0])
        lines.append(f"{short_name(name, 36):<36} {kinds.count('flop'):>6} {kinds.count('gate'):>5} "
                     f"{kinds.count('sram'):>5} {kinds.count('logic'):>5} "
                     + " ".join(f"{value:>8.1f}" for value, _, _ in slacks)
                     + f"  {worst[1]} ({worst[2]})")
        sink_lines += [f"{name}\t{kind}\t{pin}" for kind, pin in entry["sinks"]]
    sink_file = os.path.splitext(report_path)[0] + "_sinks.txt"
    with open(sink_file, "w") as output:
        output.write("".join(line + "\n" for line in sink_lines))
    lines += ["", f"The sink pins of each listed clock net, one a line, are in {sink_file}."]

    unlisted = []
    for (signal, clock, metal), case in ordered:
        reason = signals[block.nets[signal]] or clocks[block.nets[clock]]["fault"]
        if reason:
            unlisted.append(f"{block.nets[signal]} at {case['distance']:.1f} nm from {block.nets[clock]}"
                            f" on {metal}, {reason}")
    failures += [f"clock spacing: {line}" for line in unlisted[:20]]
    if len(unlisted) > 20:
        failures.append(f"clock spacing: {len(unlisted) - 20} more cases without a listing")
    if any(line.startswith("clock spacing") for line in failures):
        verdict = f"FAIL, {len(cases)} cases, {len(unlisted)} of them not measured"
    else:
        verdict = f"{len(cases)} cases, each listed with its slack"
    return lines + ["", f"clock spacing: {verdict}"]


def stack_section(block, masters, metals, vias, failures):
    spacing = metals["M3"][1]
    flops, types = stack_pins(block, masters, metals, vias)
    pads = region_of(block.pad_boxes).merged().count()
    lines = ["", "2. SE pins beside supply stacks", "",
             f"The supply via stacks hold {pads} M3 pads. A scan flop counts below when a VIA23 anywhere along",
             f"its SE pin's M2 strip would bring its M3 closer than {spacing} nm, the M3 spacing, to a pad.", "",
             f"{'flops':<12} {'all':>7} {'beside a pad':>13}"]
    for kind, label in (("scan", "scan"), ("spare", "spare scan")):
        total, beside = flops[kind]
        lines.append(f"{label:<12} {total:>7} {beside:>13}")
    if not flops["scan"][0]:
        failures.append("SE pins: the DEF holds no scan flop")
    if len(types) > 1:
        lines += ["", "Scan flops beside a pad, by the supply via that makes the pad.", "",
                  f"{'via':<40} {'flops':>7}"]
        lines += [f"{name:<40} {count:>7}" for name, count in sorted(types.items())]

    return lines + ["", f"SE pins: {flops['scan'][1]} of {flops['scan'][0]} scan flops beside a pad"]


def audit(path, work, report_path):
    """The report's lines and its failures; a Failure for an input that cannot be read."""
    started = time.time()
    files = lef_files()
    for needed in (odb, spef):
        if not os.path.isfile(needed):
            raise Failure(f"{needed} is missing")
    metals, vias = read_technology(files[0])
    masters = read_scan_pins(files)
    try:
        block = read_def(path, metals, vias)
    except (ValueError, IndexError) as error:
        raise Failure(f"{path} holds a statement that the audit cannot parse: {error}") from error
    counts = reader_check(block, files, path)
    if any(block.boxes[metal] for metal in METALS) and not any(block.net_rules):
        raise Failure(f"{path} is routed, but no net carries a non-default rule")
    failures = []
    lines = ["Layout audit of lpm", "",
             f"DEF        {path}",
             f"database   {odb}",
             f"parasitics {spef}", "",
             "The audit fails only when it cannot read or measure its inputs, or finds them at odds. A clock",
             "spacing case or an SE pin beside a pad is a result and is counted, not failed.", "",
             "The audit reads the DEF's routing itself, to keep the net of every shape, and finds the same",
             "metal as KLayout's DEF reader with the project's layer map, layer by layer.", "",
             f"{'layer':<6} {'shapes':>9} {'nets':>9} {'supply':>9}"]
    for metal in METALS:
        lines.append(f"{metal:<6} {counts[metal]:>9} {len(block.boxes[metal]):>9} {len(block.supply_boxes[metal]):>9}")
    lines += clock_section(block, clock_cases(block), work, report_path, failures)
    lines += stack_section(block, masters, metals, vias, failures)
    lines += ["", f"Made in {time.time() - started:.0f} s."]
    with open(report_path + ".tmp", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(report_path + ".tmp", report_path)
    return block, lines, failures


# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

def parse_case(path):
    expected = None
    actions = []
    for line in read_text(path).splitlines():
        found = re.match(r"^# expect (.+)$", line.strip())
        if found:
            expected = found.group(1)
        elif line.strip() and not line.startswith("#"):
            actions.append(line.split())
    if expected is None or len(actions) != 1:
        raise Failure(f"{path} gives no expected failure or not one change")
    action = actions[0]
    shapes = {"beside_clock": 3, "drop": 2, "def": 2}
    if shapes.get(action[0]) != len(action):
        raise Failure(f"unparsed change '{' '.join(action)}' in {path}")
    return expected, action


def fake_wire(block, metals, action):
    """The routing of a net that lies a given gap from a clock wire or a stack pad."""
    layer, distance = action[1], int(action[2])
    half = metals[layer][0] // 2
    for number, box in enumerate(block.boxes[layer]):
        if block.net_rules[block.owners[layer][number]] is None:
            continue
        x0, y0, x1, y1 = (round(value) for value in box)
        if x1 - x0 >= 2000 and y1 - y0 < x1 - x0:
            y = y1 + distance + half
            return f"+ ROUTED {layer} ( {x0 + 500} {y} ) ( {x1 - 500} * )"
        if y1 - y0 >= 2000:
            x = x1 + distance + half
            return f"+ ROUTED {layer} ( {x} {y0 + 500} ) ( * {y1 - 500} )"
    raise Failure(f"no clock wire of 2 um on {layer} to lay a wire beside")


def damaged_copy(source_path, target, action, block, metals):
    section = action[1] if action[0] == "drop" else None
    routing = None if section else fake_wire(block, metals, action)
    skipping = False
    with open(source_path) as source, open(target, "w") as output:
        for line in source:
            if section and line.startswith(f"{section} "):
                skipping = True
            if routing and line.startswith("NETS "):
                line = f"NETS {int(line.split()[1]) + 1} ;\n"
            if routing and line.startswith("END NETS"):
                output.write(f"    - {FAKE_NET} + USE SIGNAL\n      {routing} ;\n")
            if not skipping:
                output.write(line)
            if skipping and line.startswith(f"END {section}"):
                skipping = False


def refuse_bad_inputs():
    cases = sorted(glob.glob(os.path.join("tests", "cases", "layout_audit_*.txt")))
    if not cases:
        raise Failure("no bad inputs in tests/cases")
    os.makedirs(work, exist_ok=True)
    files = lef_files()
    metals, vias = read_technology(files[0])
    block = None
    failed = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        expected, action = parse_case(case)
        started = time.time()
        if action[0] == "def":
            target = os.path.join(work, action[1])
        else:
            if block is None:
                try:
                    block = read_def(def_file, metals, vias)
                except (ValueError, IndexError) as error:
                    raise Failure(f"{def_file} holds a statement that the audit cannot parse: {error}") from error
            target = os.path.join(work, f"{name}.def")
            damaged_copy(def_file, target, action, block, metals)
        case_work = os.path.join(work, name)
        os.makedirs(case_work, exist_ok=True)
        try:
            _, _, failures = audit(target, case_work, os.path.join(work, f"{name}.txt"))
            message = "\n".join(failures) or None
        except Failure as error:
            message = str(error)
        note = f"in {time.time() - started:.0f} s"
        if message is not None and expected in message:
            print(f"PASS {name}: the audit failed with '{expected}' {note}")
            print(f"  FAIL: {[line for line in message.splitlines() if expected in line][0]}")
        else:
            outcome = "passed" if message is None else f"failed with {message.splitlines()[0]}"
            print(f"FAIL {name}: the audit {outcome}, not with '{expected}' {note}")
            failed += 1
    print(f"{len(cases) - failed} of {len(cases)} bad inputs failed as expected, {time.time() - start_time:.0f} s")
    return failed


# ------------------------------------------------------------------
# The report, or each bad input
# ------------------------------------------------------------------

try:
    if making_faults:
        sys.exit(1 if refuse_bad_inputs() else 0)
    os.makedirs(work, exist_ok=True)
    _, lines, failures = audit(def_file, work, report)
except Failure as error:
    for line in str(error).splitlines():
        print(f"FAIL: {line}")
    sys.exit(1)
print("\n".join(lines))
for line in failures:
    print(f"FAIL: {line}")
print(f"Report in {report}")
sys.exit(1 if failures else 0)
