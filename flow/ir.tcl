# ------------------------------------------------------------------
# ir.tcl   Static IR drop estimate of the placed grid at SS
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_libraries SS
load_stage 4_place
read_constraints
estimate_parasitics -placement

# every SRAM at full access, the cells at the default activity
set_power_activity -input -activity $pdn(input_activity)
foreach inst [macros] {
    set_pdnsim_inst_power -inst [$inst getName] -power $pdn(sram_power_w)
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

report_power -scene SS > $report_dir/ir_power.txt

# Each net is fed at its block pins, the two ends of every M7 strap.
proc pin_sources {net file voltage} {
    set channel [open $file w]
    set pins 0
    foreach bpin [[[block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
            puts $channel [format "%.4f, %.4f, %.4f, %.3f" $x $y $size $voltage]
            incr pins
        }
    }
    close $channel
    if {!$pins} { fail "no block pins on $net" }
    return $pins
}

# The tool's report goes to the log only, so the drop is taken from the
# voltages it writes at every cell's supply pin.
set summary [open $report_dir/ir_drop.txt w]
foreach net {VDD VSS} {
    set voltages $report_dir/ir_$net.csv
    set sources $report_dir/ir_$net.vsrc
    file delete $voltages
    set pins [pin_sources $net $sources [expr {$net eq "VDD" ? $supply : 0}]]
    puts $summary "$net fed at its $pins block pins"
    analyze_power_grid -net $net -corner SS -vsrc $sources -voltage_file $voltages
    if {![file exists $voltages]} { fail "no voltage file for $net" }

    set channel [open $voltages r]
    gets $channel
    set worst ""
    set count 0
    while {[gets $channel line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} { fail "unread line in $voltages: $line" }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > $worst} { set worst $drop }
        incr count
    }
    close $channel
    if {!$count} { fail "no pins in $voltages" }
    puts $summary [format "%-4s worst drop %6.2f mV  %5.2f%% of %.2f V over %d pins" $net \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $count]
}
close $summary
puts [read [open $report_dir/ir_drop.txt]]
