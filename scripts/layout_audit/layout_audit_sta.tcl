# ------------------------------------------------------------------
# layout_audit_sta.tcl   Slack at the sinks of crowded clock nets
# ------------------------------------------------------------------

source flow/common.tcl
source [file join [file dirname [info script]] .. lib common.tcl]

set mode     $::env(AUDIT_MODE)
set corner   $::env(AUDIT_CORNER)
set database $::env(AUDIT_DB)
set spef     $::env(AUDIT_SPEF)
set result   $::env(AUDIT_RESULT)
set net_list [split [string trim [read_text $::env(AUDIT_NETS)]] \n]
set start    [clock seconds]

read_libraries [list $corner]
read_db $database

# parasitics first, since the SDC looks for the register nearest the mean arrival
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints constraints/lpm_$mode.sdc 0

sta::find_timing
puts "layout audit: $mode $corner timed in [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------

proc repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Register, clock gate and SRAM clock pins below a net, through the
# tree's buffers and inverters and on through each clock gate. A clock
# that reaches other logic stops there, and that pin counts as a sink.
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                lappend sinks [list sram $pin $inst]
            } elseif {[clock_gate $inst]} {
                lappend sinks [list gate $pin $inst]
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[$master isSequential]} {
                lappend sinks [list flop $pin $inst]
            } elseif {[repeater $master]} {
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq "OUTPUT"} { lappend queue [$other getNet] }
                }
            } else {
                lappend sinks [list logic $pin $inst]
            }
        }
    }
    return $sinks
}

# The slack that the timer keeps at each pin of a sink covers the paths
# that the sink launches (its clock pin and outputs) and those it
# captures (its data inputs); a clock gate's output covers its registers.
proc sink_slack {inst side} {
    global sink_slacks
    set key "[$inst getName] $side"
    if {![info exists sink_slacks($key)]} {
        set worst ""
        set where ""
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set slack [get_property $pin slack_$side]
            if {$slack eq "" || ($worst ne "" && $slack >= $worst)} continue
            set worst $slack
            set where [get_full_name $pin]
        }
        set sink_slacks($key) [list $worst $where]
    }
    return $sink_slacks($key)
}

proc worst_slack {sinks side} {
    set worst ""
    set where ""
    foreach sink $sinks {
        lassign [sink_slack [lindex $sink 2] $side] slack pin
        if {$slack eq "" || ($worst ne "" && $slack >= $worst)} continue
        set worst $slack
        set where $pin
    }
    return [list $worst $where]
}

# ------------------------------------------------------------------
# Nets of the listed cases
# ------------------------------------------------------------------

set lines {}
foreach line $net_list {
    if {![regexp {^(clock|signal) (\S+)$} $line -> kind name]} { fail "unparsed line '$line' in $::env(AUDIT_NETS)" }
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        lappend lines [list missing $kind $name]
        continue
    }
    if {$kind eq "signal"} {
        lappend lines [list found signal $name]
        continue
    }
    set rule [$net getNonDefaultRule]
    lappend lines [list found clock $name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
    set sinks [clock_sinks $net]
    foreach sink $sinks {
        lassign $sink kind pin
        lappend lines [list sink $name $kind $pin]
    }
    foreach side {max min} {
        lassign [worst_slack $sinks $side] slack where
        lappend lines [list slack $name $side [expr {$slack eq "" ? "-" : [format %.1f $slack]}] \
            [expr {$where eq "" ? "-" : $where}]]
    }
}

# ------------------------------------------------------------------
# Rerouted nets
# ------------------------------------------------------------------

# The nets that the route stage routed again, chosen from its lists as
# route_fix_session.tcl chose them: every signal net of the cells within
# a marker's window, each net named, and the net of each pin named.
set rerouted {}
foreach list $::env(AUDIT_REROUTES) {
    foreach line [split [string trim [read_text $list]] \n] {
        if {![regexp {^(\S+)\s+(.+)$} [string trim $line] -> kind rest]} { fail "unparsed line '$line' in $list" }
        set nets {}
        switch -- $kind {
            marker {
                lassign [split $rest] x y half
                set x0 [ord::microns_to_dbu [expr {$x - $half}]]
                set y0 [ord::microns_to_dbu [expr {$y - $half}]]
                set x1 [ord::microns_to_dbu [expr {$x + $half}]]
                set y1 [ord::microns_to_dbu [expr {$y + $half}]]
                foreach inst [[block] getInsts] {
                    set box [$inst getBBox]
                    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                    foreach iterm [$inst getITerms] { lappend nets [$iterm getNet] }
                }
            }
            net { lappend nets [[block] findNet $rest] }
            pin {
                set slash [string last / $rest]
                set inst [[block] findInst [string range $rest 0 [expr {$slash - 1}]]]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $rest [expr {$slash + 1}] end]]}]
                if {$iterm eq "NULL"} { fail "no pin $rest of $list in $database" }
                lappend nets [$iterm getNet]
            }
            default { fail "unparsed line '$line' in $list" }
        }
        foreach net $nets {
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] 1 }
        }
    }
}
foreach name [dict keys $rerouted] { lappend lines [list rerouted $name] }

write_result $result [lmap line $lines { join $line \t }]
puts "layout audit: [llength $net_list] nets, $mode $corner in [expr {[clock seconds] - $start}] s"
