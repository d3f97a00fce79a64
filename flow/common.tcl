# ------------------------------------------------------------------
# common.tcl   Libraries, corners and procedures for every stage
# ------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set tech_dir    $::env(TECH_DIR)
set out_dir     $::env(OUT_DIR)
set report_dir  $out_dir/reports
set platform    $::env(FLOW_HOME)/platforms/asap7
set threads     $::env(FLOW_THREADS)

set macro_master fakeram_256x128
set macro_lef    $platform/lef/$macro_master.lef
set cell_lefs    [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set tech_lef     $tech_dir/asap7_tech_m7.lef
set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L

set_thread_count $threads
file mkdir $report_dir

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# SS and FF for repair and reports; TT only where a stage asks for it
proc read_libraries {{corners {SS FF}}} {
    global tech_dir macro_master
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner {*}[glob $tech_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
            }
        }
        # the macro has a typical view only, used at every corner
        read_liberty -corner $corner $tech_dir/lib/$macro_master.lib
    }
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
}

# ------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------

# no plain flops once scan is in; the platform's fractional drives stay barred
proc set_cell_choices {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFL* ICG* SDFL* DHL* DLL*}
}

# The HB delay cells fall under the *xp* bar, but one of them holds a path
# as long as several buffers. Hold repair alone may use them, so that no
# other repair picks a delay cell as a driver.
proc repair_hold {args} {
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold {*}$args
    set_dont_use {HB*xp67_ASAP7*}
}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# an object query that matches nothing stops the stage
proc read_sdc_strict {file} {
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename ::$finder ::loose_$finder
        proc ::$finder {args} [string map [list FINDER $finder] {
            set found [::loose_FINDER {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "FINDER $args matches nothing" }
            return $found
        }]
    }
    set code [catch {read_sdc $file} message]
    foreach finder $finders {
        rename ::$finder {}
        rename ::loose_$finder ::$finder
    }
    if {$code} { fail "constraints $file: $message" }
}

# The flow times scan_en as a live input, so that shift paths get hold
# repair too. Reports for the RTL hold it low, as sign-off's func mode does.
proc read_constraints {{sdc constraints/lpm_func.sdc} {scan_en_free 1}} {
    global tech_dir
    set ::lpm_scan_en_free $scan_en_free
    read_sdc_strict $sdc
    source $tech_dir/set_rc.tcl
    # clock nets run on M5, whose resistance is near the signal average
    set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc block {} { return [ord::get_db_block] }

proc write_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb.tmp
    file rename -force $out_dir/$name.odb.tmp $out_dir/$name.odb
}

proc load_stage {name} {
    global out_dir
    read_db $out_dir/$name.odb
}

