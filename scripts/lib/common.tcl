# ------------------------------------------------------------------
# common.tcl   Procedures shared by the project's checks and reports
# ------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] .. ..]]

# ------------------------------------------------------------------
# Settings and failures
# ------------------------------------------------------------------

proc setting {name default} {
    global env
    return [expr {[info exists env($name)] ? $env($name) : $default}]
}

# named by check_name when set
proc stop {message} {
    set prefix [expr {[info exists ::check_name] ? "FAIL $::check_name:" : "FAIL:"}]
    foreach line [split $message \n] { puts "$prefix $line" }
    exit 1
}

# up to twenty faults, then stop
proc stop_faults {faults} {
    if {![llength $faults]} return
    foreach fault [lrange $faults 0 19] { puts "FAIL: $fault" }
    if {[llength $faults] > 20} { puts "FAIL: [expr {[llength $faults] - 20}] more faults" }
    exit 1
}

# ------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------

proc need_tools {tools} {
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} { stop "$tool is not on the PATH" }
    }
}

# A report's procedures pass error as the action, so that a bad input
# is refused rather than ending the script.
proc need_files {files {action stop}} {
    foreach file $files {
        if {![file readable $file]} { $action "$file is missing" }
    }
}

proc need_newer {file reference {action stop}} {
    if {[file mtime $file] < [file mtime $reference]} { $action "$file is older than $reference" }
}

proc need_liberty {corners known tech_dir {action stop}} {
    foreach corner $corners {
        if {$corner ni $known} { $action "corner $corner is not one of [join $known {, }]" }
        set libraries [glob -nocomplain $tech_dir/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]
        if {[llength $libraries] != 15} {
            $action "[llength $libraries] Liberty files of corner $corner in $tech_dir/lib, 15 expected"
        }
    }
}

# Icarus 12 leaves the kit's delayed timing-check nets undriven
proc need_icarus {needed} {
    set version [lindex [split [exec iverilog -V 2>@1] \n] 0]
    if {![regexp {version (\d+)\.} $version -> major] || $major < $needed} {
        stop "Icarus Verilog $needed or later is needed, found '$version'"
    }
}

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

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

proc append_lines {file lines} {
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
}

# Write to a temporary file first, so that a session that dies leaves no
# partial result for the script to read.
proc write_result {file lines} {
    write_text $file.tmp "[join $lines \n]\n"
    file rename -force $file.tmp $file
}

# netlist without fill cells
proc strip_fill {text} {
    set kept {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\);\s*$} $line]} { lappend kept $line }
    }
    return [join $kept \n]
}

# ------------------------------------------------------------------
# Result files
# ------------------------------------------------------------------

proc result_lines {file} {
    if {![file readable $file]} { error "$file is missing" }
    return [lsearch -all -inline -not -exact [split [read_text $file] \n] ""]
}

# Each kind of line gives its field count, the fields that hold a number,
# and pairs of a field and the word that it may hold instead.
proc check_fields {line kinds file} {
    if {[catch {llength $line} count] || ![dict exists $kinds [lindex $line 0]]} {
        error "unparsed line '$line' in $file"
    }
    lassign [dict get $kinds [lindex $line 0]] fields numbers words
    set parsed [expr {$count == $fields}]
    foreach index $numbers {
        if {![string is double -strict [lindex $line $index]]} { set parsed 0 }
    }
    foreach {index word} $words {
        set value [lindex $line $index]
        if {![string is double -strict $value] && $value ne $word} { set parsed 0 }
    }
    if {!$parsed} { error "unparsed line '$line' in $file" }
}

# ------------------------------------------------------------------
# Tool sessions
# ------------------------------------------------------------------

# -1 for a child that never exited
proc exit_code {} {
    return [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
}

# exit code and failure message
proc run_logged {command log} {
    if {[catch {exec {*}$command > $log 2>@1} message]} { return [list [exit_code] $message] }
    return {0 {}}
}

# commands side by side, each logged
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
        if {[catch {close $channel}]} { set code [exit_code] }
        dict set codes $name $code
        dict unset running $name
    }
    return $codes
}

# FAIL lines, else tool errors
proc log_faults {log} {
    set text [read_text $log]
    set found [regexp -all -inline -line {^FAIL: .*$} $text]
    if {![llength $found]} { set found [regexp -all -inline -line {^(?:\[ERROR .*|Error: .*)$} $text] }
    return [lmap line $found { regsub {^FAIL: } $line {} }]
}

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

proc bad_cases {pattern} {
    set cases [lsort [glob -nocomplain tests/cases/$pattern]]
    if {![llength $cases]} { stop "no bad inputs in tests/cases" }
    return $cases
}

# expected text, then other lines
proc case_lines {case} {
    set expected ""
    set lines {}
    foreach line [split [read_text $case] \n] {
        if {[regexp {^# expect (.+)$} $line -> expected] || [regexp {^\s*(#.*)?$} $line]} continue
        lappend lines $line
    }
    return [list $expected $lines]
}

# refusal by a check's verdicts
proc refused_by_verdicts {name expected passed lines} {
    if {!$passed && [string first $expected [join $lines \n]] >= 0} {
        puts "PASS $name: the check failed with '$expected'"
        foreach line [lsearch -all -inline -glob $lines "FAIL *"] { puts "  $line" }
        return 1
    }
    puts [join $lines \n]
    puts "FAIL $name: the check [expr {$passed ? "passed" : "failed without '$expected'"}]"
    return 0
}

# refusal by a report's error
proc refused_by_error {name expected caught message subject {refused_tag "PASS "} {missed_tag "FAIL "} {note ""}} {
    if {$caught} {
        set lines [lmap line [split $message \n] { string cat "FAIL: " $line }]
        set named [expr {[string first $expected $message] >= 0}]
    } else {
        set lines [list "the $subject passed"]
        set named 0
    }
    if {$named} {
        puts "$refused_tag$name: the $subject failed with '$expected'$note"
        foreach line [lrange $lines 0 2] { puts "  $line" }
    } else {
        puts [join $lines \n]
        puts "$missed_tag$name: the $subject did not fail with '$expected'"
    }
    return $named
}
