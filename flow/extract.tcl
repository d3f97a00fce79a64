# ------------------------------------------------------------------
# extract.tcl   Parasitics of the routed block for the ECO
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

# Extraction drops the router's patches from the database, so it runs in
# a session of its own and the ECO reads the SPEF.
load_stage 7_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/7_route.spef.tmp
file rename -force $out_dir/7_route.spef.tmp $out_dir/7_route.spef
