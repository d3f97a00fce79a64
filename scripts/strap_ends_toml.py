# ------------------------------------------------------------------
# strap_ends_toml.py   Sign-off IR sources at the M7 strap ends
# ------------------------------------------------------------------
#
# python3 scripts/strap_ends_toml.py > signoff/lpm_strap_ends.toml
#
# Reads the feed points that 'make ir-ends' writes, both ends of every M7
# strap, and gives them to sign-off as power sources.

import sys

REPORTS = "build/flow/reports"

lines = [
    "# ------------------------------------------------------------------",
    "# lpm_strap_ends.toml   Sign-off IR with the grid fed at strap ends",
    "# ------------------------------------------------------------------",
    "",
    "# Written by scripts/strap_ends_toml.py from the feed points of",
    "# 'make ir-ends'. The product has no M8, so a top level can join the M7",
    "# straps only at their north and south ends. Each supply is fed there",
    "# alone, for the case of the design review table that asks for it.",
    "",
    'include = "signoff/lpm.toml"',
    'name    = "lpm-strap-ends"',
    "",
    "[power.sources]",
]

for net in ("VDD", "VSS"):
    points = []
    try:
        with open(f"{REPORTS}/ir_ends_{net}.vsrc") as source:
            for row in source:
                fields = [field.strip() for field in row.split(",")]
                if len(fields) != 4:
                    sys.exit(f"strap_ends_toml: unparsed line in ir_ends_{net}.vsrc: {row!r}")
                points.append((float(fields[0]), float(fields[1])))
    except OSError as error:
        sys.exit(f"strap_ends_toml: {error}; run 'make ir-ends' first")
    if not points:
        sys.exit(f"strap_ends_toml: no feed point for {net}")
    lines.append(f"{net} = [")
    pairs = [points[i:i + 2] for i in range(0, len(points), 2)]
    for index, pair in enumerate(pairs):
        text = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in pair)
        lines.append(f"    {text}" + ("," if index < len(pairs) - 1 else ""))
    lines.append("]")

print("\n".join(lines))
