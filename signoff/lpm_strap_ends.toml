# ------------------------------------------------------------------
# lpm_strap_ends.toml   Sign-off IR with the grid fed at strap ends
# ------------------------------------------------------------------

# Written by scripts/strap_ends_toml.py from the feed points of
# 'make ir-ends'. The product has no M8, so a top level can join the M7
# straps only at their north and south ends. Each supply is fed there
# alone, for the case of the design review table that asks for it.

include = "signoff/lpm.toml"
name    = "lpm-strap-ends"

[power.sources]
VDD = [
    ["M7", 211.192, 4.583], ["M7", 211.192, 155.257],
    ["M7", 200.392, 4.583], ["M7", 200.392, 155.257],
    ["M7", 189.592, 4.583], ["M7", 189.592, 155.257],
    ["M7", 178.792, 4.583], ["M7", 178.792, 155.257],
    ["M7", 167.992, 4.583], ["M7", 167.992, 155.257],
    ["M7", 157.192, 4.583], ["M7", 157.192, 155.257],
    ["M7", 146.392, 4.583], ["M7", 146.392, 155.257],
    ["M7", 135.592, 4.583], ["M7", 135.592, 155.257],
    ["M7", 124.792, 4.583], ["M7", 124.792, 155.257],
    ["M7", 113.992, 4.583], ["M7", 113.992, 155.257],
    ["M7", 103.192, 4.583], ["M7", 103.192, 155.257],
    ["M7", 92.392, 4.583], ["M7", 92.392, 155.257],
    ["M7", 81.592, 4.583], ["M7", 81.592, 155.257],
    ["M7", 70.792, 4.583], ["M7", 70.792, 155.257],
    ["M7", 59.992, 4.583], ["M7", 59.992, 155.257],
    ["M7", 49.192, 4.583], ["M7", 49.192, 155.257],
    ["M7", 38.392, 4.583], ["M7", 38.392, 155.257],
    ["M7", 27.592, 4.583], ["M7", 27.592, 155.257],
    ["M7", 16.792, 4.583], ["M7", 16.792, 155.257],
    ["M7", 5.992, 4.583], ["M7", 5.992, 155.257]
]
VSS = [
    ["M7", 210.520, 4.583], ["M7", 210.520, 155.257],
    ["M7", 199.720, 4.583], ["M7", 199.720, 155.257],
    ["M7", 188.920, 4.583], ["M7", 188.920, 155.257],
    ["M7", 178.120, 4.583], ["M7", 178.120, 155.257],
    ["M7", 167.320, 4.583], ["M7", 167.320, 155.257],
    ["M7", 156.520, 4.583], ["M7", 156.520, 155.257],
    ["M7", 145.720, 4.583], ["M7", 145.720, 155.257],
    ["M7", 134.920, 4.583], ["M7", 134.920, 155.257],
    ["M7", 124.120, 4.583], ["M7", 124.120, 155.257],
    ["M7", 113.320, 4.583], ["M7", 113.320, 155.257],
    ["M7", 102.520, 4.583], ["M7", 102.520, 155.257],
    ["M7", 91.720, 4.583], ["M7", 91.720, 155.257],
    ["M7", 80.920, 4.583], ["M7", 80.920, 155.257],
    ["M7", 70.120, 4.583], ["M7", 70.120, 155.257],
    ["M7", 59.320, 4.583], ["M7", 59.320, 155.257],
    ["M7", 48.520, 4.583], ["M7", 48.520, 155.257],
    ["M7", 37.720, 4.583], ["M7", 37.720, 155.257],
    ["M7", 26.920, 4.583], ["M7", 26.920, 155.257],
    ["M7", 16.120, 4.583], ["M7", 16.120, 155.257],
    ["M7", 5.320, 4.583], ["M7", 5.320, 155.257]
]
