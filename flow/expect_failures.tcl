# ------------------------------------------------------------------
# expect_failures.tcl   Run a check on each bad input, expect it to fail
# ------------------------------------------------------------------
#
# tclsh flow/expect_failures.tcl place|floorplan

set group [lindex $argv 0]
set out_dir $::env(OUT_DIR)
set work $out_dir/bad_inputs
file mkdir $work
set stitched $out_dir/5_scan.odb
set openroad {openroad -no_init -exit}

# case, check, what it replaces, expected message
set cases {
    place     floorplan_unmatched.sdc      flow/place_check.tcl      sdc      {matches nothing}
    place     floorplan_unconstrained.sdc  flow/place_check.tcl      sdc      {check_setup reports}
    place     floorplan_macro_overlap.tcl  flow/place_check.tcl      database {overlaps}
    place     floorplan_supply_open.tcl    flow/place_check.tcl      database {supply pins unconnected}
    floorplan floorplan_macro_flipped.tcl  scripts/check_floorplan.tcl database {FAIL macro_orientation}
    floorplan floorplan_pin_north.tcl      scripts/check_floorplan.tcl database {FAIL pins}
    floorplan floorplan_halo_intruder.tcl  scripts/check_floorplan.tcl database {FAIL halo}
    floorplan floorplan_tap_missing.tcl    scripts/check_floorplan.tcl database {FAIL channel_taps}
    floorplan floorplan_channel_narrow.tcl scripts/check_floorplan.tcl database {FAIL channel_width}
    floorplan floorplan_capture_astray.tcl scripts/check_floorplan.tcl database {FAIL channel_cells}
    floorplan floorplan_plain_flop.tcl     scripts/check_floorplan.tcl database {FAIL scan_flops}
    floorplan floorplan_layer_m8.tcl       scripts/check_floorplan.tcl database {FAIL routing_layers}
    floorplan floorplan_synth_grown.txt    scripts/check_floorplan.tcl synth_stat {FAIL utilization}
    floorplan floorplan_slvt_heavy.tcl     scripts/check_floorplan.tcl database {FAIL vt_mix}
    floorplan floorplan_chain_mixed.tcl    scripts/check_floorplan.tcl database {mixes clocks}
    floorplan floorplan_chain_unbalanced.tcl scripts/check_floorplan.tcl database {chain lengths range}
    floorplan floorplan_probe_astray.tcl   scripts/check_floorplan.tcl database {u_probe_l1 registers centred}
    floorplan floorplan_open_stale.txt     scripts/check_floorplan.tcl open     {FAIL pins: passes, but is listed}
}

set passed 0
set failed 0
foreach {case_group case check replaces expected} $cases {
    if {$case_group ne $group} continue
    set log $work/[file rootname $case].log
    # no rule is open for a bad input, unless the case is an open list
    set env_args [list CHECK_OPEN=tests/cases/floorplan_open_none.txt]
    if {$replaces eq "open"} {
        set env_args [list CHECK_OPEN=tests/cases/$case]
    } elseif {$replaces eq "sdc"} {
        lappend env_args CHECK_SDC=tests/cases/$case
    } elseif {$replaces eq "synth_stat"} {
        lappend env_args CHECK_SYNTH_STAT=tests/cases/$case
    } else {
        set damaged $work/[file rootname $case].odb
        if {[catch {exec env DAMAGE_IN=$stitched DAMAGE_SCRIPT=tests/cases/$case DAMAGE_OUT=$damaged \
                {*}$openroad flow/damage.tcl >& $work/[file rootname $case].damage.log}]} {
            puts "FAIL $case: the bad input could not be made, see $work/[file rootname $case].damage.log"
            incr failed
            continue
        }
        lappend env_args CHECK_DB=$damaged
    }
    set code [catch {exec env {*}$env_args {*}$openroad $check >& $log}]
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {$code && [string first $expected $text] >= 0} {
        puts "PASS $case: $check failed with '$expected'"
        incr passed
    } else {
        puts "FAIL $case: $check [expr {$code ? "failed without '$expected'" : "passed"}], log in $log"
        incr failed
    }
}
puts "$passed passed, $failed failed"
if {$failed || !$passed} { exit 1 }
