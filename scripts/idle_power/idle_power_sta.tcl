# ------------------------------------------------------------------
# idle_power_sta.tcl   Power of one activity window at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]

set corner  $env(IDLE_POWER_CORNER)
set tech_dir $env(IDLE_POWER_TECH_DIR)
set netlist $env(IDLE_POWER_NETLIST)
set spef    $env(IDLE_POWER_SPEF)
set vcd     $env(IDLE_POWER_VCD)
set scope   $env(IDLE_POWER_SCOPE)
set result  $env(IDLE_POWER_RESULT)
set macro_master fakeram_256x128

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# the flow's libraries of the corner; the macro has a typical view only
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [glob -nocomplain $tech_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        if {[llength $files] != 1} { error "expected one $group $vt $corner Liberty file, found '$files'" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $tech_dir/lib/$macro_master.lib

read_verilog $netlist
link_design lpm
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/lpm_func.sdc

# parasitic coverage, judged by the calling script
set parasitics_file [file rootname $result].parasitics
report_parasitic_annotation > $parasitics_file
set text [read_text $parasitics_file]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $text -> unannotated_drivers] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $text -> partial_drivers]} {
    error "unparsed parasitic annotation report $parasitics_file"
}
set drivers [llength [get_ports -quiet * -filter "direction == input"]]
set open_outputs 0
foreach output [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    incr drivers
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "NULL" || ![llength $net]} { incr open_outputs }
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

read_vcd -scope $scope $vcd

set annotation_file [file rootname $result].annotation
report_activity_annotation > $annotation_file
set origins {}
foreach line [split [read_text $annotation_file] \n] {
    if {$line eq ""} continue
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { error "unparsed annotation line '$line'" }
    dict set origins $origin $count
}
set pin_count 0
foreach count [dict values $origins] { incr pin_count $count }
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} { error "design_power gave '$design'" }
set total [lindex $design 3]

proc instance_total {instance} {
    global scene
    set values [sta::instance_power $instance $scene]
    if {[llength $values] != 4} { error "instance_power of [get_full_name $instance] gave '$values'" }
    return [lindex $values 3]
}

set power {}
set references {}
set instance_sum 0.0
set macro_count 0
set macro_power 0.0
foreach instance [get_cells *] {
    set name  [get_full_name $instance]
    set value [instance_total $instance]
    dict set power $name $value
    dict set references $name [get_property $instance ref_name]
    set instance_sum [expr {$instance_sum + $value}]
    if {[dict get $references $name] eq $macro_master} {
        incr macro_count
        set macro_power [expr {$macro_power + $value}]
    }
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

# The clock nets are followed from the ports through buffers, inverters
# and clock gates, so each cell on them and each flop is known as behind
# a clock gate or not. Buffers that lead to SRAM clock pins alone form
# the SRAM branches.
set part {}
set loads {}
set order {}
set queue {}
foreach port {core_clk cfg_clk} { lappend queue [list [get_nets $port] 0 ""] }
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated driver
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $part $name]} continue
        set reference [get_property $cell ref_name]
        set pin_name  [get_property $pin lib_pin_name]
        if {$driver ne ""} { dict lappend loads $driver $name }
        if {[regexp {^(BUF|INV|CKINV)} $reference]} {
            dict set part $name [expr {$gated ? "gated clock buffers" : "clock tree buffers"}]
            set next $gated
        } elseif {[regexp {^ICG} $reference] && $pin_name eq "CLK"} {
            dict set part $name "clock gates"
            set next 1
        } elseif {[regexp {^SDF} $reference] && $pin_name eq "CLK"} {
            dict set part $name [expr {$gated ? "flops, gated clock" : "flops, ungated clock"}]
            continue
        } elseif {$reference eq $macro_master} {
            dict set part $name macro
            continue
        } else {
            dict set part $name "cells fed by a clock"
            continue
        }
        lappend order $name
        set driven 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne "NULL" && [llength $output_net]} {
                lappend queue [list $output_net $next $name]
                set driven 1
            }
        }
        # the clock tree's dummy loads, whose outputs stay open
        if {!$driven} { dict set part $name "clock dummy loads" }
    }
}

set sram_only {}
foreach name [lreverse $order] {
    set only [expr {[dict exists $loads $name] && [dict get $part $name] eq "clock tree buffers"}]
    if {$only} {
        foreach load [dict get $loads $name] {
            if {[dict get $part $load] ne "macro" && ![dict exists $sram_only $load]} { set only 0 }
        }
    }
    if {$only} {
        dict set sram_only $name 1
        dict set part $name "SRAM clock branches"
    }
}

# ------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------

proc add {dictionary key value} {
    upvar $dictionary sums
    if {![dict exists $sums $key]} { dict set sums $key {0.0 0} }
    lassign [dict get $sums $key] sum count
    dict set sums $key [list [expr {$sum + $value}] [incr count]]
}

set part_power {}
set unit_power {}
set ranked {}
dict for {name value} $power {
    set reference [dict get $references $name]
    if {$reference eq $macro_master} continue
    if {[string match spare_* $name]} {
        set group "spare cells"
    } elseif {[dict exists $part $name]} {
        set group [dict get $part $name]
    } elseif {[regexp {^SDF} $reference]} {
        set group "flops off the clock tree"
    } else {
        set group "other cells"
    }
    add part_power $group $value
    if {[regexp {^flops} $group]} {
        add unit_power "[lindex [split $name .] 0] [lindex [split $group] end-1]" $value
    }
    lappend ranked [list $value $name]
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set channel [open $result.tmp w]
puts $channel "annotated $annotated pins $pin_count"
puts $channel "parasitics unannotated $unannotated_drivers partial $partial_drivers open $open_outputs drivers $drivers"
puts $channel [format "power total %.6e macros %d %.6e instances %.6e" $total $macro_count $macro_power $instance_sum]
dict for {group item} $part_power { puts $channel [format "part %.6e %d %s" {*}$item $group] }
dict for {unit item} $unit_power { puts $channel [format "unit %.6e %d %s" {*}$item $unit] }
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $item value name
    puts $channel [format "top %.6e %s %s" $value $name [dict get $references $name]]
}
close $channel
file rename -force $result.tmp $result
