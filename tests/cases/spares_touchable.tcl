# ------------------------------------------------------------------
# spares_touchable.tcl   A spare buffer without dont_touch
# ------------------------------------------------------------------

# expect spare_dont_touch: spare_g11_buf4 has no dont_touch

[[ord::get_db_block] findInst spare_g11_buf4] setDoNotTouch 0
