# ------------------------------------------------------------------
# clock_report.tcl   Clock latency, cells and clock power at SS, TT and FF
# ------------------------------------------------------------------
#
# tclsh scripts/clock_report/clock_report.tcl [STAGE]   the report, of 8_final unless a stage is given
# tclsh scripts/clock_report/clock_report.tcl -bad      each bad input must fail
#
# Tables go to CLOCK_REPORT_DIR, build/clock_report unless it is set.

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set out_dir    [setting OUT_DIR build/flow]
set tech_dir   [setting TECH_DIR build/tech]
set flow_home  [setting FLOW_HOME /opt/orfs/flow]
set report_dir [setting CLOCK_REPORT_DIR build/clock_report]
set script_start [clock seconds]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Port registers against the mean of their clock, ps: the flow's repair
# limit and the specification's. The report's clock mean must equal the
# SDC measure's within the tolerance.
set repair_limit   40.0
set port_limit     50.0
set mean_tolerance 0.1

# ------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------

# One group a line, with its instance name patterns for string match.
# Every register and SRAM must match exactly one group. Every register
# of the block lies in one of these units, so there is no group for the
# rest, and a register outside them fails the report until it is listed.
set group_table {
    sram             u_sram_l?_b?.u_macro
    level1_probe     u_probe_l1.*
    level1_write     u_write_l1.*
    level1_hash      u_hash_l1.*
    level1_stash     u_stash_l1.*
    level2_probe     u_probe_l2.*
    level2_write     u_write_l2.*
    level2_hash      u_hash_l2.*
    level2_stash     u_stash_l2.*
    level3_probe     u_probe_l3.*
    level3_write     u_write_l3.*
    level3_hash      u_hash_l3.*
    level3_stash     u_stash_l3.*
    level4_probe     u_probe_l4.*
    level4_write     u_write_l4.*
    level4_hash      u_hash_l4.*
    level4_stash     u_stash_l4.*
    register_file    u_regs.*
    insert_engine    u_insert.*
    axi_slave        u_axi.*
    request          u_request.*
    result           u_result.*
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set stages          {8_final 6_cts 7_1_grt 7_route}
set corners         {SS TT FF}
set clocks          {core_clk cfg_clk}
set session_limit   3
set session_timeout 3600
set corner_script   scripts/clock_report/clock_report_corner.tcl

set cell_kinds {
    clock_buffers     "clock buffers (clkbuf*)"
    clock_loads       "clock dummy loads (clkload*)"
    clock_gates       "clock gates (ICG)"
    hold_buffers      "hold buffers (hold*)"
    balance_buffers   "cfg_clk balance buffers"
    port_skew_buffers "port skew buffers"
    gate_skew_buffers "gate skew buffers (gate_skew_*)"
    leaf_skew_buffers "leaf skew buffers (leaf_skew_*)"
    cells             "cells"
}

need_tools {openroad timeout sh}
need_files [list $corner_script]

# ------------------------------------------------------------------
# Group table
# ------------------------------------------------------------------

proc parse_groups {lines} {
    set groups {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^\w+$} $line]} { error "group $line has no pattern" }
        if {![regexp {^(\w+)((\s+[\w.*?]+)+)$} $line -> name patterns]} { error "unparsed group line '$line'" }
        if {[dict exists $groups $name]} { error "group $name is listed twice" }
        dict set groups $name [regexp -all -inline {\S+} $patterns]
    }
    if {![dict size $groups]} { error "the group table is empty" }
    return $groups
}

# ------------------------------------------------------------------
# Result files
# ------------------------------------------------------------------

# kind of line, its field count, the fields that hold numbers and those
# that may hold '-' instead
set result_fields {
    group {11 {3 4 5 6 7 8} {9 - 10 -}}
    clock {6  {2 3 4 5}     {}}
    gate  {7  {3 4 5 6}     {}}
    port  {9  {2 3 5 7 8}   {}}
    cells {3  {2}           {}}
    power {6  {2 3 4 5}     {}}
}

