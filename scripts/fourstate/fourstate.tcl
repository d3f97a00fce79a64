# ------------------------------------------------------------------
# fourstate.tcl   Unknown outputs after reset, Icarus on the RTL
# ------------------------------------------------------------------
#
# tclsh scripts/fourstate/fourstate.tcl          the check
# tclsh scripts/fourstate/fourstate.tcl -bad     each bad input must fail

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set check_name fourstate
set work build/checks/fourstate
file mkdir $work

if {$argv ni {{} -bad}} { stop "unknown arguments '$argv'" }

# ------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------

need_tools {iverilog vvp timeout}
if {[catch {package require json}]} { stop "the Tcl json package is missing" }
need_icarus 13

if {[catch {dict get [json::json2dict [read_text design.json]] files} rtl]} {
    stop "design.json gives no RTL files: $rtl"
}
set sources [concat $rtl tb/fakeram_256x128.sv scripts/fourstate/fourstate_watch.sv \
                 scripts/fourstate/fourstate_tb.sv]
need_files $sources

# The clock gate is the kit's own model. Only an RVT view is shipped, so
# run-time copies carry the LVT and SLVT names of the same cells.
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set kit_models [glob -nocomplain $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v]
if {[llength $kit_models] != 1} { stop "expected one SEQ RVT model in the kit, found '$kit_models'" }
set kit_model [lindex $kit_models 0]
set libraries [list -l $kit_model]
foreach vt {L SL} {
    set copy $work/asap7_seq_$vt.v
    write_text $copy [regsub -all {_ASAP7_75t_R\M} [read_text $kit_model] _ASAP7_75t_$vt]
    lappend libraries -l $copy
}

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

# Icarus cannot split constant selects in always_comb and skips the
# timing arcs that the kit models describe with ifnone. Both only cost
# simulation speed, so they are counted, and any other message fails.
set harmless {
    {sorry: constant selects in always_\* processes are not fully supported}
    {sorry: ifnone with an edge-sensitive path is not supported}
}

set image $work/fourstate.vvp
set log $work/compile.log
file delete $image
lassign [run_logged [list iverilog -g2012 -o $image -s fourstate_tb {*}$sources {*}$libraries] $log] code
set skipped 0
foreach line [split [read_text $log] \n] {
    if {$line eq ""} continue
    set known 0
    foreach pattern $harmless {
        if {[regexp -- $pattern $line]} { set known 1 }
    }
    if {!$known} { stop "compiler message '$line', log in $log" }
    incr skipped
}
if {$code || ![file exists $image]} { stop "iverilog failed, log in $log" }

# ------------------------------------------------------------------
# Simulate and judge one run
# ------------------------------------------------------------------

