# ------------------------------------------------------------------
# hold_shift_corner.tcl   Hold slack of every endpoint at one corner
# ------------------------------------------------------------------

source flow/common.tcl
source [file join [file dirname [info script]] .. lib common.tcl]

set corner   $::env(HOLD_SHIFT_CORNER)
set database $::env(HOLD_SHIFT_DB)
set spef     $::env(HOLD_SHIFT_SPEF)
set sdc      $::env(HOLD_SHIFT_SDC)
set free     $::env(HOLD_SHIFT_SCAN_EN_FREE)
set window   $::env(HOLD_SHIFT_WINDOW)
set result   $::env(HOLD_SHIFT_RESULT)
set unannotated_pct $::env(HOLD_SHIFT_UNANNOTATED_PCT)

read_libraries [list $corner]
read_db $database

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

# The SDC finds the register nearest the mean arrival, so parasitics
# must be in place before it is read, as in the flow's stages.
if {$spef ne ""} {
    read_spef -corner $corner $spef
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation report for $spef"
    }
    # drivers of unused outputs count too, so a few are expected
    set nets [llength [[block] getNets]]
    if {$unannotated > $nets * $unannotated_pct / 100.0} {
        fail "$spef leaves $unannotated of $nets drivers unannotated, more than $unannotated_pct%"
    }
    puts "hold shift: $unannotated drivers unannotated by $spef"
    set ::clock_tree_built 1
    read_constraints $sdc $free
} else {
    set guided 0
    foreach net [[block] getNets] {
        if {[llength [$net getGuides]]} { incr guided }
    }
    if {!$guided} { fail "$database holds no global route guides" }
    puts "hold shift: $guided nets with global route guides"
    source $tech_dir/set_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_constraints $sdc $free
    estimate_parasitics -global_routing
}

set start [clock seconds]
sta::find_timing
puts [format "hold shift: %s worst hold %.1f ps, timing updated in %d s" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] [expr {[clock seconds] - $start}]]

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

proc port {pin} { return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}] }

# net of the clock pin of the register or SRAM a pin belongs to
proc clock_leaf {pin} {
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $clock_pin]} { return [get_full_name [get_nets -quiet -of_objects $clock_pin]] }
    }
    return ""
}

proc end_kind {pin} {
    if {[port $pin]} { return output }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$name eq "SI" && [string match SDFH* $master]} { return scan_in }
    if {$master eq $::macro_master} { return sram }
    if {[string match ICG* $master]} { return gate }
    return register
}

proc start_kind {pin} {
    if {![port $pin]} { return register }
    set name [get_full_name $pin]
    if {$name eq "scan_en"} { return scan_en }
    if {[string match scan_in* $name]} { return scan_in }
    return input
}

# Every endpoint's worst path, then the worst path from the input ports
# to each endpoint, since a register path usually hides the port path.
# A query frees the path ends of the one before, so each is read whole
# before the next.
set lines {}
foreach query {all inputs} {
    set from [expr {$query eq "inputs" ? [list -from [all_inputs -no_clocks]] : {}}]
    set path_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                       -endpoint_path_count 1 {*}$from]
    if {![llength $path_ends]} { fail "no hold path from $query at $corner" }
    foreach path_end $path_ends {
        set start_pin [get_property $path_end startpoint]
        set end_pin   [get_property $path_end endpoint]
        set slack     [get_property $path_end slack]
        set end_kind   [end_kind $end_pin]
        set start_kind [start_kind $start_pin]
        set leaf -
        if {$slack < $window && $start_kind eq "register" && $end_kind ne "output"} {
            set launch  [clock_leaf $start_pin]
            set capture [clock_leaf $end_pin]
            if {$launch eq "" || $capture eq ""} {
                fail "no clock net at [get_full_name $start_pin] or [get_full_name $end_pin]"
            }
            set leaf [expr {$launch eq $capture ? "same" : "other"}]
        }
        lappend lines [join [list $query $end_kind $start_kind [format %.3f $slack] $leaf \
            [get_full_name $end_pin] [get_full_name $start_pin]] \t]
    }
    puts "hold shift: $query [llength $path_ends] endpoints in [expr {[clock seconds] - $start}] s"
}

write_result $result $lines
puts "hold shift: $corner written to $result"
