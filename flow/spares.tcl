# ------------------------------------------------------------------
# spares.tcl   Spare cell groups of the placed block
# ------------------------------------------------------------------

# Sourced by place.tcl after global placement and repair, before the
# detailed placement that legalizes the spares with the rest.

# ------------------------------------------------------------------
# Gated clock nets
# ------------------------------------------------------------------

# sinks of each clock gate's output, for the spare flops' clock
set gated_sinks {}
foreach inst [[block] getInsts] {
    if {![clock_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend gated_sinks [$net getName] [list $x $y]
    }
}
if {![dict size $gated_sinks]} { fail "no clock gate drives a register" }

# The net with the most sinks within 10 um, the nearest sink breaking a tie,
# so that the tree puts the spare flop in a leaf cluster of its own area.
# A net with one stray sink nearby put a flop on a leaf 58 ps later than
# the rest of the clock at SS.
proc nearest_gated_net {x y} {
    global gated_sinks
    set radius [ord::microns_to_dbu 10.0]
    set best ""
    set best_count -1
    set best_distance ""
    dict for {name sinks} $gated_sinks {
        set count 0
        set nearest ""
        foreach sink $sinks {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance <= $radius} { incr count }
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$count > $best_count || ($count == $best_count && $nearest < $best_distance)} {
            set best $name
            set best_count $count
            set best_distance $nearest
        }
    }
    return [[block] findNet $best]
}

# ------------------------------------------------------------------
# Group
# ------------------------------------------------------------------

# The cells stand in rows of the group's list, about 2.5 um wide, centred
# on the given point; detailed placement legalizes them.
proc create_spare_group {group x y types} {
    set db [ord::get_db]
    set row_height [ord::microns_to_dbu 0.27]
    set row_width  [ord::microns_to_dbu 2.5]
    set low [odb::dbNet_create [block] spare_${group}_low]
    set spare_insts {}

    set offset_x 0
    set offset_y 0
    foreach {type master_name} $types {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { fail "no master $master_name for spare type $type" }
        set inst [odb::dbInst_create [block] $master spare_${group}_${type}]
        if {$offset_x + [$master getWidth] > $row_width} {
            set offset_x 0
            incr offset_y $row_height
        }
        $inst setLocation [expr {$x - $row_width / 2 + $offset_x}] [expr {$y + $offset_y}]
        $inst setPlacementStatus PLACED
        incr offset_x [$master getWidth]
        lappend spare_insts $inst
    }

    set tielo [[block] findInst spare_${group}_tielo]
    if {$tielo eq "NULL"} { fail "spare group $group has no tielo" }
    [$tielo findITerm L] connect $low
    foreach inst $spare_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] inst_x inst_y
                $iterm connect [nearest_gated_net $inst_x $inst_y]
            } else {
                $iterm connect $low
            }
        }
    }
    return $spare_insts
}

# ------------------------------------------------------------------
# Pattern
# ------------------------------------------------------------------

set core   [[block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set spares {}
set index 0

# columns over the row below the SRAMs
foreach y $spare(band_rows) {
    for {set column 0} {$column < $spare(band_columns)} {incr column} {
        set x [expr {$core_x + $fp(core_width) * (2 * $column + 1) / (2.0 * $spare(band_columns))}]
        set group [format g%02d $index]
        lappend spares {*}[create_spare_group $group [ord::microns_to_dbu $x] \
            [ord::microns_to_dbu [expr {$core_y + $y}]] $spare(types)]
        incr index
    }
}

# the pin channel of each level, between its two SRAMs
for {set level 1} {$level <= 4} {incr level} {
    set west [[[block] findInst u_sram_l${level}_b0.u_macro] getBBox]
    set east [[[block] findInst u_sram_l${level}_b1.u_macro] getBBox]
    set x [expr {([$west xMax] + [$east xMin]) / 2}]
    foreach y $spare(channel_rows) {
        set group [format g%02d $index]
        lappend spares {*}[create_spare_group $group $x [ord::microns_to_dbu [expr {$core_y + $y}]] \
            $spare(types)]
        incr index
    }
}

# beside the register file, at the centre of its cells
set sum_x 0
set sum_y 0
set count 0
foreach inst [[block] getInsts] {
    if {![string match u_regs.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
if {!$count} { fail "no register file cells for the spare group beside them" }
lappend spares {*}[create_spare_group rf [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    [concat $spare(types) $spare(rf_types)]]

# ------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------

# Supplies first, since global_connect skips dont_touch cells. The flops
# stay free, because a dont_touch flop stops the tree builder.
global_connect
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [[block] getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spares: [llength $spares] cells in [expr {$index + 1}] groups"
