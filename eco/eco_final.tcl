# ------------------------------------------------------------------
# eco_final.tcl   ECO database, netlist and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_dir $::env(ECO_DIR)
set eco_nets [read_eco_nets $eco_dir/eco_nets.txt]

# The patched database keeps what a DEF does not carry (dont_touch,
# locked cells, bus order), so the new wiring is copied into it.
read_db $eco_dir/9_eco_patched.odb
lassign [def_parts $eco_dir/9_eco.def] - entries -

# ------------------------------------------------------------------
# New wiring
# ------------------------------------------------------------------

# encoded as read_def encodes a net, so that write_def gives the entry back
proc encode_wiring {net items} {
    set tech [[ord::get_db] getTech]
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength $items]} return
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        switch [lindex $item 0] {
            path {
                lassign $item - name taper
                set layer [$tech findLayer $name]
                if {$layer eq "NULL"} { fail "net [$net getName]: no layer $name" }
                if {$rule ne "NULL" && !$taper} {
                    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
                } else {
                    $encoder newPath $layer ROUTED
                }
            }
            point {
                lassign $item - x y extension
                # The four-argument form with a property is not reachable from
                # Tcl (uint32_t has no typemap), and three integers select the
                # form with an extension.
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
            }
            via {
                set name [lindex $item 1]
                set via [$tech findVia $name]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [[block] findVia $name]
                    if {$via eq "NULL"} { fail "net [$net getName]: via $name is in neither the technology nor the block" }
                    $encoder addVia $via
                }
            }
            rect { $encoder addRect {*}[lrange $item 1 end] }
        }
    }
    $encoder end
}

dict for {name reason} $eco_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { fail "net $name of the ECO is missing from the patched database" }
    if {![dict exists $entries $name]} { fail "net $name of the ECO is missing from 9_eco.def" }
    if {[catch {def_wiring [dict get $entries $name]} items]} { fail "net $name in 9_eco.def: $items" }
    encode_wiring $net $items
}
if {![design_is_routed]} { fail "the ECO database has unrouted nets" }

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# the DEF written from the database must be the spliced one, byte for byte
write_def $eco_dir/9_eco_written.def
if {[read_file_text $eco_dir/9_eco_written.def] ne [read_file_text $eco_dir/9_eco.def]} {
    fail "the DEF written from the ECO database differs from the spliced 9_eco.def, see 9_eco_written.def"
}
file delete $eco_dir/9_eco_written.def
write_db $eco_dir/9_eco.odb.tmp
file rename -force $eco_dir/9_eco.odb.tmp $eco_dir/9_eco.odb
write_verilog $eco_dir/9_eco.v

# extraction drops the router's patches, so it comes after the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/9_eco.spef
puts "eco_final: [dict size $eco_nets] nets of the ECO copied into 9_eco.odb, which writes 9_eco.def back unchanged"
