# ------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair with propagated clocks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan_chains.tcl

read_libraries
load_stage 5_scan
read_constraints
set_cell_choices
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# No dummy loads: they balance branches by burning clock power in idle,
# against the specification's idle limit.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets -dont_use_dummy_load

set_placement_padding -global -left 0 -right 0
detailed_placement

# The sparse ungated registers get leaf clusters of 30 that span up to
# 95 um, whose clock pins reached 75 ps of slew at TT after routing against
# the limit of 60 ps. Such a leaf gets a second driver of the same cell,
# fed from the same net and placed among the sinks beyond its median, and
# the first driver moves among the sinks it keeps, so that both halves are
# short and keep the latency of one level.
set split_leaves 0
foreach net [[block] getNets] {
    set driver "NULL"
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[[$iterm getMTerm] getName] eq "CLK" && ![clock_gate [$iterm getInst]]} { lappend sinks $iterm }
    }
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [$driver getName]] || [llength $sinks] < 4} continue
    set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= [ord::microns_to_dbu $cts(leaf_span)]} continue

    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
    set middle [expr {[llength $sorted] / 2}]
    set near [lmap item [lrange $sorted 0 [expr {$middle - 1}]] { lindex $item 1 }]
    set far  [lmap item [lrange $sorted $middle end] { lindex $item 1 }]
    set name [$driver getName]_split
    set clone [odb::dbInst_create [block] [$driver getMaster] $name]
    set clone_net [odb::dbNet_create [block] ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    set x_sum 0
    set y_sum 0
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
    $clone setPlacementStatus PLACED
    set x_sum 0
    set y_sum 0
    foreach iterm $near {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    $driver setLocation [expr {$x_sum / [llength $near]}] [expr {$y_sum / [llength $near]}]
    incr split_leaves
}
puts "cts: $split_leaves leaf nets split"
detailed_placement

# A buffer of the tree that drives registers alone can stay at its branch
# point, far from them: one drove 11 registers 45 um away, with 63 ps of
# slew at their clock pins at TT (run 66). Such a driver moves to the mean
# place of its registers, so that the long wire carries one load.
set moved_drivers 0
set reach [ord::microns_to_dbu $cts(driver_reach)]
foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock] || [clock_gate $sink] || ![[$sink getMaster] isSequential]} {
            set sinks {}
            break
        }
        lappend sinks $sink
    }
    if {![llength $sinks]} continue
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set x_mean [expr {$x_sum / [llength $sinks]}]
    set y_mean [expr {$y_sum / [llength $sinks]}]
    lassign [$inst getLocation] x y
    if {abs($x - $x_mean) + abs($y - $y_mean) <= $reach} continue
    $inst setLocation $x_mean $y_mean
    incr moved_drivers
}
puts "cts: $moved_drivers register drivers moved to their registers"

# The tree builder balances latency with chains of BUFx12 delay buffers
# (96 on the block of run 66), which toggle in idle too and raised the idle
# power over its limit. Those that drive a few clock pins and no SRAM take
# the smaller delay master.
set delay_master [[ord::get_db] findMaster $cts(delay_buffer)]
set resized_delays 0
foreach inst [[block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set loads 0
    set macro 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {$macro || $loads > $cts(delay_buffer_loads)} continue
    $inst swapMaster $delay_master
    incr resized_delays
}
puts "cts: $resized_delays delay buffers resized to $cts(delay_buffer)"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# cfg_clk balanced to core_clk
# ------------------------------------------------------------------

# The core_clk tree is deeper, so the cfg_clk tree gets buffers at its root
# until the exchange registers of u_axi and u_regs see both clocks within
# the tolerance at SS. Otherwise every cfg to core path needs the gap again
# in hold buffers.
proc exchange_arrival {clock} {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set name [sta::get_full_name $pin]
        if {![string match u_axi* $name] && ![string match u_regs* $name]} continue
        set sum [expr {$sum + [dict get $corners SS]}]
        incr count
    }
    if {!$count} { fail "no $clock registers in u_axi or u_regs" }
    return [expr {[sta::time_sta_ui $sum] / $count}]
}

