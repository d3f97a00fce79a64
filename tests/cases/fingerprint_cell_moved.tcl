# ------------------------------------------------------------------
# fingerprint_cell_moved.tcl   One inverter moved right by a site
# ------------------------------------------------------------------

# expect location

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set names {}
foreach inst [$block getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set inst [$block findInst [lindex [lsort $names] 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
