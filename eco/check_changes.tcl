# ------------------------------------------------------------------
# check_changes.tcl   Change list applied, proved against patched RTL
# ------------------------------------------------------------------
#
# tclsh eco/check_changes.tcl          the check, on ECO_DIR/changes.txt
# tclsh eco/check_changes.tcl -bad     each bad change list must fail

source [file join [file dirname [info script]] .. scripts lib common.tcl]
cd $project_root
set check_name eco-changes

if {$argv ni {{} -bad}} { stop "unknown arguments '$argv'" }

# ------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------

need_tools {python3 yosys}
set eco_dir  [setting ECO_DIR build/eco]
set tech_dir [setting TECH_DIR build/tech]
set work     $eco_dir/check
file mkdir $work

set base    $eco_dir/base.json
set rtl     $eco_dir/rtl.json
set changes $eco_dir/changes.txt
need_files [list $base $rtl $changes]

# cone of the changed pins in the patched RTL, leaves at register outputs
set rtl_cone $work/cone_rtl.json
lassign [run_logged [list python3 eco/changes.py cone $rtl $rtl_cone] $work/cone_rtl.log] code
if {$code} { stop "no cone from the patched RTL: [join [log_faults $work/cone_rtl.log] {, }]" }

# ------------------------------------------------------------------
# Apply and prove one change list
# ------------------------------------------------------------------

# returns whether the list passed, and the verdict lines
proc judge {name list} {
    global work base rtl_cone tech_dir
    set folder $work/$name
    file delete -force $folder
    file mkdir $folder

    set log $folder/apply.log
    lassign [run_logged [list python3 eco/changes.py apply $base $list $rtl_cone $folder] $log] code
    if {$code} {
        set faults [log_faults $log]
        if {![llength $faults]} { set faults [list "eco/changes.py apply failed, log in $log"] }
        return [list 0 [lmap fault $faults { string cat "FAIL " $fault }]]
    }
    set applied [string trim [read_text $log]]

    set log $folder/prove.log
    lassign [run_logged [list env CHECK_DIR=$folder TECH_DIR=$tech_dir yosys -c eco/prove_cone.tcl] $log] code
    set text [read_text $log]
    if {$code} {
        if {[regexp {SAT proof finished - model found: FAIL} $text]} {
            return [list 0 [list "FAIL the changed cone differs from the patched RTL, counterexample in $log"]]
        }
        return [list 0 [list "FAIL yosys stopped before a verdict, log in $log"]]
    }
    if {![regexp {SAT proof finished - no model found: SUCCESS} $text]} {
        return [list 0 [list "FAIL no SAT verdict in $log"]]
    }

    set kinds [dict create]
    foreach line [split [read_text $list] \n] {
        if {[regexp {^add\s+\S+\s+(\S+)$} $line -> kind]} { dict incr kinds $kind }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
    set mix [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { string cat "$count $kind" }] {, }]
    return [list 1 [list "PASS $name: $applied, enable and valid_next equal to the patched RTL" \
                       "NOTE $name: $total spare gates, $mix"]]
}

# ------------------------------------------------------------------
# The check, or each bad input
# ------------------------------------------------------------------

if {$argv eq ""} {
    lassign [judge changes $changes] passed lines
    puts [join $lines \n]
    exit [expr {!$passed}]
}

set failed 0
foreach case [bad_cases eco_changes_bad*.txt] {
    set name [file rootname [file tail $case]]
    lassign [case_lines $case] expected lines
    if {$expected eq ""} { stop "$case gives no expected failure" }
    set list $work/$name.txt
    write_text $list [join $lines \n]\n
    lassign [judge $name $list] passed verdicts
    if {![refused_by_verdicts $name $expected $passed $verdicts]} { incr failed }
}
exit [expr {$failed > 0}]
