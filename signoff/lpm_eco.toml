# ------------------------------------------------------------------
# lpm_eco.toml   Sign-off configuration of the metal-only ECO
# ------------------------------------------------------------------

include = ["signoff/lpm.limits.toml", "signoff/lpm.common.toml"]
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
# those it creates (eco_*), the tie nets of the spare groups it takes, the
# register outputs that gain a load and the two nets that lose one, as
# build/eco/eco_nets.txt lists them. M1 is listed too, because a via onto a
# cell pin counts on M1 as well as on V1 and M2.
[frozen]
start  = "build/flow/8_final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["eco_*",
          "spare_g01_low", "spare_g02_low", "spare_g03_low", "spare_g04_low", "spare_g08_low",
          "spare_g09_low", "spare_g10_low", "spare_g11_low", "spare_g12_low", "spare_g18_low",
          "_00003_", "_00004_", "_00005_", "_00006_", "_00019_", "_00030_", "_00031_", "_00032_",
          "_00033_", "_00177_", "_00178_", "_00179_", "_00180_", "_00189_", "_00190_", "_00191_",
          "_00192_", "_00203_", "_00204_", "_00205_", "_00206_", "_02089_", "_02091_", "_02100_",
          "_06129_", "_06130_", "_06131_", "_06132_", "_06133_", "_06134_", "_06135_", "_06136_",
          "_06379_", "_06417_", "_06519_", "_06567_", "_06721_",
          "u_regs.u_gate_location.enable", "net886"]
reason = "the change is wired onto spare cells placed in release 1.2, so cells, taps and fill keep their places, and only the ECO's nets are routed again, on M2 to M7 with vias down to the cells' M1 pins"
