# ------------------------------------------------------------------
# spares_scan_linked.tcl   A spare flop's scan input on a chain
# ------------------------------------------------------------------

# expect spare_scan: spare_g06_flop1/SI is on

# nearest register's output
set block [ord::get_db_block]
set flop [$block findInst spare_g06_flop1]
lassign [$flop getLocation] flop_x flop_y
set nearest ""
foreach inst [$block getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [$output getNet]] }
}
set tie [$block findNet spare_g06_low]
$tie setDoNotTouch 0
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [lindex $nearest 1]
$tie setDoNotTouch 1
