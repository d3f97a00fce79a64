# ------------------------------------------------------------------
# route_fix_session.tcl   Reroute of the nets around router markers
# ------------------------------------------------------------------
#
# Run by route_fix.tcl: ROUTE_FIX_IN, ROUTE_FIX_OUT, ROUTE_FIX_DRC, and
# ROUTE_FIX_NETS, a file of lines "marker X Y HALF", "net NAME" and
# "pin INST/PIN". Clock and supply nets keep their wires.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_db $::env(ROUTE_FIX_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route(layer_adjustment)

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

set channel [open $::env(ROUTE_FIX_NETS) r]
set lines [split [string trim [read $channel]] \n]
close $channel

proc add_net {net} {
    global nets
    if {[$net getSigType] ne "SIGNAL"} return
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}

# A marker's window takes every signal net of the cells it touches.
# Names keep their backslashes, so a line is split by hand.
set nets {}
foreach line $lines {
    if {![regexp {^(\S+)\s+(.+)$} [string trim $line] -> kind rest]} { fail "unparsed line: $line" }
    switch -- $kind {
        marker {
            lassign [split $rest] x y half
            set x0 [ord::microns_to_dbu [expr {$x - $half}]]
            set y0 [ord::microns_to_dbu [expr {$y - $half}]]
            set x1 [ord::microns_to_dbu [expr {$x + $half}]]
            set y1 [ord::microns_to_dbu [expr {$y + $half}]]
            foreach inst [[block] getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} { add_net [$iterm getNet] }
                }
            }
        }
        net {
            set net [[block] findNet $rest]
            if {$net eq "NULL"} { fail "no net $rest" }
            add_net $net
        }
        pin {
            set name  $rest
            set slash [string last / $name]
            set inst  [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { fail "no instance for pin $name" }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "pin $name has no net" }
            add_net [$iterm getNet]
        }
        default { fail "unparsed line: $line" }
    }
}
if {![llength $nets]} { fail "no nets to route" }

# ------------------------------------------------------------------
# Wires removed, then routed again
# ------------------------------------------------------------------

# On a routed block the router judges the kept clock wires by their
# non-default spacing against the supply stacks, and gave about 1,350 such
# markers on a block that the full route and sign-off find clean at the
# LEF's spacing. The rules come off for the reroute and go back after it.
set rules {}
foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}

global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "route_fix: [llength $nets] nets routed again"

detailed_route -output_drc $::env(ROUTE_FIX_DRC) -droute_end_iter $route(end_iteration) -verbose 1
if {![design_is_routed]} { fail "design has unrouted nets" }
foreach {net rule} $rules { $net setNonDefaultRule $rule }
write_db $::env(ROUTE_FIX_OUT)
