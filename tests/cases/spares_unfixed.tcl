# ------------------------------------------------------------------
# spares_unfixed.tcl   A spare AOI22 left free to move
# ------------------------------------------------------------------

# expect spare_fixed: spare_g09_aoi22 is PLACED, not fixed

[[ord::get_db_block] findInst spare_g09_aoi22] setPlacementStatus PLACED
