# ------------------------------------------------------------------
# check_floorplan.tcl   Hold a placed lpm to its floorplan and scan plan
# ------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DB names the database (default OUT_DIR/5_scan.odb), and
# CHECK_SYNTH_STAT the synthesis report (default OUT_DIR/reports/synth_stat.txt).

set out_dir build/flow
if {[info exists ::env(OUT_DIR)]} { set out_dir $::env(OUT_DIR) }
set database $out_dir/5_scan.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
source flow/settings.tcl

# Rules that are known to fail are listed with their reason in the open
# list. They are reported as OPEN, and a listed rule that passes fails, so
# that the list stays true.
set open_file scripts/floorplan_open.txt
if {[info exists ::env(CHECK_OPEN)]} { set open_file $::env(CHECK_OPEN) }
set open_rules [dict create]
if {[catch {open $open_file r} channel]} {
    puts "FAIL open_list: $channel"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\w+)\s+(\S.*)$} $line -> rule reason]} {
        puts "FAIL open_list: unparsed line in $open_file: $line"
        puts "check_floorplan: 0 passed, 1 failed"
        exit 1
    }
    dict set open_rules $rule $reason
}
close $channel

set passed 0
set failed 0
set opened 0
proc verdict {name errors} {
    global passed failed opened open_rules open_file
    set listed [dict exists $open_rules $name]
    if {[llength $errors] && $listed} {
        incr opened
        foreach error [lrange $errors 0 19] { puts "OPEN $name: $error" }
        puts "OPEN $name: listed in $open_file: [dict get $open_rules $name]"
    } elseif {[llength $errors]} {
        incr failed
        foreach error [lrange $errors 0 19] { puts "FAIL $name: $error" }
        if {[llength $errors] > 20} { puts "FAIL $name: ... [expr {[llength $errors] - 20}] more" }
    } elseif {$listed} {
        incr failed
        puts "FAIL $name: passes, but is listed as open in $open_file"
    } else {
        incr passed
        puts "PASS $name"
    }
}

if {[catch {read_db $database} message]} {
    puts "FAIL database: $message"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {value} { return [format %.3f [ord::dbu_to_microns $value]] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

set core [$block getCoreArea]
set die  [$block getDieArea]

# ------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------

set sram {}
set errors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_sram_l([1-4])_b([01])\M} [$inst getName] -> level bank]} {
        lappend errors "[$inst getName] is not named u_sram_l<L>_b<B>"
        continue
    }
    dict set sram $level,$bank $inst
}
if {[dict size $sram] != 8} { lappend errors "[dict size $sram] SRAMs found, 8 expected" }
if {[llength $errors]} {
    verdict sram_row $errors
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}

# west to east: l1_b0 l1_b1 l2_b0 ... l4_b1
set order {}
for {set level 1} {$level <= 4} {incr level} {
    lappend order [dict get $sram $level,0] [dict get $sram $level,1]
}

set errors {}
set expected_orient {0 MY 1 R0}
foreach key [dict keys $sram] {
    set inst [dict get $sram $key]
    set bank [lindex [split $key ,] 1]
    if {[$inst getOrient] ne [dict get $expected_orient $bank]} {
        lappend errors "[$inst getName] is [$inst getOrient], expected [dict get $expected_orient $bank]"
    }
}
verdict macro_orientation $errors

set errors {}
set previous ""
foreach inst $order {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
        lappend errors "[$inst getName] top at [um [$box yMax]], core top at [um [$core yMax]]"
    }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
        lappend errors "[$inst getName] is not east of [$previous getName]"
    }
    set previous $inst
}
if {[[[lindex $order 0] getBBox] xMin] != [$core xMin]} { lappend errors "level 1 bank 0 is not flush with the west core edge" }
if {[[[lindex $order end] getBBox] xMax] != [$core xMax]} { lappend errors "level 4 bank 1 is not flush with the east core edge" }
for {set level 1} {$level < 4} {incr level} {
    set west [dict get $sram $level,1]
    set east [dict get $sram [expr {$level + 1}],0]
    if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} {
        lappend errors "backs of [$west getName] and [$east getName] do not abut"
    }
}
verdict macro_order $errors

