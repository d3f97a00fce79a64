# ------------------------------------------------------------------
# scan_shift.tcl   Shift through every chain of the netlist
# ------------------------------------------------------------------
#
# tclsh scripts/scan_shift/scan_shift.tcl          the check
# tclsh scripts/scan_shift/scan_shift.tcl -bad     each bad input must fail

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set check_name scan_shift
set work build/checks/scan_shift
file mkdir $work
set out_dir   [setting OUT_DIR build/flow]
set flow_home [setting FLOW_HOME /opt/orfs/flow]

if {$argv ni {{} -bad}} { stop "unknown arguments '$argv'" }

# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

need_tools {iverilog vvp timeout openroad sed}
need_icarus 13

# ------------------------------------------------------------------
# Netlist and chain report
# ------------------------------------------------------------------

# The routed netlist is simulated when it is there, since it carries the
# clock trees and hold buffers on the chains. SCAN_SHIFT_STAGE=scan picks
# the stitched netlist of the scan stage, which is all that CI builds.
# The clock tree stage stitches the chains again in tree order, so the
# routed netlist goes with that stage's chain report.
set stage [setting SCAN_SHIFT_STAGE ""]
if {$stage eq ""} { set stage [expr {[file exists $out_dir/8_final.v] ? "final" : "scan"}] }
set chain_report $out_dir/reports/[expr {$stage eq "final" ? "6_cts_chains.txt" : "5_scan_chains.txt"}]
if {![file exists $chain_report]} { stop "no chain report ($chain_report)" }

if {$stage eq "final"} {
    set source $out_dir/8_final.v
    if {![file exists $source]} { stop "no routed netlist ($source)" }
    if {[file mtime $source] < [file mtime $chain_report]} {
        stop "$source is older than $chain_report; rerun the flow or set SCAN_SHIFT_STAGE=scan"
    }
} elseif {$stage eq "scan"} {
    set database $out_dir/5_scan.odb
    if {[file exists $out_dir/5_scan.v] &&
        (![file exists $database] || [file mtime $out_dir/5_scan.v] >= [file mtime $database])} {
        set source $out_dir/5_scan.v
    } elseif {[file exists $database]} {
        # the scan stage saves a database only, so the netlist is written here
        set source $work/5_scan.v
        write_text $work/export.tcl "read_db $database\nwrite_verilog $source.tmp\n"
        file delete $source.tmp
        lassign [run_logged [list openroad -no_init -exit -threads 1 $work/export.tcl] $work/export.log] code
        if {$code || ![file exists $source.tmp]} {
            stop "the netlist could not be written from $database, log in $work/export.log"
        }
        file rename -force $source.tmp $source
    } else {
        stop "no stitched netlist ($out_dir/5_scan.v or $database)"
    }
} else {
    stop "SCAN_SHIFT_STAGE is '$stage', not scan or final"
}

# Fill and tap cells have no pins and only slow the compile down
set netlist $work/${stage}_netlist.v
write_text $netlist [strip_fill [read_text $source]]

set chains {}
foreach line [split [read_text $chain_report] \n] {
    if {$line eq "" || [regexp {^chain\s+clock\s+flops\s+wire_um$} $line]} continue
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+$} $line -> chain clock flops]} {
        stop "unparsed line '$line' in $chain_report"
    }
    if {[dict exists $chains $chain]} { stop "chain $chain twice in $chain_report" }
    dict set chains $chain [list $clock $flops]
}

# ------------------------------------------------------------------
# Chain targets
# ------------------------------------------------------------------

set lines {}
set passed 1
proc verdict {ok text} {
    global lines passed
    lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { set passed 0 }
}

set chain_count [dict size $chains]
set indices [lsort -integer [dict keys $chains]]
set expected_indices {}
for {set chain 0} {$chain < 16} {incr chain} { lappend expected_indices $chain }
verdict [expr {$indices eq $expected_indices}] "chains: $chain_count, scan_in and scan_out 0 to 15 each used once"

