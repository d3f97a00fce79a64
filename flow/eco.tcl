# ------------------------------------------------------------------
# eco.tcl   Post-route repair of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

set eco(setup_margin)  10
set eco(hold_margin)   5
set eco(slew_margin)   10
set eco(hold_buffers)  10
# a hold swap slows a cell by a few ps at SS, so its setup slack must be
# well above that
set eco(swap_setup_keep) 40
set eco(swap_rounds)     6
set eco(setup_rounds)    3
# leakage swaps: the setup slack at SS that a cell needs in each round, and
# the setup slack that every path through a swapped cell keeps
set eco(leakage_thresholds)   {150}
set eco(leakage_setup_margin) 50

read_libraries {SS TT FF}
load_stage 7_route
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------

foreach corner {SS TT FF} {
    read_spef -corner $corner $out_dir/7_route.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which is only found as sign-off finds it once the parasitics are read.
# An input delay with a reference pin can't be set twice, so the SDC is
# read once, here.
set ::clock_tree_built 1
read_constraints
set_cell_choices

proc report_all_corners {file} {
    set channel [open $file w]
    foreach corner {SS TT FF} {
        foreach side {max min} {
            set scene [sta::find_scene $corner]
            puts $channel [format "%-4s %-5s worst %9.1f ps  tns %12.1f ps" $corner $side \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    close $channel
}
report_all_corners $report_dir/7_2_eco_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/7_2_eco_drv_before.txt

# ------------------------------------------------------------------
# Masters before repair
# ------------------------------------------------------------------

array set master_before {}
foreach inst [[block] getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
array set master_routed [array get master_before]

# ------------------------------------------------------------------
# Hold by threshold swaps
# ------------------------------------------------------------------

# A swap between threshold flavours keeps the footprint and the pins, so
# the wires stay as routed and no new detailed route is needed. On each
# path that misses hold (with the ECO's margin) the cell with the most setup
# slack at its output, above keep_ps, goes one flavour slower (SLVT to LVT
# to RVT). A register on the path may be the one, if its own data inputs
# keep keep_ps of setup and 10 ps of hold, since its setup and hold times
# change with it. Clock gates, latches and the SRAMs are left alone, and so
# is any cell that drives a clock pin. What the swaps leave is mended by
# hold buffers below.
proc slower_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t)_SL$} $master -> base]} { return ${base}_L }
    if {[regexp {^(.*_ASAP7_75t)_L$} $master -> base]} { return ${base}_R }
    return ""
}

# the output pins on a path that a swap may slow
proc hold_swap_pins {path_end} {
    set pins {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(ICG|DHL|DLL|fakeram)} $master]} continue
        if {[slower_flavour $master] eq ""} continue
        if {[sta::is_clock $pin]} continue
        lappend pins $pin
    }
    return $pins
}

# the cell whose output has the most setup slack above keep_ps
proc hold_swap_candidate {pins keep_ps} {
    set best ""
    set best_slack $keep_ps
    foreach pin $pins {
        set inst [get_cells -of_objects $pin]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup > 1e9} continue
        if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
            # a register's own data inputs, whose setup and hold times change
            foreach input [get_pins -of_objects $inst -filter "direction==input"] {
                if {[sta::is_clock $input]} continue
                set input_setup [get_property $input slack_max]
                set input_hold [get_property $input slack_min]
                if {$input_setup ne "" && $input_setup < $setup} { set setup $input_setup }
                if {$input_hold ne "" && $input_hold < 10.0} { set setup -1e9 }
            }
        }
        if {$setup > $best_slack} {
            set best $inst
            set best_slack $setup
        }
    }
    return $best
}

# A swap drops the parasitics of the nets on the cell's pins, which would
# make those nets look wireless, so the extracted parasitics are read again
# after each round, before any timing is judged. The pins keep their names.
proc read_extracted {} {
    global out_dir
    foreach corner {SS TT FF} {
        read_spef -corner $corner $out_dir/7_route.spef
    }
}

