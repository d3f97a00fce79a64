# ------------------------------------------------------------------
# clock_report_corner.tcl   Clock latency, cells and clock power at one corner
# ------------------------------------------------------------------

source flow/common.tcl
source [file join [file dirname [info script]] .. lib common.tcl]

set corner      $::env(CLOCK_REPORT_CORNER)
set stage       $::env(CLOCK_REPORT_STAGE)
set database    $::env(CLOCK_REPORT_DB)
set spef        $::env(CLOCK_REPORT_SPEF)
set groups_file $::env(CLOCK_REPORT_GROUPS)
set result      $::env(CLOCK_REPORT_RESULT)
set unplace     [setting CLOCK_REPORT_UNPLACE ""]
set count_gates [setting CLOCK_REPORT_COUNT_GATES ""]
set drop_power  [setting CLOCK_REPORT_DROP_POWER ""]

set repair_limit   $::env(CLOCK_REPORT_REPAIR_LIMIT)
set port_limit     $::env(CLOCK_REPORT_PORT_LIMIT)
set mean_tolerance $::env(CLOCK_REPORT_MEAN_TOLERANCE)

# names as the netlist spells them, without the database's escapes
proc plain {name} { return [string map {\\ {}} $name] }

read_libraries [list $corner]
read_db $database

# ------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------

set groups {}
foreach line [split [read_text $groups_file] \n] {
    if {[string trim $line] eq ""} continue
    dict set groups [lindex $line 0] [lrange $line 1 end]
}

# SRAM clock pins and register clock pins, clock gates aside
set sinks {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        dict set sinks [$inst getName] [list $inst clk]
    } elseif {[$master isSequential] && ![clock_gate $inst] && [$inst findITerm CLK] ne "NULL"} {
        dict set sinks [$inst getName] [list $inst CLK]
    }
}
if {![dict size $sinks]} { fail "no register in $database" }

proc matching_groups {name} {
    set matched {}
    dict for {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend matched $group; break }
        }
    }
    return $matched
}

set faults {}
set members {}
set ungrouped {}
dict for {group patterns} $groups { dict set members $group {} }
dict for {name item} $sinks {
    set matched [matching_groups $name]
    if {![llength $matched]} {
        lappend ungrouped $name
    } elseif {[llength $matched] > 1} {
        lappend faults "[plain $name] is in groups [join $matched { and }]"
    } else {
        dict lappend members [lindex $matched 0] $name
    }
}
if {[llength $ungrouped]} {
    lappend faults "[llength $ungrouped] registers match no group, the first [plain [lindex $ungrouped 0]]"
}
dict for {group names} $members {
    if {![llength $names]} { lappend faults "group $group matches no register" }
}
stop_faults $faults

# A bad input unplaces the first register of a group, in memory only.
if {$unplace ne ""} {
    if {![dict exists $members $unplace]} { fail "no group $unplace to unplace a register of" }
    [lindex [dict get $sinks [lindex [dict get $members $unplace] 0]] 0] setPlacementStatus UNPLACED
}

set unplaced {}
dict for {name item} $sinks {
    if {![[lindex $item 0] isPlaced]} { lappend unplaced $name }
}
if {[llength $unplaced]} {
    fail "unplaced registers: [llength $unplaced], the first [plain [lindex $unplaced 0]]"
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

# From each clock port through buffers and gates, marking the sinks
# that sit behind a clock gate
set gated {}
set gates {}
set seen {}
set queue {}
foreach port {core_clk cfg_clk} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port in $database" }
    lappend queue [list [$bterm getNet] 0]
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net behind_gate
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {[clock_gate $inst]} {
            if {$pin ne "CLK"} continue
            dict set gates $name $inst
            set next 1
        } elseif {[dict exists $sinks $name]} {
            if {$pin eq [lindex [dict get $sinks $name] 1]} { dict set gated $name $behind_gate }
            continue
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        } else {
            set next $behind_gate
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $next]
            }
        }
    }
}

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

