# ------------------------------------------------------------------
# eco_route.tcl   Route of the ECO's nets beside the kept wiring
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/settings.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_dir   $::env(ECO_DIR)
set route_dir $eco_dir/route
file mkdir $route_dir

# A routed database read whole into this session crashed the router, so
# the block comes from the patched DEF.
read_physical
read_def $eco_dir/9_eco_patched.def
set eco_nets [read_eco_nets $eco_dir/eco_nets.txt]

# ------------------------------------------------------------------
# Kept wiring as special wiring
# ------------------------------------------------------------------

# RECT patches of a wire, which the path iterator leaves out: the
# offsets come from the raw opcodes, the layer and the point they hang
# on from the decoder, both in the wire's order.
proc wire_patches {wire} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} continue
        lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
    }
    if {![llength $offsets]} { return {} }
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            4 { lassign [$decoder getPoint] x y }
            5 { lassign [$decoder getPoint_ext] x y }
            8 {
                set offsets [lassign $offsets offset]
                lassign $offset x0 y0 x1 y1
                lappend patches [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
    if {[llength $offsets]} { fail "[llength $offsets] RECT patches of [[$wire getNet] getName] left undecoded" }
    return $patches
}

# The router leaves special nets alone and treats their shapes as fixed
# obstructions, so each kept net becomes special with its wire redrawn as
# special boxes. Non-default rules come off every net but the ECO's own:
# kept clock wires judged by their rule against the supply stacks gave
# over a thousand false markers in the flow's own reroute.
set kept 0
set boxes 0
set unwired 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $eco_nets $name]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    $net setNonDefaultRule NULL
    if {$wire eq "NULL"} {
        incr unwired
    } else {
        set special [odb::dbSWire_create $net ROUTED]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
        }
        foreach patch [wire_patches $wire] {
            odb::dbSBox_create $special {*}$patch NONE
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr kept
}
puts "eco_route: $kept nets kept as special wiring ($boxes boxes, $unwired without wires)"

set missing {}
dict for {name reason} $eco_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { lappend missing $name }
}
if {[llength $missing]} { fail "nets of the ECO missing from the patched DEF: [join $missing {, }]" }

# ------------------------------------------------------------------
# Route of the ECO's nets
# ------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route(layer_adjustment)
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
detailed_route -output_drc $route_dir/drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

set markers 0
if {![file readable $route_dir/drc.rpt]} { fail "the router wrote no report $route_dir/drc.rpt" }
set channel [open $route_dir/drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
if {$markers} { fail "$markers router markers on the ECO's nets, listed in $route_dir/drc.rpt" }

# a net of one pin needs no wire
set unrouted {}
dict for {name reason} $eco_nets {
    set net [[block] findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { fail "unrouted nets of the ECO: [join $unrouted {, }]" }
if {![design_is_routed]} { fail "the router left nets unrouted" }

write_def $route_dir/routed.def
puts "eco_route: [dict size $eco_nets] nets routed, no router marker"
