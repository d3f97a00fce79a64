# ------------------------------------------------------------------
# strap_currents.py   Rail drop and current at each supply pin
# ------------------------------------------------------------------
#
# python3 scripts/strap_currents.py --def DEF --odb ODB --signoff DIR --out FILE   the report
# python3 scripts/strap_currents.py --def DEF --odb ODB --signoff DIR --bad        each bad input must fail

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys
import time

NETS = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# nodes are written to 0.1 nm, pin edges are on the 1 nm grid
TOLERANCE = 0.0005


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Supply pins from the DEF
# ------------------------------------------------------------------

def def_pins(path):
    """Die box and the pin rectangles of VDD and VSS, in um."""
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"{error.filename} is missing") from error
    units = None
    die = None
    entries = {}
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Failure(f"{path}: the die is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS"):
                break
        else:
            raise Failure(f"{path}: no PINS section")
        entry = None
        for line in source:
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                entry = words[1] if words[1] in NETS else None
                if entry:
                    entries[entry] = []
                words = words[2:]
            if entry:
                entries[entry].extend(words)
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA ahead of the pins")
    pins = {}
    for net in NETS:
        if net not in entries:
            raise Failure(f"{path}: no pin {net}")
        pins[net] = [[value / units for value in rect[1:]] + [rect[0]]
                     for rect in pin_rectangles(path, net, entries[net])]
        if not pins[net]:
            raise Failure(f"{path}: pin {net} has no shape")
        # pdngen also marks the last track of each strap at the die edge as a
        # pin shape, which lies inside the strap's 2 um pin and is the same pin
        pins[net] = [rect for rect in pins[net]
                     if not any(other != rect and other[4] == rect[4]
                                and other[0] <= rect[0] and other[1] <= rect[1]
                                and other[2] >= rect[2] and other[3] >= rect[3]
                                for other in pins[net])]
    return [value / units for value in die], pins


def pin_rectangles(path, net, words):
    """Rectangles of one DEF pin entry, each port moved to its placement."""
    ports = [[None, []]]
    index = 0

    def take(count):
        nonlocal index
        taken = words[index:index + count]
        index += count
        if len(taken) != count:
            raise Failure(f"{path}: pin {net} ends early")
        return taken

    while index < len(words):
        word = take(1)[0]
        if word in ("+", ";"):
            continue
        if word == "PORT":
            if ports[-1][1] or ports[-1][0]:
                ports.append([None, []])
        elif word in ("NET", "DIRECTION", "USE"):
            take(1)
        elif word == "SPECIAL":
            pass
        elif word == "LAYER":
            layer, open0, x0, y0, close0, open1, x1, y1, close1 = take(9)
            if (open0, close0, open1, close1) != ("(", ")", "(", ")"):
                raise Failure(f"{path}: unparsed shape of pin {net} on {layer}")
            ports[-1][1].append((layer, int(x0), int(y0), int(x1), int(y1)))
        elif word in ("FIXED", "PLACED", "COVER"):
            open0, x, y, close0, orientation = take(5)
            if orientation != "N":
                raise Failure(f"{path}: pin {net} is placed {orientation}, only N is read")
            ports[-1][0] = (int(x), int(y))
        else:
            raise Failure(f"{path}: unparsed word '{word}' in pin {net}")
    rects = []
    for origin, shapes in ports:
        if shapes and origin is None:
            raise Failure(f"{path}: a port of pin {net} is not placed")
        for layer, x0, y0, x1, y1 in shapes:
            rects.append((layer, origin[0] + min(x0, x1), origin[1] + min(y0, y1),
                          origin[0] + max(x0, x1), origin[1] + max(y0, y1)))
    return rects


