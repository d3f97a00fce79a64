# ------------------------------------------------------------------
# spares.tcl   Spare cells, their reach and changes since placement
# ------------------------------------------------------------------
#
# openroad -no_init -exit scripts/spares/spares.tcl   the report of SPARES_DB against SPARES_REF
# tclsh scripts/spares/spares.tcl -bad                each damaged copy of SPARES_REF must fail it

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set script_start [clock seconds]
set check_script scripts/spares/spares.tcl

set out_dir   [setting OUT_DIR build/flow]
set stage     [setting SPARES_STAGE 8_final]
set database  [setting SPARES_DB $out_dir/$stage.odb]
set reference [setting SPARES_REF $out_dir/4_place.odb]
set used_file [setting SPARES_USED ""]
set report    [setting SPARES_REPORT $out_dir/reports/spares_$stage.txt]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# sign-off cell figures
set max_cells    43500
set max_area     7850.0
set max_area_all 7930.0
set max_reach_um 20.0

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each case is a Tcl file that flow/damage.tcl applies to a copy of the
# reference. It holds '# expect TEXT' for the FAIL line it must cause,
# and '# used NAME ...' when it is judged in the ECO mode.
if {$argv eq "-bad"} {
    set work    [setting SPARES_BAD_DIR $out_dir/bad_inputs/spares]
    set timeout 600
    need_tools {openroad timeout}
    need_files [list $reference flow/damage.tcl]
    file mkdir $work

    set failed 0
    set cases [bad_cases spares_*.tcl]
    foreach case $cases {
        set name [file rootname [file tail $case]]
        set text [read_text $case]
        if {![regexp -line {^# expect (.+)$} $text -> expected]} { stop "$case gives no expected failure" }
        set session_env [list SPARES_DB=$work/$name.odb SPARES_REF=$reference SPARES_STAGE=$name \
            SPARES_REPORT=$work/$name.txt]
        set used [regexp -all -inline -line {^# used (.+)$} $text]
        if {[llength $used]} {
            write_text $work/$name.used "[join [lmap {line names} $used {set names}] \n]\n"
            lappend session_env SPARES_USED=$work/$name.used
        }

        file delete $work/$name.odb
        set command [list env DAMAGE_IN=$reference DAMAGE_SCRIPT=$case DAMAGE_OUT=$work/$name.odb \
            timeout $timeout openroad -no_init -exit flow/damage.tcl]
        lassign [run_logged $command $work/$name.damage.log] code
        if {$code != 0} {
            puts "FAIL $name: the damaged copy could not be made, log in $work/$name.damage.log"
            incr failed
            continue
        }

        set command [list env {*}$session_env timeout $timeout openroad -no_init -exit $check_script]
        lassign [run_logged $command $work/$name.log] code
        set verdict_lines [lsearch -all -inline -regexp [split [read_text $work/$name.log] \n] {^(PASS|FAIL)}]
        if {![refused_by_verdicts $name $expected [expr {$code == 0}] $verdict_lines]} { incr failed }
    }
    puts [format "%d of %d bad inputs refused as expected, %d s" [expr {[llength $cases] - $failed}] \
        [llength $cases] [expr {[clock seconds] - $script_start}]]
    exit [expr {$failed > 0}]
}

if {[info commands ::ord::get_db] eq "" || [llength $argv]} {
    stop "run the report by openroad -no_init -exit $check_script, the bad inputs by tclsh with -bad"
}

# ------------------------------------------------------------------
# Report and verdicts
# ------------------------------------------------------------------

set lines {}
set verdicts {}
file delete $report
file mkdir [file dirname $report]

proc say {{line ""}} {
    lappend ::lines $line
    puts $line
}

proc verdict {name faults} {
    if {![llength $faults]} {
        lappend ::verdicts [list PASS "PASS $name"]
        return
    }
    set text [lmap fault [lrange $faults 0 19] { string cat "FAIL $name: " $fault }]
    if {[llength $faults] > 20} { lappend text "FAIL $name: [expr {[llength $faults] - 20}] more" }
    lappend ::verdicts [list FAIL [join $text \n]]
}

# verdicts and report file
proc finish {} {
    global verdicts lines report stage script_start
    say
    set failed 0
    foreach item $verdicts {
        lassign $item result text
        if {$result eq "FAIL"} { incr failed }
        foreach line [split $text \n] { say $line }
    }
    set seconds [expr {[clock seconds] - $script_start}]
    if {$failed} {
        say "FAIL spares: $stage, $failed of [llength $verdicts] checks failed, $seconds s"
    } else {
        say "PASS spares: $stage, [llength $verdicts] checks passed, $seconds s"
    }
    write_result $report $lines
    puts "Report in $report"
    exit [expr {$failed > 0}]
}

# early end on a fault
proc give_up {name fault} {
    verdict $name [list $fault]
    finish
}

# ------------------------------------------------------------------
# Spare list and databases
# ------------------------------------------------------------------

if {[catch {source flow/settings.tcl} message]} { give_up settings "flow/settings.tcl: $message" }
if {![info exists spare(types)] || ![info exists spare(rf_types)]} {
    give_up settings "flow/settings.tcl sets no spare(types) or spare(rf_types)"
}
if {[catch {llength $spare(types)} count] || $count % 2 || [catch {llength $spare(rf_types)} count] || $count % 2} {
    give_up settings "unparsed spare(types) or spare(rf_types) in flow/settings.tcl, pairs of type and master expected"
}
set type_masters    [dict create {*}$spare(types)]
set rf_type_masters [dict merge $type_masters [dict create {*}$spare(rf_types)]]

# kinds, numbered types folded
set kinds [dict keys $type_masters]
foreach type [dict keys $rf_type_masters] {
    set kind [regsub {_\d+$} $type ""]
    if {$kind ni $kinds} { lappend kinds $kind }
}

foreach file [list $database $reference] {
    if {![file readable $file]} { give_up database "$file is missing" }
}
if {[catch {read_db $database} message]} { give_up database "$database: $message" }
set block [ord::get_db_block]
set reference_db [odb::dbDatabase_create]
if {[catch {odb::read_db $reference_db $reference} message]} { give_up database "$reference: $message" }
set reference_block [[$reference_db getChip] getBlock]

set micron [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::micron)}]] }

proc place_text {inst} {
    lassign [$inst getLocation] x y
    return "([um $x], [um $y]) [$inst getOrient]"
}

proc spare_cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { dict set found [$inst getName] $inst }
    }
    return $found
}

