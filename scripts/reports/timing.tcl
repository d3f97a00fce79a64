# ------------------------------------------------------------------
# timing.tcl   Routed timing by mode and corner, with port budgets
# ------------------------------------------------------------------
#
# tclsh scripts/reports/timing.tcl        the reports, in REPORTS_DIR (build/reports)
# tclsh scripts/reports/timing.tcl -bad   each bad input must fail

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set out_dir     [setting OUT_DIR build/flow]
set tech_dir    [setting TECH_DIR build/tech]
set flow_home   [setting FLOW_HOME /opt/orfs/flow]
set reports_dir [setting REPORTS_DIR build/reports]
set script_start [clock seconds]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set modes           {func shift}
set corners         {SS TT FF}
set clocks          {core_clk cfg_clk}
set port_groups     {req_* rsp_* s_axi_* scan_* *_rst_n}
set session_limit   3
set session_timeout 3600
set session_script  scripts/reports/timing_session.tcl

need_tools {openroad timeout sh}
need_files [list $session_script]

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# a command as sh reads it, every word quoted
proc shell_command {words} {
    return [join [lmap word $words { string cat ' [string map {' '\\''} $word] ' }] " "]
}

# ------------------------------------------------------------------
# Result files
# ------------------------------------------------------------------

# kind of line, its field count, the fields that hold a number and those
# that hold a number or a word: '-' for a clock with no path, 'untimed'
# for a port group that the timer gives a reason for
set result_fields {
    slack   {5 {2 3 4} {}}
    clock   {5 {4}     {3 -}}
    port    {6 {}      {4 untimed}}
    untimed {6 {}      {}}
    chain   {4 {2 3}   {}}
    hop     {5 {2}     {}}
}

proc parse_result {file sides} {
    global result_fields clocks port_groups
    set parsed {}
    foreach line [result_lines $file] {
        check_fields $line $result_fields $file
        if {[lindex $line 1] ni {max min}} { error "unparsed line '$line' in $file" }
        set side [lindex $line 1]
        switch [lindex $line 0] {
            slack { dict set parsed slack $side [lrange $line 2 end] }
            clock { dict set parsed clock $side [lindex $line 2] [lrange $line 3 end] }
            port  { dict set parsed port $side [lindex $line 2] [lindex $line 3] [lrange $line 4 end] }
            untimed {
                lassign $line - - group direction port reason
                dict set parsed untimed $port [list $direction $reason]
            }
            chain { dict set parsed chain [lrange $line 2 end] }
            hop   { dict set parsed hop $side [lrange $line 2 end] }
        }
    }
    foreach side $sides {
        if {![dict exists $parsed slack $side]} { error "the $side slack is missing from $file" }
        foreach clock $clocks {
            if {![dict exists $parsed clock $side $clock]} { error "the $side slack of $clock is missing from $file" }
        }
        foreach group $port_groups {
            if {![dict exists $parsed port $side $group]} { error "the $side budget of $group is missing from $file" }
        }
    }
    return $parsed
}

# ------------------------------------------------------------------
# Reports of one database
# ------------------------------------------------------------------

