# ------------------------------------------------------------------
# fingerprint_tap_released.tcl   One tap cell with another placement status
# ------------------------------------------------------------------

# expect status

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set inst [$block findInst [lindex [lsort $names] 0]]
$inst setPlacementStatus [expr {[$inst getPlacementStatus] eq "PLACED" ? "FIRM" : "PLACED"}]