# signal pins on M4 tracks, every macro fixed
set errors {}
set m4 [$tech findLayer M4]
set grid [$block findTrackGrid $m4]
set track_y {}
foreach y [$grid getGridY] { dict set track_y $y 1 }
foreach inst $order {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend errors "[$inst getName] is not fixed" }
    set iterm [$inst findITerm {addr_in[0]}]
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $track_y $centre]} { lappend errors "[$inst getName] pins at y [um $centre] are off the M4 tracks" }
}
verdict macro_grid $errors

# ------------------------------------------------------------------
# Channels and halos
# ------------------------------------------------------------------

set errors {}
set widths {}
set channels {}
for {set level 1} {$level <= 4} {incr level} {
    set west [[dict get $sram $level,0] getBBox]
    set east [[dict get $sram $level,1] getBBox]
    set width [expr {[$east xMin] - [$west xMax]}]
    lappend widths $width
    lappend channels [list $level [$west xMax] [$east xMin] [$west yMin] [$west yMax]]
    if {$width < [dbu $fp(channel_min)]} {
        lappend errors "level $level channel is [um $width] um, below $fp(channel_min) um"
    }
}
if {[tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] > 1} {
    lappend errors "channels differ: [lmap width $widths {um $width}] um"
}
verdict channel_width $errors

set errors {}
set halo [dbu $fp(halo)]
foreach inst $order {
    set box [$inst getBBox]
    set keepout [$inst getHalo]
    if {$keepout eq "NULL"} {
        lappend errors "[$inst getName] has no halo"
    } elseif {min([$keepout xMin], [$keepout yMin], [$keepout xMax], [$keepout yMax]) < $halo} {
        lappend errors "[$inst getName] halo is under $fp(halo) um"
    }
    dict set keepouts [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name area} $keepouts {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend errors "[$inst getName] lies in the keep-out of $name"
        }
    }
}
verdict halo $errors

# every channel row carries a tap
set errors {}
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend taps [list $x $y]
    }
}
foreach channel $channels {
    lassign $channel level x0 x1 y0 y1
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
        incr rows
        set tapped 0
        foreach tap $taps {
            lassign $tap x y
            if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { set tapped 1; break }
        }
        if {!$tapped} { lappend errors "level $level channel row at y [um [$box yMin]] has no tap" }
    }
    if {!$rows} { lappend errors "level $level channel has no rows" }
}
verdict channel_taps $errors

# cells on an SRAM's signal pins lie in their level's channel
set errors {}
for {set level 1} {$level <= 4} {incr level} {
    set west [[dict get $sram $level,0] getBBox]
    set east [[dict get $sram $level,1] getBBox]
    set x0 [expr {[$west xMax] + $halo}]
    set x1 [expr {[$east xMin] - $halo}]
    set count 0
    foreach bank {0 1} {
        foreach iterm [[dict get $sram $level,$bank] getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} continue
                incr count
                set box [$inst getBBox]
                if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < [$west yMin]} {
                    lappend errors "[$inst getName] on [[$iterm getMTerm] getName] of level $level lies outside its channel"
                }
            }
        }
    }
    if {!$count} { lappend errors "level $level SRAMs have no cells on their pins" }
}
verdict channel_cells [lsort -unique $errors]

# The registers of each level's probe (capture, ECC, compare), which take
# the SRAMs' read buses, sit below the level's pair of SRAMs. Only registers
# keep their module's name in the flat netlist, so their centre is taken.
set errors {}
for {set level 1} {$level <= 4} {incr level} {
    set west [[dict get $sram $level,0] getBBox]
    set east [[dict get $sram $level,1] getBBox]
    foreach unit {probe} {
        set sum 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match "u_${unit}_l${level}.*" [$inst getName]]} continue
            if {![[$inst getMaster] isSequential]} continue
            set box [$inst getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
        if {!$count} {
            lappend errors "no registers of u_${unit}_l${level}"
            continue
        }
        set centre [expr {$sum / $count}]
        if {$centre < [$west xMin] || $centre > [$east xMax]} {
            lappend errors [format "u_%s_l%d registers centred at x %.1f um, outside %.1f to %.1f um" \
                $unit $level [ord::dbu_to_microns [expr {round($centre)}]] \
                [ord::dbu_to_microns [$west xMin]] [ord::dbu_to_microns [$east xMax]]]
        }
    }
}
verdict level_logic $errors