set domain_flops {core_clk 0 cfg_clk 0}
set domain_chains {core_clk {} cfg_clk {}}
set clocks_known 1
dict for {chain item} $chains {
    lassign $item clock flops
    if {$clock ni {core_clk cfg_clk}} {
        set clocks_known 0
        continue
    }
    dict incr domain_flops $clock $flops
    dict lappend domain_chains $clock $flops
}
verdict $clocks_known "clocks: every chain on core_clk or cfg_clk alone"
if {!$clocks_known || $chain_count != 16} {
    puts [join $lines \n]
    stop "the chain report does not describe 16 chains of the two clocks"
}

# Balanced means that each clock's chains differ by one flop at most and
# that no split of the 16 chains between the clocks gives a shorter
# longest chain.
set core_flops [dict get $domain_flops core_clk]
set cfg_flops  [dict get $domain_flops cfg_clk]
set best ""
for {set cfg_chains [expr {$cfg_flops ? 1 : 0}]} {$cfg_chains <= ($core_flops ? 15 : 16)} {incr cfg_chains} {
    set core_chains [expr {16 - $cfg_chains}]
    set longest 0
    if {$core_chains} { set longest [expr {($core_flops + $core_chains - 1) / $core_chains}] }
    if {$cfg_chains} { set longest [expr {max($longest, ($cfg_flops + $cfg_chains - 1) / $cfg_chains)}] }
    if {$best eq "" || $longest < $best} { set best $longest }
}
set lengths {}
set even 1
dict for {clock counts} $domain_chains {
    if {![llength $counts]} continue
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} { set even 0 }
    lappend lengths "$clock [llength $counts] x [lindex $counts 0] to [lindex $counts end]"
}
set longest_chain 0
dict for {chain item} $chains { set longest_chain [expr {max($longest_chain, [lindex $item 1])}] }
verdict [expr {$even && $longest_chain == $best}] \
    "balance: [join $lengths {, }] flops, longest $longest_chain, shortest possible $best"

# Every flop of the netlist must be a scan flop on one of the chains. The
# spare flops are in no chain by design (specification, section 11), so
# they are counted apart by their spare_ names.
proc count_flops {netlist} {
    set scan 0
    set plain 0
    set spare 0
    foreach line [split [read_text $netlist] \n] {
        if {[regexp {^\s*SDF\w+_ASAP7_75t_\w+\s+\\?spare_} $line]} { incr spare; continue }
        if {[regexp {^\s*SDF\w+_ASAP7_75t_\w+\s} $line]} { incr scan }
        if {[regexp {^\s*DFF\w+_ASAP7_75t_\w+\s} $line]} { incr plain }
    }
    return [list $scan $plain $spare]
}
lassign [count_flops $netlist] scan_flops plain_flops spare_flops
set chained [expr {$core_flops + $cfg_flops}]
verdict [expr {$scan_flops == $chained && !$plain_flops}] \
    "full scan: $scan_flops scan flops and $plain_flops plain flops in the netlist, $chained on chains, $spare_flops spare flops in none"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The kit ships RVT views only, so run-time copies carry the LVT and SLVT