# group, type and kind
proc name_parts {name} {
    if {![regexp {^spare_(g\d+|rf)_(\w+)$} $name -> group type]} { return {} }
    set known [expr {$group eq "rf" ? $::rf_type_masters : $::type_masters}]
    if {![dict exists $known $type]} { return {} }
    return [list $group $type [regsub {_\d+$} $type ""]]
}

set spares     [spare_cells $block]
set references [spare_cells $reference_block]
say "Spare cells of $stage ($database), against the reference $reference"

# spares an ECO took
set used {}
if {$used_file ne ""} {
    if {[catch {read_text $used_file} text]} { give_up spare_used "$used_file: $text" }
    set faults {}
    foreach line [split $text \n] {
        set line [regsub {#.*$} $line ""]
        if {[catch {llength $line}]} { give_up spare_used "unparsed line '$line' in $used_file" }
        foreach name $line {
            if {![dict exists $references $name]} { lappend faults "$name in $used_file is not a spare of the reference" }
            dict set used $name 1
        }
    }
    verdict spare_used $faults
    say "ECO mode, with the [dict size $used] spares listed in $used_file as used."
}

# reference groups as listed
set faults {}
if {![dict size $references]} { lappend faults "the reference $reference holds no spare cell" }
set groups {}
dict for {name inst} $references {
    set parts [name_parts $name]
    if {![llength $parts]} { lappend faults "$name in the reference is of no known group and type"; continue }
    lassign $parts group type
    dict set groups $group $type 1
    set master [[$inst getMaster] getName]
    set listed [dict get [expr {$group eq "rf" ? $rf_type_masters : $type_masters}] $type]
    if {$master ne $listed} { lappend faults "$name in the reference is a $master, the settings list $listed" }
}
dict for {group types} $groups {
    foreach type [dict keys [expr {$group eq "rf" ? $rf_type_masters : $type_masters}]] {
        if {![dict exists $types $type]} { lappend faults "group $group of the reference has no $type" }
    }
}
if {![dict size $spares]} { lappend faults "$database holds no spare cell" }
verdict spares $faults

# ------------------------------------------------------------------
# Spares by kind
# ------------------------------------------------------------------

proc cell_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set by_kind {}
set spare_area 0.0
dict for {name inst} $spares {
    set parts [name_parts $name]
    set kind [expr {[llength $parts] ? [lindex $parts 2] : "unknown"}]
    set master [$inst getMaster]
    dict lappend by_kind $kind [list [$master getName] [cell_area $master]]
    set spare_area [expr {$spare_area + [cell_area $master]}]
}

say
say [format "%-8s %-24s %6s %10s" kind master count "area um2"]
foreach kind [concat $kinds [lsort [dict keys $by_kind]]] {
    if {![dict exists $by_kind $kind]} continue
    set by_master {}
    foreach item [dict get $by_kind $kind] {
        lassign $item master area
        lassign [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {0 0.0}}] count sum
        dict set by_master $master [list [incr count] [expr {$sum + $area}]]
    }
    dict for {master row} $by_master { say [format "%-8s %-24s %6d %10.3f" $kind $master {*}$row] }
    dict unset by_kind $kind
}
say [format "%-8s %-24s %6d %10.3f" all "" [dict size $spares] $spare_area]

# ------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------

# Sign-off counts the instances of row masters that have a signal pin,
# which leaves out taps and fill, so this count does the same.
set cells 0
set area 0.0
set other_cells 0
set other_area 0.0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {![string match CORE* [$master getType]] || !$signal} {
        dict incr left_out [$master getName]
        continue
    }
    incr cells
    set area [expr {$area + [cell_area $master]}]
    if {![dict exists $spares [$inst getName]]} {
        incr other_cells
        set other_area [expr {$other_area + [cell_area $master]}]
    }
}

