# ------------------------------------------------------------------
# scan_chains.tcl   Scan chain split, order and stitching
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc scan_domains {} {
    set domains {}
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        # spare flops stay off the chains until a fix uses them
        if {[string match spare_* [$inst getName]]} continue
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ni {core_clk cfg_clk}} { fail "[$inst getName] is clocked from '$clock'" }
        dict lappend domains $clock $inst
    }
    return $domains
}

# cfg_clk gets the share of the 16 chains that keeps the longest chain
# shortest; each domain's chains then differ by one flop at most
proc chain_counts {domains} {
    set chain_count 16
    set best ""
    for {set cfg_chains 1} {$cfg_chains < $chain_count} {incr cfg_chains} {
        set core_chains [expr {$chain_count - $cfg_chains}]
        set longest [expr {max(
            ([llength [dict get $domains core_clk]] + $core_chains - 1) / $core_chains,
            ([llength [dict get $domains cfg_clk]] + $cfg_chains - 1) / $cfg_chains)}]
        if {$best eq "" || $longest < [lindex $best 1]} { set best [list $cfg_chains $longest] }
    }
    return [list core_clk [expr {$chain_count - [lindex $best 0]}] cfg_clk [lindex $best 0]]
}

# equal runs of each clock's ordered flops, core_clk chains first
proc cut_chains {ordered counts} {
    set chains {}
    foreach {clock count} $counts {
        set flops [dict get $ordered $clock]
        set size [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $size / $count}]
            set last  [expr {($index + 1) * $size / $count - 1}]
            lappend chains [list $clock [lrange $flops $first $last]]
        }
    }
    return $chains
}

# ------------------------------------------------------------------
# Order along the clock tree
# ------------------------------------------------------------------

proc distance {from inst} {
    lassign $from x0 y0
    lassign [$inst getLocation] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# nearest first, each step from the one taken before
proc nearest_order {insts from} {
    set ordered {}
    while {[llength $insts]} {
        set best 0
        set best_distance [distance $from [lindex $insts 0]]
        for {set index 1} {$index < [llength $insts]} {incr index} {
            set length [distance $from [lindex $insts $index]]
            if {$length < $best_distance} { set best $index; set best_distance $length }
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend ordered $inst
        set from [$inst getLocation]
    }
    return $ordered
}

# The scan flops in depth-first order of the clock tree from the port,
# the branches of each driver taken nearest first. Consecutive flops then
# share a leaf, or the closest branch point the tree has, so a Q to SI hop
# sees little skew.
proc tree_order {port} {
    set net [[[block] findBTerm $port] getNet]
    set ordered {}
    set stack [list [list $net {0 0}]]
    set seen {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net from
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set flops {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]]} {
                if {$pin eq "CLK" && ![string match spare_* [$inst getName]]} { lappend flops $inst }
            } elseif {[$master isSequential] && ![clock_gate $inst] || [$master isBlock]} {
                continue
            } elseif {$pin in {A CLK}} {
                lappend drivers $inst
            }
        }
        set flops [nearest_order $flops $from]
        lappend ordered {*}$flops
        if {[llength $flops]} { set from [[lindex $flops end] getLocation] }
        # pushed in reverse, so the nearest branch is taken next
        set next {}
        foreach inst [nearest_order $drivers $from] {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] [$inst getLocation]]
                }
            }
        }
        lappend stack {*}[lreverse $next]
    }
    return $ordered
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc port_buffer {name master near} {
    set buffer [odb::dbInst_create [block] $master $name]
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Each chain starts and ends on a buffer of its own beside its end flops,
# so the ports see one small load and the chain's last QN keeps its net.
proc stitch_chains {chains master report_file} {
    set buffer_master [[ord::get_db] findMaster $master]
    set report [open $report_file w]
    puts $report [format "%-6s %-9s %7s %9s" chain clock flops wire_um]
    set chain 0
    foreach item $chains {
        lassign $item clock flops
        set in_net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        set out_port [[block] findBTerm "scan_out\[$chain\]"]
        set tied [$out_port getNet]

        set in_buffer [port_buffer scan_in_buf_$chain $buffer_master [lindex $flops 0]]
        set in_stub [odb::dbNet_create [block] scan_in_buf_${chain}_net]
        [$in_buffer findITerm A] connect $in_net
        [$in_buffer findITerm Y] connect $in_stub

        set previous $in_stub
        set wire 0
        set last_location ""
        foreach flop $flops {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] [$flop getName]_scan_qn]
                [$flop findITerm QN] connect $previous
            }
            set location [$flop getLocation]
            if {$last_location ne ""} {
                set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) +
                                        abs([lindex $location 1] - [lindex $last_location 1])}]
            }
            set last_location $location
        }

        # the port leaves its tie cell, which goes once it drives nothing
        set out_buffer [port_buffer scan_out_buf_$chain $buffer_master [lindex $flops end]]
        set out_net [odb::dbNet_create [block] scan_out_buf_${chain}_net]
        if {$tied ne "NULL"} { $out_port disconnect }
        $out_port connect $out_net
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set loads 0
            foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {!$loads} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            }
        }

        puts $report [format "%-6d %-9s %7d %9.0f" $chain $clock [llength $flops] [ord::dbu_to_microns $wire]]
        incr chain
    }
    close $report
}

# The chains of an earlier stitch come apart: SI pins and the port
# buffers are freed, and the scan_out ports are left without a net.
proc unstitch_chains {} {
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
    }
    for {set chain 0} {$chain < 16} {incr chain} {
        foreach name [list scan_in_buf_$chain scan_out_buf_$chain] {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} { fail "no $name to unstitch" }
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$name eq "scan_out_buf_$chain"} {
                [[block] findBTerm "scan_out\[$chain\]"] disconnect
            }
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
        }
    }
}
