# ------------------------------------------------------------------
# grt.tcl   Global route and repair on its parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# hold is repaired at all three corners, since TT missed at sign-off too
read_libraries {SS TT FF}

# Margins of the repair, from what detailed routing moved in runs 35 and
# 36 (release 1.0). Setup fell up to 35 ps there, and threshold swaps
# within a footprint mend a small setup miss after routing without moving
# a wire. Slew and capacitance keep 30% in hand, since nets rose up to 36%
# above their global-route slew and a buffer added after routing costs a
# whole new detailed route.
set grt(setup_margin) 40
set grt(slew_margin)  30

# Hold takes, for each class of endpoint, a little more than routing took
# from its worst endpoint near the margin (ps, at the worst corner):
#   scan inputs        9.7 at FF, mostly from Q to SI hops of one leaf
#   register data     14.7 at SS
#   SRAM pins         23.3 at FF
#   chain heads       42.1 at SS, scan_in through its port buffer
set grt(hold_margin_scan)     10
set grt(hold_margin_register) 15
set grt(hold_margin_sram)     25
set grt(hold_margin_head)     45

load_stage 6_cts
set_cell_choices

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route(layer_adjustment)

pin_access
# global_route stops with an error on any overflow left after its iterations
global_route -congestion_iterations 30 -congestion_report_file $report_dir/7_congestion.rpt -verbose

# The port budgets count from the register nearest the mean clock arrival,
# which is found as sign-off finds it only with parasitics in place. An
# input delay with a reference pin can't be set twice, so the SDC is read
# once, after a first estimate.
source $tech_dir/set_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
report_timing_summary $report_dir/7_1_grt_timing_before_repair.txt

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

repair_design -slew_margin $grt(slew_margin) -cap_margin $grt(slew_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt(setup_margin) -skip_pin_swap

# ------------------------------------------------------------------
# Hold repair by class of endpoint
# ------------------------------------------------------------------

# the first flop of a chain, behind its port buffer and any hold buffers
proc scan_input_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
        if {[string match scan_in_buf_* [$driver getName]]} { return port }
        set net [[$driver findITerm A] getNet]
    }
    return flop
}

set chain_heads {}
set other_scan_inputs {}
set register_pins {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[clock_gate $inst]} {
        lappend register_pins [get_pins "$name/ENA"] [get_pins "$name/SE"]
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* $name]} continue
    lappend register_pins [get_pins "$name/D"] [get_pins "$name/SE"]
    if {[scan_input_source [$inst findITerm SI]] eq "port"} {
        lappend chain_heads [get_pins "$name/SI"]
    } else {
        lappend other_scan_inputs [get_pins "$name/SI"]
    }
}
set sram_pins {}
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $chain_heads] != 16} { fail "[llength $chain_heads] chain heads, 16 expected" }
puts [format "hold classes: %d chain heads, %d other scan inputs, %d SRAM pins, %d register pins" \
    [llength $chain_heads] [llength $other_scan_inputs] [llength $sram_pins] [llength $register_pins]]

# One repair pass a class, largest margin first. The classes not yet due
# are held out by false paths, which live in this session only and are
# all gone before the database is written. Output ports, with 46 ps or
# more in release 1.0, go with the chain heads.
set_false_path -hold -to $other_scan_inputs
set_false_path -hold -to $register_pins
set_false_path -hold -to $sram_pins
repair_hold -hold_margin $grt(hold_margin_head) -max_buffer_percent $cts(hold_buffer_pct)
unset_path_exceptions -hold -to $sram_pins
repair_hold -hold_margin $grt(hold_margin_sram) -max_buffer_percent $cts(hold_buffer_pct)
unset_path_exceptions -hold -to $register_pins
repair_hold -hold_margin $grt(hold_margin_register) -max_buffer_percent $cts(hold_buffer_pct)
unset_path_exceptions -hold -to $other_scan_inputs
repair_hold -hold_margin $grt(hold_margin_scan) -max_buffer_percent $cts(hold_buffer_pct)

global_route -start_incremental
buffer_direct_inputs $route(port_buffer)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_stage_rules
write_stage 7_1_grt
report_timing_summary $report_dir/7_1_grt_timing.txt
report_stage_cells $report_dir/7_1_grt_cells.txt
