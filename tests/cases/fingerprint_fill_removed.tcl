# ------------------------------------------------------------------
# fingerprint_fill_removed.tcl   One fill cell taken out
# ------------------------------------------------------------------

# expect fill cells FILLER

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
odb::dbInst_destroy [$block findInst [lindex [lsort $names] 0]]