proc hold_swaps {margin_ps keep_ps rounds file} {
    set channel [open $file w]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set done {}
        set misses 0
        foreach corner {SS TT FF} {
            set path_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                               -endpoint_path_count 1 -slack_max $margin_ps]
            # the path ends are read whole before any other timing query,
            # which frees them
            set paths {}
            foreach path_end $path_ends {
                incr misses
                lappend paths [hold_swap_pins $path_end] [get_property $path_end slack]
            }
            set picks {}
            foreach {pins slack} $paths {
                set inst [hold_swap_candidate $pins $keep_ps]
                if {$inst ne ""} { lappend picks $inst $slack }
            }
            foreach {inst slack} $picks {
                set name [get_full_name $inst]
                if {[dict exists $done $name]} continue
                set master [get_property $inst ref_name]
                set slower [slower_flavour $master]
                replace_cell $inst $slower
                dict set done $name 1
                incr swaps
                puts $channel [format "round %d %s %-44s %s -> %s (hold %.1f ps)" $round \
                    $corner $name $master $slower $slack]
            }
        }
        puts $channel "round $round: $misses paths under the margin, [dict size $done] swaps"
        if {![dict size $done]} break
        read_extracted
    }
    close $channel
    return $swaps
}


# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# A swap between threshold flavours keeps the footprint and pins, and the
# wires with it.
proc footprint {master} {
    return [regsub {_(L|R|SL)$} $master {}]
}

# Any added or resized cell costs a whole new detailed route, which moves
# every wire again, so slew, capacitance and hold are repaired (with their
# margins) only where something misses on the extracted parasitics.
proc drv_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc worst_hold {} {
    set worst 1e9
    foreach corner {SS TT FF} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# Slew and capacitance misses are first met by the driver's fastest
# flavour (SLVT), which keeps the wires; what is left goes to repair_design.
proc drv_miss_pins {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
            close $channel
            fail "unparsed line in $file: $line"
        }
        lappend pins $pin
    }
    close $channel
    return [lsort -unique $pins]
}

proc drv_swaps {file} {
    set swapped {}
    foreach name [drv_miss_pins $file.txt] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $name]] } \
        else { set net [get_nets -quiet -of_objects $pin] }
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> base]} continue
            if {[regexp {^(ICG|DHL|DLL)} $master]} continue
            if {[sta::is_clock $driver]} continue
            replace_cell $inst ${base}_SL
            lappend swapped "[get_full_name $inst] $master -> ${base}_SL for $name"
        }
    }
    set channel [open $file.swaps.txt w]
    foreach line $swapped { puts $channel $line }
    close $channel
    return [llength $swapped]
}

# Incremental global routing must be open before any swap: a swap outside
# it stopped repair_timing in the router's callback (a crash in
# addDirtyNet). Ending it rips the detailed wires of every net that a swap
# touched (44 nets were left unrouted so in a trial of this stage), so it is
# ended only when cells were added or resized and the block is routed again.
global_route -start_incremental

set drv_swaps 0
if {[drv_misses]} {
    set drv_swaps [drv_swaps $report_dir/7_2_eco_drv]
    read_extracted
}
puts "eco: $drv_swaps threshold swaps for slew and capacitance"

# Setup by threshold swaps alone, which keep the wires (the kit's Liberty
# gives no footprints, so -match_cell_footprint still let repair_timing
# size three cells up in a trial of this stage, which would have cost a
# new detailed route). Each round is judged again on the extracted
# parasitics, since a swap drops the parasitics of its nets.
for {set round 1} {$round <= $eco(setup_rounds)} {incr round} {
    repair_timing -setup -setup_margin $eco(setup_margin) -sequence vt_swap -skip_pin_swap \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_size_down -match_cell_footprint
    read_extracted
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    puts [format "eco: setup round %d, worst %.1f ps at SS on the extracted parasitics" $round $worst]
    if {$worst >= 0} break
}

# A port register clocked later than the limit after the mean is brought
# earlier by the SLVT flavour of the two buffers above its clock pin, which
# keeps the wires (51.0 ps at SS against 50 ps in run 68).
proc late_offset {corners means} {
    set offsets {}
    dict for {corner time} $corners {
        lappend offsets [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    return [tcl::mathfunc::max {*}$offsets]
}

proc speed_late_port_registers {limit file} {
    set latency [dict create]
    set means [dict create]
    foreach clock {core_clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins clock_means
        if {![dict size $clock_means]} { fail "no propagated arrival of $clock" }
        dict set means $clock $clock_means
        dict for {pin corners} $pins { dict set latency [sta::get_full_name $pin] [list $clock $corners] }
    }
    set channel [open $file w]
    set swapped 0
    foreach inst [port_registers] {
        set key [get_full_name [get_pins "[$inst getName]/CLK"]]
        if {![dict exists $latency $key]} { fail "no clock arrival at $key" }
        lassign [dict get $latency $key] clock corners
        set offset [late_offset $corners [dict get $means $clock]]
        if {$offset <= $limit} continue
        set net [[$inst findITerm CLK] getNet]
        set swaps {}
        for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF\w*_ASAP7_75t)_(L|R)$} $master -> base]} {
                replace_cell [get_cells [$driver getName]] ${base}_SL
                lappend swaps "[$driver getName] $master -> ${base}_SL"
                incr swapped
            }
            set net [[$driver findITerm A] getNet]
        }
        puts $channel [format "%-50s %-8s %7.1f ps  %s" [$inst getName] $clock $offset [join $swaps ", "]]
    }
    close $channel
    return $swapped
}