# One session a mode and corner. Changes come from a bad input:
# database, spef, modes, corners, sdc (mode and file) and result (lines
# added to each session's result file).
proc run_reports {work changes} {
    global out_dir tech_dir flow_home modes corners port_groups session_limit session_timeout session_script

    set database $out_dir/8_final.odb
    set spef $out_dir/8_final.spef
    set run_modes $modes
    set run_corners $corners
    foreach key {database spef} {
        if {[dict exists $changes $key]} { set $key [dict get $changes $key] }
    }
    if {[dict exists $changes modes]} { set run_modes [dict get $changes modes] }
    if {[dict exists $changes corners]} { set run_corners [dict get $changes corners] }
    set sdc {}
    foreach mode $run_modes {
        if {$mode ni $modes} { error "mode $mode is not one of [join $modes {, }]" }
        dict set sdc $mode constraints/lpm_$mode.sdc
    }
    if {[dict exists $changes sdc]} { set sdc [dict merge $sdc [dict get $changes sdc]] }

    need_files [concat $database $spef [dict values $sdc] $tech_dir/set_rc.tcl $tech_dir/lib/fakeram_256x128.lib] error
    need_newer $spef $database error
    need_liberty $run_corners $corners $tech_dir error

    file mkdir $work/logs
    foreach file [glob -nocomplain $work/logs/timing_*.result $work/logs/timing_*.log] { file delete $file }
    set settings [list TECH_DIR=$tech_dir OUT_DIR=$out_dir FLOW_HOME=$flow_home FLOW_THREADS=1 \
        TIMING_DB=$database TIMING_SPEF=$spef TIMING_PORT_GROUPS=$port_groups]
    set jobs {}
    foreach mode $run_modes {
        foreach corner $run_corners {
            set name ${mode}_$corner
            lappend jobs $name $work/logs/timing_$name.log [shell_command [list env {*}$settings \
                TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_SDC=[dict get $sdc $mode] \
                TIMING_REPORT=$work/timing_$name.txt TIMING_RESULT=$work/logs/timing_$name.result \
                timeout $session_timeout openroad -no_init -exit $session_script]]
        }
    }
    set start [clock seconds]
    set codes [run_parallel $jobs $session_limit]
    set seconds [expr {[clock seconds] - $start}]

    set failures {}
    set results {}
    foreach mode $run_modes {
        foreach corner $run_corners {
            set name ${mode}_$corner
            set log $work/logs/timing_$name.log
            set code [dict get $codes $name]
            if {$code == 124} {
                lappend failures "the $name session timed out after $session_timeout s, log in $log"
                continue
            }
            if {$code != 0} {
                set found [log_faults $log]
                lappend found "the $name session ended with exit code $code, log in $log"
                foreach line $found { lappend failures "$name: $line" }
                continue
            }
            if {[dict exists $changes result]} {
                append_lines $work/logs/timing_$name.result [dict get $changes result]
            }
            set sides [expr {$corner eq "SS" ? {max min} : {min}}]
            if {[catch {parse_result $work/logs/timing_$name.result $sides} parsed]} {
                lappend failures "$name: $parsed"
            } elseif {$mode eq "shift" && ![dict exists $parsed chain]} {
                lappend failures "$name: the count of timed scan inputs is missing from the result"
            } elseif {$mode eq "shift" && [llength [dict keys [dict get [dict merge {hop {}} $parsed] hop]]] \
                != [llength $sides]} {
                lappend failures "$name: the worst chain hop is missing from the result"
            } else {
                dict set results $mode $corner $parsed
            }
        }
    }
    if {[llength $failures]} { error [join $failures \n] }
    return [list $results $seconds $database $spef]
}

# ------------------------------------------------------------------
# Summary table
# ------------------------------------------------------------------

