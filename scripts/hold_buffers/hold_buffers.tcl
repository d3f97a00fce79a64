# ------------------------------------------------------------------
# hold_buffers.tcl   Hold buffers by the kind of endpoint reached
# ------------------------------------------------------------------
#
# tclsh scripts/hold_buffers/hold_buffers.tcl [STAGE [FOLDER]]   the table, of 8_final in build/flow unless given
# tclsh scripts/hold_buffers/hold_buffers.tcl -bad               each bad input must fail the count

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set out_dir    [setting OUT_DIR build/flow]
set report_dir [setting HOLD_BUFFERS_DIR build/reports]
set script_start [clock seconds]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The flow's cell report of each stage, whose hold_buffers line the total
# must equal. Detailed routing adds no cells and writes no cell report,
# so 7_route is held to global route's.
set cell_reports {
    6_cts    6_cts_cells.txt
    7_1_grt  7_1_grt_cells.txt
    7_route  7_1_grt_cells.txt
    7_2_eco  7_2_eco_cells.txt
    8_final  8_final_cells.txt
}
set kind_titles {
    scan_input     "scan input (SI)"
    register_data  "register data (D)"
    register_other "other register pin"
    sram           "SRAM pin"
    output_port    "output port"
    logic          "logic gate"
}
set session_timeout 600
set session_script  scripts/hold_buffers/hold_buffers_cone.tcl

need_tools {openroad timeout}
need_files [list $session_script]

# ------------------------------------------------------------------
# Flow total
# ------------------------------------------------------------------

proc flow_total {file} {
    need_files [list $file] error
    set found [regexp -all -inline -line {^hold_buffers\s+.*$} [read_text $file]]
    if {![llength $found]} { error "$file has no hold_buffers line" }
    if {[llength $found] > 1 || ![regexp {^hold_buffers\s+(\d+)\s*$} [lindex $found 0] -> total]} {
        error "unparsed hold_buffers line in $file"
    }
    return $total
}

# ------------------------------------------------------------------
# Result file
# ------------------------------------------------------------------

proc parse_result {file} {
    global kind_titles
    set parsed {}
    foreach line [result_lines $file] {
        if {[regexp {^(total|single|several|chained) (\d+)$} $line -> key value]} {
            dict set parsed $key $value
        } elseif {[regexp {^kind (\w+) (\d+) (\d+)$} $line -> kind reach only] && [dict exists $kind_titles $kind]} {
            dict set parsed kind $kind [list $reach $only]
        } elseif {[regexp {^pin (\S+) (\d+)$} $line -> pin count]} {
            dict set parsed pin $pin $count
        } else {
            error "unparsed line '$line' in $file"
        }
    }
    foreach key {total single several chained} {
        if {![dict exists $parsed $key]} { error "the $key line is missing from $file" }
    }
    foreach kind [dict keys $kind_titles] {
        if {![dict exists $parsed kind $kind]} { error "kind $kind is missing from $file" }
    }
    if {![dict exists $parsed pin]} { dict set parsed pin {} }
    return $parsed
}

# ------------------------------------------------------------------
# Count of one database
# ------------------------------------------------------------------

