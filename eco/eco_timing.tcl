# ------------------------------------------------------------------
# eco_timing.tcl   Worst slack before and after the ECO
# ------------------------------------------------------------------
#
# tclsh eco/eco_timing.tcl, with ECO_DIR and ECO_START

source [file join [file dirname [info script]] .. scripts lib common.tcl]
cd $project_root
set check_name eco-timing

if {[catch {package require json}]} { stop "the Tcl json package is missing" }
need_tools {sha256sum}

set eco_dir      [setting ECO_DIR build/eco]
set start        [setting ECO_START build/flow/8_final.odb]
set eco_database $eco_dir/9_eco.odb
set start_report [setting ECO_START_REPORT build/signoff/lpm/report.json]
set eco_report   [setting ECO_REPORT build/signoff/lpm_eco/report.json]
set output       $eco_dir/eco_timing.txt

set modes   {func shift}
set corners {SS TT FF}
set kinds   {setup hold}

# ------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------

# The slack of each kind, mode and corner, from the items of the slack
# check, and the run's verdict. A report made on another database than
# the one that stands now would compare the wrong blocks, so the
# database's recorded digest must be its current one.
proc read_report {file database} {
    global project_root modes corners kinds
    need_files [list $file $database]
    if {[catch {json::json2dict [read_text $file]} report]} { stop "$file cannot be read: $report" }
    foreach key {verdict inputs checks} {
        if {![dict exists $report $key]} { stop "$file has no $key" }
    }

    set recorded ""
    dict for {path digest} [dict get $report inputs] {
        if {[file normalize [file join $project_root $path]] eq [file normalize $database]} { set recorded $digest }
    }
    if {$recorded eq ""} { stop "$file names no $database among its inputs" }
    if {[catch {exec sha256sum $database} line]} { stop "no digest of $database: $line" }
    if {[lindex $line 0] ne $recorded} { stop "$file was made on another $database than the one that stands now" }

    if {![dict exists $report checks slack]} { stop "$file has no slack check" }
    set slack [dict get $report checks slack]
    if {![dict exists $slack status] || [dict get $slack status] ni {pass fail open}} {
        stop "the slack check in $file did not run to the end: [join [lmap item [dict get $slack items] {
            dict get $item text }] {; }]"
    }
    set texts {}
    foreach item [dict get $slack items] { dict set texts [dict get $item name] [dict get $item text] }

    set figures [dict get $report figures]
    set values {}
    foreach kind $kinds {
        foreach mode $modes {
            foreach corner $corners {
                set name $kind/$mode/$corner
                if {![dict exists $texts $name]} { stop "$file has no slack item $name" }
                set text [dict get $texts $name]
                if {![regexp {^([-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) ns\M} $text -> value]} {
                    stop "unparsed slack item $name in $file: '$text'"
                }
                # the run's own figure, where it has one, must agree to the
                # digits that the item's text gives
                set figure ${kind}_slack_${mode}_${corner}_ns
                set tolerance [expr {abs($value) * 1e-4 + 1e-9}]
                if {[regexp {^[-+]?[0-9]+\.([0-9]+)$} $value -> fraction]} {
                    set tolerance [expr {0.5 * pow(10, -[string length $fraction]) + 1e-9}]
                }
                if {[dict exists $figures $figure] && abs([dict get $figures $figure] - $value) > $tolerance} {
                    stop "$name in $file gives $value ns and the figure $figure [dict get $figures $figure] ns"
                }
                dict set values $name [expr {$value * 1000.0}]
            }
        }
    }
    return [list [dict get $report verdict] $values]
}

lassign [read_report $start_report $start] start_verdict before
lassign [read_report $eco_report $eco_database] eco_verdict after

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set lines [list "Worst slack in ps of the start and of the ECO, from the slack items of two sign-off runs." ""]
lappend lines [format "%-6s %-28s %-38s %s" run database report verdict]
lappend lines [format "%-6s %-28s %-38s %s" start $start $start_report $start_verdict]
lappend lines [format "%-6s %-28s %-38s %s" eco $eco_database $eco_report $eco_verdict] ""
lappend lines [format "%-6s %-6s %12s %10s %8s %12s %10s %8s" mode corner "setup start" "setup eco" change \
    "hold start" "hold eco" change]
set faults {}
foreach mode $modes {
    foreach corner $corners {
        set row [format "%-6s %-6s" $mode $corner]
        foreach kind $kinds {
            set name $kind/$mode/$corner
            set old [dict get $before $name]
            set new [dict get $after $name]
            append row [format " %12.1f %10.1f %+8.1f" $old $new [expr {$new - $old}]]
            if {$new < 0} { lappend faults [format "%s slack of the ECO is %.1f ps" $name $new] }
        }
        lappend lines $row
    }
}
file mkdir $eco_dir
write_result $output $lines
puts [join $lines \n]

# a negative slack fails after the table is written
stop_faults $faults
puts "PASS: no negative slack after the ECO, table in $output"
