# ------------------------------------------------------------------
# lpm.toml   Sign-off configuration of the lpm block
# ------------------------------------------------------------------

include = ["signoff/lpm.limits.toml", "signoff/lpm.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/8_final.odb"
def   = "build/flow/8_final.def"
gds   = "build/flow/8_final.gds"