proc summary_table {results seconds database spef} {
    global clocks port_groups
    set lines [list "Routed timing of lpm, ps: [file tail $database] with [file tail $spef], one session a mode\
        and corner, setup at SS and hold at every corner." ""]

    lappend lines "Worst slack, total negative slack and failing endpoints." ""
    lappend lines [format "%-6s %-6s %9s %10s %8s %9s %10s %8s" mode corner "setup" "setup tns" failing \
        hold "hold tns" failing]
    dict for {mode by_corner} $results {
        dict for {corner parsed} $by_corner {
            set line [format "%-6s %-6s" $mode $corner]
            foreach side {max min} {
                if {[dict exists $parsed slack $side]} {
                    lassign [dict get $parsed slack $side] worst total failing
                    append line [format " %9.1f %10.1f %8d" $worst $total $failing]
                } else {
                    append line [format " %9s %10s %8s" - - -]
                }
            }
            lappend lines $line
        }
    }

    lappend lines "" "Worst slack of each clock." ""
    set header [format "%-9s %-6s" clock mode]
    set corners [dict keys [lindex [dict values $results] 0]]
    if {"SS" in $corners} { append header [format " %9s" "setup SS"] }
    foreach corner $corners { append header [format " %9s" "hold $corner"] }
    lappend lines $header
    foreach clock $clocks {
        dict for {mode by_corner} $results {
            set line [format "%-9s %-6s" $clock $mode]
            if {"SS" in $corners} { append line [format " %9s" [lindex [dict get $by_corner SS clock max $clock] 0]] }
            foreach corner $corners {
                append line [format " %9s" [lindex [dict get $by_corner $corner clock min $clock] 0]]
            }
            lappend lines $line
        }
    }

    lappend lines "" "Port budgets: the worst slack from each input group and to each output group." ""
    set header [format "%-9s %-4s %-6s" group dir mode]
    if {"SS" in $corners} { append header [format " %9s" "setup SS"] }
    foreach corner $corners { append header [format " %9s" "hold $corner"] }
    append header "  worst setup port"
    lappend lines $header
    foreach group $port_groups {
        foreach direction {in out} {
            dict for {mode by_corner} $results {
                set first [dict get $by_corner [lindex $corners 0] port min $group]
                if {![dict exists $first $direction]} continue
                set line [format "%-9s %-4s %-6s" $group $direction $mode]
                set port ""
                if {"SS" in $corners} {
                    lassign [dict get $by_corner SS port max $group $direction] slack port
                    append line [format " %9s" $slack]
                }
                foreach corner $corners {
                    append line [format " %9s" [lindex [dict get $by_corner $corner port min $group $direction] 0]]
                }
                if {$port ne "" && [lindex [dict get $by_corner SS port max $group $direction] 0] eq "untimed"} {
                    set port "untimed: $port"
                }
                lappend lines "$line  $port"
            }
        }
    }

    lappend lines "" "Ports with no timed path in a mode, at any corner, and the timer's reason." ""
    lappend lines [format "%-18s %-4s %-6s %s" port dir mode reason]
    set untimed 0
    dict for {mode by_corner} $results {
        set found {}
        dict for {corner parsed} $by_corner {
            if {[dict exists $parsed untimed]} { set found [dict merge $found [dict get $parsed untimed]] }
        }
        foreach port [lsort -dictionary [dict keys $found]] {
            lassign [dict get $found $port] direction reason
            lappend lines [format "%-18s %-4s %-6s %s" $port $direction $mode $reason]
            incr untimed
        }
    }
    if {!$untimed} { lappend lines none }

    if {[dict exists $results shift]} {
        lappend lines "" "Scan inputs (SI) that are timed endpoints in shift mode, and the worst chain hop to\
            one (Q or QN to SI) on each side." ""
        lappend lines [format "%-6s %15s %9s %9s  %s" corner "timed SI" setup hold "worst hold hop"]
        dict for {corner parsed} [dict get $results shift] {
            lassign [dict get $parsed chain] total timed
            set setup [expr {[dict exists $parsed hop max] ? [lindex [dict get $parsed hop max] 0] : "-"}]
            lassign [dict get $parsed hop min] hold from to
            lappend lines [format "%-6s %15s %9s %9s  %s" $corner "$timed of $total" $setup $hold "$from to $to"]
        }
    }
    lappend lines "" "Sessions $seconds s, at most three side by side, [expr {[clock seconds] - $::script_start}] s\
        in all."
    return $lines
}

# ------------------------------------------------------------------
# The reports, or each bad input
# ------------------------------------------------------------------

if {$argv ni {{} -bad}} { stop "unknown arguments '$argv'" }

if {$argv eq ""} {
    if {[catch {run_reports $reports_dir {}} report]} { stop $report }
    set lines [summary_table {*}$report]
    write_text $reports_dir/timing.txt "[join $lines \n]\n"
    puts [join $lines \n]
    puts "Reports in $reports_dir: timing.txt and timing_MODE_CORNER.txt"
    exit 0
}

# Each case holds '# expect TEXT' and lines of 'key value': database,
# spef, modes, corners, sdc (a mode and a file) and result (a line added
# to the result files). A case runs func at FF unless it says otherwise.
set cases [bad_cases reports_timing_*.txt]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set changes {modes func corners FF}
    lassign [case_lines $case] expected lines
    foreach line $lines {
        if {[regexp {^(database|spef|modes|corners)\s+(.+)$} $line -> key value]} {
            dict set changes $key [string trim $value]
        } elseif {[regexp {^sdc\s+(\w+)\s+(\S+)$} $line -> mode file]} {
            dict set changes sdc $mode $file
        } elseif {[regexp {^result\s+(.+)$} $line -> value]} {
            dict lappend changes result [string trim $value]
        } else {
            stop "unparsed line '$line' in $case"
        }
    }
    if {$expected eq ""} { stop "$case gives no expected failure" }

    set work $reports_dir/bad/$name
    set start [clock seconds]
    set caught [catch {run_reports $work $changes} message]
    set note " in [expr {[clock seconds] - $start}] s"
    if {![refused_by_error $name $expected $caught $message report "PASS " "FAIL " $note]} { incr failed }
}
puts [format "%d of %d bad inputs failed as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