set late_swaps [speed_late_port_registers $cts(port_skew_limit) $report_dir/7_2_eco_port_late.txt]
puts "eco: $late_swaps threshold swaps for late port registers"
if {$late_swaps} { read_extracted }

# Hold swaps come last, since they keep setup slack that the swaps above
# may have spent.
set hold_swaps [hold_swaps $eco(hold_margin) $eco(swap_setup_keep) $eco(swap_rounds) \
    $report_dir/7_2_eco_hold_swaps.txt]
puts "eco: $hold_swaps threshold swaps for hold"

# ------------------------------------------------------------------
# Leakage by threshold swaps
# ------------------------------------------------------------------

# At SS an LVT cell leaks about seven times as much as its RVT flavour
# (SDFHx1: 22.2 nW against 3.3 nW, the mean of its two states), and the
# LVT registers give most of the block's standard-cell leakage. A cell
# whose setup slack at SS lies well above what the slower flavour costs
# goes from LVT to RVT, which keeps the wires. Each round swaps every
# candidate with slack above the round's threshold, reads the parasitics
# again, and takes back the round's swaps that lie on a path under the
# setup or hold margin or that drive a pin over its slew or capacitance
# limit, until none is left; a cell taken back is not tried again. Clock
# gates, latches, the SRAMs, the spares (which an ECO may take by their
# masters), the port registers (whose clock pins the port budgets count
# from) and every cell that drives a clock pin keep their flavour.
proc leakage_candidates {threshold_ps skip_names} {
    upvar $skip_names skip
    set found {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t)_L$} $master -> base]} continue
        if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILL|DECAP|TIE)} $master]} continue
        set name [get_full_name $inst]
        if {[dict exists $skip $name]} continue
        set keep 1
        set worst 1e9
        foreach pin [get_pins -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                if {[get_property $pin direction] eq "output"} { set keep 0; break }
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack > 1e9} continue
            if {$slack < $worst} { set worst $slack }
        }
        if {!$keep || $worst < $threshold_ps} continue
        lappend found $inst ${base}_R
    }
    return $found
}

# the instances on paths under the margin, setup at SS or hold at any corner
proc leakage_path_cells {setup_ps hold_ps} {
    set names [dict create]
    set groups [list max SS $setup_ps min SS $hold_ps min TT $hold_ps min FF $hold_ps]
    foreach {side corner margin} $groups {
        set path_ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max $margin]
        foreach path_end $path_ends {
            foreach point [get_property $path_end points] {
                dict set names [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
            }
        }
    }
    return $names
}

# the instances that drive a pin over its slew or capacitance limit
proc leakage_drv_cells {file} {
    set names [dict create]
    foreach name [drv_miss_pins $file] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set names [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return $names
}

proc leakage_swaps {thresholds setup_ps hold_ps file} {
    global report_dir
    set channel [open $file w]
    set skip [dict create]
    foreach inst [port_registers] { dict set skip [get_full_name [get_cells [$inst getName]]] 1 }
    foreach inst [get_cells spare_*] { dict set skip [get_full_name $inst] 1 }
    set kept 0
    set round 0
    foreach threshold $thresholds {
        incr round
        set swapped [dict create]
        foreach {inst slower} [leakage_candidates $threshold skip] {
            dict set swapped [get_full_name $inst] [list $inst [get_property $inst ref_name]]
            replace_cell $inst $slower
        }
        set tried [dict size $swapped]
        read_extracted
        set back 0
        set clean 0
        for {set pass 1} {$pass <= 20} {incr pass} {
            set bad [leakage_path_cells $setup_ps $hold_ps]
            set bad [dict merge $bad [leakage_drv_cells $report_dir/7_2_eco_leakage_drv.txt]]
            set undo {}
            dict for {name entry} $swapped {
                if {[dict exists $bad $name]} { lappend undo $name {*}$entry }
            }
            if {![llength $undo]} { set clean 1; break }
            foreach {name inst master} $undo {
                replace_cell $inst $master
                dict unset swapped $name
                dict set skip $name 1
                incr back
            }
            read_extracted
        }
        if {!$clean} { fail "leakage swaps of round $round still break a margin after 20 passes" }
        dict for {name master} $swapped { dict set skip $name 1 }
        incr kept [dict size $swapped]
        puts $channel [format "round %d: threshold %5.1f ps, %5d swapped, %5d taken back, %5d kept" \
            $round $threshold $tried $back [dict size $swapped]]
    }
    close $channel
    return $kept
}

report_power -corner SS > $report_dir/7_2_eco_power_before.txt
set leakage_swaps [leakage_swaps $eco(leakage_thresholds) $eco(leakage_setup_margin) $eco(hold_margin) \
    $report_dir/7_2_eco_leakage_swaps.txt]
report_power -corner SS > $report_dir/7_2_eco_power_after.txt
puts "eco: $leakage_swaps threshold swaps for leakage"

# ------------------------------------------------------------------
# Added cells, where the swaps were not enough
# ------------------------------------------------------------------

# port registers near the mean clock arrival

set skew_buffers [delay_early_port_registers $cts(port_skew_limit) $cts(skew_buffer) \
    $report_dir/7_2_eco_port_skew.txt]

set drv_misses [drv_misses]
puts "eco: $drv_misses slew and capacitance misses after the swaps"
if {$drv_misses} {
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
}
set hold_worst [worst_hold]
puts [format "eco: worst hold %.1f ps after the swaps" $hold_worst]
if {$hold_worst < 0} {
    repair_hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffers)
}
set port_buffers [buffer_direct_inputs $route(port_buffer)]

