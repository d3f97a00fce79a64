# ------------------------------------------------------------------
# timing_session.tcl   Routed timing of one mode at one corner
# ------------------------------------------------------------------

source flow/common.tcl

set mode     $::env(TIMING_MODE)
set corner   $::env(TIMING_CORNER)
set database $::env(TIMING_DB)
set spef     $::env(TIMING_SPEF)
set sdc      $::env(TIMING_SDC)
set report   $::env(TIMING_REPORT)
set result   $::env(TIMING_RESULT)
set groups   $::env(TIMING_PORT_GROUPS)
set clocks   {core_clk cfg_clk}

# setup at the slow corner only, hold at each
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set side_name {max setup min hold}

read_libraries [list $corner]
read_db $database
read_spef -corner $corner $spef

# the constraints as sign-off reads them, scan_en held by the mode
set ::clock_tree_built 1
read_constraints $sdc 0

proc slack_text {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc plain {name} { return [string map {\\ {}} $name] }

# ------------------------------------------------------------------
# Summary and the worst paths of each clock
# ------------------------------------------------------------------

set results {}
set scene [sta::find_scene $corner]
foreach side $sides {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set failing [llength [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 100000 \
        -endpoint_path_count 1]]
    lappend results [list slack $side $worst $total $failing]

    set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set found {}
    foreach path_end $path_ends {
        set clock [get_property $path_end endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_property $clock full_name]}]
        if {$name ni $clocks} continue
        if {![dict exists $found $name]} { dict set found $name [list [get_property $path_end slack] 0] }
        dict set found $name [list [lindex [dict get $found $name] 0] [expr {[lindex [dict get $found $name] 1] + 1}]]
    }
    foreach clock $clocks {
        if {[dict exists $found $clock]} {
            lassign [dict get $found $clock] slack count
            lappend results [list clock $side $clock [slack_text $slack] $count]
        } else {
            lappend results [list clock $side $clock - 0]
        }
    }
    # report_checks writes to a file here, since its report escapes a captured variable
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
        > $result.paths
    set channel [open $result.paths r]
    set paths($side) [read $channel]
    close $channel
    file delete $result.paths
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# the worst path from an input port group or to an output port group
set port_lines {}
foreach pattern $groups {
    foreach direction {in out} {
        set ports [get_ports -quiet $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
        if {![llength $ports]} continue
        set line [format "%-9s %-4s %5d" $pattern $direction [llength $ports]]
        foreach side $sides {
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set path_ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $path_ends]} {
                lappend results [list port $side $pattern $direction - -]
                append line [format "  %8s  %-22s" none ""]
                continue
            }
            set path_end [lindex $path_ends 0]
            set slack [get_property $path_end slack]
            if {$direction eq "in"} {
                set port [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
            } else {
                set port [get_full_name [get_property $path_end endpoint]]
            }
            lappend results [list port $side $pattern $direction [slack_text $slack] [plain $port]]
            append line [format "  %8s  %-22s" [slack_text $slack] [plain $port]]
        }
        lappend port_lines [string trimright $line]
    }
}

# ------------------------------------------------------------------
# Report and results
# ------------------------------------------------------------------

set lines [list "Timing of lpm in $mode mode at $corner, ps: [file tail $database] with [file tail $spef]\
    (read for $corner), $sdc with propagated clocks." ""]
lappend lines "Worst slack, total negative slack and failing endpoints." ""
lappend lines [format "%-6s %9s %11s %9s" check worst tns failing]
foreach item $results {
    if {[lindex $item 0] ne "slack"} continue
    lassign $item - side worst total failing
    lappend lines [format "%-6s %9.1f %11.1f %9d" [dict get $side_name $side] $worst $total $failing]
}

lappend lines "" "Worst slack of each clock, over its 5 worst endpoints." ""
lappend lines [format "%-9s %-6s %9s %6s" clock check worst paths]
foreach item $results {
    if {[lindex $item 0] ne "clock"} continue
    lassign $item - side clock slack count
    lappend lines [format "%-9s %-6s %9s %6d" $clock [dict get $side_name $side] $slack $count]
}

lappend lines "" "Port budgets: the worst slack from each input group and to each output group, with its port." ""
set header [format "%-9s %-4s %5s" group dir ports]
foreach side $sides {
    append header [format "  %8s  %-22s" [dict get $side_name $side] "[dict get $side_name $side] port"]
}
lappend lines [string trimright $header]
lappend lines {*}$port_lines

foreach side $sides {
    lappend lines "" "Worst [dict get $side_name $side] endpoints of each clock (report_checks -group_path_count 5\
        -endpoint_path_count 1 -format end)." ""
    lappend lines {*}[split [string trimright $paths($side)] "\n"]
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel

set channel [open $result w]
foreach item $results { puts $channel $item }
close $channel