# The SDC finds the register nearest the mean arrival, so parasitics
# must be in place before it is read, as in the flow's stages.
switch $stage {
    8_final {
        read_spef $spef
        set ::clock_tree_built 1
        read_constraints constraints/lpm_func.sdc 0
    }
    default {
        set estimate [expr {$stage eq "6_cts" ? "-placement" : "-global_routing"}]
        source $tech_dir/set_rc.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics $estimate
        set ::clock_tree_built 1
        read_constraints
        estimate_parasitics $estimate
    }
}

# ------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------

# Every figure is the SDC's own measure, the latency midway between early
# and late at this session's corner, in ps. Its clock means leave the SRAMs
# and clock gates out.
set measured {}
foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} { fail "no propagated latency of $clock at $corner" }
    dict set measured $clock [list [dict size $pins] [sta::time_sta_ui [dict get $means $corner]]]
}

# A clock gate's pins have no active edge of their own, so the gates are
# measured on the rising edge they pass on.
proc latency {pin_name {edge ""}} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { error "no pin $pin_name" }
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} { set edge [::clock_arrival::active_edge $vertex] }
    if {$edge eq ""} { error "$pin_name has no active clock edge" }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict size $found] != 1} { error "$pin_name has clocks '[dict keys $found]'" }
    lassign $found clock corners
    if {![dict exists $corners $::corner]} { error "$pin_name has no latency at $::corner" }
    return [list $clock [sta::time_sta_ui [dict get $corners $::corner]]]
}

set faults {}
set latencies {}
dict for {name item} $sinks {
    if {[catch {latency $name/[lindex $item 1]} found]} {
        lappend faults $found
    } else {
        dict set latencies $name $found
    }
}
stop_faults $faults