say
say [format "%-18s %7s %10s %9s %10s" "standard cells" count "area um2" "max count" "max area"]
say [format "%-18s %7d %10.3f %9d %10.1f" "other than spares" $other_cells $other_area $max_cells $max_area]
say [format "%-18s %7d %10.3f" spares [expr {$cells - $other_cells}] [expr {$area - $other_area}]]
say [format "%-18s %7d %10.3f %9s %10.1f" all $cells $area "" $max_area_all]
say [format "Spares take %.2f%% of the standard-cell area other than spares and %.2f%% of all of it." \
    [expr {$other_area > 0 ? 100 * $spare_area / $other_area : 0}] [expr {$area > 0 ? 100 * $spare_area / $area : 0}]]
say
say [format "%-34s %7s" "left out, macro or no signal pin" count]
dict for {name count} $left_out { say [format "%-34s %7d" $name $count] }

set faults {}
if {$other_cells > $max_cells} { lappend faults "$other_cells cells other than spares, above $max_cells" }
verdict cells $faults

set faults {}
if {$other_area > $max_area} {
    lappend faults [format "%.3f um2 of cells other than spares, above %.1f" $other_area $max_area]
}
if {$area > $max_area_all} { lappend faults [format "%.3f um2 of cells with the spares, above %.1f" $area $max_area_all] }
verdict cell_area $faults

# ------------------------------------------------------------------
# Changes since the reference
# ------------------------------------------------------------------

set kept {}
set masters {}
set places {}
dict for {name original} $references {
    if {![dict exists $spares $name]} { lappend kept "$name was removed"; continue }
    set inst [dict get $spares $name]
    set before [[$original getMaster] getName]
    set after  [[$inst getMaster] getName]
    if {$before ne $after} { lappend masters "$name resized from $before to $after" }
    if {[$inst getLocation] ne [$original getLocation] || [$inst getOrient] ne [$original getOrient]} {
        lappend places "$name moved from [place_text $original] to [place_text $inst]"
    }
}
dict for {name inst} $spares {
    if {![dict exists $references $name]} { lappend kept "$name is not in the reference" }
}
verdict spare_kept $kept
verdict spare_master $masters
verdict spare_place $places

# The flops carry no dont_touch, which would stop the tree builder, and
# spares that an ECO took may have lost it.
set fixed {}
set guarded {}
dict for {name inst} $spares {
    if {![$inst isFixed]} { lappend fixed "$name is [$inst getPlacementStatus], not fixed" }
    set parts [name_parts $name]
    if {[dict exists $used $name] || ![llength $parts] || [string match flop* [lindex $parts 2]]} continue
    if {![$inst isDoNotTouch]} { lappend guarded "$name has no dont_touch" }
}
verdict spare_fixed $fixed
verdict spare_dont_touch $guarded

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# supplies on supply nets
set supplies {}
dict for {name inst} $spares {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supplies "$name/[[$iterm getMTerm] getName] is open"
        } elseif {[$net getSigType] ne $kind} {
            lappend supplies "$name/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
        }
    }
}

