# ------------------------------------------------------------------
# floorplan_probe_astray.tcl   Level-1 probe registers moved east
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![string match u_probe_l1.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$core xMax] - 20000}] $y
}