proc statistics {values} {
    set sum [tcl::mathop::+ {*}$values]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# each gate also counts in the first group its name matches
set lines {}
set gate_latencies {}
set group_gates {}
dict for {name inst} $gates {
    set pair {}
    foreach pin {CLK GCLK} side {input output} {
        if {[catch {latency $name/$pin rise} found]} { fail "clock gate $found" }
        lassign $found clock value
        dict lappend gate_latencies "$clock $side" $value
        lappend pair $value
    }
    set matched [matching_groups $name]
    if {[llength $matched]} { dict lappend group_gates "[lindex $matched 0] $clock" $pair }
}
dict for {key values} $gate_latencies {
    lappend lines [list gate {*}$key {*}[statistics $values]]
}

# ------------------------------------------------------------------
# Groups and clocks
# ------------------------------------------------------------------

set gated_count {}
dict for {group names} $members {
    set by_clock {}
    foreach name $names {
        lassign [dict get $latencies $name] clock value
        dict lappend by_clock $clock $value
        if {![dict exists $gated $name]} { lappend faults "[plain $name] is reached from no clock port" }
        dict incr gated_count "$group $clock" [expr {[dict exists $gated $name] ? [dict get $gated $name] : 0}]
    }
    dict for {clock values} $by_clock {
        set gate_figures {0 - -}
        if {[dict exists $group_gates "$group $clock"]} {
            set pairs [dict get $group_gates "$group $clock"]
            set gate_figures [list [llength $pairs] [lindex [statistics [lmap pair $pairs { lindex $pair 0 }]] 2] \
                [lindex [statistics [lmap pair $pairs { lindex $pair 1 }]] 2]]
        }
        lappend lines [list group $group $clock {*}[statistics $values] [dict get $gated_count "$group $clock"] \
            {*}$gate_figures]
    }
}
stop_faults $faults

# registers alone, SRAMs left out as in the measure
set register_latencies {}
dict for {name item} $sinks {
    if {[lindex $item 1] ne "CLK"} continue
    lassign [dict get $latencies $name] clock value
    dict lappend register_latencies $clock $value
}

# A bad input counts a clock's gate inputs as sinks, in this report only.
if {$count_gates ne ""} {
    if {![dict exists $gate_latencies "$count_gates input"]} { fail "no clock gate on $count_gates to count" }
    dict lappend register_latencies $count_gates {*}[dict get $gate_latencies "$count_gates input"]
}

# The report's own sink set must give the measure's mean, since sign-off
# judges port skew against that mean.
foreach clock {core_clk cfg_clk} {
    if {![dict exists $register_latencies $clock]} { fail "no register on $clock" }
    lassign [statistics [dict get $register_latencies $clock]] count minimum mean maximum
    lassign [dict get $measured $clock] measured_count measured_mean
    if {abs($mean - $measured_mean) > $mean_tolerance} {
        fail [format "%s mean %.2f ps over %d sinks differs from the SDC measure's %.2f ps over %d registers\
            by more than %.1f ps" $clock $mean $count $measured_mean $measured_count $mean_tolerance]
    }
    lappend lines [list clock $clock $count $minimum $mean $maximum]
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

set offsets {}
foreach inst [port_registers] {
    set name [$inst getName]
    if {![dict exists $latencies $name]} { fail "port register [plain $name] is not a register sink" }
    lassign [dict get $latencies $name] clock value
    dict lappend offsets $clock [list [expr {$value - [lindex [dict get $measured $clock] 1]}] [plain $name]]
}
foreach clock {core_clk cfg_clk} {
    if {![dict exists $offsets $clock]} { fail "no port register on $clock" }
    set sorted [lsort -real -index 0 [dict get $offsets $clock]]
    set beyond_repair 0
    set beyond_port 0
    foreach item $sorted {
        if {abs([lindex $item 0]) > $repair_limit} { incr beyond_repair }
        if {abs([lindex $item 0]) > $port_limit} { incr beyond_port }
    }
    lappend lines [list port $clock [llength $sorted] {*}[lindex $sorted 0] {*}[lindex $sorted end] \
        $beyond_repair $beyond_port]
}

# ------------------------------------------------------------------
# Clock network power
# ------------------------------------------------------------------

# The design's default activities, each clock toggling by its period.
# The report is kept beside the result for reading.
set power_file [file rootname $result].power
report_power -scene $corner -digits 4 > $power_file
set power_lines [split [read_text $power_file] \n]

# A bad input drops one group's row of the report, in memory only.
if {$drop_power ne ""} {
    set index [lsearch -regexp $power_lines "^$drop_power\\s"]
    if {$index < 0} { fail "no $drop_power row in the power report to drop" }
    set power_lines [lreplace $power_lines $index $index]
}

if {[lsearch -regexp $power_lines {Power \(Watts\)$}] < 0} { fail "report_power at $corner gives no power in watts" }
set number {[0-9.]+(?:e[-+]?[0-9]+)?}
foreach {group kind} {Clock clock Macro macro Total total} {
    set found [lsearch -all -inline -regexp $power_lines "^$group\\s"]
    if {![llength $found]} { fail "no $group row in report_power at $corner, see $power_file" }
    if {[llength $found] > 1} { fail "[llength $found] $group rows in report_power at $corner" }
    set line [lindex $found 0]
    if {![regexp "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+$number%\$" $line -> \
        internal switching leakage total]} {
        fail "unparsed $group row '$line' of report_power at $corner"
    }
    if {abs($internal + $switching + $leakage - $total) > 0.01 * $total} {
        fail "$group row '$line' of report_power at $corner does not add up"
    }
    lappend lines [list power $kind {*}[lmap value [list $internal $switching $leakage $total] {
        format %.6f [expr {$value * 1e3}]
    }]]
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set counts {
    clock_buffers 0 clock_loads 0 clock_gates 0 hold_buffers 0 balance_buffers 0 port_skew_buffers 0
    gate_skew_buffers 0 leaf_skew_buffers 0 cells 0
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    dict incr counts cells
    if {[string match clkbuf* $name]} { dict incr counts clock_buffers }
    if {[string match clkload* $name]} { dict incr counts clock_loads }
    if {[clock_gate $inst]} { dict incr counts clock_gates }
    if {[string match hold* $name]} { dict incr counts hold_buffers }
    if {[string match cfg_clk_balance_* $name]} { dict incr counts balance_buffers }
    if {[string match port_skew_* $name]} { dict incr counts port_skew_buffers }
    if {[string match gate_skew_* $name]} { dict incr counts gate_skew_buffers }
    if {[string match leaf_skew_* $name]} { dict incr counts leaf_skew_buffers }
}
dict for {kind count} $counts { lappend lines [list cells $kind $count] }

write_result $result $lines
puts "clock report: $corner written to $result"