set control_outputs {rsp_valid s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
set other_outputs   {rsp_hit rsp_next_hop rsp_prefix_len rsp_tag s_axi_bresp s_axi_rdata s_axi_rresp scan_out}

# returns the verdict lines and whether the run passed
proc judge {name plusargs} {
    global work image control_outputs other_outputs
    set log $work/$name.log
    set start [clock milliseconds]
    lassign [run_logged [list timeout 120 vvp -n $image {*}$plusargs] $log] code message
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {$code == 124} { return [list 0 [list "FAIL fourstate: vvp timed out after 120 s, log in $log"]] }
    if {$code} { return [list 0 [list "FAIL fourstate: vvp failed ($message), log in $log"]] }

    set lines {}
    set outputs {}
    set traffic ""
    set done 0
    foreach line [split [read_text $log] \n] {
        if {$line eq "" || [string match "SETUP *" $line] || [regexp {: \$finish called at} $line]} continue
        if {[regexp {^OUTPUT (\S+) (\S+) known end (\S+)$} $line -> group output final]} {
            dict set outputs $output [list $group known]
        } elseif {[regexp {^OUTPUT (\S+) (\S+) unknown (\S+) (\S+) until (\S+) end (\S+)$} $line \
                       -> group output first value until final]} {
            dict set outputs $output [list $group unknown $first $value $until $final]
        } elseif {[regexp {^TRAFFIC lookups (\d+) results (\d+) reads (\d+) writes (\d+) read_data (\S+)$} $line \
                       -> lookups results reads writes read_data]} {
            set traffic [list $lookups $results $reads $writes $read_data]
        } elseif {[regexp {^DONE } $line]} {
            set done 1
        } else {
            return [list 0 [list "FAIL fourstate: unparsed line '$line', log in $log"]]
        }
    }
    if {!$done || $traffic eq ""} { return [list 0 [list "FAIL fourstate: the run did not finish, log in $log"]] }

    set passed 1
    set unknown_control 0
    set unknown_other {}
    foreach {expected_group names} [list control $control_outputs other $other_outputs] {
        foreach output $names {
            if {![dict exists $outputs $output]} {
                lappend lines "FAIL $expected_group $output not reported"
                set passed 0
                continue
            }
            set result [dict get $outputs $output]
            if {[lindex $result 0] ne $expected_group} {
                lappend lines "FAIL $expected_group $output reported as [lindex $result 0]"
                set passed 0
                continue
            }
            if {[lindex $result 1] eq "known"} {
                lappend lines "PASS $expected_group $output known after reset"
                continue
            }
            lassign $result group state first value until final
            set span [expr {$until eq "end" ? "to the end" : "until $until ns"}]
            set text "$output unknown from $first ns ($value) $span"
            if {$group eq "control"} {
                lappend lines "FAIL control $text"
                incr unknown_control
                set passed 0
            } else {
                lappend lines "WARN other $text"
                lappend unknown_other $output
            }
        }
    }
    if {[dict size $outputs] != [llength $control_outputs] + [llength $other_outputs]} {
        lappend lines "FAIL fourstate: [dict size $outputs] outputs reported"
        set passed 0
    }

    # The traffic after reset shows that the run reached the block. A
    # response missing here is reported, though judging it is left to
    # the testbench.
    lassign $traffic lookups results reads writes read_data
    if {$results == $lookups && $reads == 1 && $writes == 1} {
        lappend lines "PASS traffic $results of $lookups results, $reads read (data $read_data), $writes write"
    } else {
        lappend lines "FAIL traffic $results of $lookups results, $reads of 1 reads, $writes of 1 writes"
        set passed 0
    }

    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    set other_text [expr {[llength $unknown_other] ? \
        "[llength $unknown_other] of [llength $other_outputs] other outputs unknown for a time ([join $unknown_other {, }])" : \
        "every other output known"}]
    lappend lines [format "%s fourstate %s: %d of %d control outputs unknown after reset, %s, %.1f s" \
        $verdict $name $unknown_control [llength $control_outputs] $other_text $seconds]
    return [list $passed $lines]
}

# ------------------------------------------------------------------
# The check, or each bad input
# ------------------------------------------------------------------

if {$argv eq ""} {
    lassign [judge reset {}] passed lines
    puts [join $lines \n]
    if {$skipped} { puts "NOTE $skipped harmless compiler messages, log in $log" }
    exit [expr {!$passed}]
}

set cases [bad_cases fourstate_*.args]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set plusargs {}
    set expected ""
    foreach line [split [read_text $case] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[regexp {^plusarg\s+(\S+)$} $line -> plusarg]} {
            lappend plusargs $plusarg
        } elseif {[regexp {^expect\s+(.+)$} $line -> text]} {
            set expected $text
        } else {
            stop "$case: unparsed line '$line'"
        }
    }
    if {$expected eq ""} { stop "$case gives no expected failure" }

    lassign [judge $name $plusargs] passed lines
    if {![refused_by_verdicts $name $expected $passed $lines]} { incr failed }
}
exit [expr {$failed > 0}]
