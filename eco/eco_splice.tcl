# ------------------------------------------------------------------
# eco_splice.tcl   New wiring of the ECO's nets into the patched DEF
# ------------------------------------------------------------------
#
# tclsh eco/eco_splice.tcl, with ECO_DIR and ECO_START_DEF

source [file join [file dirname [info script]] eco_lib.tcl]

set eco_dir   $::env(ECO_DIR)
set start_def $::env(ECO_START_DEF)
set eco_nets  [read_eco_nets $eco_dir/eco_nets.txt]

lassign [def_parts $start_def] start_head start_entries start_tail
lassign [def_parts $eco_dir/9_eco_patched.def] head entries tail
lassign [def_parts $eco_dir/route/routed.def] - routed_entries -

# ------------------------------------------------------------------
# Base layers and pins
# ------------------------------------------------------------------

# Everything outside the nets, the net count aside, is the start's:
# components and their places, pins, supply wiring, vias, rows and tracks.
proc without_count {head} {
    return [regsub {\nNETS \d+ ;\n$} $head "\n"]
}

proc first_difference {expected found} {
    set expected_lines [split $expected \n]
    set found_lines [split $found \n]
    for {set index 0} {$index < max([llength $expected_lines], [llength $found_lines])} {incr index} {
        if {[lindex $expected_lines $index] ne [lindex $found_lines $index]} {
            return "line [expr {$index + 1}]: start '[lindex $expected_lines $index]',\
                patched '[lindex $found_lines $index]'"
        }
    }
    return ""
}

if {[without_count $start_head] ne [without_count $head]} {
    eco_fail "the patched DEF differs from the start before its nets, at\
        [first_difference [without_count $start_head] [without_count $head]]"
}
if {$start_tail ne $tail} {
    eco_fail "the patched DEF differs from the start after its nets, at [first_difference $start_tail $tail]"
}

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------

set changed {}
set lost {}
set kept 0
dict for {name entry} $start_entries {
    if {[dict exists $eco_nets $name]} continue
    if {![dict exists $entries $name]} {
        lappend lost $name
    } elseif {[dict get $entries $name] ne $entry} {
        lappend changed $name
    } else {
        incr kept
    }
}
if {[llength $lost]} { eco_fail "nets of the start missing from the patched DEF: [join [lrange $lost 0 19] {, }]" }
if {[llength $changed]} {
    eco_fail "[llength $changed] nets outside the ECO differ from the start: [join [lrange $changed 0 19] {, }]"
}
set stray {}
dict for {name entry} $entries {
    if {![dict exists $start_entries $name] && ![dict exists $eco_nets $name]} { lappend stray $name }
}
if {[llength $stray]} { eco_fail "new nets that the ECO does not list: [join [lrange $stray 0 19] {, }]" }

# the router's entry of each ECO net, with the patched connections
set rows {}
set before_all 0
set after_all 0
dict for {name reason} $eco_nets {
    if {![dict exists $entries $name]} { eco_fail "net $name of the ECO is missing from the patched DEF" }
    if {![dict exists $routed_entries $name]} { eco_fail "net $name of the ECO is missing from the routed DEF" }
    set entry [dict get $routed_entries $name]
    if {[def_connections $entry] ne [def_connections [dict get $entries $name]]} {
        eco_fail "net $name has other pins in the routed DEF than in the patched one"
    }
    if {[catch {def_wire_length $entry} after]} { eco_fail "routed net $name: $after" }
    set before 0
    if {[dict exists $start_entries $name]} {
        if {[catch {def_wire_length [dict get $start_entries $name]} before]} { eco_fail "start net $name: $before" }
    }
    incr before_all $before
    incr after_all $after
    dict set entries $name $entry
    lappend rows [format "%-52s %-8s %10.3f %10.3f" $name $reason [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
}

set text $head
dict for {name entry} $entries { append text $entry \n }
append text $tail
write_file_text $eco_dir/9_eco.def $text

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set lines [list "Nets of the ECO, routed beside the kept wiring: [dict size $eco_nets] rerouted." ""]
lappend lines [format "%-52s %-8s %10s %10s" net reason "before um" "after um"]
lappend lines {*}[lsort $rows]
lappend lines "" [format "%-24s %10d" nets_rerouted [dict size $eco_nets]]
lappend lines [format "%-24s %10.3f" wire_before_um [expr {$before_all / 1000.0}]]
lappend lines [format "%-24s %10.3f" wire_after_um [expr {$after_all / 1000.0}]]
lappend lines [format "%-24s %10.3f" wire_added_um [expr {($after_all - $before_all) / 1000.0}]]
lappend lines [format "%-24s %10d" nets_kept_identical $kept]
lappend lines "" "Each of the $kept nets outside the ECO has the same NETS entry, byte for byte, in\
    [file tail $start_def] and 9_eco.def, and both files are equal outside their nets but for the net count."
write_file_text $eco_dir/eco_route.txt "[join $lines \n]\n"
puts [join [lrange $lines end-8 end] \n]
