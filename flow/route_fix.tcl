# ------------------------------------------------------------------
# route_fix.tcl   Router markers cleared by reroutes around them
# ------------------------------------------------------------------
#
# tclsh flow/route_fix.tcl [-report FILE -windows LIST | -bad]

set flow_dir   [file dirname [file normalize [info script]]]
set out_dir    $::env(OUT_DIR)
set report_dir $out_dir/reports
set log_dir    $out_dir/logs
source $flow_dir/settings.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# type, centre and nets of each marker in a router report
proc read_markers {file} {
    if {![file exists $file]} { fail "no router report $file" }
    set channel [open $file r]
    set markers {}
    set type {}
    set nets {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange [split $line] 1 end] {
                if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} { fail "marker without a type in $file" }
            lappend markers [list $type [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer $nets]
            set type {}
        } elseif {$line ne ""} {
            fail "unparsed line in $file: $line"
        }
    }
    close $channel
    if {$type ne ""} { fail "marker without a box in $file" }
    return $markers
}

proc describe {markers} {
    set text {}
    foreach marker $markers {
        lassign $marker type x y layer nets
        lappend text [format "%s on %s at %.3f %.3f (%s)" $type $layer $x $y [join $nets ", "]]
    }
    return $text
}

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# each bad router report must stop the stage for its own reason
if {[lindex $argv 0] eq "-bad"} {
    set cases_dir [file normalize $flow_dir/../tests/cases]
    set cases {
        route_fix_unparsed.rpt {1.0 2.0 4.0} {unparsed line}
        route_fix_no_box.rpt   {1.0 2.0 4.0} {marker without a box}
        route_fix_marker.rpt   {}            {1 router markers left after 0 rounds}
    }
    set refused 0
    foreach {case windows expected} $cases {
        catch {exec tclsh [info script] -report $cases_dir/$case -windows $windows 2>@1} output
        if {[string first "FAIL: $expected" $output] >= 0} {
            regexp {FAIL: [^\n]*} $output reason
            puts "refused $case: $reason"
            incr refused
        } else {
            puts "NOT REFUSED $case: $output"
        }
    }
    puts "route_fix: $refused of [expr {[llength $cases] / 3}] bad inputs refused"
    exit [expr {$refused == [llength $cases] / 3 ? 0 : 1}]
}

set report  $report_dir/7_0_droute_drc.rpt
set windows $route(fix_windows)
foreach {option value} $argv {
    switch -- $option {
        -report  { set report $value }
        -windows { set windows $value }
        default  { fail "unknown option $option" }
    }
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set current  $out_dir/7_0_droute.odb
set markers  [read_markers $report]
set summary  [list [format "%-22s %8d" detailed_route [llength $markers]]]
foreach line [describe $markers] { puts "route_fix: $line" }

# ------------------------------------------------------------------
# Reroutes
# ------------------------------------------------------------------

# Each round routes again every signal net of the cells within a window
# around each marker, wider each round. A pin that the router then finds
# without access (DRT-1231) has its net routed again too, in a new try.
set pins    {}
set round   0
set tries   0
while {[llength $markers]} {
    if {$round >= [llength $windows]} {
        fail "[llength $markers] router markers left after $round rounds"
    }
    if {[incr tries] > 2 * [llength $windows]} { fail "$tries tries without a clean route" }
    set half [lindex $windows $round]
    set stage 7_0_fix$tries
    set list  $out_dir/$stage.nets
    set channel [open $list w]
    foreach marker $markers {
        lassign $marker type x y layer nets
        puts $channel [format "marker %.3f %.3f %.3f" $x $y $half]
        foreach net $nets { puts $channel "net $net" }
    }
    foreach pin $pins { puts $channel "pin $pin" }
    close $channel

    set log $log_dir/route-fix-$tries.log
    set started [clock seconds]
    set status [catch {
        exec env ROUTE_FIX_IN=$current ROUTE_FIX_OUT=$out_dir/$stage.odb ROUTE_FIX_NETS=$list \
            ROUTE_FIX_DRC=$report_dir/${stage}_drc.rpt \
            openroad -no_init -exit $flow_dir/route_fix_session.tcl > $log 2>@1
    }]
    set seconds [expr {[clock seconds] - $started}]
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set routed 0
    regexp {route_fix: (\d+) nets routed again} $text -> routed

    if {$status} {
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        set new {}
        foreach {- pin} $found {
            if {[lsearch -exact $pins $pin] < 0} { lappend new $pin }
        }
        if {![llength $new]} { fail "reroute $tries failed, log in $log" }
        puts "route_fix: try $tries stopped on pins without access: [join $new {, }]"
        lappend summary [format "%-22s %8s  %d nets, %g um window, %d s, DRT-1231 on %d pins" \
            fix_$tries stopped $routed [expr {2 * $half}] $seconds [llength $new]]
        lappend pins {*}$new
        continue
    }

    set current $out_dir/$stage.odb
    set markers [read_markers $report_dir/${stage}_drc.rpt]
    lappend summary [format "%-22s %8d  %d nets, %g um window, %d s" \
        fix_$tries [llength $markers] $routed [expr {2 * $half}] $seconds]
    foreach line [describe $markers] { puts "route_fix: $line" }
    incr round
}

# ------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------

file copy -force $current $out_dir/7_route.odb.tmp
file rename -force $out_dir/7_route.odb.tmp $out_dir/7_route.odb
set channel [open $report_dir/7_route_summary.txt w]
puts $channel [format "%-22s %8s" stage markers]
foreach line $summary { puts $channel $line }
puts $channel [format "%-22s %8d" router_markers 0]
close $channel
puts "route_fix: [lindex $summary end]"
