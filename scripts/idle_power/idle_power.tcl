# ------------------------------------------------------------------
# idle_power.tcl   Idle over sustained standard-cell power, SS and FF
# ------------------------------------------------------------------
#
# tclsh scripts/idle_power/idle_power.tcl          the check
# tclsh scripts/idle_power/idle_power.tcl -bad     each bad input must fail

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set check_name idle_power
set work build/checks/idle_power
file mkdir $work
set out_dir   [setting OUT_DIR build/flow]
set tech_dir  [setting TECH_DIR build/tech]
set script_start [clock seconds]

# keeps the date of an unchanged file, which the compile stamp holds
proc write_changed {file text} {
    if {![file exists $file] || [read_text $file] ne $text} { write_text $file $text }
}

if {$argv ni {{} -bad}} { stop "unknown arguments '$argv'" }

# ------------------------------------------------------------------
# Limits and measurements
# ------------------------------------------------------------------

set limit_pct      15.0
# standard-cell workload power at SS: release 1.1's 15.055 mW plus the
# spare cells' budget of 50 uW, which also bounds the spares alone
set sustained_max_mw 15.11
set spare_max_mw     0.050
set annotated_min  98.0
set corners        {SS FF}
set macro_master   fakeram_256x128
set macro_count    8
set sim_timeout    1800
set sta_timeout    1800

# each measurement is a testbench run and the window between two of its figures
set measurements {
    sustained {test workload start traffic_start_ns end traffic_end_ns}
    idle      {test idle     start idle_start_ns    end idle_end_ns}
}

# ------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------

need_tools {verilator sta timeout make sh}
if {[catch {package require json}]} { stop "the Tcl json package is missing" }

set netlist $out_dir/8_final.v
set spef    $out_dir/8_final.spef
set sdc     constraints/lpm_func.sdc
set harness scripts/idle_power/idle_power_top.sv
set sta_script scripts/idle_power/idle_power_sta.tcl
need_files [list $netlist $spef $sdc $harness $sta_script]
need_newer $spef $netlist

if {[catch {dict get [json::json2dict [read_text design.json]] bench} bench]} {
    stop "design.json gives no testbench: $bench"
}
foreach key {top files timescale} {
    if {![dict exists $bench $key]} { stop "design.json gives no bench $key" }
}
if {[dict get $bench top] ne "lpm_tb"} { stop "the bench top is [dict get $bench top], $harness wraps lpm_tb" }
set bench_files [dict get $bench files]
need_files $bench_files

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Fill and tap cells have no pins, so they are left out of simulation
# and analysis alike. Every other cell must keep its connections.
set netlist_copy $work/lpm_final.v
write_changed $netlist_copy [strip_fill [read_text $netlist]]

set text [read_text $netlist_copy]
set cell_types {}
foreach {- type} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(} $text] {
    dict incr cell_types $type
}
set macros [regexp -all -line "^\\s*$macro_master\\s+\\S+\\s*\\(" $text]
if {$macros != $macro_count} { stop "$macros $macro_master instances in $netlist, $macro_count expected" }
if {[regexp -line {^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(} $text match]} {
    stop "a fill, tap or decap cell with pins is left in the netlist: '$match'"
}
unset text

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The models are written from the Liberty functions of the kit's SS
# views. They have no delays, so glitches and their power are left out.
proc liberty_cells {files wanted} {
    set cells {}
    foreach file $files {
        set cell ""
        set pin ""
        set state ""
        foreach line [split [read_text $file] \n] {
            if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
                set cell [expr {$name in $wanted ? $name : ""}]
                set pin ""
                set state ""
                if {$cell ne ""} { dict set cells $cell {pins {} ff {} icg 0} }
                continue
            }
            if {$cell eq ""} continue
            if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
                set state ""
                dict set cells $cell pins $pin {direction "" function ""}
            } elseif {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state state_inverse]} {
                set pin ""
                dict set cells $cell ff [list state $state inverse $state_inverse clock "" next ""]
            } elseif {[regexp {^\s*(latch|statetable|clear|preset|clear_preset_var\d)\s*[:(]} $line -> group]} {
                if {$group eq "statetable" && [dict get $cells $cell icg]} continue
                dict set cells $cell unsupported $group
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?\s*;} $line -> kind]} {
                if {$kind ne "latch_posedge_precontrol"} { dict set cells $cell unsupported "clock gate $kind" }
                dict set cells $cell icg 1
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
                dict set cells $cell pins $pin direction $direction
            } elseif {$pin ne "" && [regexp {^\s*(function|state_function)\s*:\s*"([^"]*)"\s*;} $line -> - function]} {
                dict set cells $cell pins $pin function $function
            } elseif {$state ne "" && [regexp {^\s*clocked_on\s*:\s*"([^"]*)"\s*;} $line -> clock]} {
                dict set cells $cell ff clock $clock
            } elseif {$state ne "" && [regexp {^\s*next_state\s*:\s*"([^"]*)"\s*;} $line -> next]} {
                dict set cells $cell ff next $next
            }
        }
    }
    return $cells
}

