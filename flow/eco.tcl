# ------------------------------------------------------------------
# eco.tcl   Post-route repair of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set eco(setup_margin)  10
set eco(hold_margin)   5
set eco(slew_margin)   10
set eco(hold_buffers)  10

read_libraries {SS TT FF}
load_stage 7_route
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------

foreach corner {SS TT FF} {
    read_spef -corner $corner $out_dir/7_route.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which is only found as sign-off finds it once the parasitics are read.
# An input delay with a reference pin can't be set twice, so the SDC is
# read once, here.
set ::clock_tree_built 1
read_constraints
set_cell_choices

proc report_all_corners {file} {
    set channel [open $file w]
    foreach corner {SS TT FF} {
        foreach side {max min} {
            set scene [sta::find_scene $corner]
            puts $channel [format "%-4s %-5s worst %9.1f ps  tns %12.1f ps" $corner $side \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    close $channel
}
report_all_corners $report_dir/7_2_eco_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/7_2_eco_drv_before.txt

# ------------------------------------------------------------------
# Masters before repair
# ------------------------------------------------------------------

array set master_before {}
foreach inst [[block] getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental

# ------------------------------------------------------------------
# Port registers near the mean clock arrival
# ------------------------------------------------------------------

set skew_buffers [delay_early_port_registers $cts(port_skew_limit) $cts(skew_buffer) \
    $report_dir/7_2_eco_port_skew.txt]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
# setup by threshold swaps within each footprint, which keep the wires
repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -match_cell_footprint
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffers)
set port_buffers [buffer_direct_inputs $route(port_buffer)]

# ------------------------------------------------------------------
# Legalisation of new and resized cells
# ------------------------------------------------------------------

# Every cell that kept its size is locked, so only new and resized cells
# move. A swap between threshold flavours keeps the footprint and pins, and
# the wires with it.
proc footprint {master} {
    return [regsub {_(L|R|SL)$} $master {}]
}
set held {}
set changed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] ||
        [footprint $master_before($name)] ne [footprint [[$inst getMaster] getName]]} {
        incr changed
        continue
    }
    unset master_before($name)
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
incr changed [array size master_before]
puts "eco: $changed cells added, resized or removed"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/7_2_eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed route again
# ------------------------------------------------------------------

# Routing only the changed nets beside the kept wires left about 2,000
# markers after each pass and stopped on pins without access (DRT-1231)
# on untouched nets. So after any change every signal and clock wire is
# removed, and the block is routed again from the incremental global route.
set rerouted 0
set markers 0
if {$changed} {
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $rerouted nets to route"
    detailed_route -output_drc $report_dir/7_2_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    if {![design_is_routed]} { fail "design has unrouted nets" }
    set channel [open $report_dir/7_2_eco_drc.rpt r]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
global_connect
write_stage 7_2_eco

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set channel [open $report_dir/7_2_eco_summary.txt w]
puts $channel [format "port_buffers     %8d" $port_buffers]
puts $channel [format "skew_buffers     %8d" $skew_buffers]
puts $channel [format "changed_cells    %8d" $changed]
puts $channel [format "rerouted_nets    %8d" $rerouted]
puts $channel [format "router_markers   %8d" $markers]
close $channel
report_stage_cells $report_dir/7_2_eco_cells.txt
puts "eco: $markers router markers"