# ------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------

# starting utilization counts the synthesized cells and macros, as the outline does
set errors {}
set chip_area ""
set stat_file $out_dir/reports/synth_stat.txt
if {[info exists ::env(CHECK_SYNTH_STAT)]} { set stat_file $::env(CHECK_SYNTH_STAT) }
if {[catch {open $stat_file r} stat]} {
    lappend errors "no synthesis report: $stat"
} else {
    while {[gets $stat line] >= 0} {
        regexp {Chip area for module '\\?lpm':\s+([0-9.]+)} $line -> chip_area
    }
    close $stat
    if {$chip_area eq ""} { lappend errors "no chip area in $stat_file" }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_width [ord::dbu_to_microns [[[lindex $order 0] getMaster] getWidth]]
set minimum_width [expr {4 * (2 * $macro_width + $fp(channel_min))}]
set minimum_width [expr {ceil($minimum_width / $fp(width_grid) - 1e-6) * $fp(width_grid)}]
set forced [expr {[ord::dbu_to_microns [$core dx]] < $minimum_width + $fp(width_grid) / 2}]
if {$chip_area ne ""} {
    set start [expr {$chip_area / $core_area}]
    set low   [expr {$fp(utilization) - $fp(utilization_tolerance)}]
    set high  [expr {$fp(utilization) + $fp(utilization_tolerance)}]
    if {$start > $high || ($start < $low && !$forced)} {
        lappend errors [format "starting utilization %.1f%%, planned %.0f%%%s" [expr {100 * $start}] \
            [expr {100 * $fp(utilization)}] [expr {$forced ? "" : " and the core is wider than the channels need"}]]
    }
    puts [format "starting utilization %.1f%%%s" [expr {100 * $start}] \
        [expr {$forced ? ", core width set by the channels" : ""}]]
}
foreach {side size} [list width [$core dx] height [$core dy]] {
    if {abs([ord::dbu_to_microns $size] - $fp(core_$side)) > 0.001} {
        lappend errors [format "core %s %.3f um, the frozen outline has %.3f um" $side \
            [ord::dbu_to_microns $size] $fp(core_$side)]
    }
}

# placed cells, taps and buffers included, fill left out
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set placed [expr {$area / $core_area}]
if {$placed > $fp(utilization_max)} {
    lappend errors [format "placed utilization %.1f%%, above %.0f%%" [expr {100 * $placed}] [expr {100 * $fp(utilization_max)}]]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $fp(aspect)) > $fp(aspect_tolerance)} {
    lappend errors [format "core aspect %.3f, expected %.2f" $aspect $fp(aspect)]
}
puts [format "placed utilization %.1f%%, core %s x %s um, aspect %.3f" [expr {100 * $placed}] \
    [um [$core dx]] [um [$core dy]] $aspect]
verdict utilization $errors

# ------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------

# SLVT share of the standard cells, taps left out
set errors {}
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {!$total} {
    lappend errors "no standard cells found"
} else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "SLVT %d of %d cells, %.1f%%" [dict get $counts SL] $total $share]
    if {$share > $place(slvt_limit_pct)} {
        lappend errors [format "SLVT is %.1f%% of the cells, above %d%%" $share $place(slvt_limit_pct)]
    }
}
verdict vt_mix $errors

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set errors {}
set macro_bottom [expr {[[[lindex $order 0] getBBox] yMin] - $halo}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set span [dbu $fp(centre_span)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend errors "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^req_} $name]} {
        set want {west M4}
    } elseif {[regexp {^rsp_} $name]} {
        set want {east M4}
    } else {
        set want {south M5}
    }
    lassign $want side want_layer
    set at [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$at ne $side} { lappend errors "$name on the $at edge, expected $side" }
    if {$layer ne $want_layer} { lappend errors "$name on $layer, expected $want_layer" }
    if {$side in {west east} && [$box yMax] > $macro_bottom} { lappend errors "$name is beside the SRAM row" }
    if {$name in {core_clk cfg_clk core_rst_n cfg_rst_n} && abs($x - $centre) > $span} {
        lappend errors "$name is [um [expr {abs($x - $centre)}]] um from the south centre"
    }
}
verdict pins $errors

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set errors {}
set allowed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] > 7} { lappend errors "technology has [$layer getName] above M7" }
    if {[$layer getRoutingLevel] <= 7} { lappend allowed [$layer getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ni $allowed} { lappend errors "[$net getName] has a strap on [[$box getTechLayer] getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} { lappend errors "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
        }
    }
}
verdict routing_layers $errors

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set errors {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend errors "[$inst getName] ($master) is no scan flop" }
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} { lappend scan_flops $inst }
}
verdict scan_flops $errors

