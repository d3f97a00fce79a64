# ------------------------------------------------------------------
# spares_input_astray.tcl   A spare input on the next group's tie net
# ------------------------------------------------------------------

# expect spare_ties: spare_g03_nor2/B is on spare_g04_low, not on its group's tie net

# The change lifts dont_touch and sets it again.
set block [ord::get_db_block]
set inst  [$block findInst spare_g03_nor2]
set own   [$block findNet spare_g03_low]
set other [[[$block findInst spare_g04_tielo] findITerm L] getNet]
foreach object [list $inst $own $other] { $object setDoNotTouch 0 }
[$inst findITerm B] disconnect
[$inst findITerm B] connect $other
foreach object [list $inst $own $other] { $object setDoNotTouch 1 }
