# ------------------------------------------------------------------
# place.tcl   Placement, scan enable tree and design repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

read_libraries
load_stage 3_pdn
read_constraints
set_cell_choices

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Timing-driven placement runs the resizer twice on the whole block and
# took five of the eight minutes of this stage. Without it the repair after
# placement meets the same clock, with less margin.
global_placement -routability_driven -density $place(density) -pad_left 1 -pad_right 1
write_stage 4_1_global_place

# ------------------------------------------------------------------
# Channel cells
# ------------------------------------------------------------------

# The cells on an SRAM's signal pins (capture flops, write and address
# drivers, the scan hold gates) are spread over their level's channel in the
# order that global placement gave them, and legalized there with the rest.
# Fences in global placement did not converge in a 16 um channel.
proc by_coordinate {index insts} {
    return [lsort -command [list apply {{index a b} {
        expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
    }} $index] $insts]
}

set halo     [ord::microns_to_dbu $fp(halo)]
set core_top [[[block] getCoreArea] yMax]
for {set level 1} {$level <= 4} {incr level} {
    set members {}
    foreach bank {0 1} {
        set macro [[block] findInst u_sram_l${level}_b${bank}.u_macro]
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![[$inst getMaster] isBlock]} { dict set members [$inst getName] $inst }
            }
        }
    }
    set west [[[block] findInst u_sram_l${level}_b0.u_macro] getBBox]
    set east [[[block] findInst u_sram_l${level}_b1.u_macro] getBBox]
    set x0 [expr {[$west xMax] + $halo}]
    set x1 [expr {[$east xMin] - $halo}]
    set y0 [$west yMin]
    set last [expr {max(1, [dict size $members] - 1)}]

    set rank 0
    foreach inst [by_coordinate 0 [dict values $members]] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x0 + ($x1 - $x0 - [[$inst getMaster] getWidth]) * $rank / $last}] $y
        incr rank
    }
    set rank 0
    foreach inst [by_coordinate 1 [dict values $members]] {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y0 + ($core_top - $y0 - [[$inst getMaster] getHeight]) * $rank / $last}]
        incr rank
    }
    puts "channel $level: [dict size $members] cells"
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# One buffer for the loads in each tile, at their centre. A tile with more
# than the limit is cut into strips from west to east, because the flops
# pack densely enough below the SRAM row to put 180 loads in one tile. The
# tree is built in the database, since insert_buffer updates the timing of
# the whole 9,700-load net for every buffer and takes minutes.
proc buffer_tiles {net iterms tile limit master prefix} {
    set groups {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
    }
    set inputs {}
    set index 0
    dict for {key members} $groups {
        set members [lsort -integer -index 1 $members]
        set strips [expr {([llength $members] + $limit - 1) / $limit}]
        set size [expr {([llength $members] + $strips - 1) / $strips}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set strip [lrange $members $first [expr {$first + $size - 1}]]
            if {[llength $strip] == 1} {
                lappend inputs [lindex $strip 0 0]
                continue
            }
            set name   ${prefix}_$index
            set buffer [odb::dbInst_create [block] $master $name]
            set output [odb::dbNet_create [block] ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach member $strip {
                lassign $member iterm x y
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $strip]
            $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                [expr {$sum_y / $count - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lappend inputs [$buffer findITerm A]
            incr index
        }
    }
    return $inputs
}

set scan_net    [[block] findNet scan_en]
set scan_master [[ord::get_db] findMaster $place(scan_buffer)]
set loads [$scan_net getITerms]
set leaf_inputs [buffer_tiles $scan_net $loads [ord::microns_to_dbu $place(scan_tile)] \
    $place(scan_leaf_loads) $scan_master scan_en_leaf]
set trunk_inputs [buffer_tiles $scan_net $leaf_inputs [ord::microns_to_dbu [expr {4 * $place(scan_tile)}]] \
    $place(scan_trunk_loads) $scan_master scan_en_trunk]
puts "scan_en: [llength $loads] loads behind [llength $leaf_inputs] leaf and [llength $trunk_inputs] trunk buffers"

estimate_parasitics -placement
report_timing_summary $report_dir/4_1_global_place_timing.txt

# ------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source $flow_dir/spares.tcl

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -skip_pin_swap
detailed_placement
check_placement -verbose

# later legalization leaves the spares where they are
foreach inst $spares { $inst setPlacementStatus FIRM }

global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_stage_rules
write_stage 4_place
report_placement $report_dir