# ------------------------------------------------------------------
# Legalisation of new and resized cells
# ------------------------------------------------------------------

# Every cell that kept its footprint is locked, so only new and resized
# cells move.
set held {}
set changed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] ||
        [footprint $master_before($name)] ne [footprint [[$inst getMaster] getName]]} {
        incr changed
        continue
    }
    unset master_before($name)
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
incr changed [array size master_before]
puts "eco: $changed cells added, resized or removed"
if {$changed} {
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $report_dir/7_2_eco_congestion.rpt
} else {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------
# Detailed route again
# ------------------------------------------------------------------

# Routing only the changed nets beside the kept wires left about 2,000
# markers after each pass and stopped on pins without access (DRT-1231)
# on untouched nets. So after any change every signal and clock wire is
# removed, and the block is routed again from the incremental global route.
set rerouted 0
set markers 0
if {$changed} {
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $rerouted nets to route"
    detailed_route -output_drc $report_dir/7_2_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    if {![design_is_routed]} { fail "design has unrouted nets" }
    set channel [open $report_dir/7_2_eco_drc.rpt r]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
# Without a new route the wires are those extracted, so the timing after
# the repair is read on them. After a new route the final stage extracts.
if {!$changed} {
    read_extracted
    report_all_corners $report_dir/7_2_eco_after.txt
    report_check_types -max_slew -max_capacitance -violators > $report_dir/7_2_eco_drv_after.txt
}
# A swap in this session, with the global router's callbacks in place,
# takes the detailed wires of the cell's nets, while a plain swap of the
# master in the database keeps them. So without a new route this session
# only lists the swaps, and eco_apply.tcl makes them on the routed block
# in a session of its own. After a new route it writes the block itself.
set channel [open $out_dir/7_2_eco_swaps.txt.tmp w]
if {$changed} {
    puts $channel "rerouted"
} else {
    puts $channel "swaps"
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master ne $master_routed($name)} {
            puts $channel [list $name $master_routed($name) $master]
        }
    }
}
close $channel
if {$changed} {
    if {![design_is_routed]} { fail "design has unrouted nets" }
    global_connect
    write_stage 7_2_eco
}
file rename -force $out_dir/7_2_eco_swaps.txt.tmp $out_dir/7_2_eco_swaps.txt

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set channel [open $report_dir/7_2_eco_summary.txt w]
puts $channel [format "port_buffers     %8d" $port_buffers]
puts $channel [format "skew_buffers     %8d" $skew_buffers]
puts $channel [format "hold_swaps       %8d" $hold_swaps]
puts $channel [format "leakage_swaps    %8d" $leakage_swaps]
puts $channel [format "drv_swaps        %8d" $drv_swaps]
puts $channel [format "drv_misses       %8d" $drv_misses]
puts $channel [format "hold_worst_ps    %8.1f" $hold_worst]
puts $channel [format "changed_cells    %8d" $changed]
puts $channel [format "rerouted_nets    %8d" $rerouted]
puts $channel [format "router_markers   %8d" $markers]
close $channel
report_stage_cells $report_dir/7_2_eco_cells.txt
puts "eco: $markers router markers"