# Changes come from a bad input: database, cells (another stage's cell
# report), rename or open (the first hold buffer, in memory) and result
# (lines added to the session's result file).
proc run_count {stage work {changes {}}} {
    global out_dir cell_reports session_timeout session_script kind_titles
    if {![dict exists $cell_reports $stage]} { error "stage $stage is not one of [join [dict keys $cell_reports] {, }]" }

    set database $out_dir/$stage.odb
    set cells $out_dir/reports/[dict get $cell_reports $stage]
    if {[dict exists $changes database]} { set database [dict get $changes database] }
    if {[dict exists $changes cells]} { set cells $out_dir/reports/[dict get $changes cells]_cells.txt }
    need_files [list $database] error
    set flow_total [flow_total $cells]
    if {[file tail $cells] eq "${stage}_cells.txt"} { need_newer $cells $database error }

    file mkdir $work
    set result $work/$stage.result
    set log $work/$stage.log
    foreach file [list $result $log] { file delete $file }
    set session_changes {}
    foreach key {rename open} {
        if {[dict exists $changes $key]} { lappend session_changes $key [dict get $changes $key] }
    }
    set command [list env HOLD_BUFFERS_DB=$database HOLD_BUFFERS_RESULT=$result \
        HOLD_BUFFERS_CHANGES=$session_changes timeout $session_timeout openroad -no_init -exit $session_script]
    set start [clock seconds]
    lassign [run_logged $command $log] code
    set seconds [expr {[clock seconds] - $start}]
    if {$code == 124} { error "the session timed out after $session_timeout s, log in $log" }
    if {$code != 0} {
        set found [log_faults $log]
        lappend found "the session ended with exit code $code, log in $log"
        error [join $found \n]
    }
    if {[dict exists $changes result]} { append_lines $result [dict get $changes result] }
    set parsed [parse_result $result]

    # totals
    set total [dict get $parsed total]
    set faults {}
    if {$total != $flow_total} {
        lappend faults "$total hold buffers in $database disagree with the $flow_total of $cells"
    }
    if {[dict get $parsed single] + [dict get $parsed several] != $total} {
        lappend faults "[dict get $parsed single] buffers reaching one kind and [dict get $parsed several]\
            reaching several do not make the $total traced"
    }
    set only_sum 0
    dict for {kind counts} [dict get $parsed kind] {
        lassign $counts reach only
        if {$only > $reach || $reach > $total} { lappend faults "kind $kind counts $reach and $only of $total" }
        incr only_sum $only
    }
    if {$only_sum != [dict get $parsed single]} {
        lappend faults "the kinds count $only_sum buffers reaching one kind, the session [dict get $parsed single]"
    }
    if {[llength $faults]} { error [join $faults \n] }
    return [list $parsed $database $cells $flow_total $seconds]
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

proc count_table {stage count} {
    global kind_titles
    lassign $count parsed database cells flow_total seconds
    set total [dict get $parsed total]
    set lines [list "Hold buffers of $stage ([file tail $database]) by the kind of endpoint their fanout\
        reaches through buffers and inverters." ""]
    lappend lines [format "%-20s %8s %8s" kind reaching "only it"]
    foreach kind [dict keys $kind_titles] {
        lassign [dict get $parsed kind $kind] reach only
        lappend lines [format "%-20s %8d %8d" [dict get $kind_titles $kind] $reach $only]
    }
    lappend lines ""
    lappend lines [format "%-20s %8d" "one kind" [dict get $parsed single]]
    lappend lines [format "%-20s %8d" "several kinds" [dict get $parsed several]]
    lappend lines [format "%-20s %8d" "total" $total]
    lappend lines "" "The total equals hold_buffers of [file tail $cells] ($flow_total).\
        [dict get $parsed chained] hold buffers drive a further hold buffer."
    set pins [dict get $parsed pin]
    if {[dict size $pins]} {
        lappend lines "Other register pins: [join [lmap {pin number} $pins {string cat "$pin $number"}] {, }]."
    }
    lappend lines "" "Session $seconds s, [expr {[clock seconds] - $::script_start}] s in all."
    return $lines
}

proc check_target {count limit} {
    if {![string is integer -strict $limit]} { error "the hold buffer target is '$limit', not a count" }
    set total [dict get [lindex $count 0] total]
    if {$total > $limit} { error "$total hold buffers, over the target of $limit" }
    return "$total hold buffers, at most $limit"
}

# ------------------------------------------------------------------
# The table, or each bad input
# ------------------------------------------------------------------

if {[llength $argv] > 2 || ([llength $argv] && [string match -* [lindex $argv 0]] && $argv ne "-bad")} {
    stop "unknown arguments '$argv'"
}

if {$argv ne "-bad"} {
    set stage [expr {[llength $argv] ? [lindex $argv 0] : "8_final"}]
    if {[llength $argv] == 2} { set out_dir [lindex $argv 1] }
    if {[catch {run_count $stage $report_dir/hold_buffers} count]} { stop $count }
    set lines [count_table $stage $count]
    set file $report_dir/hold_buffers_$stage.txt
    write_text $file "[join $lines \n]\n"
    puts [join $lines \n]
    puts "Table in $file"
    if {[info exists env(HOLD_BUFFERS_MAX)]} {
        if {[catch {check_target $count $env(HOLD_BUFFERS_MAX)} message]} { stop $message }
        puts "PASS: $message"
    }
    exit 0
}

# The count must fail on its bad inputs, so this mode ends with exit code
# 0 when each is refused for its expected reason, and 1 when one is not.
# Each case holds '# expect TEXT' and lines of 'key value': stage,
# database, cells (the stage whose cell report gives the total), rename
# (a new name for the first hold buffer), open (1 cuts the first hold
# buffer's output from its loads), result (a line added to the result)
# and max (a hold buffer target the count must meet).
set cases [bad_cases hold_buffers_*.txt]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set stage 6_cts
    set changes {}
    lassign [case_lines $case] expected lines
    foreach line $lines {
        if {[regexp {^stage\s+(\S+)$} $line -> stage]} continue
        if {[regexp {^(database|cells|rename|open|max)\s+(\S+)$} $line -> key value]} {
            dict set changes $key $value
        } elseif {[regexp {^result\s+(.+)$} $line -> value]} {
            dict lappend changes result [string trim $value]
        } else {
            stop "unparsed line '$line' in $case"
        }
    }
    if {$expected eq ""} { stop "$case gives no expected failure" }

    set caught [catch {
        set count [run_count $stage $report_dir/hold_buffers/bad/$name $changes]
        if {[dict exists $changes max]} { check_target $count [dict get $changes max] }
    } message]
    if {![refused_by_error $name $expected $caught $message count "" "WRONG "]} { incr failed }
}
puts [format "%d of %d bad inputs refused as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