# Liberty expression to SystemVerilog, with every name checked
proc liberty_expression {text names} {
    set expression [string map {! ~ * & + |} $text]
    if {![regexp {^[\w\s~&|^()]+$} $expression]} { return "" }
    foreach token [regexp -all -inline {\w+} $expression] {
        if {$token ni $names && $token ni {0 1}} { return "" }
    }
    if {[regexp {\w\s+\w} $expression] || [regexp {\)\s*\(} $expression]} { return "" }
    return [regsub -all {\m0\M} [regsub -all {\m1\M} $expression "1'b1"] "1'b0"]
}

proc cell_model {name cell} {
    if {[dict exists $cell unsupported]} { return -code error "$name has unsupported [dict get $cell unsupported]" }
    set inputs {}
    set outputs {}
    dict for {pin item} [dict get $cell pins] {
        switch [dict get $item direction] {
            input    { lappend inputs $pin }
            output   { lappend outputs $pin }
            internal { }
            default  { return -code error "$name pin $pin has direction '[dict get $item direction]'" }
        }
    }
    if {![llength $outputs]} { return -code error "$name has no output" }
    set ports {}
    foreach pin $outputs { lappend ports "output logic $pin" }
    foreach pin $inputs { lappend ports "input logic $pin" }
    set body {}
    set names $inputs

    if {[dict get $cell icg]} {
        if {[lsort $inputs] ne {CLK ENA SE} || $outputs ne {GCLK}} {
            return -code error "$name is a clock gate with pins '$inputs $outputs'"
        }
        lappend body "  logic IQ;" \
                     "  always_latch if (!CLK) IQ = ENA | SE;" \
                     "  assign GCLK = CLK & IQ;"
    } else {
        set ff [dict get $cell ff]
        if {[llength $ff]} {
            set state   [dict get $ff state]
            set inverse [dict get $ff inverse]
            set next    [liberty_expression [dict get $ff next] $inputs]
            set clock   [dict get $ff clock]
            if {$next eq "" || $clock ni $inputs} {
                return -code error "$name has flop '[dict get $ff next]' on '$clock'"
            }
            lappend names $state $inverse
            lappend body "  logic $state;" "  always_ff @(posedge $clock) $state <= $next;" \
                         "  wire $inverse = ~$state;"
        }
        foreach pin $outputs {
            set function [dict get $cell pins $pin function]
            set expression [liberty_expression $function $names]
            if {$expression eq ""} { return -code error "$name pin $pin has function '$function'" }
            lappend body "  assign $pin = $expression;"
        }
    }
    return "module $name ([join $ports {, }]);\n[join $body \n]\nendmodule\n"
}

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $tech_dir/lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
        if {[llength $found] != 1} { stop "expected one $group $vt SS Liberty file in $tech_dir/lib, found '$found'" }
        lappend libraries {*}$found
    }
}
set cells [liberty_cells $libraries [dict keys $cell_types]]
set models {}
foreach type [lsort [dict keys $cell_types]] {
    if {![dict exists $cells $type]} { stop "$type of the netlist is in no Liberty file" }
    if {[catch {cell_model $type [dict get $cells $type]} model]} { stop "no model: $model" }
    lappend models $model
}
set model_file $work/cells.sv
write_changed $model_file "`timescale 1ns/1ps\n\n[join $models \n]"

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

