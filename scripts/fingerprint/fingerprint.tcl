# ------------------------------------------------------------------
# fingerprint.tcl   Placement of every instance of a database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]

set database $::env(FINGERPRINT_DB)
set part     $::env(FINGERPRINT_PART)

need_files [list $database]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$database holds no block" }

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------

# Every instance, taps and fill included. The 400,000 fill cells are
# summed up by master, a count and a hash of their sorted lines, which
# keeps the committed file near 3 MB.
set lines {}
set fill {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set line [join [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]]
    if {[string match FILLER* $master]} {
        dict lappend fill $master $line
    } else {
        lappend lines $line
    }
}
if {![llength $lines]} { stop "$database has no instances" }
dict for {master members} $fill {
    set digest [lindex [exec sha256sum << [join [lsort $members] \n]] 0]
    lappend lines [join [list fill:$master $master [llength $members] $digest - FILL]]
}

# Whole lines are sorted, which orders them by name, because the space
# after a name sorts before any character that a name can hold.
set header [list "design [$block getName]" "database_units [$block getDbUnitsPerMicron]" \
    "instances [llength $lines]"]
write_result $part [concat $header [lsort $lines]]
puts "fingerprint.tcl: [llength $lines] instances of $database"