# names. Flop and latch outputs get 10 ps: the models have no delays, and
# a zero-delay clock path through a clock gate or buffer would otherwise
# let a flop take the value that its neighbour took at the same edge.
set model_dir $flow_home/platforms/asap7/verilog/stdcell
set kit_models [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $kit_models] != 5 || ![file exists $model_dir/empty.v]} {
    stop "expected five RVT model files and empty.v in $model_dir"
}
set libraries {}
foreach model [concat $kit_models $model_dir/empty.v] {
    set text [read_text $model]
    if {[string match *_SEQ_* $model]} {
        set delayed [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #(0.01) (\1, \2);} text]
        if {$delayed < 20} { stop "only $delayed flop outputs found in $model" }
    }
    foreach vt {R L SL} {
        set copy $work/models/[file rootname [file tail $model]]_$vt.v
        file mkdir [file dirname $copy]
        write_text $copy [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
        lappend libraries -l $copy
    }
}
set sram_model tb/fakeram_256x128.sv
set bench scripts/scan_shift/scan_shift_tb.sv
need_files [list $sram_model $bench]

# ------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------

# Each chain gets 16 alternating bits, then a single one whose place
# differs from chain to chain, then 32 bits of its own 16-bit LFSR, and
# zeros up to the chain length and margin. The zeros keep the netlist
# quiet, which makes the run about three times faster than random data.
set margin 128
proc stream {chain length} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} { lappend bits [expr {($bit + 1) % 2}] }
    for {set bit 16} {$bit < 64} {incr bit} { lappend bits [expr {$bit == 24 + 2 * $chain}] }
    set lfsr [expr {(0xACE1 ^ ($chain * 0x1F35)) & 0xFFFF}]
    for {set bit 64} {$bit < 96} {incr bit} {
        set feedback [expr {($lfsr ^ ($lfsr >> 2) ^ ($lfsr >> 3) ^ ($lfsr >> 5)) & 1}]
        set lfsr [expr {($lfsr >> 1) | ($feedback << 15)}]
        lappend bits [expr {$lfsr & 1}]
    }
    while {[llength $bits] < $length} { lappend bits 0 }
    return [join [lrange $bits 0 [expr {$length - 1}]] ""]
}

set phase_cycles {}
foreach {phase clocks} {core core_clk cfg cfg_clk both {core_clk cfg_clk}} {
    set longest 0
    dict for {chain item} $chains {
        if {[lindex $item 0] in $clocks} { set longest [expr {max($longest, [lindex $item 1])}] }
    }
    dict set phase_cycles $phase [expr {$longest + $margin}]
}
set cycles [tcl::mathfunc::max {*}[dict values $phase_cycles]]

set streams {}
for {set chain 0} {$chain < 16} {incr chain} { lappend streams [stream $chain $cycles] }
set vectors {}
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set word ""
    for {set chain 15} {$chain >= 0} {incr chain -1} { append word [string index [lindex $streams $chain] $cycle] }
    lappend vectors $word
}
set vector_file $work/vectors.txt
write_text $vector_file "[join $vectors \n]\n"

# ------------------------------------------------------------------
# Simulate and judge one netlist
# ------------------------------------------------------------------

# smallest delay at which the output repeats the input, and its polarity
proc find_delay {output input} {
    set inverted [string map {0 1 1 0} $input]
    set length [string length $output]
    for {set delay 0} {$delay <= $length - 64} {incr delay} {
        set tail [string range $output $delay end]
        set count [expr {$length - $delay - 1}]
        if {$tail eq [string range $input 0 $count]} { return [list $delay true] }
        if {$tail eq [string range $inverted 0 $count]} { return [list $delay inverted] }
    }
    return {}
}

