# ------------------------------------------------------------------
# spares_used_moved.tcl   An ECO's spare rewired and also moved
# ------------------------------------------------------------------

# expect spare_place: spare_rf_nand2_1 moved
# used spare_rf_nand2_1 spare_rf_inv_1

# The rewiring is allowed for a used spare, the move is not. An ECO
# lifts dont_touch from the spares it takes.
set block [ord::get_db_block]
set gate [$block findInst spare_rf_nand2_1]
set load [$block findInst spare_rf_inv_1]
set tie  [$block findNet spare_rf_low]
foreach object [list $gate $load $tie] { $object setDoNotTouch 0 }
set net [odb::dbNet_create $block eco_location_enable]
[$gate findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
$tie setDoNotTouch 1
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation $x [expr {$y + 270}]
$gate setPlacementStatus FIRM
