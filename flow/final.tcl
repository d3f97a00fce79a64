# ------------------------------------------------------------------
# final.tcl   Fill, final database, DEF, netlist and timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

read_libraries {SS TT FF}
load_stage 7_2_eco

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fill cells carry only their rails, so the routing stays as it is. The
# placer fills beside each Vt flavour with that flavour's fill.
set fillers {}
foreach cell $final(fill_cells) {
    foreach vt {L R SL} { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
check_stage_rules {macro_placement supply_pins}

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# the database and DEF are written before extraction, which drops the
# router's patches
write_stage 8_final
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
# without -corner only the first corner gets the parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $out_dir/8_final.spef
}

# read once the parasitics are in, so the port budgets count from the same
# register as at sign-off
set ::clock_tree_built 1
read_constraints constraints/lpm_func.sdc 0

report_timing_summary $report_dir/8_final_timing.txt
report_clock_summary $report_dir/8_final_clocks.txt
report_stage_cells $report_dir/8_final_cells.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner SS \
    -format end > $report_dir/8_final_worst10_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -corner FF \
    -format end > $report_dir/8_final_worst10_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_final_drv.txt