# the chains count as stitched once a scan_in port drives a cell
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} { set stitched 1 }
}
if {!$stitched} {
    puts "NOTICE scan_chains: no scan_in port drives a cell, so the chains are not stitched and were not checked"
} else {
    # clock port behind a clock pin, through clock buffers and gates
    proc clock_port {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
            set driver "NULL"
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} { set input [$inst findITerm A] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        return ""
    }

    # The next scan input or scan_out behind a net, through buffers that
    # repair may have put on the chain or on a shared QN net.
    proc chain_step {net} {
        set frontier [list $net]
        for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
            set onward {}
            set flops {}
            foreach current $frontier {
                foreach bterm [$current getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} { return [list scan_out [$bterm getName]] }
                }
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        lappend flops $inst
                    } elseif {[regexp {^(BUF|HB)} $master]} {
                        set output [[$inst findITerm Y] getNet]
                        if {$output ne "NULL"} { lappend onward $output }
                    }
                }
            }
            if {[llength $flops] == 1} { return [list flop [lindex $flops 0]] }
            if {[llength $flops] > 1} { return [list fork $flops] }
            set frontier $onward
        }
        return {}
    }

    # follow each scan_in through buffers, SI and QN to a scan_out
    set errors {}
    set seen {}
    set lengths {}
    set chain_clock {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set reached ""
        set clocks {}
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            lassign [chain_step $net] kind found
            set net "NULL"
            if {$kind eq "scan_out"} {
                set reached $found
            } elseif {$kind eq "fork"} {
                lappend errors "chain $chain forks to [llength $found] scan inputs"
            } elseif {$kind eq "flop"} {
                set inst $found
                if {[dict exists $seen [$inst getName]]} {
                    lappend errors "[$inst getName] is on two chains"
                    break
                }
                dict set seen [$inst getName] $chain
                dict incr clocks [clock_port [$inst findITerm CLK]]
                incr length
                set net [[$inst findITerm QN] getNet]
            }
        }
        if {$reached eq ""} { lappend errors "scan_in\[$chain\] reaches no scan_out" }
        if {[dict size $clocks] > 1} {
            lappend errors "chain $chain mixes clocks: $clocks"
        }
        set clock [lindex [dict keys $clocks] 0]
        dict lappend chain_clock $clock $length
        lappend lengths $length
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        lappend errors "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
    }

    # Chains of one clock differ by a flop at most, and the clocks share
    # the 16 chains so that the longest chain is as short as it can be.
    set flops {}
    dict for {clock list} $chain_clock {
        if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
            lappend errors "$clock chain lengths range from [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list]"
        }
        dict set flops $clock [tcl::mathop::+ {*}$list]
    }
    if {[dict size $flops] == 2 && [llength $lengths] == 16} {
        lassign [dict values $flops] first second
        set shortest ""
        for {set split 1} {$split < 16} {incr split} {
            set longest [expr {max(($first + $split - 1) / $split, ($second + 15 - $split) / (16 - $split))}]
            if {$shortest eq "" || $longest < $shortest} { set shortest $longest }
        }
        if {[tcl::mathfunc::max {*}$lengths] > $shortest} {
            lappend errors "longest chain has [tcl::mathfunc::max {*}$lengths] flops, $shortest with the best share of chains"
        }
    } elseif {[dict size $flops] != 2} {
        lappend errors "chains cover [dict size $flops] clocks, core_clk and cfg_clk expected"
    }
    verdict scan_chains $errors
}

puts "check_floorplan: $passed passed, $opened open, $failed failed"
if {$failed} { exit 1 }
