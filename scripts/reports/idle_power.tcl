# ------------------------------------------------------------------
# idle_power.tcl   Idle power summary for the reports
# ------------------------------------------------------------------
#
# tclsh scripts/reports/idle_power.tcl        the summary, in REPORTS_DIR (build/reports)
# tclsh scripts/reports/idle_power.tcl -bad   each bad input must fail

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set out_dir     [setting OUT_DIR build/flow]
set reports_dir [setting REPORTS_DIR build/reports]
set script_start [clock seconds]

set summary  build/checks/idle_power/idle_power.txt
set check    scripts/idle_power/idle_power.tcl
set corners  {SS FF}
set timeout  7200

if {$argv ni {{} -bad}} { stop "unknown arguments '$argv'" }

# ------------------------------------------------------------------
# Summary of make idle-power
# ------------------------------------------------------------------

# The netlist it measured, the verdict of each corner and the last line
proc parse_summary {text} {
    global corners
    set lines [split [string trimright $text] \n]
    if {![regexp {^Netlist (\S+) with (\S+), } [lindex $lines 0] -> netlist spef]} {
        error "the summary does not begin with its netlist"
    }
    set verdicts {}
    foreach line $lines {
        if {![regexp {^(PASS|FAIL) (\w+) idle: } $line -> verdict corner]} continue
        # the spares' own idle power, against its limit in microwatts
        if {[regexp {^(PASS|FAIL) \w+ idle: [0-9.]+ mW of spare cells, limit [0-9.]+ mW$} $line]} {
            dict set verdicts "$corner spares" $line
            continue
        }
        if {![regexp {^(PASS|FAIL) (\w+) idle: (\S+) mW of standard cells is (\S+)% of (\S+) mW sustained, limit (\S+)%$} \
                $line -> verdict corner idle ratio sustained limit] ||
            [llength [lsearch -all -inline -not -regexp [list $idle $ratio $sustained $limit] {^[0-9.]+$}]]} {
            error "unparsed verdict line '$line'"
        }
        dict set verdicts $corner $line
    }
    foreach corner $corners {
        if {![dict exists $verdicts $corner]} { error "the summary gives no verdict at $corner" }
    }
    if {![regexp {^(PASS|FAIL) idle_power: } [lindex $lines end]]} {
        error "the summary does not end with the verdict of idle_power"
    }
    return [list $netlist $spef [dict values $verdicts] [lindex $lines end]]
}

# The inputs of the simulation and analysis; a summary older than any of
# them, or of another netlist, is made again.
proc summary_inputs {} {
    global out_dir
    package require json
    set files [list $out_dir/8_final.v $out_dir/8_final.spef constraints/lpm_func.sdc design.json]
    lappend files {*}[glob -nocomplain scripts/idle_power/*] scripts/lib/common.tcl
    set design [json::json2dict [read_text design.json]]
    if {[dict exists $design bench files]} { lappend files {*}[dict get $design bench files] }
    return $files
}

proc stale_reason {} {
    global summary out_dir
    if {![file exists $summary]} { return "there is no summary" }
    set age [file mtime $summary]
    foreach file [summary_inputs] {
        if {![file exists $file]} { stop "$file is missing" }
        if {[file mtime $file] > $age} { return "$file is newer than the summary" }
    }
    if {[catch {parse_summary [read_text $summary]} parsed]} { return "the summary cannot be read: $parsed" }
    if {[lindex $parsed 0] ne "$out_dir/8_final.v"} { return "the summary is of [lindex $parsed 0]" }
    return ""
}

# ------------------------------------------------------------------
# The summary, or each bad input
# ------------------------------------------------------------------

if {$argv eq ""} {
    set reason [stale_reason]
    if {$reason eq ""} {
        set source "reused from $summary of [clock format [file mtime $summary] -format {%Y-%m-%d %H:%M}]"
    } else {
        puts "idle power: $reason, so make idle-power runs now"
        need_tools timeout
        file mkdir $reports_dir/logs
        set log $reports_dir/logs/idle_power.log
        set start [clock seconds]
        run_logged [list env OUT_DIR=$out_dir timeout $timeout tclsh $check] $log
        set seconds [expr {[clock seconds] - $start}]
        # the check exits 1 on a corner over its limit, with the summary written
        if {[set reason [stale_reason]] ne ""} {
            set found [regexp -all -inline -line {^FAIL idle_power: .*$} [read_text $log]]
            stop "make idle-power left no usable summary ($reason) after $seconds s, log in $log\
                [expr {[llength $found] ? [lindex $found 0] : ""}]"
        }
        set source "made now by $check in $seconds s"
    }

    set text [read_text $summary]
    lassign [parse_summary $text] netlist spef verdicts last
    set header "Idle power of lpm, the summary of make idle-power (scripts/idle_power) on $netlist with $spef,\
        $source."
    file mkdir $reports_dir
    write_text $reports_dir/idle_power.txt "$header\n\n$text"
    puts "idle power: $source"
    foreach line [concat $verdicts [list $last]] { puts "  $line" }
    puts "Report in $reports_dir/idle_power.txt"
    exit 0
}

# Each case is a summary as make idle-power writes it, with '# expect TEXT'
# lines ahead of it.
set cases [bad_cases reports_idle_*.txt]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set expected ""
    set kept {}
    foreach line [split [read_text $case] \n] {
        if {[regexp {^# expect (.+)$} $line -> expected]} continue
        if {[regexp {^#} $line]} continue
        lappend kept $line
    }
    if {$expected eq ""} { stop "$case gives no expected failure" }
    if {[catch {parse_summary [join $kept \n]} message]} {
        if {[string first $expected $message] >= 0} {
            puts "PASS $name: the summary was refused with '$expected'"
            puts "  FAIL: $message"
            continue
        }
        puts "FAIL $name: the summary was refused with '$message', not '$expected'"
    } else {
        puts "FAIL $name: the summary was accepted"
    }
    incr failed
}
puts [format "%d of %d bad inputs failed as expected" [expr {[llength $cases] - $failed}] [llength $cases]]
exit [expr {$failed > 0}]