# ------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder, odb):
    """Verdict of the run, after making sure it was made on this database."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise Failure(f"{path} is missing") from error
    except ValueError as error:
        raise Failure(f"{path} cannot be read: {error}") from error
    inputs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")}
    if len(inputs) != 1:
        raise Failure(f"{path} names {len(inputs)} databases among its inputs, one expected")
    (name, recorded), = inputs.items()
    if not os.path.isfile(odb):
        raise Failure(f"{odb} is missing")
    if sha256(odb) != recorded:
        raise Failure(f"the sign-off run in {folder} was made on another {name} than {odb}")
    return report.get("verdict", "?"), recorded


def supply_voltage(folder, net):
    path = os.path.join(folder, f"{net}.log")
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure(f"{path} is missing") from error
    found = re.findall(r"^Supply voltage\s*:\s*(\S+) V$", text, re.MULTILINE)
    if len(found) != 1:
        raise Failure(f"{path} gives no supply voltage")
    return float(found[0])


# ------------------------------------------------------------------
# Drop and currents
# ------------------------------------------------------------------

def rows(path, header):
    try:
        source = open(path, newline="")
    except OSError as error:
        raise Failure(f"{path} is missing") from error
    with source:
        reader = csv.reader(source)
        if next(reader, None) != header:
            raise Failure(f"{path} does not begin with the columns {','.join(header)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Failure(f"{path} line {number}: unparsed row {','.join(row)}")
            yield number, row


def rail_drop(path, supply):
    """Worst voltage away from the supply at the cells' pins."""
    worst = None
    count = 0
    for number, row in rows(path, VOLTAGE_HEADER):
        try:
            voltage = float(row[5])
            x, y = float(row[3]), float(row[4])
        except ValueError as error:
            raise Failure(f"{path} line {number}: unparsed row {','.join(row)}") from error
        drop = abs(supply - voltage)
        if worst is None or drop > worst[0]:
            worst = (drop, voltage, row[0], x, y)
        count += 1
    if worst is None:
        raise Failure(f"{path} has no rows")
    return worst, count


def inside(node, rect):
    layer, x, y = node
    x0, y0, x1, y1, pin_layer = rect
    return (layer == pin_layer and x0 - TOLERANCE <= x <= x1 + TOLERANCE
            and y0 - TOLERANCE <= y <= y1 + TOLERANCE)


def pin_currents(path, rects):
    """Current through the resistors that join a node on a pin to one off it,
    by pin, split into those in the pin's layer and the cuts below it."""
    layers = {rect[4] for rect in rects}
    currents = [{"wire": 0.0, "cut": 0.0, "count": 0} for _ in rects]
    for number, row in rows(path, CURRENT_HEADER):
        if row[0] not in layers and row[3] not in layers:
            continue
        try:
            nodes = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
            current = abs(float(row[6]))
        except ValueError as error:
            raise Failure(f"{path} line {number}: unparsed row {','.join(row)}") from error
        where = [[index for index, rect in enumerate(rects) if inside(node, rect)] for node in nodes]
        if bool(where[0]) == bool(where[1]):
            continue
        index = (where[0] or where[1])[0]
        kind = "wire" if nodes[0][0] == nodes[1][0] else "cut"
        currents[index][kind] += current
        currents[index]["count"] += 1
    return currents


def edge_of(rect, die):
    x0, y0, x1, y1, _ = rect
    height = die[3] - die[1]
    if y1 - y0 > height / 2:
        return "whole"
    return "north" if (y0 + y1) / 2 > (die[1] + die[3]) / 2 else "south"