proc macros {} {
    global macro_master
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} { lappend found $inst }
    }
    return $found
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc report_timing_summary {file} {
    set channel [open $file w]
    foreach {corner side} {SS max FF min} {
        set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
        puts $channel [format "%-4s %-5s worst %9.1f ps  tns %12.1f ps" $corner $side \
            [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
    }
    close $channel
}

# ------------------------------------------------------------------
# Placement reports
# ------------------------------------------------------------------

# worst setup paths at SS, one a line, with the delay of each cell on them
proc report_path_excerpt {file count} {
    set channel [open $file w]
    puts $channel [format "%-9s %s" "slack ps" "startpoint -> endpoint"]
    set path_ends [find_timing_paths -path_delay max -corner SS -group_path_count $count \
                       -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
        set points [get_property $path_end points]
        set start  [get_full_name [get_property [lindex $points 0] pin]]
        set end    [get_full_name [get_property $path_end endpoint]]
        puts $channel [format "%9.1f %s -> %s" [get_property $path_end slack] $start $end]

        set stages {}
        set wire 0.0
        set previous 0.0
        foreach point $points {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set delay   [expr {$arrival - $previous}]
            set previous $arrival
            if {[get_property $pin direction] eq "output"} {
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                regsub {_ASAP7_75t_} $cell {_} cell
                lappend stages [format "%s %.0f" $cell $delay]
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        puts $channel [format "%9s %d cells, %.0f ps arrival, %.0f ps in wires" "" \
            [llength $stages] $previous $wire]
        set line ""
        foreach stage $stages {
            if {[string length $line] + [string length $stage] > 90} {
                puts $channel [format "%9s %s" "" $line]
                set line ""
            }
            append line [expr {$line eq "" ? "" : ", "}] $stage
        }
        if {$line ne ""} { puts $channel [format "%9s %s" "" $line] }
    }
    close $channel
}

proc report_placement {dir} {
    report_timing_summary $dir/4_place_timing.txt
    report_path_excerpt $dir/4_place_paths.txt 10
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner SS \
        -format end > $dir/4_place_worst10_setup.txt
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -corner SS \
        -fields {slew cap fanout} -digits 1 > $dir/4_place_paths_setup.txt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -corner FF \
        -format end > $dir/4_place_worst10_hold.txt
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -corner FF \
        -digits 1 > $dir/4_place_paths_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/4_place_drv.txt

    # cells by flavour, taps and fill left out
    set counts {total 0 L 0 R 0 SL 0 macro 0 tap 0 flop 0}
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { dict incr counts macro; continue }
        if {[string match TAPCELL* $name]} { dict incr counts tap; continue }
        dict incr counts total
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
        if {[string match SDF* $name]} { dict incr counts flop }
        if {[string match *_SL $name]} { dict incr counts slvt }
    }
    set channel [open $dir/4_place_cells.txt w]
    puts $channel [format "cells            %8d" [dict get $counts total]]
    puts $channel [format "cell_area_um2    %8.1f" $area]
    puts $channel [format "scan_flops       %8d" [dict get $counts flop]]
    puts $channel [format "taps             %8d" [dict get $counts tap]]
    puts $channel [format "macros           %8d" [dict get $counts macro]]
    foreach vt {L R SL} {
        puts $channel [format "vt_%-13s %8d  %5.1f%%" $vt [dict get $counts $vt] \
            [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts total])}]]
    }
    close $channel
    report_design_area
}

# ------------------------------------------------------------------
# Clock and cell reports
# ------------------------------------------------------------------

# mean register arrival of each clock, skew and the slowest clock pins
proc report_clock_summary {file} {
    set channel [open $file w]
    foreach corner {SS FF} {
        foreach clock {core_clk cfg_clk} {
            puts $channel [format "%-4s %-9s mean arrival %7.1f ps" $corner $clock \
                [mean_clock_arrival $clock $corner]]
        }
    }
    close $channel
    set text ""
    foreach {corner side} {SS -setup FF -hold} {
        with_output_to_variable skew { report_clock_skew $side -scenes $corner -digits 1 }
        append text $skew "\n"
    }
    with_output_to_variable latency { report_clock_latency -scenes SS -digits 1 }
    append text [join [lrange [split $latency "\n"] 0 40] "\n"] "\n"
    set slowest 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slowest} { set slowest $slew }
    }
    append text [format "largest clock pin slew at any corner %.1f ps\n" $slowest]
    set channel [open $file a]
    puts $channel $text
    close $channel
}

# cells by kind, taps and fill left out
proc report_stage_cells {file} {
    set counts {total 0 flop 0 clock 0 hold 0 slvt 0 tap 0 fill 0}
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} continue
        if {[string match TAPCELL* $name]} { dict incr counts tap; continue }
        if {[string match FILL* $name] || [string match DECAP* $name]} { dict incr counts fill; continue }
        dict incr counts total
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match SDF* $name]} { dict incr counts flop }
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock }
        if {[string match hold* [$inst getName]]} { dict incr counts hold }
    }
    set channel [open $file w]
    puts $channel [format "cells            %8d" [dict get $counts total]]
    puts $channel [format "cell_area_um2    %8.1f" $area]
    puts $channel [format "scan_flops       %8d" [dict get $counts flop]]
    puts $channel [format "clock_buffers    %8d" [dict get $counts clock]]
    puts $channel [format "hold_buffers     %8d" [dict get $counts hold]]
    puts $channel [format "slvt_cells       %8d" [dict get $counts slvt]]
    puts $channel [format "taps             %8d" [dict get $counts tap]]
    puts $channel [format "fill             %8d" [dict get $counts fill]]
    close $channel
}

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Each data input must reach logic through a buffer of its own, so an
# input that still meets a gate or a flop directly gets one beside its pin.
# Timing repair can remove such a buffer again, so this runs after it.
proc buffer_direct_inputs {master} {
    set added 0
    set micron [[block] getDbUnitsPerMicron]
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in {core_clk cfg_clk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        set direct 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} { set direct 1 }
            lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        if {!$direct} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name port_[regsub -all {[^A-Za-z0-9]} $name _]
        incr added
    }
    puts "ports: $added inputs buffered"
    return $added
}

