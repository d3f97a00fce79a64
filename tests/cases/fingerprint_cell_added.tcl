# ------------------------------------------------------------------
# fingerprint_cell_added.tcl   A buffer placed over the first inverter
# ------------------------------------------------------------------

# expect is not in the reference

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
lassign [[$block findInst [lindex [lsort $names] 0]] getLocation] x y
set added [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fingerprint_added]
$added setLocation $x $y
$added setPlacementStatus PLACED
