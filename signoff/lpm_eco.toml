# ------------------------------------------------------------------
# lpm_eco.toml   Sign-off configuration of the metal-only ECO
# ------------------------------------------------------------------

include = ["signoff/lpm.limits.toml", "signoff/lpm.common.toml", "build/eco/frozen_except.toml"]
design  = "build/eco/design.json"

# the patched RTL's netlist, and the routed block with the ECO spliced in
[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/9_eco.odb"
def   = "build/eco/9_eco.def"
gds   = "build/eco/9_eco.gds"

# ------------------------------------------------------------------
# Frozen layers
# ------------------------------------------------------------------

# Every wiring layer stays as in the release but for the ECO's own nets:
# those it creates, the tie nets of the spare groups it takes, the register
# outputs that gain a load and the nets that lose one. The exceptions follow
# the change list, so eco/frozen_except.tcl writes them from the apply
# step's build/eco/eco_nets.txt into build/eco/frozen_except.toml, which is
# included above. M1 is listed too, because a via onto a cell pin counts on
# M1 as well as on V1 and M2.
[frozen]
start  = "build/flow/8_final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the change is wired onto spare cells placed in release 1.2, so cells, taps and fill keep their places, and only the ECO's nets are routed again, on M2 to M7 with vias down to the cells' M1 pins"
