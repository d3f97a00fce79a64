# ------------------------------------------------------------------
# spares_none.tcl   A block without its spare cells
# ------------------------------------------------------------------

# expect holds no spare cell

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { odb::dbNet_destroy $net }
}