proc clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# registers that a port reaches through logic alone, clock gates aside
proc port_registers {} {
    set found [dict create]
    foreach bterm [[block] getBTerms] {
        if {[$bterm getName] in {core_clk cfg_clk scan_en}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [clock_gate $inst]} continue
                if {[$master isSequential]} { dict set found [$inst getName] $inst; continue }
                foreach other [$inst getITerms] {
                    if {$inward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend queue [$other getNet] }
                }
            }
        }
    }
    return [dict values $found]
}

# latency of a register's clock pin at each corner, as the SDC measures it
proc pin_latency {pin clock} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    return [dict get [::clock_arrival::at_vertex $vertex $edge] $clock]
}

# offset from the clock's mean at the corner where the register is earliest
proc early_offset {corners means} {
    set offsets {}
    dict for {corner time} $corners {
        lappend offsets [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    return [tcl::mathfunc::min {*}$offsets]
}

# Registers on port paths must be clocked within the specification's 5% of
# the period of their clock's mean arrival at every corner, since the port
# budgets count from that mean. Each corner is measured against its own
# mean, as the SDC does. One clocked earlier than the limit given gets
# buffers ahead of its clock pin, at most three.
proc delay_early_port_registers {limit master file} {
    set added_all 0
    set micron [[block] getDbUnitsPerMicron]
    set latency [dict create]
    set means [dict create]
    foreach clock {core_clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins clock_means
        if {![dict size $clock_means]} { fail "no propagated arrival of $clock" }
        dict set means $clock $clock_means
        dict for {pin corners} $pins { dict set latency [sta::get_full_name $pin] [list $clock $corners] }
    }
    set channel [open $file w]
    foreach inst [port_registers] {
        set clock_pin [get_pins "[$inst getName]/CLK"]
        set key [get_full_name $clock_pin]
        if {![dict exists $latency $key]} { fail "no clock arrival at $key" }
        lassign [dict get $latency $key] clock corners
        set before [early_offset $corners [dict get $means $clock]]
        set offset $before
        for {set added 0} {$offset < -$limit && $added < 3} {incr added} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $master -net [get_nets -of_objects $clock_pin] \
                -load_pins $clock_pin -buffer_name port_skew_$added_all \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
            incr added_all
            set offset [early_offset [pin_latency $clock_pin $clock] [dict get $means $clock]]
        }
        if {abs($before) > $limit || $added} {
            puts $channel [format "%-50s %-8s %7.1f ps -> %7.1f ps  %d buffers" [$inst getName] $clock \
                $before $offset $added]
        }
    }
    close $channel
    puts "ports: $added_all clock buffers ahead of port registers"
    return $added_all
}

# registers behind a clock gate, through the buffers of its subtree
proc gate_sinks {gate} {
    set sinks {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[clock_gate $inst]} continue
            if {[string match spare_* [$inst getName]]} continue
            if {[[$inst getMaster] isSequential]} { lappend sinks $inst; continue }
            foreach other [$inst getITerms] {
                if {[$other getIoType] eq "OUTPUT"} { lappend queue [$other getNet] }
            }
        }
    }
    return $sinks
}