# tie net of each group
set tie_nets {}
dict for {name inst} $spares {
    lassign [name_parts $name] group type
    if {$type ne "tielo"} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} { dict set tie_nets $group $net }
}

# clock gate of a pin
proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return [list none "is open"] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list none "reaches the port [$bterm getName] without a gate"] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return [list none "reaches the undriven net [$net getName]"] }
        if {[$driver findITerm GCLK] ne "NULL"} { return [list gate [$driver getName]] }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return [list none "reaches [$driver getName], a $master, before any gate"] }
        set net NULL
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} { set net [$other getNet] }
        }
    }
    return [list none "passes over 64 buffers"]
}

# pins of the unused spares
set ties {}
set outputs {}
set clocks {}
set scans {}
dict for {name inst} $spares {
    set parts [name_parts $name]
    if {[dict exists $used $name] || ![dict exists $references $name] || ![llength $parts]} continue
    lassign $parts group type kind
    set tie [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : "NULL"}]
    set tie_name [expr {$tie eq "NULL" ? "spare_${group}_low" : [$tie getName]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $type eq "tielo"} {
            if {$net eq "NULL"} { lappend ties "$name/$pin is open, so group $group has no tie net" }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend outputs "$name/$pin drives [$net getName]"
            }
        } elseif {[string match flop* $kind] && $pin eq "CLK"} {
            set original [[dict get $references $name] findITerm CLK]
            lassign [gate_of $iterm] found_now now
            lassign [expr {$original eq "NULL" ? {none "has no pin"} : [gate_of $original]}] found_before before
            if {$found_before ne "gate"} {
                lappend clocks "$name/CLK $before in the reference"
            } elseif {$found_now ne "gate"} {
                lappend clocks "$name/CLK $now, in the reference it is in the tree of $before"
            } elseif {$now ne $before} {
                lappend clocks "$name/CLK is in the tree of $now, in the reference in the tree of $before"
            }
        } elseif {$net eq "NULL" || $net ne $tie} {
            set on [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]
            set fault "$name/$pin is $on, not on its group's tie net $tie_name"
            if {$pin eq "SI"} {
                lappend scans "$fault, so the flop is on a scan chain"
            } else {
                lappend ties $fault
            }
        }
    }
}

# tie net loads
dict for {group net} $tie_nets {
    if {[dict exists $used spare_${group}_tielo]} continue
    foreach bterm [$net getBTerms] { lappend ties "[$net getName] reaches the port [$bterm getName]" }
    foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]
        if {[dict exists $used $owner] || $owner eq "spare_${group}_tielo"} continue
        if {[string match spare_${group}_* $owner] && [$iterm isInputSignal]} continue
        lappend ties "[$net getName] reaches $owner/[[$iterm getMTerm] getName]"
    }
}
verdict spare_supply $supplies
verdict spare_ties [lsort -unique $ties]
verdict spare_outputs $outputs
verdict spare_clock $clocks
verdict spare_scan $scans

# ------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------

# row sites in dbu
set rows {}
set sites 0
foreach row [$block getRows] {
    if {[$row getDirection] ne "HORIZONTAL"} { give_up spare_reach "row [$row getName] is not horizontal" }
    if {[$row getSiteCount] < 1} continue
    set site [$row getSite]
    lassign [$row getOrigin] x y
    lappend rows [list [expr {$x + [$site getWidth] / 2.0}] [$row getSpacing] [$row getSiteCount] \
        [expr {$y + [$site getHeight] / 2.0}]]
    incr sites [$row getSiteCount]
}
if {![llength $rows]} { give_up spare_reach "$database has no rows" }

