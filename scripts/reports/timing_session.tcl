# ------------------------------------------------------------------
# timing_session.tcl   Routed timing of one mode at one corner
# ------------------------------------------------------------------

source flow/common.tcl
source [file join [file dirname [info script]] .. lib common.tcl]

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
    set paths($side) [read_text $result.paths]
    file delete $result.paths
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# ports the constraints give no delay in this mode
set undelayed {}
foreach finding [sta::check_timing_cmd 1 1 0 0 0 0 0] {
    foreach name [lrange $finding 1 end] { dict set undelayed $name 1 }
}

# Why the timer times no path at a port, or "" where it gives no reason.
# A clock gate whose test enable case analysis holds high passes only the
# falling clock edge in this OpenSTA, as the kit's conditional arc has no
# rising one, so the registers behind it launch and capture nothing: such
# ports get no reason here and fail the report.
proc untimed_reason {port direction} {
    global undelayed
    set pin [sta::get_port_pin $port]
    if {[dict exists $undelayed [get_full_name $port]]} { return "no delay in the constraints" }
    if {[sta::pin_case_logic_value $pin] ne "X"} { return "held by case analysis" }
    if {[sta::pin_sim_logic_value $pin] ne "X"} { return "held constant" }
    if {$direction eq "in" && ![llength [find_timing_paths -from $port -unconstrained -group_path_count 1 \
        -endpoint_path_count 1]]} {
        return "reaches no endpoint"
    }
    return ""
}

# the worst path from an input port group or to an output port group,
# and each port of the group that no timed path starts or ends at
set port_lines {}
set untimed_lines {}
set missing {}
foreach pattern $groups {
    foreach direction {in out} {
        set ports [get_ports -quiet $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
        if {![llength $ports]} continue
        set option [expr {$direction eq "in" ? "-from" : "-to"}]
        set line [format "%-9s %-4s %5d" $pattern $direction [llength $ports]]
        foreach side $sides {
            set reasons {}
            set unexplained {}
            foreach port $ports {
                if {[llength [find_timing_paths $option $port -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1]]} continue
                set name [plain [get_full_name $port]]
                set reason [untimed_reason $port $direction]
                if {$reason eq ""} {
                    lappend unexplained $name
                    continue
                }
                dict lappend reasons $reason $name
                lappend results [list untimed $side $pattern $direction $name $reason]
                lappend untimed_lines [format "%-18s %-4s %-6s %s" $name $direction [dict get $side_name $side] \
                    $reason]
            }
            if {[llength $unexplained]} {
                set kind [expr {$direction eq "in" ? "inputs" : "outputs"}]
                set named [join [lrange $unexplained 0 5] ", "]
                if {[llength $unexplained] > 6} { append named ", ..." }
                lappend missing "[dict get $side_name $side]: [llength $unexplained] of [llength $ports] $pattern\
                    $kind have no timed path and no reason from the timer: $named"
            }

            set path_ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $path_ends]} {
                set reason [expr {[llength $unexplained] ? "" : [join [dict keys $reasons] "; "]}]
                if {$reason eq ""} {
                    append line [format "  %8s  %-22s" none ""]
                } else {
                    lappend results [list port $side $pattern $direction untimed $reason]
                    append line [format "  %8s  %-22s" untimed $reason]
                }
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

# chain hops in shift mode: every scan flop's SI pin must be a timed endpoint
set chain_lines {}
if {$mode eq "shift"} {
    set scan_pins {}
    foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
        if {[string match spare_* [get_full_name $flop]]} continue
        lappend scan_pins [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
    }
    set scan_inputs [llength $scan_pins]
    set unconstrained {}
    foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach name [lrange $finding 1 end] {
            set name [plain $name]
            if {[string match */SI $name] && ![string match spare_* $name]} { lappend unconstrained $name }
        }
    }
    if {!$scan_inputs} { lappend missing "no scan flop in $database" }
    if {[llength $unconstrained]} {
        lappend missing "[llength $unconstrained] of $scan_inputs scan inputs (SI) are untimed endpoints:\
            [join [lrange $unconstrained 0 5] ", "][expr {[llength $unconstrained] > 6 ? ", ..." : ""}]"
    }
    lappend results [list chain min $scan_inputs [expr {$scan_inputs - [llength $unconstrained]}]]
    lappend chain_lines "Scan inputs (SI) timed in shift mode: [expr {$scan_inputs - [llength $unconstrained]}]\
        of $scan_inputs."

    # the worst chain hop, Q or QN to SI, on each side
    foreach side $sides {
        set path_ends [expr {$scan_inputs ? [find_timing_paths -to $scan_pins -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] : {}}]
        if {![llength $path_ends]} {
            lappend missing "no timed [dict get $side_name $side] path ends at a scan input"
            continue
        }
        set path_end [lindex $path_ends 0]
        set slack [get_property $path_end slack]
        set from [plain [get_full_name [get_property $path_end startpoint]]]
        set to [plain [get_full_name [get_property $path_end endpoint]]]
        lappend results [list hop $side [slack_text $slack] $from $to]
        lappend chain_lines "Worst [dict get $side_name $side] slack at a scan input: [slack_text $slack] ps,\
            $from to $to."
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

if {[llength $chain_lines]} { lappend lines "" {*}$chain_lines }

lappend lines "" "Ports with no timed path, and the timer's reason." ""
lappend lines [format "%-18s %-4s %-6s %s" port dir check reason]
lappend lines {*}[expr {[llength $untimed_lines] ? $untimed_lines : [list none]}]
if {[llength $missing]} {
    lappend lines "" "Ports that the constraints time with no timed path and no reason:" ""
    lappend lines {*}$missing
}

foreach side $sides {
    lappend lines "" "Worst [dict get $side_name $side] endpoints of each clock (report_checks -group_path_count 5\
        -endpoint_path_count 1 -format end)." ""
    lappend lines {*}[split [string trimright $paths($side)] "\n"]
}

write_text $report "[join $lines \n]\n"

set channel [open $result w]
foreach item $results { puts $channel $item }
close $channel

if {[llength $missing]} {
    foreach message $missing { puts "FAIL: $message" }
    puts "FAIL: report in $report"
    exit 1
}