# mean latency of a group of registers at each corner, from measured ones
proc group_latency {insts latency} {
    set sums [dict create]
    foreach inst $insts {
        set key [get_full_name [get_pins "[$inst getName]/CLK"]]
        if {![dict exists $latency $key]} { fail "no clock arrival at $key" }
        dict for {corner time} [lindex [dict get $latency $key] 1] {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    return [dict map {corner sum} $sums { expr {$sum / [llength $insts]} }]
}

# The tree builder balances each gate's subtree on its own and puts the
# gates at different depths, so whole gated groups land up to 64 ps ahead
# of the clock's mean at SS. Buffers ahead of such a gate's clock pin move
# its group back within the limit given.
proc delay_early_gates {limit master file} {
    set micron [[block] getDbUnitsPerMicron]
    set latency [dict create]
    set means [dict create]
    foreach clock {core_clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins clock_means
        if {![dict size $clock_means]} { fail "no propagated arrival of $clock" }
        dict set means $clock $clock_means
        dict for {pin corners} $pins { dict set latency [sta::get_full_name $pin] [list $clock $corners] }
    }
    set channel [open $file w]
    set added_all 0
    foreach gate [[block] getInsts] {
        if {![clock_gate $gate]} continue
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} continue
        set group [group_latency $sinks $latency]
        # every register of the group moves with the first one
        set first [get_pins "[[lindex $sinks 0] getName]/CLK"]
        lassign [dict get $latency [get_full_name $first]] clock first_before
        set before [early_offset $group [dict get $means $clock]]
        set offset $before
        set clock_pin [get_pins "[$gate getName]/CLK"]
        for {set added 0} {$offset < -$limit && $added < 6} {incr added} {
            lassign [$gate getLocation] x y
            insert_buffer -buffer_cell $master -net [get_nets -of_objects $clock_pin] \
                -load_pins $clock_pin -buffer_name gate_skew_$added_all \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
            incr added_all
            set first_after [pin_latency $first $clock]
            set moved [dict map {corner time} $group {
                expr {$time + [dict get $first_after $corner] - [dict get $first_before $corner]}
            }]
            set offset [early_offset $moved [dict get $means $clock]]
        }
        if {$added || $before < -$limit} {
            puts $channel [format "%-45s %-8s %4d registers %7.1f ps -> %7.1f ps  %d buffers" \
                [$gate getName] $clock [llength $sinks] $before $offset $added]
        }
    }
    close $channel
    puts "gates: $added_all clock buffers ahead of early clock gates"
    return $added_all
}

# Below the gates the tree still spreads its registers by leaf, over
# 100 ps at SS from the shallowest to the deepest branch. A leaf driver
# whose registers all land more than the window ahead of the latest
# register gets a buffer ahead of its input, one round at a time, as long
# as its own latest register stays well inside the window.
proc delay_early_leaves {window master file} {
    set micron [[block] getDbUnitsPerMicron]
    set channel [open $file w]
    set added_all 0
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure core_clk] name pins means
        set leaves {}
        set all_latencies {}
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isBlock]} continue
            # spare flops time nothing until a fix uses them
            if {[string match spare_* [$inst getName]]} continue
            set latency [sta::time_sta_ui [dict get $corners SS]]
            lappend all_latencies $latency
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $latency
        }
        if {![llength $all_latencies]} { fail "no register arrival of core_clk" }
        set all_latencies [lsort -real $all_latencies]
        set rank [expr {min([llength $all_latencies] - 1, int($::cts(leaf_percentile) * [llength $all_latencies]))}]
        set latest [lindex $all_latencies $rank]
        set bound [expr {$latest - $window}]
        set added 0
        dict for {leaf latencies} $leaves {
            set low  [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            if {$low >= $bound || $high - $low > $window - 10 || $high > $latest - 25} continue
            set driver ""
            foreach iterm [[[block] findNet $leaf] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { fail "clock net $leaf has no driver" }
            set input [$driver findITerm A]
            if {$input eq "NULL"} { set input [$driver findITerm CLK] }
            set input_pin [get_pins "[$driver getName]/[[$input getMTerm] getName]"]
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $master -net [get_nets -of_objects $input_pin] \
                -load_pins $input_pin -buffer_name leaf_skew_$added_all \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
            incr added_all
            incr added
            puts $channel [format "round %d  %-45s %3d registers %7.1f to %7.1f ps, bound %7.1f ps" \
                $round $leaf [llength $latencies] $low $high $bound]
        }
        if {!$added} break
    }
    close $channel
    puts "leaves: $added_all clock buffers ahead of early leaf drivers"
    return $added_all
}