proc simulate {name netlist} {
    global work bench sram_model libraries vector_file phase_cycles chains streams
    set image $work/$name.vvp
    set log $work/$name.compile.log
    file delete $image
    lassign [run_logged [list iverilog -g2012 -o $image -s scan_shift_tb $bench $netlist $sram_model {*}$libraries] \
                 $log] code
    foreach line [split [read_text $log] \n] {
        if {$line eq "" || [regexp {sorry: ifnone with an edge-sensitive path is not supported} $line]} continue
        return [list 0 [list "FAIL scan_shift: compiler message '$line', log in $log"]]
    }
    if {$code || ![file exists $image]} { return [list 0 [list "FAIL scan_shift: iverilog failed, log in $log"]] }

    set log $work/$name.log
    set start [clock seconds]
    lassign [run_logged [list timeout 900 vvp -n $image +vectors=$vector_file \
                             +core_cycles=[dict get $phase_cycles core] +cfg_cycles=[dict get $phase_cycles cfg] \
                             +both_cycles=[dict get $phase_cycles both]] $log] code message
    set seconds [expr {[clock seconds] - $start}]
    if {$code == 124} { return [list 0 [list "FAIL scan_shift: vvp timed out after 900 s, log in $log"]] }
    if {$code} { return [list 0 [list "FAIL scan_shift: vvp failed ($message), log in $log"]] }

    set outputs {}
    set done 0
    foreach line [split [read_text $log] \n] {
        if {$line eq "" || [regexp {: \$finish called at} $line]} continue
        if {[regexp {^OUT (core|cfg|both) (\d+) ([01xz]+)$} $line -> phase chain bits]} {
            dict set outputs $phase $chain $bits
        } elseif {[regexp {^DONE } $line]} {
            set done 1
        } else {
            return [list 0 [list "FAIL scan_shift: unparsed line '[string range $line 0 99]', log in $log"]]
        }
    }
    if {!$done} { return [list 0 [list "FAIL scan_shift: the run did not finish, log in $log"]] }

    set lines {}
    set passed 1
    foreach {phase clocks text} {core core_clk {core_clk alone} cfg cfg_clk {cfg_clk alone}
                                 both {core_clk cfg_clk} {both clocks}} {
        set shifted 0
        set held 0
        set phase_passed 1
        set cycles [dict get $phase_cycles $phase]
        for {set chain 0} {$chain < 16} {incr chain} {
            lassign [dict get $chains $chain] clock flops
            set label "$phase chain $chain $clock $flops flops"
            if {![dict exists $outputs $phase $chain] || [string length [dict get $outputs $phase $chain]] != $cycles} {
                lappend lines "FAIL $label: no complete output"
                set phase_passed 0
                continue
            }
            set output [dict get $outputs $phase $chain]
            set input [string range [lindex $streams $chain] 0 [expr {$cycles - 1}]]

            # a chain of the other clock must not move at all
            if {$clock ni $clocks} {
                if {[regexp {^(.)\1*$} $output]} {
                    incr held
                } else {
                    lappend lines "FAIL $label: scan_out\[$chain\] changed without its clock"
                    set phase_passed 0
                }
                continue
            }

            set found [find_delay $output $input]
            if {$found eq ""} {
                lappend lines "FAIL $label: pattern never seen at scan_out\[$chain\]"
                set phase_passed 0
            } elseif {[lindex $found 0] != $flops} {
                lappend lines "FAIL $label: pattern out of scan_out\[$chain\] after [lindex $found 0] cycles"
                set phase_passed 0
            } else {
                incr shifted
                if {$phase eq "both"} {
                    lappend lines "PASS $label: pattern out of scan_out\[$chain\] after $flops cycles,\
                                   [lindex $found 1]"
                }
            }
        }
        lappend lines "[expr {$phase_passed ? "PASS" : "FAIL"}] $text: $shifted of 16 chains shift by their\
                       length, $held hold, $cycles cycles"
        if {!$phase_passed} { set passed 0 }
    }
    return [list $passed $lines $seconds]
}

# ------------------------------------------------------------------
# The check, or each bad input
# ------------------------------------------------------------------

if {$argv eq ""} {
    lassign [simulate shift $netlist] shift_passed shift_lines seconds
    puts [join [concat $lines $shift_lines] \n]
    set verdict [expr {$passed && $shift_passed ? "PASS" : "FAIL"}]
    puts "$verdict scan_shift: netlist $source, [dict get $phase_cycles both] cycles at 10 ns,\
          simulation $seconds s"
    exit [expr {$verdict ne "PASS"}]
}

set cases [bad_cases scan_shift_*.sed]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    if {![regexp -line {^# expect (.+)$} [read_text $case] -> expected]} { stop "$case gives no expected failure" }
    set damaged $work/$name.v
    if {[catch {exec sed -f $case $netlist > $damaged} message]} { stop "sed -f $case failed: $message" }
    if {[read_text $damaged] eq [read_text $netlist]} { stop "$case changes nothing in $netlist" }

    lassign [simulate $name $damaged] shift_passed shift_lines
    if {![refused_by_verdicts $name $expected $shift_passed $shift_lines]} { incr failed }
}
exit [expr {$failed > 0}]