# Verilator is used because Icarus cannot compile the testbench's
# classes. With two states the SRAM model drives random read data
# whenever ce_in is low, so the capture flops' D pins toggle in idle.
set main_file scripts/idle_power/idle_power_main.cpp
need_files [list $main_file]
set sources [concat $model_file $netlist_copy $bench_files $harness]
set image_dir $work/obj
set image $image_dir/Vidle_power_top
set log $work/compile.log
set stamp $work/compile.sum
set inputs_sum ""
foreach file [concat $sources $main_file] { append inputs_sum "[file mtime $file] [file size $file] $file\n" }
if {![file exists $image] || ![file exists $stamp] || [read_text $stamp] ne $inputs_sum} {
    file delete -force $image_dir $stamp
    set start [clock seconds]
    lassign [run_logged [list timeout 3600 verilator --cc --exe --build --timing --trace --trace-underscore \
                              --timescale [dict get $bench timescale] -j 3 -Wno-fatal -Wno-lint -Wno-style \
                              --top-module idle_power_top -Mdir $image_dir {*}$sources [file normalize $main_file]] \
                        $log] code
    if {$code || ![file executable $image]} { stop "verilator failed, log in $log" }
    write_text $stamp $inputs_sum
    puts "NOTE compiled in [expr {[clock seconds] - $start}] s"
}

# ------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------

# Full runs give the testbench verdict and the window figures, and
# traced runs stop at the end of their window. Both are kept for the
# rest of the script, so a bad input repeats none of them.
set bench_results {}
set dumps {}
set sim_seconds 0

proc bench_run {test} {
    global work image sim_timeout bench_results sim_seconds
    if {[dict exists $bench_results $test]} { return [dict get $bench_results $test] }
    set log $work/$test.log
    set start [clock seconds]
    set code [dict get [run_parallel [list $test $log "timeout $sim_timeout $image +test=$test"] 1] $test]
    incr sim_seconds [expr {[clock seconds] - $start}]
    if {$code == 124} { return -code error "the $test run timed out after $sim_timeout s, log in $log" }
    if {$code != 0} { return -code error "the $test run ended with exit code $code, log in $log" }
    set text [read_text $log]
    if {![regexp -line {^BENCH PASS$} $text]} {
        set reason [expr {[regexp -line {^BENCH FAIL.*$} $text verdict] ? $verdict : "no verdict, exit $code"}]
        return -code error "the testbench fails on the routed netlist in the $test run ($reason), log in $log"
    }
    set figures {}
    foreach line [split $text \n] {
        if {[regexp {^FIGURE (\w+) (-?\d+)$} $line -> figure value]} { dict set figures $figure $value }
    }
    dict set bench_results $test $figures
    return $figures
}

