# ------------------------------------------------------------------
# spares_clock_astray.tcl   A spare flop clocked by another gate
# ------------------------------------------------------------------

# expect spare_clock: spare_g01_flop0/CLK is in the tree of

# first other clock gate
set block [ord::get_db_block]
set clock_pin [[$block findInst spare_g01_flop0] findITerm CLK]
set own [$clock_pin getNet]
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $own} continue
    $clock_pin disconnect
    $clock_pin connect [$output getNet]
    break
}
