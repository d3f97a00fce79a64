# ------------------------------------------------------------------
# floorplan.tcl   Outline, SRAM row, taps, scan flops and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl

# timing serves only the constraint check here
read_libraries SS
read_physical
read_verilog $out_dir/1_synth.v
link_design lpm
read_constraints
set_cell_choices

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# total synthesized area, macros included, from the synthesis report
set stat [open $report_dir/synth_stat.txt r]
set chip_area ""
while {[gets $stat line] >= 0} {
    regexp {Chip area for module '\\?lpm':\s+([0-9.]+)} $line -> chip_area
}
close $stat
if {$chip_area eq ""} { fail "no chip area in $report_dir/synth_stat.txt" }

set macro_insts [macros]
set master       [[ord::get_db] findMaster $macro_master]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set macro_area   [expr {[llength $macro_insts] * $macro_width * $macro_height}]

set core_width  $fp(core_width)
set core_height $fp(core_height)
set minimum_width [expr {4 * (2 * $macro_width + $fp(channel_min))}]
if {$core_width < $minimum_width - 1e-6} {
    fail [format "core width %.3f um is below the %.3f um that the channels need" $core_width $minimum_width]
}
set core_width  [format %.3f $core_width]
set core_height [format %.3f $core_height]
set channel [expr {($core_width - 8 * $macro_width) / 4.0}]

set margin $fp(margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech_dir/make_tracks.tcl

set outline [open $report_dir/floorplan_outline.txt w]
puts $outline [format "synth_area_um2   %10.1f" $chip_area]
puts $outline [format "macro_area_um2   %10.1f" $macro_area]
puts $outline [format "core_area_um2    %10.1f" [expr {$core_width * $core_height}]]
puts $outline [format "core_width_um    %10.3f" $core_width]
puts $outline [format "core_height_um   %10.3f" $core_height]
puts $outline [format "die_width_um     %10.3f" $die_width]
puts $outline [format "die_height_um    %10.3f" $die_height]
puts $outline [format "channel_um       %10.3f" $channel]
puts $outline [format "utilization_pct  %10.1f" [expr {100.0 * $chip_area / ($core_width * $core_height)}]]
close $outline

# ------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------

# level L bank B, by name; each pair faces its channel
set slots {}
foreach inst $macro_insts {
    if {![regexp {u_sram_l([1-4])_b([01])\M} [$inst getName] -> level bank]} {
        fail "macro [$inst getName] has no u_sram_l<L>_b<B> in its name"
    }
    if {[dict exists $slots $level,$bank]} { fail "two macros for level $level bank $bank" }
    dict set slots $level,$bank $inst
}
if {[dict size $slots] != 8} { fail "found [dict size $slots] SRAMs, expected 8" }

set core_top [expr {$margin + $core_height}]
set macro_y  [expr {$core_top - $macro_height}]
for {set level 1} {$level <= 4} {incr level} {
    set pair_x [expr {$margin + ($level - 1) * (2 * $macro_width + $channel)}]
    place_macro -macro_name [[dict get $slots $level,0] getName] \
        -location [list $pair_x $macro_y] -orientation MY
    place_macro -macro_name [[dict get $slots $level,1] getName] \
        -location [list [expr {$pair_x + $macro_width + $channel}] $macro_y] -orientation R0
}

foreach inst $macro_insts {
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $fp(halo)]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell -distance $fp(tap_distance) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $fp(halo) -halo_width_y $fp(halo)

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI. SI takes the flop's own QN
# until the chains are stitched, which keeps its load and timing close to
# the stitched one.
set scan_enable [[[block] findBTerm scan_en] getNet]
set replaced 0
foreach inst [[block] getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} { [$scan_flop findITerm SI] connect [dict get $nets QN] }
    incr replaced
}

set left 0
foreach inst [[block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { fail "$left flops have no scan twin" }
puts "floorplan: $replaced flops replaced by scan flops"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set west  [get_ports {req_valid req_key[*] req_tag[*]}]
set east  [get_ports {rsp_valid rsp_hit rsp_next_hop[*] rsp_prefix_len[*] rsp_tag[*]}]
set south_centre [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n}]

# west and east pins stay below the SRAM row
set low  [expr {$margin + $fp(pin_inset)}]
set high [expr {$macro_y - $fp(halo) - $fp(pin_inset)}]
set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $west  -region left:$low-$high
set_io_pin_constraint -pin_names $east  -region right:$low-$high
set_io_pin_constraint -pin_names $south_centre \
    -region bottom:[expr {$centre - $fp(centre_span)}]-[expr {$centre + $fp(centre_span)}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* scan_*}] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -min_distance $fp(pin_pitch) -min_distance_in_tracks

check_stage_rules {constraints macro_placement}
write_stage 2_floorplan
