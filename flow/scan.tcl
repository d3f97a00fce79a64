# ------------------------------------------------------------------
# scan.tcl   Scan chains stitched in placement order
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan_chains.tcl

read_libraries
load_stage 4_place
read_constraints
set_cell_choices

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

set domains [scan_domains]
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }
set counts [chain_counts $domains]

# ------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------

# A serpentine over bands of rows, west to east and back, cut into equal
# runs, so each chain covers a compact patch of its domain.
set band [ord::microns_to_dbu $scan(band)]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Flops behind one clock gate follow each other, in serpentine order, so
# that few links cross between branches of the tree, where skew would
# need hold buffers.
proc by_clock_net {insts} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return [concat {*}[dict values $groups]]
}

set ordered {}
foreach clock {core_clk cfg_clk} {
    dict set ordered $clock [by_clock_net [serpentine [dict get $domains $clock] $band]]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

stitch_chains [cut_chains $ordered $counts] $scan(port_buffer) $report_dir/5_scan_chains.txt
puts "scan: $total flops on [dict get $counts core_clk] core_clk and [dict get $counts cfg_clk] cfg_clk chains"

# ------------------------------------------------------------------
# Legalization and checks
# ------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

# the shift SDC reads the chains' clocks, so it must find every port now
read_constraints constraints/lpm_shift.sdc
read_constraints
estimate_parasitics -placement
check_stage_rules
write_stage 5_scan
report_timing_summary $report_dir/5_scan_timing.txt
