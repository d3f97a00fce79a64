# ------------------------------------------------------------------
# spares_moved.tcl   A spare inverter moved one site east
# ------------------------------------------------------------------

# expect spare_place: spare_g02_inv moved

set inst [[ord::get_db_block] findInst spare_g02_inv]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
