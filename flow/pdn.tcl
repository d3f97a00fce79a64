# ------------------------------------------------------------------
# pdn.tcl   Power grid of lpm, M1 to M7
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# the grid needs no timing, so the libraries stay unread
load_stage 2_floorplan

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
    -pitch $pdn(m7_pitch) -offset $pdn(m7_offset) -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn(v6_cut_pitch) $pdn(v6_cut_pitch)]

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# M5 straps across each macro's M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $fp(halo) $fp(halo) $fp(halo) $fp(halo)]
add_pdn_stripe -grid sram -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(sram_m5_offset)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Supply pins at the strap ends
# ------------------------------------------------------------------

# Without M8 the top level can join the M7 straps only where they meet the
# north and south edges, so each strap gets a pin at both ends and none
# along its length.
set die [[block] getDieArea]
set pin_length [ord::microns_to_dbu $pdn(pin_length)]
foreach net {VDD VSS} {
    set supply [[block] findNet $net]
    set bterm [[block] findBTerm $net]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $supply $net] }
    $bterm setSigType [$supply getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
                fail "$net M7 strap at x [ord::dbu_to_microns [$box xMin]] um does not reach both edges"
            }
            foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $pin_length}] \
                                  [expr {[$die yMax] - $pin_length}] [$die yMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {!$ends} { fail "no M7 straps on $net" }
    puts "pdn: $net has $ends pins at the strap ends"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

check_stage_rules {macro_placement supply_pins}
write_stage 3_pdn