# farthest site from sorted points
proc row_gap {xs first pitch count} {
    set last [expr {$first + ($count - 1) * $pitch}]
    set worst [expr {max(0.0, [lindex $xs 0] - $first, $last - [lindex $xs end])}]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set low  [expr {max(0, int(ceil(($a - $first) / $pitch)))}]
        set high [expr {min($count - 1, int(floor(($b - $first) / $pitch)))}]
        if {$low > $high} continue
        set middle [expr {int(floor((($a + $b) / 2.0 - $first) / $pitch))}]
        foreach index [list $middle [expr {$middle + 1}]] {
            set x [expr {$first + min(max($index, $low), $high) * $pitch}]
            set worst [expr {max($worst, min($x - $a, $b - $x))}]
        }
    }
    return $worst
}

# A site is within t of a spare when some spare no more than t away in y
# is no more than t away in x. Taking spares nearest in y first, the row's
# worst is the least, over the first k, of the larger of the k-th y
# distance and the x gap that those k leave.
proc row_reach {points row} {
    lassign $row first pitch count y
    set by_y [lsort -real -index 0 [lmap point $points { list [expr {abs([lindex $point 1] - $y)}] [lindex $point 0] }]]
    set best Inf
    set xs {}
    foreach item $by_y {
        lassign $item dy x
        if {$dy >= $best} break
        set xs [lsort -real [lappend xs $x]]
        set best [expr {min($best, max($dy, [row_gap $xs $first $pitch $count]))}]
    }
    return $best
}

# worst site of one row
proc row_worst_site {points row} {
    lassign $row first pitch count y
    set worst -1.0
    set at 0
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$first + $index * $pitch}]
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set nearest [expr {min($nearest, max(abs($x - $px), abs($y - $py)))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set at $x
        }
    }
    return [list $worst $at]
}

# The worst row's sites are all measured again, which must give the
# same distance; a spare farther in y than that cannot be the nearest.
proc kind_reach {points} {
    global rows
    if {![llength $points]} { return {} }
    set worst -1.0
    foreach row $rows {
        set reach [row_reach $points $row]
        if {$reach > $worst} {
            set worst $reach
            set worst_row $row
        }
    }
    set near {}
    foreach point $points {
        if {abs([lindex $point 1] - [lindex $worst_row 3]) <= $worst} { lappend near $point }
    }
    lassign [row_worst_site $near $worst_row] check x
    if {$check != $worst} { error "the row sweep gives [um $worst] um, the sites of its row [um $check] um" }
    return [list $worst $x [lindex $worst_row 3]]
}

# spare centres by kind
set points {}
set unused {}
dict for {name inst} $spares {
    set parts [name_parts $name]
    if {![llength $parts]} continue
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    dict lappend points [lindex $parts 2] $centre
    if {![dict exists $used $name]} { dict lappend unused [lindex $parts 2] $centre }
}

set reach_start [clock milliseconds]
set faults {}
say
say "Reach of each kind, the largest distance max(|dx|, |dy|) from a row site centre to the nearest\
    spare centre, over $sites sites in [llength $rows] rows."
say [format "%-8s %6s %9s %10s %10s%s" kind spares "worst um" "site x um" "site y um" \
    [expr {[dict size $used] ? [format " %9s" "unused um"] : ""}]]
foreach kind $kinds {
    set found  [expr {[dict exists $points $kind] ? [dict get $points $kind] : {}}]
    set spared [expr {[dict exists $unused $kind] ? [dict get $unused $kind] : {}}]
    if {[catch {kind_reach $found} reach]} { give_up spare_reach "$kind: $reach" }
    if {![llength $reach]} {
        say [format "%-8s %6d %9s" $kind 0 -]
        lappend faults "no spare $kind"
        continue
    }
    lassign $reach worst x y
    set extra ""
    if {[dict size $used]} {
        if {[catch {kind_reach $spared} left]} { give_up spare_reach "$kind: $left" }
        set extra [format " %9s" -]
        if {[llength $left]} { set extra [format " %9s" [um [lindex $left 0]]] }
    }
    say [format "%-8s %6d %9s %10s %10s%s" $kind [llength $found] [um $worst] [um $x] [um $y] $extra]
    if {$worst / double($micron) > $max_reach_um + 1e-9} {
        lappend faults "the site at ([um $x], [um $y]) is [um $worst] um from the nearest $kind, above $max_reach_um um"
    }
}
if {[dict size $used]} { say "The last column is the worst distance to the spares that the ECO left unused." }
say "Reach measured in [format %.1f [expr {([clock milliseconds] - $reach_start) / 1000.0}]] s."
verdict spare_reach $faults

finish
