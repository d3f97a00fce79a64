# ------------------------------------------------------------------
# spares_removed.tcl   A spare XOR2 taken out of the block
# ------------------------------------------------------------------

# expect spare_kept: spare_g07_xor2 was removed

set block [ord::get_db_block]
set inst [$block findInst spare_g07_xor2]
set tie  [$block findNet spare_g07_low]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
odb::dbInst_destroy $inst
$tie setDoNotTouch 1
