# ------------------------------------------------------------------
# prove_cone.tcl   Changed cone against the patched RTL's cone
# ------------------------------------------------------------------
#
# yosys -c eco/prove_cone.tcl, with CHECK_DIR and TECH_DIR in the
# environment

yosys -import

set check_dir $::env(CHECK_DIR)
set lib_dir   $::env(TECH_DIR)/lib

# ------------------------------------------------------------------
# Both cones as plain gates
# ------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] {
            read_liberty -ignore_miss_func $lib
        }
    }
}
read_json $check_dir/cone_reference.json
read_json $check_dir/cone_modified.json
flatten
opt_clean -purge

# a cell left as a box would be a free output to the solver
select -assert-none reference modified %% t:* %i t:\$* %d

# ------------------------------------------------------------------
# Miter and proof
# ------------------------------------------------------------------

# Both cones have the same leaves, so every assignment of the register
# outputs and ports is covered.
miter -equiv -flatten -make_assert reference modified miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs -show-outputs miter
