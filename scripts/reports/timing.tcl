# ------------------------------------------------------------------
# timing.tcl   Routed timing by mode and corner, with port budgets
# ------------------------------------------------------------------
#
# tclsh scripts/reports/timing.tcl        the reports, in REPORTS_DIR (build/reports)
# tclsh scripts/reports/timing.tcl -bad   each bad input must fail

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
set out_dir     [expr {[info exists env(OUT_DIR)] ? $env(OUT_DIR) : "build/flow"}]
set tech_dir    [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home   [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set reports_dir [expr {[info exists env(REPORTS_DIR)] ? $env(REPORTS_DIR) : "build/reports"}]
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

proc stop {message} {
    foreach line [split $message \n] { puts "FAIL: $line" }
    exit 1
}

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

foreach tool {openroad timeout sh} {
    if {[auto_execok $tool] eq ""} { stop "$tool is not on the PATH" }
}
if {![file readable $session_script]} { stop "$session_script is missing" }

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# a command as sh reads it, every word quoted
proc shell_command {words} {
    return [join [lmap word $words { string cat ' [string map {' '\\''} $word] ' }] " "]
}

# run commands side by side, each with its own log; returns the exit codes
proc run_parallel {jobs limit} {
    set codes {}
    set running {}
    set pending $jobs
    while {[llength $pending] || [dict size $running]} {
        while {[llength $pending] && [dict size $running] < $limit} {
            set pending [lassign $pending name log command]
            dict set running $name [open "|sh -c [list "exec $command > $log 2>&1"]" r]
        }
        set name [lindex [dict keys $running] 0]
        set channel [dict get $running $name]
        read $channel
        set code 0
        if {[catch {close $channel}]} {
            set code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
        }
        dict set codes $name $code
        dict unset running $name
    }
    return $codes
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
}

proc parse_result {file sides} {
    global result_fields clocks port_groups
    if {![file readable $file]} { error "$file is missing" }
    set parsed {}
    foreach line [split [read_text $file] \n] {
        if {$line eq ""} continue
        if {[catch {llength $line} count] || ![dict exists $result_fields [lindex $line 0]]} {
            error "unparsed line '$line' in $file"
        }
        lassign [dict get $result_fields [lindex $line 0]] fields numbers optional
        if {$count != $fields || [lindex $line 1] ni {max min}} { error "unparsed line '$line' in $file" }
        foreach index $numbers {
            if {![string is double -strict [lindex $line $index]]} { error "unparsed line '$line' in $file" }
        }
        foreach {index word} $optional {
            set value [lindex $line $index]
            if {![string is double -strict $value] && $value ne $word} { error "unparsed line '$line' in $file" }
        }
        set side [lindex $line 1]
        switch [lindex $line 0] {
            slack { dict set parsed slack $side [lrange $line 2 end] }
            clock { dict set parsed clock $side [lindex $line 2] [lrange $line 3 end] }
            port  { dict set parsed port $side [lindex $line 2] [lindex $line 3] [lrange $line 4 end] }
            untimed {
                lassign $line - - group direction port reason
                dict set parsed untimed $port [list $direction $reason]
            }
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

    foreach file [concat $database $spef [dict values $sdc] $tech_dir/set_rc.tcl $tech_dir/lib/fakeram_256x128.lib] {
        if {![file readable $file]} { error "$file is missing" }
    }
    if {[file mtime $spef] < [file mtime $database]} { error "$spef is older than $database" }
    foreach corner $run_corners {
        if {$corner ni $corners} { error "corner $corner is not one of [join $corners {, }]" }
        set libraries [glob -nocomplain $tech_dir/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]
        if {[llength $libraries] != 15} {
            error "[llength $libraries] Liberty files of corner $corner in $tech_dir/lib, 15 expected"
        }
    }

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
                set text [read_text $log]
                set found [regexp -all -inline -line {^FAIL: .*$} $text]
                if {![llength $found]} { set found [regexp -all -inline -line {^(?:\[ERROR .*|Error: .*)$} $text] }
                lappend found "the $name session ended with exit code $code, log in $log"
                foreach line $found { lappend failures "$name: [regsub {^FAIL: } $line {}]" }
                continue
            }
            if {[dict exists $changes result]} {
                set channel [open $work/logs/timing_$name.result a]
                puts $channel [join [dict get $changes result] \n]
                close $channel
            }
            set sides [expr {$corner eq "SS" ? {max min} : {min}}]
            if {[catch {parse_result $work/logs/timing_$name.result $sides} parsed]} {
                lappend failures "$name: $parsed"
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
set cases [lsort [glob -nocomplain tests/cases/reports_timing_*.txt]]
if {![llength $cases]} { stop "no bad inputs in tests/cases" }
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set expected ""
    set changes {modes func corners FF}
    foreach line [split [read_text $case] \n] {
        if {[regexp {^# expect (.+)$} $line -> expected] || [regexp {^\s*(#.*)?$} $line]} continue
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
    if {[catch {run_reports $work $changes} message]} {
        set lines {}
        foreach line [split $message \n] { lappend lines "FAIL: $line" }
        set named [expr {[string first $expected $message] >= 0}]
    } else {
        set lines [list "the report passed"]
        set named 0
    }
    if {$named} {
        puts "PASS $name: the report failed with '$expected' in [expr {[clock seconds] - $start}] s"
        foreach line [lrange $lines 0 2] { puts "  $line" }
    } else {
        puts [join $lines \n]
        puts "FAIL $name: the report did not fail with '$expected'"
        incr failed
    }
}
puts [format "%d of %d bad inputs failed as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