# first and last time of a VCD file, in ns
proc vcd_span {file} {
    set channel [open $file r]
    set scale ""
    set first ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\$timescale\s+(1|10|100)(ps|ns)\s+\$end} $line -> multiple unit]} {
            set scale [expr {$multiple * ($unit eq "ps" ? 0.001 : 1.0)}]
        }
        if {[regexp {^#(\d+)$} $line -> first]} break
    }
    seek $channel [expr {max(0, [file size $file] - 1000000)}]
    set tail [read $channel]
    close $channel
    set times [regexp -all -inline -line {^#(\d+)$} $tail]
    if {$scale eq "" || $first eq "" || ![llength $times]} { return {} }
    return [list [expr {$first * $scale}] [expr {[lindex $times end] * $scale}]]
}

proc dump_run {test start_figure end_figure} {
    global work image sim_timeout dumps sim_seconds
    set figures [bench_run $test]
    foreach figure [list $start_figure $end_figure] {
        if {![dict exists $figures $figure]} { return -code error "the $test run prints no FIGURE $figure" }
    }
    set start [dict get $figures $start_figure]
    set end   [dict get $figures $end_figure]
    if {$end - $start < 1000} { return -code error "the $test window $start to $end ns is under 1000 ns" }
    set name $test.$start.$end
    if {[dict exists $dumps $name]} { return [dict get $dumps $name] }

    set vcd $work/$name.vcd
    set log $work/$name.log
    file delete $vcd
    set begin [clock seconds]
    set command "timeout $sim_timeout $image +test=$test +dump_file=$vcd +dump_start_ns=$start +dump_end_ns=$end"
    set code [dict get [run_parallel [list $name $log $command] 1] $name]
    incr sim_seconds [expr {[clock seconds] - $begin}]
    if {$code == 124} { return -code error "the $test dump timed out after $sim_timeout s, log in $log" }
    if {$code != 0} { return -code error "the $test dump ended with exit code $code, log in $log" }
    set text [read_text $log]
    if {[regexp -line {^(ERROR|BENCH FAIL).*$} $text line]} {
        return -code error "the $test dump reported '$line', log in $log"
    }
    if {![regexp -line "^FIGURE $start_figure $start\$" $text] || ![regexp -line "^DUMP end $end\$" $text] ||
        ![file exists $vcd]} {
        return -code error "the $test dump did not run from $start to $end ns as the full run did, log in $log"
    }
    set span [vcd_span $vcd]
    if {[llength $span] != 2 || abs([lindex $span 0] - $start) > 0.001 || [lindex $span 1] > $end ||
        [lindex $span 1] < $end - 1} {
        return -code error "$vcd spans '$span' ns, not $start to $end ns"
    }
    set window [list $test $start $end $vcd]
    dict set dumps $name $window
    return $window
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# One analysis a corner and activity file, at most three side by side,
# kept like the simulations.
set analyses {}
set sta_seconds 0

proc analyse {jobs} {
    global work sta_timeout analyses sta_seconds tech_dir netlist_copy spef
    set commands {}
    foreach job $jobs {
        lassign $job corner vcd scope
        set name "$corner.[file rootname [file tail $vcd]].[string map {/ .} $scope]"
        if {[dict exists $analyses $name] || [dict exists $commands $name]} continue
        set result $work/$name.power
        file delete $result
        dict set commands $name [list $work/$name.sta.log [join [list env IDLE_POWER_CORNER=$corner \
            IDLE_POWER_TECH_DIR=$tech_dir IDLE_POWER_NETLIST=$netlist_copy IDLE_POWER_SPEF=$spef \
            IDLE_POWER_VCD=$vcd IDLE_POWER_SCOPE=$scope IDLE_POWER_RESULT=$result \
            timeout $sta_timeout sta -no_init -exit -threads 1 scripts/idle_power/idle_power_sta.tcl]]]
    }
    set list {}
    dict for {name item} $commands { lappend list $name {*}$item }
    set start [clock seconds]
    set codes [run_parallel $list 3]
    incr sta_seconds [expr {[clock seconds] - $start}]
    dict for {name item} $commands {
        set log [lindex $item 0]
        set result $work/$name.power
        if {[dict get $codes $name] == 124} { return -code error "the analysis $name timed out, log in $log" }
        if {[dict get $codes $name] != 0 || ![file exists $result]} {
            return -code error "the analysis $name failed, log in $log"
        }
        dict set analyses $name [parse_power $result]
    }
    set found {}
    foreach job $jobs {
        lassign $job corner vcd scope
        lappend found [dict get $analyses "$corner.[file rootname [file tail $vcd]].[string map {/ .} $scope]"]
    }
    return $found
}

proc parse_power {file} {
    global macro_count
    set power {parts {} units {} top {}}
    foreach line [split [read_text $file] \n] {
        if {$line eq ""} continue
        if {[regexp {^annotated (\d+) pins (\d+)$} $line -> annotated pins]} {
            dict set power annotated $annotated
            dict set power pins $pins
        } elseif {[regexp {^parasitics unannotated (\d+) partial (\d+) open (\d+) drivers (\d+)$} $line \
                       -> unannotated partial open drivers]} {
            # open outputs (the clock tree's dummy loads) have no net to extract
            if {$partial > 0 || $unannotated - $open > 0.001 * $drivers} {
                return -code error "$unannotated of $drivers drivers ($open with open outputs) and $partial\
                                    in part lack parasitics in $file"
            }
            dict set power parasitics [list $unannotated $open $drivers]
        } elseif {[regexp {^power total (\S+) macros (\d+) (\S+) instances (\S+)$} $line -> total macros macro sum]} {
            if {![string is double -strict $total] || ![string is double -strict $macro] ||
                ![string is double -strict $sum]} {
                return -code error "unparsed line '$line' in $file"
            }
            if {$macros != $macro_count} { return -code error "$macros macros in $file, $macro_count expected" }
            if {$total <= 0 || abs($sum - $total) > 0.001 * $total} {
                return -code error "the instances of $file add up to $sum W, the design to $total W"
            }
            dict set power total $total
            dict set power macro $macro
            dict set power cells [expr {$total - $macro}]
        } elseif {[regexp {^part (\S+) (\d+) (.+)$} $line -> value count part]} {
            dict set power parts $part [list $value $count]
        } elseif {[regexp {^unit (\S+) (\d+) (.+)$} $line -> value count unit]} {
            dict set power units $unit [list $value $count]
        } elseif {[regexp {^top (\S+) (\S+) (\S+)$} $line -> value name reference]} {
            dict lappend power top [list $value $name $reference]
        } else {
            return -code error "unparsed line '$line' in $file"
        }
    }
    foreach key {annotated pins parasitics total} {
        if {![dict exists $power $key]} { return -code error "$file gives no $key" }
    }
    return $power
}

# ------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------

proc milliwatts {watts} { return [format "%.3f" [expr {$watts * 1000.0}]] }

# returns whether every corner passed, and the report lines
proc measure {overrides} {
    global measurements corners limit_pct annotated_min netlist spef sustained_max_mw spare_max_mw
    set scope idle_power_top/bench/dut
    if {[dict exists $overrides scope]} { set scope [dict get $overrides scope] }
    foreach key {sustained_max_mw spare_max_mw} {
        if {[dict exists $overrides $key]} { set $key [dict get $overrides $key] }
    }

    set windows {}
    foreach {name item} $measurements {
        foreach key {test start end} {
            if {[dict exists $overrides "$name $key"]} { dict set item $key [dict get $overrides "$name $key"] }
        }
        dict set windows $name [dump_run [dict get $item test] [dict get $item start] [dict get $item end]]
    }
    set jobs {}
    foreach corner $corners {
        foreach name {sustained idle} { lappend jobs [list $corner [lindex [dict get $windows $name] 3] $scope] }
    }
    set results [analyse $jobs]

    set lines {}
    lappend lines "Netlist $netlist with $spef, zero-delay activity of the testbench, scope $scope." ""
    lappend lines [format "%-6s %-10s %-9s %-13s %9s %9s %10s %9s" \
        corner run test "window ns" annotated "total mW" "macros mW" "cells mW"]
    set verdicts {}
    set passed 1
    set index 0
    foreach corner $corners {
        set figures {}
        foreach name {sustained idle} {
            set power [lindex $results $index]
            incr index
            lassign [dict get $windows $name] test start end
            set share [expr {100.0 * [dict get $power annotated] / max(1, [dict get $power pins])}]
            lappend lines [format "%-6s %-10s %-9s %-13s %8.1f%% %9s %10s %9s" $corner $name $test \
                "$start-$end" $share [milliwatts [dict get $power total]] [milliwatts [dict get $power macro]] \
                [milliwatts [dict get $power cells]]]
            if {$share < $annotated_min} {
                lappend verdicts [format "FAIL %s %s: %.1f%% of %d pins annotated from the dump, %.0f%% needed" \
                    $corner $name $share [dict get $power pins] $annotated_min]
                set passed 0
            }
            dict set figures $name [dict get $power cells]
            set spare_power 0.0
            if {[dict exists $power parts "spare cells"]} {
                set spare_power [lindex [dict get $power parts "spare cells"] 0]
            }
            dict set spare_figures $name $spare_power
        }
        if {$corner eq "SS"} {
            set ok [expr {[dict get $figures sustained] * 1000.0 <= $sustained_max_mw}]
            if {!$ok} { set passed 0 }
            lappend verdicts [format "%s %s sustained: %s mW of standard cells, limit %.3f mW" \
                [expr {$ok ? "PASS" : "FAIL"}] $corner [milliwatts [dict get $figures sustained]] $sustained_max_mw]
            foreach name {sustained idle} {
                set ok [expr {[dict get $spare_figures $name] * 1000.0 <= $spare_max_mw}]
                if {!$ok} { set passed 0 }
                lappend verdicts [format "%s %s %s: %.4f mW of spare cells, limit %.3f mW" \
                    [expr {$ok ? "PASS" : "FAIL"}] $corner $name [expr {[dict get $spare_figures $name] * 1000.0}] \
                    $spare_max_mw]
            }
        }
        set ratio [expr {100.0 * [dict get $figures idle] / [dict get $figures sustained]}]
        set ok [expr {$ratio <= $limit_pct}]
        if {!$ok} { set passed 0 }
        lappend verdicts [format "%s %s idle: %s mW of standard cells is %.1f%% of %s mW sustained, limit %.0f%%" \
            [expr {$ok ? "PASS" : "FAIL"}] $corner [milliwatts [dict get $figures idle]] $ratio \
            [milliwatts [dict get $figures sustained]] $limit_pct]
    }
    lassign [dict get [lindex $results 0] parasitics] unannotated open drivers
    lappend lines "" "Parasitics: $unannotated of $drivers drivers without, $open of them with open outputs."
    lappend lines "" {*}$verdicts
    return [list $passed $lines $results]
}

# where the standard-cell power goes, for the designers
proc breakdown {results} {
    global corners
    set columns {}
    set index 0
    foreach corner $corners {
        foreach name {sustained idle} {
            lappend columns "$corner $name" [lindex $results $index]
            incr index
        }
    }
    set lines [list "" "Standard-cell power by part, mW (cells counted in the idle run at [lindex $corners 0])." ""]
    set header [format "%-26s %6s" part cells]
    foreach {column -} $columns { append header [format " %13s" $column] }
    lappend lines $header
    set idle [lindex $columns 3]
    set parts [dict keys [dict get $idle parts]]
    foreach {- power} $columns {
        foreach part [dict keys [dict get $power parts]] { if {$part ni $parts} { lappend parts $part } }
    }
    foreach part $parts {
        set count [expr {[dict exists $idle parts $part] ? [lindex [dict get $idle parts $part] 1] : 0}]
        set line [format "%-26s %6d" $part $count]
        foreach {- power} $columns {
            set value [expr {[dict exists $power parts $part] ? [lindex [dict get $power parts $part] 0] : 0.0}]
            append line [format " %13s" [milliwatts $value]]
        }
        lappend lines $line
    }

    lappend lines "" "Idle power of the flops by unit and clock, mW." ""
    set header [format "%-26s %6s" "unit and clock" flops]
    foreach corner $corners { append header [format " %13s" "$corner idle"] }
    lappend lines $header
    set units [dict get $idle units]
    set order {}
    dict for {unit item} $units { lappend order [list [lindex $item 0] $unit] }
    foreach item [lsort -real -decreasing -index 0 $order] {
        set unit [lindex $item 1]
        set line [format "%-26s %6d" $unit [lindex [dict get $units $unit] 1]]
        set index 1
        foreach corner $corners {
            set power [lindex $results $index]
            incr index 2
            set value [expr {[dict exists $power units $unit] ? [lindex [dict get $power units $unit] 0] : 0.0}]
            append line [format " %13s" [milliwatts $value]]
        }
        lappend lines $line
    }

    lappend lines "" "Highest idle cells at [lindex $corners 0], mW." ""
    foreach item [dict get $idle top] {
        lassign $item value name reference
        lappend lines [format "%8s  %-44s %s" [milliwatts $value] $name $reference]
    }
    return $lines
}

# ------------------------------------------------------------------
# The check, or each bad input
# ------------------------------------------------------------------

if {$argv eq ""} {
    set report $work/idle_power.txt
    file delete $report
    if {[catch {measure {}} result]} { stop $result }
    lassign $result passed lines results
    set lines [concat $lines [breakdown $results]]
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    lappend lines "" [format "%s idle_power: idle over sustained standard-cell power at %s, limit %.0f%%,\
        simulation %d s, analysis %d s, %d s in all" $verdict [join $corners " and "] $limit_pct $sim_seconds \
        $sta_seconds [expr {[clock seconds] - $script_start}]]
    write_text $report "[join $lines \n]\n"
    puts [join $lines \n]
    puts "Report in $report"
    exit [expr {!$passed}]
}

# Each case holds '# expect TEXT' and lines of 'key value', where a key
# is 'scope' or a measurement and one of test, start or end.
set cases [bad_cases idle_power_*.txt]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set overrides {}
    lassign [case_lines $case] expected lines
    foreach line $lines {
        if {[regexp {^scope\s+(\S+)$} $line -> value]} {
            dict set overrides scope $value
        } elseif {[regexp {^(sustained|idle)\s+(test|start|end)\s+(\S+)$} $line -> measurement key value]} {
            dict set overrides "$measurement $key" $value
        } elseif {[regexp {^(sustained_max_mw|spare_max_mw)\s+(\S+)$} $line -> key value]} {
            dict set overrides $key $value
        } else {
            stop "unparsed line '$line' in $case"
        }
    }
    if {$expected eq "" || ![dict size $overrides]} { stop "$case gives no expected failure or no change" }

    if {[catch {measure $overrides} result]} {
        set passed 0
        set lines [list "FAIL idle_power: $result"]
    } else {
        lassign $result passed lines
    }
    write_text $work/$name.txt "[join $lines \n]\n"
    if {![refused_by_verdicts $name $expected $passed $lines]} { incr failed }
}
exit [expr {$failed > 0}]
