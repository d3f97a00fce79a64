# ------------------------------------------------------------------
# hold_shift.tcl   Hold slack moved by detailed routing, by endpoint class
# ------------------------------------------------------------------
#
# tclsh scripts/hold_shift/hold_shift.tcl GRT ROUTE        the table, e.g. build/flow/7_1_grt build/flow/7_route
# tclsh scripts/hold_shift/hold_shift.tcl -bad GRT ROUTE   each bad input must fail

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set tech_dir  [setting TECH_DIR build/tech]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set work_dir  [setting HOLD_SHIFT_DIR build/reports/hold_shift]
set script_start [clock seconds]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The shift is taken over endpoints whose global-route hold slack is
# below the window, ps, the ones that the repair margin decides.
set window          40.0
set percentiles     {5 1}
set corners         {SS TT FF}
set session_limit   2
set session_timeout 1800
set corner_script   scripts/hold_shift/hold_shift_corner.tcl
set design          lpm

# Drivers of unused outputs stay unannotated, 20 of about 50,000 nets
# at release 1.0; a SPEF of another block leaves nearly all of them.
set unannotated_pct 1

# mode, its SDC, whether scan_en is left free as the flow leaves it, and
# the classes that must hold endpoints
set mode_table {
    func   {constraints/lpm_func.sdc   1  {scan_in register gate sram port_input port_scan_en port_scan_in port_output}}
    shift  {constraints/lpm_shift.sdc  0  {scan_in port_output}}
}

# class, its label and the endpoint and start kinds it holds
set class_table {
    scan_in          "scan inputs (SI)"         all     scan_in                  register
    functional       "functional"               all     {register gate sram}     register
    register         "  register D and others"  all     register                 register
    gate             "  clock gate ENA"         all     gate                     register
    sram             "  SRAM pins"              all     sram                     register
    port             "port paths"               both    -                        -
    port_input       "  from data inputs"       inputs  -                        input
    port_scan_en     "  from scan_en"           inputs  -                        scan_en
    port_scan_in     "  from scan_in"           inputs  -                        scan_in
    port_output      "  to outputs"             all     output                   register
}

need_tools {openroad timeout sh}
need_files [list $corner_script]

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# design name in the header of a SPEF
proc spef_design {file} {
    set channel [open $file r]
    for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> name]} {
            close $channel
            return $name
        }
    }
    close $channel
    error "$file has no *DESIGN line in its header"
}

# a SPEF of one net, for a bad input
proc write_foreign_spef {file design} {
    write_text $file [string map [list @design@ $design] {*SPEF "ieee 1481-1999"
*DESIGN "@design@"
*DATE "Mon Dec 21 00:00:00 2026"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET req_val 0.001
*CONN
*P req_val I
*CAP
1 req_val 0.001
*END
}]
    return $file
}

# Changes come from a bad input: spef, corners, modes and result (a line
# added to each result file).
proc check_inputs {grt route changes} {
    global tech_dir corners mode_table design
    set spef $route.spef
    if {[dict exists $changes spef]} { set spef [dict get $changes spef] }
    set run_corners [expr {[dict exists $changes corners] ? [dict get $changes corners] : $corners}]
    set run_modes [expr {[dict exists $changes modes] ? [dict get $changes modes] : [dict keys $mode_table]}]

    need_files [list $grt.odb $route.odb $spef $tech_dir/set_rc.tcl $tech_dir/lib/fakeram_256x128.lib] error
    need_newer $spef $route.odb error
    need_newer $route.odb $grt.odb error
    set named [spef_design $spef]
    if {$named ne $design} { error "$spef is of design $named, not $design" }
    need_liberty $run_corners $corners $tech_dir error
    foreach mode $run_modes {
        if {![dict exists $mode_table $mode]} { error "mode $mode is not one of [join [dict keys $mode_table] {, }]" }
        need_files [list [lindex [dict get $mode_table $mode] 0]] error
    }
    return [list $spef $run_corners $run_modes]
}

# ------------------------------------------------------------------
# Result files
# ------------------------------------------------------------------

# query, end kind, start kind, slack, clock leaf, endpoint, startpoint
proc parse_result {file} {
    set parsed {all {} inputs {}}
    foreach line [result_lines $file] {
        set fields [split $line \t]
        lassign $fields query end_kind start_kind slack leaf endpoint startpoint
        if {[llength $fields] != 7 || $query ni {all inputs} \
                || $end_kind ni {scan_in register gate sram output} \
                || $start_kind ni {register input scan_en scan_in} \
                || ![string is double -strict $slack] || $leaf ni {same other -} || $endpoint eq ""} {
            error "unparsed line '$line' in $file"
        }
        dict set parsed $query $endpoint [list $end_kind $start_kind $slack $leaf]
    }
    foreach query {all inputs} {
        if {![dict size [dict get $parsed $query]]} { error "no $query endpoints in $file" }
    }
    return $parsed
}

# ------------------------------------------------------------------
# Shift of one corner
# ------------------------------------------------------------------

