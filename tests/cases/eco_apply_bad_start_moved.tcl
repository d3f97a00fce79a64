# ------------------------------------------------------------------
# eco_apply_bad_start_moved.tcl   A start with one spare moved a site
# ------------------------------------------------------------------

# expect instance spare_rf_nand3: location

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inst [$block findInst spare_rf_nand3]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus $status
