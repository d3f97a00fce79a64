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

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/lpm.lef"
built     = "build/views/lpm.lef"

[[rebuilt]]
committed = "views/lpm_*.lib"
built     = "build/views/lpm_*.lib"

[[rebuilt]]
committed = "views/lpm_*.sdc"
built     = "build/views/lpm_*.sdc"