# nearest-rank percentile of a sorted list
proc percentile {sorted percent} {
    set index [expr {max(0, int(ceil($percent / 100.0 * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

proc members {grt class} {
    global class_table
    foreach {name label query end_kinds start_kinds} $class_table {
        if {$name ne $class} continue
        if {$query eq "both"} {
            return [concat [members $grt port_input] [members $grt port_scan_en] [members $grt port_scan_in] \
                [members $grt port_output]]
        }
        set found {}
        dict for {endpoint values} [dict get $grt $query] {
            lassign $values end_kind start_kind slack leaf
            if {$end_kinds ne "-" && $end_kind ni $end_kinds} continue
            if {$start_kind ni $start_kinds} continue
            lappend found [list $query $endpoint $slack $leaf]
        }
        return $found
    }
    error "no class $class"
}

# The register classes take each endpoint's worst path at global route,
# and its worst path after routing, wherever that starts. Endpoints
# whose worst path starts at a port are timed as port paths only.
proc class_rows {grt route class} {
    global window percentiles
    set rows {}
    set items [members $grt $class]
    foreach split {all same other} {
        set count 0
        set worst_grt 1e9
        set worst_route 1e9
        set shifts {}
        foreach item $items {
            lassign $item query endpoint slack leaf
            if {$split ne "all" && $leaf ne $split} continue
            if {![dict exists $route $query $endpoint]} { error "$endpoint has no $query path after routing" }
            set routed [lindex [dict get $route $query $endpoint] 2]
            incr count
            set worst_grt [expr {min($worst_grt, $slack)}]
            set worst_route [expr {min($worst_route, $routed)}]
            if {$slack < $window} { lappend shifts [expr {$routed - $slack}] }
        }
        if {$split ne "all" && !$count} continue
        if {!$count} {
            lappend rows $split [list 0 - - 0]
            continue
        }
        set figures [list $count $worst_grt $worst_route [llength $shifts]]
        if {[llength $shifts]} {
            set sorted [lsort -real $shifts]
            lappend figures [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
            foreach percent $percentiles { lappend figures [percentile $sorted $percent] }
            lappend figures [lindex $sorted 0]
        }
        lappend rows $split $figures
    }
    return $rows
}

# every endpoint at one stage must be there at the other
proc compare_endpoints {grt route} {
    foreach query {all inputs} {
        set missing {}
        foreach {from to} [list $grt $route $route $grt] {
            dict for {endpoint values} [dict get $from $query] {
                if {![dict exists $to $query $endpoint]} { lappend missing $endpoint }
            }
        }
        if {[llength $missing]} {
            error "[llength $missing] $query endpoints are timed at one stage only, the first [lindex $missing 0]"
        }
    }
}

# ------------------------------------------------------------------
# The report of one pair
# ------------------------------------------------------------------

proc run_report {grt route work {changes {}}} {
    global tech_dir flow_home mode_table session_limit session_timeout corner_script window unannotated_pct
    lassign [check_inputs $grt $route $changes] spef run_corners run_modes

    file mkdir $work
    foreach file [glob -nocomplain $work/*.result $work/*.log $work/summary.txt] { file delete $file }
    set settings [list TECH_DIR=$tech_dir OUT_DIR=$work FLOW_HOME=$flow_home FLOW_THREADS=1 \
        HOLD_SHIFT_WINDOW=$window HOLD_SHIFT_UNANNOTATED_PCT=$unannotated_pct]
    set jobs {}
    foreach mode $run_modes {
        lassign [dict get $mode_table $mode] sdc free
        foreach corner $run_corners {
            foreach {stage database stage_spef} [list grt $grt.odb "" route $route.odb $spef] {
                set name ${mode}_${stage}_$corner
                lappend jobs $name $work/$name.log [concat env {*}$settings HOLD_SHIFT_CORNER=$corner \
                    HOLD_SHIFT_DB=$database HOLD_SHIFT_SPEF=$stage_spef HOLD_SHIFT_SDC=$sdc \
                    HOLD_SHIFT_SCAN_EN_FREE=$free HOLD_SHIFT_RESULT=$work/$name.result \
                    timeout $session_timeout openroad -no_init -exit $corner_script]
            }
        }
    }
    set start [clock seconds]
    set codes [run_parallel $jobs $session_limit]
    set seconds [expr {[clock seconds] - $start}]

    set failures {}
    dict for {name code} $codes {
        set log $work/$name.log
        if {$code == 124} {
            lappend failures "$name timed out after $session_timeout s, log in $log"
        } elseif {$code != 0} {
            set found [log_faults $log]
            lappend found "the session ended with exit code $code, log in $log"
            foreach line $found { lappend failures "$name: $line" }
        } elseif {[dict exists $changes result]} {
            append_lines $work/$name.result [dict get $changes result]
        }
    }
    if {[llength $failures]} { error [join $failures \n] }

    set results {}
    foreach mode $run_modes {
        foreach corner $run_corners {
            set grt_parsed [parse_result $work/${mode}_grt_$corner.result]
            set route_parsed [parse_result $work/${mode}_route_$corner.result]
            if {[catch {compare_endpoints $grt_parsed $route_parsed} message]} {
                lappend failures "$mode $corner: $message"
                continue
            }
            dict set results $mode $corner [list $grt_parsed $route_parsed]
        }
    }
    if {[llength $failures]} { error [join $failures \n] }
    return [list $results $seconds $spef]
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

proc number_text {value} { return [expr {$value eq "-" ? "-" : [format %.1f $value]}] }

proc table {grt route report} {
    global class_table window percentiles mode_table
    lassign $report results seconds spef
    set lines [list "Hold slack after detailed routing against global route, ps: $grt.odb on global-route\
        parasitics against $route.odb on $spef." \
        "Shift is routed slack minus global-route slack, over the endpoints below [format %.0f $window] ps at\
        global route. Rows same and other hold only those endpoints, split by whether the launch and capture\
        registers of the worst global-route path share a clock net." ""]
    set header [format "%-5s %-6s %-24s %-5s %6s %8s %8s %6s %7s" mode corner class leaf ends grt route near mean]
    foreach percent $percentiles { append header [format " %7s" "p$percent"] }
    append header [format " %7s" min]
    lappend lines $header
    dict for {mode corners} $results {
        dict for {corner pair} $corners {
            lassign $pair grt_parsed route_parsed
            set required [lindex [dict get $mode_table $mode] 2]
            foreach {class label query end_kinds start_kinds} $class_table {
                if {[catch {class_rows $grt_parsed $route_parsed $class} rows]} { error "$mode $corner: $rows" }
                foreach {split figures} $rows {
                    lassign $figures count worst_grt worst_route near
                    if {!$count && $class in $required} { error "$mode $corner: class $class has no endpoints" }
                    set line [format "%-5s %-6s %-24s %-5s %6d %8s %8s %6d" $mode $corner $label $split \
                        $count [number_text $worst_grt] [number_text $worst_route] $near]
                    foreach value [lrange $figures 4 end] { append line [format " %7.1f" $value] }
                    lappend lines $line
                }
            }
            lappend lines ""
        }
    }
    lappend lines "Sessions $seconds s, two side by side, [expr {[clock seconds] - $::script_start}] s in all."
    return $lines
}

# ------------------------------------------------------------------
# The table, or each bad input
# ------------------------------------------------------------------

set bad [expr {[lindex $argv 0] eq "-bad"}]
if {[llength $argv] != 2 + $bad || [string match -* [lindex $argv $bad]]} {
    stop "arguments '$argv': give the global-route and routed stages, such as build/flow/7_1_grt build/flow/7_route"
}
lassign [lrange $argv $bad end] grt route
set grt [regsub {\.odb$} $grt {}]
set route [regsub {\.odb$} $route {}]

if {!$bad} {
    if {[catch {run_report $grt $route $work_dir} report] || [catch {table $grt $route $report} lines]} {
        stop [expr {[info exists lines] ? $lines : $report}]
    }
    write_text $work_dir/summary.txt "[join $lines \n]\n"
    puts [join $lines \n]
    puts "Table in $work_dir/summary.txt"
    exit 0
}

# The report must fail on its bad inputs, so this mode ends with exit
# code 0 when each was refused for its expected reason and 1 when one
# was not. Each case holds '# expect TEXT' and lines of 'key value':
# grt and route (a stage name alone is taken from the given stage's
# folder), spef, foreign (a SPEF written for the design named), corners,
# modes and result (a line added to each result file, \t for a tab).
set cases [bad_cases hold_shift_*.txt]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set case_stages [dict create grt $grt route $route]
    set changes {corners FF modes func}
    set work $work_dir/bad/$name
    lassign [case_lines $case] expected lines
    foreach line $lines {
        if {[regexp {^(grt|route)\s+(\S+)$} $line -> key value]} {
            if {[string first / $value] < 0} { set value [file join [file dirname [set $key]] $value] }
            dict set case_stages $key $value
        } elseif {[regexp {^(spef|corners|modes)\s+(.+)$} $line -> key value]} {
            dict set changes $key [string trim $value]
        } elseif {[regexp {^foreign\s+(\S+)$} $line -> foreign]} {
            file mkdir $work
            dict set changes spef [write_foreign_spef $work/foreign.spef $foreign]
        } elseif {[regexp {^result\s+(.+)$} $line -> value]} {
            dict lappend changes result [string map {\\t \t} [string trim $value]]
        } else {
            stop "unparsed line '$line' in $case"
        }
    }
    if {$expected eq ""} { stop "$case gives no expected failure" }
    if {[catch {run_report [dict get $case_stages grt] [dict get $case_stages route] $work $changes} message]} {
        set named [expr {[string first $expected $message] >= 0}]
    } else {
        set message "the report passed"
        set named 0
    }
    set lines [lrange [split $message \n] 0 2]
    if {$named} {
        puts "REFUSED $name: '$expected'"
        foreach line $lines { puts "  FAIL: $line" }
    } else {
        foreach line $lines { puts "  $line" }
        puts "NOT REFUSED $name: the report did not fail with '$expected'"
        incr failed
    }
}
puts [format "%d of %d bad inputs refused as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