proc arrival_gap {} {
    estimate_parasitics -placement
    return [expr {[exchange_arrival core_clk] - [exchange_arrival cfg_clk]}]
}

proc insert_root_buffers {count master} {
    set port_net [[[block] findBTerm cfg_clk] getNet]
    for {set index 0} {$index < $count} {incr index} {
        set loads {}
        foreach iterm [$port_net getITerms] { lappend loads $iterm }
        set near [[lindex $loads 0] getInst]
        set name cfg_clk_balance_[incr ::balance_buffers]
        set buffer [odb::dbInst_create [block] $master $name]
        set net [odb::dbNet_create [block] ${name}_net]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$near getLocation]
        $buffer setPlacementStatus PLACED
    }
}

set_propagated_clock [all_clocks]
delay_early_gates $cts(gate_skew_limit) $cts(skew_buffer) $report_dir/6_cts_gate_skew.txt
detailed_placement
delay_early_leaves $cts(leaf_window) $cts(skew_buffer) $report_dir/6_cts_leaf_skew.txt
detailed_placement

set ::balance_buffers 0
set balance_master [[ord::get_db] findMaster $cts(balance_buffer)]
set gap [arrival_gap]
set balance_log [open $report_dir/6_cts_balance.txt w]
puts $balance_log [format "buffers %3d  core_clk - cfg_clk at the exchange registers %7.1f ps" 0 $gap]
if {$gap > $cts(balance_tolerance)} {
    insert_root_buffers 1 $balance_master
    set step [expr {$gap - [arrival_gap]}]
    if {$step <= 0} { fail "a root buffer on cfg_clk added no latency" }
    set more [expr {int(($gap - $step) / $step)}]
    insert_root_buffers $more $balance_master
    set gap [arrival_gap]
    while {$gap > $step / 2 && $::balance_buffers < $cts(balance_limit)} {
        insert_root_buffers 1 $balance_master
        set gap [arrival_gap]
    }
    puts $balance_log [format "buffers %3d  core_clk - cfg_clk at the exchange registers %7.1f ps, %.1f ps a buffer" \
        $::balance_buffers $gap $step]
}
close $balance_log
if {abs($gap) > $cts(balance_tolerance)} { fail "cfg_clk is [format %.1f $gap] ps from core_clk after balancing" }

# ------------------------------------------------------------------
# Scan chains in clock tree order
# ------------------------------------------------------------------

# The chains of the scan stage follow placement, so many of their hops
# cross between branches of the tree and need hold buffers for the skew.
# Stitched again along the tree, consecutive flops share a leaf driver or
# a close branch point, with the same split into 16 chains.
set domains [scan_domains]
set counts [chain_counts $domains]
set ordered {}
foreach clock {core_clk cfg_clk} {
    set flops [tree_order $clock]
    if {[lsort [lmap inst $flops {$inst getName}]] ne [lsort [lmap inst [dict get $domains $clock] {$inst getName}]]} {
        fail "the $clock tree reaches [llength $flops] scan flops, not the [llength [dict get $domains $clock]] of its domain"
    }
    dict set ordered $clock $flops
}
unstitch_chains
stitch_chains [cut_chains $ordered $counts] $scan(port_buffer) $report_dir/6_cts_chains.txt
detailed_placement
write_stage 6_1_tree

# ------------------------------------------------------------------
# Constraints with propagated clocks
# ------------------------------------------------------------------

# Sourced again now that the tree stands, so the port budgets count from
# the mean arrival at the registers rather than from the clock ports.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_summary $report_dir/6_cts_clocks_before_repair.txt
report_timing_summary $report_dir/6_cts_timing_before_repair.txt
delay_early_port_registers $cts(port_skew_limit) $cts(skew_buffer) $report_dir/6_cts_port_skew.txt

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $cts(setup_margin) -skip_pin_swap
repair_hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_pct)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_stage_rules
write_stage 6_cts
report_timing_summary $report_dir/6_cts_timing.txt
report_clock_summary $report_dir/6_cts_clocks.txt
report_stage_cells $report_dir/6_cts_cells.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner SS \
    -format end > $report_dir/6_cts_worst10_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -corner FF \
    -format end > $report_dir/6_cts_worst10_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_cts_drv.txt
