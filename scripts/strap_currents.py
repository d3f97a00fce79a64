# ------------------------------------------------------------------
# strap_currents.py   Current of each M7 supply strap
# ------------------------------------------------------------------
#
# python3 scripts/strap_currents.py build/signoff/lpm/ir
#
# Sums, for each supply net, the current through the V6 cuts under each
# M7 strap in the sign-off IR run's NET.current.csv, which is the current
# that the strap takes from the top level.

import csv
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: strap_currents.py IR_FOLDER")
folder = sys.argv[1]

print(f"{'net':<5} {'strap x (um)':>12} {'current (mA)':>13}")
for net in ("VDD", "VSS"):
    straps = defaultdict(float)
    try:
        with open(f"{folder}/{net}.current.csv", newline="") as source:
            rows = csv.reader(source)
            header = next(rows, None)
            if not header or header[-1].strip() != "Current":
                sys.exit(f"strap_currents: {net}.current.csv has no Current column")
            for row in rows:
                if len(row) != 7:
                    sys.exit(f"strap_currents: unparsed row in {net}.current.csv: {row}")
                layer0, x0, _, layer1, x1, _, current = row
                if {layer0, layer1} != {"M6", "M7"}:
                    continue
                x = float(x0 if layer0 == "M7" else x1)
                straps[round(x, 3)] += abs(float(current))
    except OSError as error:
        sys.exit(f"strap_currents: {error}")
    if not straps:
        sys.exit(f"strap_currents: no V6 cut found on {net}")
    for x in sorted(straps):
        print(f"{net:<5} {x:12.3f} {straps[x] * 1e3:13.2f}")
    print(f"{net:<5} {'total':>12} {sum(straps.values()) * 1e3:13.2f}")
