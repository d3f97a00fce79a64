# ------------------------------------------------------------------
# route.tcl   Detailed route of the globally routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

load_stage 7_1_grt
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $report_dir/7_0_droute_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
if {![design_is_routed]} { fail "design has unrouted nets" }

# markers left by the router are cleared by route_fix.tcl
write_stage 7_0_droute