def measure(arguments, changes):
    die, pins = def_pins(arguments.def_file)
    for net, index, dx, dy in changes.get("move", []):
        if not 1 <= index <= len(pins[net]):
            raise Failure(f"no pin {index} of {net} to move")
        x0, y0, x1, y1, layer = sorted(pins[net], key=lambda rect: rect[0])[index - 1]
        moved = [x0 + dx, y0 + dy, x1 + dx, y1 + dy, layer]
        pins[net] = [moved if rect == [x0, y0, x1, y1, layer] else rect for rect in pins[net]]
    verdict, recorded = signoff_run(arguments.signoff, arguments.odb)
    folder = os.path.join(arguments.signoff, "ir")
    missing = changes.get("missing", [])

    def ir_file(name):
        path = os.path.join(folder, name)
        if name in missing:
            raise Failure(f"{path} is missing")
        return path

    supply = supply_voltage(folder, "VDD")
    lines = [f"Static IR drop and supply pin currents of lpm, from the sign-off run in {arguments.signoff}"
             f" ({verdict}), made on the database of sha256 {recorded[:12]}, with the pins of"
             f" {arguments.def_file}.", ""]
    lines += [f"Drop of each rail at the cells' supply pins ({', '.join(f'{net}.voltage.csv' for net in NETS)}),"
              f" as a share of the {supply:.3f} V supply.", ""]
    lines.append(f"{'net':<5} {'pins':>7} {'worst V':>9} {'drop mV':>8} {'drop %':>7}  at")
    for net in NETS:
        level = supply if net == "VDD" else 0.0
        (drop, voltage, instance, x, y), count = rail_drop(ir_file(f"{net}.voltage.csv"), level)
        lines.append(f"{net:<5} {count:>7} {voltage:>9.5f} {drop * 1e3:>8.2f} {100 * drop / supply:>7.2f}"
                     f"  {instance} ({x:.3f}, {y:.3f})")

    lines += ["", "Current that each pin gives the grid: the sum over the resistors of NET.current.csv that"
              " join a node on the pin to one off it, along the pin's layer (wire) and through the cuts"
              " below it (cut), mA. Pins are numbered from west to east.", ""]
    lines.append(f"{'net':<5} {'pin':>4} {'x um':>9} {'y um':>18} {'edge':<6} {'wire mA':>9} {'cut mA':>9}"
                 f" {'total mA':>9}")
    totals = {}
    for net in NETS:
        rects = sorted(pins[net], key=lambda rect: (rect[0], rect[1]))
        currents = pin_currents(ir_file(f"{net}.current.csv"), rects)
        for number, (rect, current) in enumerate(zip(rects, currents), start=1):
            x0, y0, x1, y1, layer = rect
            if not current["count"]:
                raise Failure(f"{net} pin {number} ({layer} x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f})"
                              f" has no resistor leaving it in {net}.current.csv, so the IR run and"
                              f" {arguments.def_file} do not agree on the pins")
            total = current["wire"] + current["cut"]
            lines.append(f"{net:<5} {number:>4} {(x0 + x1) / 2:>9.3f} {f'{y0:.3f} to {y1:.3f}':>18}"
                         f" {edge_of(rect, die):<6} {current['wire'] * 1e3:>9.2f} {current['cut'] * 1e3:>9.2f}"
                         f" {total * 1e3:>9.2f}")
        totals[net] = sum(current["wire"] + current["cut"] for current in currents)
        by_edge = {}
        for rect, current in zip(rects, currents):
            edge = edge_of(rect, die)
            by_edge[edge] = by_edge.get(edge, 0.0) + current["wire"] + current["cut"]
        for edge, value in sorted(by_edge.items()) if len(by_edge) > 1 else []:
            lines.append(f"{net:<5} {'sum':>4} {'':>9} {'':>18} {edge:<6} {'':>9} {'':>9} {value * 1e3:>9.2f}")
        lines.append(f"{net:<5} {'sum':>4} {'':>9} {'':>18} {'all':<6} {'':>9} {'':>9} {totals[net] * 1e3:>9.2f}")
    return lines


# ------------------------------------------------------------------
# The report, or each bad input
# ------------------------------------------------------------------

def parse_case(path):
    expected = None
    changes = {}
    with open(path) as source:
        for line in source:
            line = line.strip()
            found = re.match(r"# expect (.+)$", line)
            if found:
                expected = found.group(1)
                continue
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "move" and len(words) == 5 and words[1] in NETS:
                changes.setdefault("move", []).append((words[1], int(words[2]), float(words[3]), float(words[4])))
            elif words[0] == "missing" and len(words) == 2:
                changes.setdefault("missing", []).append(words[1])
            else:
                raise Failure(f"unparsed line '{line}' in {path}")
    if expected is None or not changes:
        raise Failure(f"{path} gives no expected failure or no change")
    return expected, changes


def main():
    parser = argparse.ArgumentParser(description="Rail drop and current at each supply pin")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out")
    parser.add_argument("--bad", action="store_true")
    arguments = parser.parse_args()
    start = time.time()

    if not arguments.bad:
        if not arguments.out:
            parser.error("--out is needed for the report")
        try:
            lines = measure(arguments, {})
        except Failure as error:
            print(f"FAIL: {error}")
            return 1
        lines += ["", f"Made in {time.time() - start:.0f} s."]
        with open(arguments.out, "w") as output:
            output.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"Report in {arguments.out}")
        return 0

    cases = sorted(glob.glob("tests/cases/reports_ir_*.txt"))
    if not cases:
        print("FAIL: no bad inputs in tests/cases")
        return 1
    failed = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        try:
            expected, changes = parse_case(case)
        except Failure as error:
            print(f"FAIL: {error}")
            return 1
        try:
            measure(arguments, changes)
            message = None
        except Failure as error:
            message = str(error)
        if message is not None and expected in message:
            print(f"PASS {name}: the report failed with '{expected}'")
            print(f"  FAIL: {message}")
        else:
            print(f"FAIL {name}: the report {'passed' if message is None else f'failed with {message}'},"
                  f" not with '{expected}'")
            failed += 1
    print(f"{len(cases) - failed} of {len(cases)} bad inputs failed as expected, {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