proc parse_result {file groups} {
    global result_fields clocks cell_kinds
    set parsed {}
    foreach line [result_lines $file] {
        check_fields $line $result_fields $file
        switch [lindex $line 0] {
            group { dict set parsed group [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
            clock { dict set parsed clock [lindex $line 1] [lrange $line 2 end] }
            gate  { dict set parsed gate [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
            port  { dict set parsed port [lindex $line 1] [lrange $line 2 end] }
            cells { dict set parsed cells [lindex $line 1] [lindex $line 2] }
            power { dict set parsed power [lindex $line 1] [lrange $line 2 end] }
        }
    }
    foreach group [dict keys $groups] {
        if {![dict exists $parsed group $group]} { error "group $group is missing from $file" }
    }
    foreach clock $clocks {
        foreach kind {clock port} {
            if {![dict exists $parsed $kind $clock]} { error "$kind line of $clock is missing from $file" }
        }
    }
    foreach kind [dict keys $cell_kinds] {
        if {![dict exists $parsed cells $kind]} { error "the count of $kind is missing from $file" }
    }
    foreach kind {clock macro total} {
        if {![dict exists $parsed power $kind]} { error "$kind power is missing from $file" }
    }
    if {[lindex [dict get $parsed power total] 3] <= 0} { error "the block's total power in $file is not positive" }
    return $parsed
}

# ------------------------------------------------------------------
# Report of one database
# ------------------------------------------------------------------

# Runs one openroad session a corner. Changes come from a bad input:
# database, spef, corners, add (group lines), drop (groups), unplace,
# count_gates, drop_power and result (lines added to each session's
# result file).
proc run_report {stage work {changes {}}} {
    global out_dir tech_dir flow_home stages corners group_table session_limit session_timeout corner_script
    global repair_limit port_limit mean_tolerance
    if {$stage ni $stages} { error "stage $stage is not one of [join $stages {, }]" }

    set database $out_dir/$stage.odb
    set spef [expr {$stage eq "8_final" ? "$out_dir/8_final.spef" : ""}]
    set run_corners $corners
    foreach key {database spef} {
        if {[dict exists $changes $key]} { set $key [dict get $changes $key] }
    }
    if {[dict exists $changes corners]} { set run_corners [dict get $changes corners] }
    need_files [concat $database $spef $tech_dir/set_rc.tcl $tech_dir/lib/fakeram_256x128.lib] error
    if {$spef ne ""} { need_newer $spef $database error }
    need_liberty $run_corners $corners $tech_dir error

    set lines [split $group_table \n]
    if {[dict exists $changes drop]} {
        foreach group [dict get $changes drop] {
            set index [lsearch -regexp $lines "^\\s*$group\\s"]
            if {$index < 0} { error "no group $group to drop" }
            set lines [lreplace $lines $index $index]
        }
    }
    if {[dict exists $changes add]} { lappend lines {*}[dict get $changes add] }
    set groups [parse_groups $lines]

    file mkdir $work
    foreach file [glob -nocomplain $work/*.result $work/*.power $work/*.log $work/clocks_*.txt $work/summary.txt] {
        file delete $file
    }
    set groups_file $work/groups.txt
    set text ""
    dict for {name patterns} $groups { append text "$name $patterns\n" }
    write_text $groups_file $text

    set settings [list TECH_DIR=$tech_dir OUT_DIR=$out_dir FLOW_HOME=$flow_home FLOW_THREADS=1 \
        CLOCK_REPORT_STAGE=$stage CLOCK_REPORT_DB=$database CLOCK_REPORT_SPEF=$spef \
        CLOCK_REPORT_GROUPS=$groups_file CLOCK_REPORT_REPAIR_LIMIT=$repair_limit \
        CLOCK_REPORT_PORT_LIMIT=$port_limit CLOCK_REPORT_MEAN_TOLERANCE=$mean_tolerance]
    foreach {key name} {unplace UNPLACE count_gates COUNT_GATES drop_power DROP_POWER} {
        if {[dict exists $changes $key]} { lappend settings CLOCK_REPORT_$name=[dict get $changes $key] }
    }
    set jobs {}
    foreach corner $run_corners {
        lappend jobs $corner $work/$corner.log [concat env {*}$settings CLOCK_REPORT_CORNER=$corner \
            CLOCK_REPORT_RESULT=$work/$corner.result timeout $session_timeout openroad -no_init -exit $corner_script]
    }
    set start [clock seconds]
    set codes [run_parallel $jobs $session_limit]
    set seconds [expr {[clock seconds] - $start}]

    set failures {}
    set results {}
    foreach corner $run_corners {
        set log $work/$corner.log
        set code [dict get $codes $corner]
        if {$code == 124} {
            lappend failures "the $corner session timed out after $session_timeout s, log in $log"
            continue
        }
        if {$code != 0} {
            set found [log_faults $log]
            lappend found "the $corner session ended with exit code $code, log in $log"
            foreach line $found { lappend failures "$corner: $line" }
            continue
        }
        if {[dict exists $changes result]} { append_lines $work/$corner.result [dict get $changes result] }
        if {[catch {parse_result $work/$corner.result $groups} parsed]} {
            lappend failures "$corner: $parsed"
        } else {
            dict set results $corner $parsed
        }
    }
    if {[llength $failures]} { error [join $failures \n] }
    return [list $groups $results $seconds $database $spef]
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

proc offset_text {value} { return [format %+.1f $value] }
proc number_text {value} { return [expr {$value eq "-" ? "-" : [format %.1f $value]}] }
proc limit_text {value} { return [format %.0f $value] }

proc corner_table {stage corner groups parsed source} {
    global clocks repair_limit port_limit
    set lines [list "Clock latency of $stage at $corner ($source), midway between early and late at the\
        active edge, ps." ""]

    lappend lines "Sink groups against the register mean of their clock, with the mean latency at the input\
        and output of the clock gates whose names match the group." ""
    lappend lines [format "%-16s %-9s %6s %6s %8s %8s %8s %8s %8s %6s %8s %8s" group clock sinks gated min mean max \
        max-min offset gates "gate in" "gate out"]
    foreach group [dict keys $groups] {
        dict for {clock values} [dict get $parsed group $group] {
            lassign $values count minimum mean maximum gated gates gate_input gate_output
            set clock_mean [lindex [dict get $parsed clock $clock] 2]
            lappend lines [format "%-16s %-9s %6d %6d %8.1f %8.1f %8.1f %8.1f %8s %6d %8s %8s" $group $clock $count \
                $gated $minimum $mean $maximum [expr {$maximum - $minimum}] [offset_text [expr {$mean - $clock_mean}]] \
                $gates [number_text $gate_input] [number_text $gate_output]]
        }
    }

    lappend lines "" "Registers by clock, SRAMs and clock gates excluded." ""
    lappend lines [format "%-9s %9s %8s %8s %8s %8s" clock registers min mean max skew]
    foreach clock $clocks {
        lassign [dict get $parsed clock $clock] count minimum mean maximum
        lappend lines [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f" $clock $count $minimum $mean $maximum \
            [expr {$maximum - $minimum}]]
    }

    lappend lines "" "Clock gates, latency at their clock input and gated output." ""
    lappend lines [format "%-9s %-7s %6s %8s %8s %8s" clock pin gates min mean max]
    foreach clock $clocks {
        if {![dict exists $parsed gate $clock]} {
            lappend lines [format "%-9s %-7s %6d" $clock none 0]
            continue
        }
        foreach side {input output} {
            lassign [dict get $parsed gate $clock $side] count minimum mean maximum
            lappend lines [format "%-9s %-7s %6d %8.1f %8.1f %8.1f" $clock $side $count $minimum $mean $maximum]
        }
    }

    lappend lines "" "Port registers against the register mean of their clock, limit [limit_text $port_limit] ps." ""
    lappend lines [format "%-9s %9s %9s %9s %10s %10s" clock registers "over [limit_text $repair_limit]" \
        "over [limit_text $port_limit]" earliest latest]
    foreach clock $clocks {
        lassign [dict get $parsed port $clock] count early early_name late late_name over_repair over_port
        lappend lines [format "%-9s %9d %9d %9d %10s %10s" $clock $count $over_repair $over_port \
            [offset_text $early] [offset_text $late]]
    }
    lappend lines ""
    foreach clock $clocks {
        lassign [dict get $parsed port $clock] count early early_name late late_name
        lappend lines [format "%-9s earliest %8s  %s" $clock [offset_text $early] $early_name]
        lappend lines [format "%-9s latest   %8s  %s" $clock [offset_text $late] $late_name]
    }

    lappend lines "" "Cells of the database, taps and fill excluded." ""
    foreach {kind label} $::cell_kinds {
        lappend lines [format "%-30s %8d" $label [dict get $parsed cells $kind]]
    }
    return $lines
}

proc summary_table {stage groups results source seconds} {
    global clocks repair_limit port_limit
    set run_corners [dict keys $results]
    set lines [list "Clock report of $stage ($source) at [join $run_corners {, }], latency midway between early\
        and late, ps." ""]

    lappend lines "Registers by clock, SRAMs and clock gates excluded." ""
    lappend lines [format "%-9s %-6s %9s %8s %8s %8s %8s %10s %10s" clock corner registers min mean max skew \
        "gate in" "gate out"]
    foreach clock $clocks {
        foreach corner $run_corners {
            set parsed [dict get $results $corner]
            lassign [dict get $parsed clock $clock] count minimum mean maximum
            set gate_means {}
            foreach side {input output} {
                lappend gate_means [expr {[dict exists $parsed gate $clock $side] ? \
                    [format %.1f [lindex [dict get $parsed gate $clock $side] 2]] : "-"}]
            }
            lappend lines [format "%-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f %10s %10s" $clock $corner $count \
                $minimum $mean $maximum [expr {$maximum - $minimum}] {*}$gate_means]
        }
    }

    lappend lines "" "Port registers against the register mean of their clock, limit [limit_text $port_limit] ps." ""
    lappend lines [format "%-9s %-6s %9s %9s %9s %9s  %s" clock corner "over [limit_text $repair_limit]" \
        "over [limit_text $port_limit]" latest earliest "earliest register"]
    foreach clock $clocks {
        foreach corner $run_corners {
            lassign [dict get $results $corner port $clock] count early early_name late late_name over_repair over_port
            lappend lines [format "%-9s %-6s %9d %9d %9s %9s  %s" $clock $corner $over_repair $over_port \
                [offset_text $late] [offset_text $early] $early_name]
        }
    }

    lappend lines "" "Sink groups, with the offset of the group mean from the register mean of its clock and\
        the spread (max - min) within the group." ""
    set header [format "%-16s %-9s %6s" group clock sinks]
    foreach corner $run_corners { append header [format " %10s %10s" "$corner offset" "$corner spread"] }
    lappend lines $header
    foreach group [dict keys $groups] {
        set first [dict get $results [lindex $run_corners 0] group $group]
        foreach clock [dict keys $first] {
            set line [format "%-16s %-9s %6d" $group $clock [lindex [dict get $first $clock] 0]]
            foreach corner $run_corners {
                set parsed [dict get $results $corner]
                lassign [dict get $parsed group $group $clock] count minimum mean maximum
                set clock_mean [lindex [dict get $parsed clock $clock] 2]
                append line [format " %10s %10.1f" [offset_text [expr {$mean - $clock_mean}]] \
                    [expr {$maximum - $minimum}]]
            }
            lappend lines $line
        }
    }

    set macro_power 0.0
    foreach corner $run_corners {
        set macro_power [expr {max($macro_power, [lindex [dict get $results $corner power macro] 3])}]
    }
    set sentence "Clock network power from report_power, mW, with the default activities and each clock\
        toggling by its period; the share is of the block's total"
    if {$macro_power > 0} {
        append sentence ", whose SRAM power rests on the SRAM's typical view at every corner and is\
            an estimate only"
    }
    lappend lines "" "$sentence." ""
    lappend lines [format "%-6s %10s %10s %10s %10s %10s %7s" corner internal switching leakage total block share]
    foreach corner $run_corners {
        lassign [dict get $results $corner power clock] internal switching leakage total
        set block [lindex [dict get $results $corner power total] 3]
        lappend lines [format "%-6s %10.3f %10.3f %10.4f %10.3f %10.3f %6.1f%%" $corner $internal $switching \
            $leakage $total $block [expr {100.0 * $total / $block}]]
    }

    set cells [dict get $results [lindex $run_corners 0] cells]
    lappend lines "" [format "Cells: %d clock buffers, %d clock dummy loads, %d clock gates, %d hold buffers,\
        %d cfg_clk balance buffers, %d port skew buffers, %d gate skew buffers, %d leaf skew buffers, %d in all\
        (taps and fill excluded)." \
        [dict get $cells clock_buffers] [dict get $cells clock_loads] [dict get $cells clock_gates] \
        [dict get $cells hold_buffers] [dict get $cells balance_buffers] [dict get $cells port_skew_buffers] \
        [dict get $cells gate_skew_buffers] [dict get $cells leaf_skew_buffers] [dict get $cells cells]]
    lappend lines "" "Sessions $seconds s side by side, [expr {[clock seconds] - $::script_start}] s in all."
    return $lines
}

proc write_report {stage work report} {
    lassign $report groups results seconds database spef
    set source [expr {$spef ne "" ? "[file tail $database], [file tail $spef]" : \
        "[file tail $database], estimated parasitics"}]
    foreach corner [dict keys $results] {
        set lines [corner_table $stage $corner $groups [dict get $results $corner] $source]
        write_text $work/clocks_$corner.txt "[join $lines \n]\n"
    }
    set lines [summary_table $stage $groups $results $source $seconds]
    write_text $work/summary.txt "[join $lines \n]\n"
    return $lines
}

# ------------------------------------------------------------------
# The report, or each bad input
# ------------------------------------------------------------------

if {[llength $argv] > 1 || ([llength $argv] == 1 && [string match -* $argv] && $argv ne "-bad")} {
    stop "unknown arguments '$argv'"
}

if {$argv ne "-bad"} {
    set stage [expr {[llength $argv] ? [lindex $argv 0] : "8_final"}]
    set work $report_dir/$stage
    if {[catch {run_report $stage $work} report]} { stop $report }
    puts [join [write_report $stage $work $report] \n]
    puts "Tables in $work"
    exit 0
}

# Each case holds '# expect TEXT' and lines of 'key value': stage,
# corners, database, spef, add (a group line), drop (a group), unplace
# (a group whose first register is unplaced in memory), count_gates (a
# clock whose gate inputs are counted in its mean), drop_power (a group
# whose row of the power report is dropped in memory) and result (a line
# added to the result files).
set cases [bad_cases clock_report_*.txt]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set stage 6_cts
    set changes {corners FF}
    lassign [case_lines $case] expected lines
    foreach line $lines {
        if {[regexp {^stage\s+(\S+)$} $line -> stage]} continue
        if {[regexp {^(database|spef|corners|unplace|count_gates|drop_power)\s+(.+)$} $line -> key value]} {
            dict set changes $key [string trim $value]
        } elseif {[regexp {^(add|drop|result)\s+(.+)$} $line -> key value]} {
            dict lappend changes $key [string trim $value]
        } else {
            stop "unparsed line '$line' in $case"
        }
    }
    if {$expected eq ""} { stop "$case gives no expected failure" }

    set work $report_dir/bad/$name
    set caught [catch {run_report $stage $work $changes} message]
    if {![refused_by_error $name $expected $caught $message report]} { incr failed }
}
puts [format "%d of %d bad inputs failed as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
