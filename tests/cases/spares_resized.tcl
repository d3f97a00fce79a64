# ------------------------------------------------------------------
# spares_resized.tcl   A spare NAND2 swapped for a weaker one
# ------------------------------------------------------------------

# expect spare_master: spare_g05_nand2 resized from NAND2xp5_ASAP7_75t_L to NAND2xp33_ASAP7_75t_L

set inst [[ord::get_db_block] findInst spare_g05_nand2]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2xp33_ASAP7_75t_L]
$inst setDoNotTouch 1
