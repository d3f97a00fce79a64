# ------------------------------------------------------------------
# hold_buffers_cone.tcl   Endpoint kinds reached by each hold buffer
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]

set database $::env(HOLD_BUFFERS_DB)
set result   $::env(HOLD_BUFFERS_RESULT)
set changes  [setting HOLD_BUFFERS_CHANGES ""]

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# The resizer names every buffer of repair_timing -hold hold<N>, as the
# flow's cell report counts them.
set hold_pattern     hold*
set through_masters  {BUF* INV* HB*}
set scan_masters     {SDFH* SDFL*}
set register_masters {SDF* DFF* DHL* DLL* ICG*}
set sram_masters     {fakeram_256x128}
set kinds            {scan_input register_data register_other sram output_port logic}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

need_files [list $database]
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

set holds {}
foreach inst [$block getInsts] {
    if {[string match $hold_pattern [$inst getName]]} { dict set holds [$inst getName] $inst }
}
set names [lsort -dictionary [dict keys $holds]]

# faults made in memory for the bad inputs: the first hold buffer renamed,
# or its output cut from its loads
foreach {key value} $changes {
    if {![llength $names]} { stop "no hold buffer to change" }
    set first [dict get $holds [lindex $names 0]]
    switch $key {
        rename {
            $first rename $value
            dict unset holds [lindex $names 0]
            set names [lrange $names 1 end]
        }
        open {
            foreach iterm [$first getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} { $load disconnect }
                }
            }
        }
        default { stop "unknown change $key" }
    }
}

# ------------------------------------------------------------------
# Fanout cones
# ------------------------------------------------------------------

# kinds reached from a net, through buffers and inverters; a net without
# a load gives nowhere
proc net_kinds {net} {
    global net_memo through_masters scan_masters register_masters sram_masters pin_counts
    set id [$net getId]
    if {[info exists net_memo($id)]} {
        if {$net_memo($id) eq "visiting"} { return {loop} }
        return $net_memo($id)
    }
    set net_memo($id) visiting
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set found output_port 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set cell [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[matches $cell $through_masters]} {
            set outputs 0
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal]} continue
                incr outputs
                if {[$output getNet] eq "NULL"} {
                    dict set found nowhere 1
                } else {
                    foreach kind [net_kinds [$output getNet]] { dict set found $kind 1 }
                }
            }
            if {!$outputs} { dict set found nowhere 1 }
        } elseif {[matches $cell $scan_masters] && $pin eq "SI"} {
            dict set found scan_input 1
        } elseif {[matches $cell $register_masters] && $pin eq "D"} {
            dict set found register_data 1
        } elseif {[matches $cell $register_masters]} {
            dict set found register_other 1
            dict set found pin:$pin 1
        } elseif {[matches $cell $sram_masters]} {
            dict set found sram 1
        } elseif {[$master isBlock]} {
            dict set found macro:$cell 1
        } else {
            dict set found logic 1
        }
    }
    if {![dict size $found]} { dict set found nowhere 1 }
    set net_memo($id) [dict keys $found]
    return $net_memo($id)
}

set counts {}
foreach kind $kinds { dict set counts $kind {0 0} }
set single 0
set several 0
set chained 0
set pins {}
set faults {}
foreach name $names {
    set inst [dict get $holds $name]
    set cell [[$inst getMaster] getName]
    if {![matches $cell $through_masters]} { lappend faults "$name is a $cell, not a buffer"; continue }

    set reached {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} { dict set reached nowhere 1; continue }
        foreach kind [net_kinds $net] { dict set reached $kind 1 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match $::hold_pattern [[$load getInst] getName]]} {
                incr chained
                break
            }
        }
    }
    if {!$outputs} { dict set reached nowhere 1 }

    foreach kind [dict keys $reached] {
        switch -glob $kind {
            nowhere { lappend faults "the fanout of $name ends nowhere (an output net without a load)" }
            loop    { lappend faults "the fanout of $name loops through buffers" }
            macro:* { lappend faults "$name reaches a macro [string range $kind 6 end] of no known kind" }
            pin:*   { dict incr pins [string range $kind 4 end] }
        }
    }
    set found {}
    foreach kind $kinds {
        if {[dict exists $reached $kind]} { lappend found $kind }
    }
    if {![llength $found]} continue
    foreach kind $found {
        lassign [dict get $counts $kind] reach only
        dict set counts $kind [list [incr reach] [expr {$only + ([llength $found] == 1)}]]
    }
    if {[llength $found] == 1} { incr single } else { incr several }
}
stop_faults $faults

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set channel [open $result w]
puts $channel "total [llength $names]"
foreach kind $kinds { puts $channel "kind $kind [dict get $counts $kind]" }
puts $channel "single $single"
puts $channel "several $several"
puts $channel "chained $chained"
foreach pin [lsort [dict keys $pins]] { puts $channel "pin $pin [dict get $pins $pin]" }
close $channel
puts "hold buffers: [llength $names] traced"
