# ------------------------------------------------------------------
# eco_bad.tcl   Bad change lists and starts refused by eco-apply
# ------------------------------------------------------------------
#
# tclsh eco/eco_bad.tcl, with ECO_DIR, ECO_START and ECO_MAKE

source [file join [file dirname [info script]] .. scripts lib common.tcl]
cd $project_root
set check_name eco-apply-bad

set eco_dir      [setting ECO_DIR build/eco]
set start        [file normalize [setting ECO_START build/flow/8_final.odb]]
set make_command [setting ECO_MAKE "make -f Makefile"]
set changes      [file normalize $eco_dir/changes.txt]
set work         [file normalize $eco_dir/bad]
set script_start [clock seconds]

need_tools {openroad}
need_files [list $start flow/damage.tcl]
file mkdir $work

# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# A .txt case is a change list applied to the start as it stands, and
# the apply step must name the fault. A .tcl case changes a copy of the
# start through flow/damage.tcl, and the start's fingerprint check must
# stop eco-apply on the ECO's own change list before the apply step.
set cases [bad_cases eco_apply_bad_*]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set folder $work/$name
    file delete -force $folder
    file mkdir $folder
    set expected [lindex [case_lines $case] 0]
    if {$expected eq ""} { stop "$case gives no expected failure" }
    set case_start [clock seconds]

    if {[file extension $case] eq ".txt"} {
        set options [list ECO_START=$start ECO_CHANGES=[file normalize $case] ECO_FINGERPRINT=0]
        set judged $folder/logs/apply.log
    } else {
        need_files [list $changes [file rootname $start].gds]
        set copy $folder/start.odb
        lassign [run_logged [list env DAMAGE_IN=$start DAMAGE_SCRIPT=$case DAMAGE_OUT=$copy \
            openroad -no_init -threads 1 -exit flow/damage.tcl] $folder/damage.log] code
        if {$code != 0 || ![file readable $copy]} {
            stop "$name: the changed start could not be made, log in $folder/damage.log"
        }
        # The copy keeps the start's time and GDS, so that only the change
        # itself can fail the fingerprint check.
        file mtime $copy [file mtime $start]
        file link -symbolic $folder/start.gds [file rootname $start].gds
        set options [list ECO_START=$copy ECO_CHANGES=$changes ECO_FINGERPRINT=1 \
            FINGERPRINT_OUT=$folder/fingerprint.txt FINGERPRINT_WORK=$folder/fingerprint]
        set judged $folder/make.log
    }

    lassign [run_logged [list {*}$make_command eco-apply ECO_DIR=$folder {*}$options] $folder/make.log] code

    # refused only by a failed target that named the fault and wrote nothing
    set faults {}
    if {[file readable $judged]} { set faults [log_faults $judged] }
    set named [expr {[string first $expected [join $faults \n]] >= 0}]
    set written [file exists $folder/9_eco_patched.odb]
    set applied [file exists $folder/logs/apply.log]
    set note "[expr {[clock seconds] - $case_start}] s"
    if {$code != 0 && $named && !$written && ([file extension $case] eq ".txt" || !$applied)} {
        puts "PASS $name: eco-apply stopped with '$expected', $note"
        foreach fault [lrange $faults 0 2] { puts "  FAIL: $fault" }
        file delete -force $folder/start.odb $folder/start.gds $folder/fingerprint
        continue
    }
    foreach fault [lrange $faults 0 9] { puts "  FAIL: $fault" }
    if {$code == 0} {
        puts "FAIL $name: eco-apply passed, log in $folder/make.log"
    } elseif {$written} {
        puts "FAIL $name: eco-apply failed but wrote $folder/9_eco_patched.odb"
    } elseif {$applied && [file extension $case] eq ".tcl"} {
        puts "FAIL $name: the apply step ran on a start that differs from the release"
    } else {
        puts "FAIL $name: eco-apply failed without '$expected', log in $folder/make.log"
    }
    incr failed
}
puts [format "%d of %d bad inputs refused as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
