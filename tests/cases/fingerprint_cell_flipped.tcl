# ------------------------------------------------------------------
# fingerprint_cell_flipped.tcl   One AND2 mirrored about its vertical axis
# ------------------------------------------------------------------

# expect orientation

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match AND2x2_ASAP7_75t_* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set inst [$block findInst [lindex [lsort $names] 0]]
$inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
