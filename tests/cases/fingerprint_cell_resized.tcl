# ------------------------------------------------------------------
# fingerprint_cell_resized.tcl   One BUFx2 swapped for a BUFx4
# ------------------------------------------------------------------

# expect master BUFx2_ASAP7_75t_

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set inst [$block findInst [lindex [lsort $names] 0]]
set larger [regsub {^BUFx2} [[$inst getMaster] getName] BUFx4]
$inst swapMaster [[ord::get_db] findMaster $larger]
