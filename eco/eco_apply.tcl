# ------------------------------------------------------------------
# eco_apply.tcl   Change list of the ECO onto free spare cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_dir     $::env(ECO_DIR)
set start       $::env(ECO_START)
set change_file $::env(ECO_CHANGES)
set reach       $::env(ECO_REACH)
set hold_margin $::env(ECO_HOLD_MARGIN)

set spare_masters {
    inv    INVx2
    buf    BUFx2
    buf4   BUFx4
    delay  HB1xp67
    nand2  NAND2xp5
    nor2   NOR2xp33
    and2   AND2x2
    or2    OR2x2
    xor2   XOR2xp5
    xnor2  XNOR2xp5
    aoi22  AOI22xp5
    oai22  OAI22xp5
    nand3  NAND3xp33
    nor3   NOR3xp33
    flop   SDFHx1
    tiehi  TIEHIx1
    tielo  TIELOx1
}
set added_kinds [lrange [dict keys $spare_masters] 0 end-2]

read_db $start
set micron [[block] getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::micron}] }

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every cell as it stands, to show at the end that none moved or changed
proc placement_snapshot {} {
    set lines {}
    foreach inst [[block] getInsts] {
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $lines]
}
set snapshot [placement_snapshot]

# The database keeps the netlist's bus brackets escaped in a cell's name
# (u_axi.xfer_addr\[5\]$_DFF_P_), so a name from the change list is
# looked up as written and then escaped.
proc find_instance {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { set inst [[block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] }
    return $inst
}

# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

set adds     {}
set connects {}
set rewires  {}
set number   0
foreach line [split [read_file_text $change_file] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    if {$verb in {resize size swap move place unplace replace remove delete}} {
        fail "line $number: '$verb' would move, resize or remove a cell, and this ECO changes only wires and vias"
    }
    switch -- $verb {
        add {
            if {[llength $words] != 3} { fail "line $number: unparsed '$line'" }
            lassign $words - cell kind
            if {$kind ni $added_kinds} { fail "line $number: unknown kind '$kind' (kinds: [join $added_kinds {, }])" }
            set existing [find_instance $cell]
            if {$existing ne "NULL"} {
                fail "line $number: add names the existing cell $cell ([[$existing getMaster] getName]), which\
                    would change its master or place; a new gate takes a new name and a free spare"
            }
            if {[dict exists $adds $cell]} { fail "line $number: $cell is added twice" }
            dict set adds $cell [list $kind $number]
        }
        connect {
            if {[llength $words] != 4} { fail "line $number: unparsed '$line'" }
            lappend connects [lrange $words 1 end] $number
        }
        rewire {
            if {[llength $words] != 4} { fail "line $number: unparsed '$line'" }
            lappend rewires [lrange $words 1 end] $number
        }
        default { fail "line $number: unparsed '$line'" }
    }
}
if {![dict size $adds] && ![llength $rewires]} { fail "$change_file holds no change" }

# A net reference as new NAME, or the existing net of a register's QN or
# of a port.
proc resolve_net {reference number} {
    if {[regexp {^new:([A-Za-z0-9_]+)$} $reference -> name]} { return [list new $name] }
    if {[regexp {^q:(.+)$} $reference -> name]} {
        set inst [find_instance $name]
        if {$inst eq "NULL"} { fail "line $number: no register $name" }
        set iterm [$inst findITerm QN]
        if {$iterm eq "NULL"} { fail "line $number: $name ([[$inst getMaster] getName]) has no QN pin" }
        if {[$iterm getNet] eq "NULL"} { fail "line $number: QN of $name is open" }
        return [list net [$iterm getNet] [$inst getBBox]]
    }
    if {[regexp {^port:(.+)$} $reference -> name]} {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "line $number: no connected port $name" }
        return [list net [$bterm getNet] [$bterm getBBox]]
    }
    fail "line $number: unparsed net '$reference'"
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

proc is_power {iterm} { return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}] }

# A spare is free while each input but a flop's clock is on its group's
# tie net and each output is open.
proc spare_free {inst group} {
    set low [[block] findNet spare_${group}_low]
    foreach iterm [$inst getITerms] {
        if {[is_power $iterm]} continue
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
        } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && ($low eq "NULL" || $net ne $low)} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_(g\d\d|rf)_([a-z]+\d*)(?:_\d+)?$} [$inst getName] -> group type]} continue
    set kind [regsub {^flop\d$} $type flop]
    if {![dict exists $spare_masters $kind]} { fail "spare [$inst getName] is of no known kind" }
    set master [$inst getMaster]
    if {[$master getName] ne "[dict get $spare_masters $kind]_ASAP7_75t_L"} {
        fail "spare [$inst getName] is [$master getName], not the $kind master"
    }
    if {$kind in {tiehi tielo}} continue
    dict lappend spares $kind [list $inst $group [spare_free $inst $group]]
}
if {![dict size $spares]} { fail "$start holds no spare cell" }

# the register file's middle, for gates that reach no existing pin
set register_sum {0 0 0}
foreach inst [[block] getInsts] {
    if {![string match u_regs.* [$inst getName]]} continue
    lassign [centre [$inst getBBox]] x y
    set register_sum [list [expr {[lindex $register_sum 0] + $x}] [expr {[lindex $register_sum 1] + $y}] \
        [expr {[lindex $register_sum 2] + 1}]]
}
if {![lindex $register_sum 2]} { fail "no cell of the register file u_regs" }
set register_file [list [expr {[lindex $register_sum 0] / [lindex $register_sum 2]}] \
    [expr {[lindex $register_sum 1] / [lindex $register_sum 2]}]]

# ------------------------------------------------------------------
# Connections by gate
# ------------------------------------------------------------------

set gate_pins {}
foreach {item number} $connects {
    lassign $item cell pin reference
    if {![dict exists $adds $cell]} { fail "line $number: connect names $cell, which no add line gives" }
    set kind [lindex [dict get $adds $cell] 0]
    set master [[ord::get_db] findMaster [dict get $spare_masters $kind]_ASAP7_75t_L]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} { fail "line $number: a $kind has no pin $pin" }
    if {[$mterm getSigType] eq "CLOCK"} { fail "line $number: the clock pin of a spare flop stays on its clock tree" }
    if {[dict exists $gate_pins $cell $pin]} { fail "line $number: pin $pin of $cell is connected twice" }
    set net [resolve_net $reference $number]
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
    if {$output && [lindex $net 0] ne "new"} {
        fail "line $number: output $cell/$pin would drive the existing net of $reference"
    }
    dict set gate_pins $cell $pin [list $net $output $number]
}

# the driver and loads of each new net
set new_nets {}
proc add_part {name key value} {
    global new_nets
    set values {}
    if {[dict exists $new_nets $name $key]} { set values [dict get $new_nets $name $key] }
    dict set new_nets $name $key [linsert $values end $value]
}
dict for {cell pins} $gate_pins {
    dict for {pin value} $pins {
        lassign $value net output number
        if {[lindex $net 0] ne "new"} continue
        set name [lindex $net 1]
        if {$output} {
            if {[dict exists $new_nets $name driver]} { fail "line $number: new:$name has two drivers" }
            dict set new_nets $name driver [list $cell $pin]
        } else {
            add_part $name gates [list $cell $pin]
        }
    }
}
foreach {item number} $rewires {
    lassign $item name pin reference
    set net [resolve_net $reference $number]
    if {[lindex $net 0] eq "new"} { add_part [lindex $net 1] pins [list $name $pin] }
}
dict for {name parts} $new_nets {
    if {![dict exists $parts driver]} { fail "new:$name has no driver among the added gates" }
    if {![dict exists $parts gates] && ![dict exists $parts pins]} { fail "new:$name drives nothing" }
}
dict for {cell value} $adds {
    set driving 0
    if {[dict exists $gate_pins $cell]} {
        dict for {pin pin_value} [dict get $gate_pins $cell] { if {[lindex $pin_value 1]} { set driving 1 } }
    }
    if {!$driving} { fail "line [lindex $value 1]: $cell drives nothing" }
}

# ------------------------------------------------------------------
# Choice of spares
# ------------------------------------------------------------------

proc distance {a b} {
    return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc mean_point {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}

# Each pin of a gate links it to the other ends of its net: a placed
# cell or port as a fixed point, or another added gate.
set links {}
dict for {cell value} $adds {
    dict set links $cell {}
    if {![dict exists $gate_pins $cell]} continue
    dict for {pin pin_value} [dict get $gate_pins $cell] {
        set net [lindex $pin_value 0]
        if {[lindex $net 0] eq "net"} {
            dict lappend links $cell [list fixed [centre [lindex $net 2]]]
            continue
        }
        set parts [dict get $new_nets [lindex $net 1]]
        foreach key {driver gates} {
            if {![dict exists $parts $key]} continue
            set others [expr {$key eq "driver" ? [list [dict get $parts $key]] : [dict get $parts $key]}]
            foreach other $others {
                if {[lindex $other 0] ne $cell} { dict lappend links $cell [list gate [lindex $other 0]] }
            }
        }
        if {[dict exists $parts pins]} {
            foreach other [dict get $parts pins] {
                set inst [find_instance [lindex $other 0]]
                if {$inst ne "NULL"} { dict lappend links $cell [list fixed [centre [$inst getBBox]]] }
            }
        }
    }
}

# Ideal places: each gate at the mean of everything it links to, solved by
# repeated averaging from the register file's middle.
set ideal {}
dict for {cell value} $adds { dict set ideal $cell $register_file }
for {set round 0} {$round < 100} {incr round} {
    set next {}
    dict for {cell cell_links} $links {
        set points {}
        foreach link $cell_links {
            lappend points [expr {[lindex $link 0] eq "fixed" ? [lindex $link 1] : [dict get $ideal [lindex $link 1]]}]
        }
        dict set next $cell [expr {[llength $points] ? [mean_point $points] : $register_file}]
    }
    set ideal $next
}

# The reach is measured from the placed cells a gate connects to, or from
# its ideal place if it connects to added gates alone.
set anchors {}
dict for {cell cell_links} $links {
    set points [lmap link [lsearch -all -inline -index 0 $cell_links fixed] { lindex $link 1 }]
    dict set anchors $cell [expr {[llength $points] ? [mean_point $points] : [dict get $ideal $cell]}]
}

# nearest free spare of a kind to a point, by the Manhattan distance
# between the point and the spare's middle, within the reach
proc nearest_spare {kind point cell number} {
    global spares taken reach
    set best {}
    if {[dict exists $spares $kind]} {
        foreach spare [dict get $spares $kind] {
            lassign $spare inst group free
            if {!$free || [dict exists $taken [$inst getName]]} continue
            set gap [distance [centre [$inst getBBox]] $point]
            if {![llength $best] || $gap < [lindex $best 1]} { set best [list $inst $gap] }
        }
    }
    set where [format "(%.2f, %.2f)" [um [lindex $point 0]] [um [lindex $point 1]]]
    # delay cells of the hold pass and repeaters have no line of their own
    set origin [expr {$number ? "line $number" : "timing pass"}]
    if {![llength $best]} { fail "$origin: no free $kind spare left in the block for $cell" }
    if {[lindex $best 1] > $reach} {
        fail [format "%s: no free %s spare within %.0f um of %s for %s; the nearest, %s, is %.1f um away" \
            $origin $kind $reach $where $cell [[lindex $best 0] getName] [lindex $best 1]]
    }
    return [list {*}$best $where]
}

# wire of a gate on a spare: the distances to all it links to, other
# gates taken at their spare once they have one
proc gate_cost {cell point} {
    global links chosen ideal
    set cost 0.0
    foreach link [dict get $links $cell] {
        if {[lindex $link 0] eq "fixed"} {
            set other [lindex $link 1]
        } elseif {[dict exists $chosen [lindex $link 1]]} {
            set other [centre [[lindex [dict get $chosen [lindex $link 1]] 0] getBBox]]
        } else {
            set other [dict get $ideal [lindex $link 1]]
        }
        set cost [expr {$cost + [distance $point $other]}]
    }
    return $cost
}

proc in_reach {cell} {
    global adds spares taken anchors reach
    set kind [lindex [dict get $adds $cell] 0]
    set found {}
    if {![dict exists $spares $kind]} { return {} }
    foreach spare [dict get $spares $kind] {
        lassign $spare inst group free
        if {!$free || [dict exists $taken [$inst getName]]} continue
        if {[distance [centre [$inst getBBox]] [dict get $anchors $cell]] <= $reach} { lappend found $inst }
    }
    return $found
}

# First choice: the gate with the fewest free spares in reach first, each
# on the spare that gives it the least wire.
set chosen {}
set taken {}
set order [dict keys $adds]
set waiting $order
while {[llength $waiting]} {
    set cell ""
    foreach other $waiting {
        set count [llength [in_reach $other]]
        if {$cell eq "" || $count < $fewest} {
            set cell $other
            set fewest $count
        }
    }
    set waiting [lsearch -all -inline -not -exact $waiting $cell]
    lassign [dict get $adds $cell] kind number
    set anchor [dict get $anchors $cell]
    # the refusal and its message come from the nearest spare
    nearest_spare $kind $anchor $cell $number
    set best {}
    foreach inst [in_reach $cell] {
        set cost [gate_cost $cell [centre [$inst getBBox]]]
        if {![llength $best] || $cost < [lindex $best 1]} { set best [list $inst $cost] }
    }
    set inst [lindex $best 0]
    dict set chosen $cell [list $inst [distance [centre [$inst getBBox]] $anchor] \
        [format "(%.2f, %.2f)" [um [lindex $anchor 0]] [um [lindex $anchor 1]]]]
    dict set taken [$inst getName] 1
}

# Then moves to a free spare or swaps of two gates of a kind, while the
# wire shrinks and both stay in reach.
proc place_gate {cell inst} {
    global chosen anchors
    set anchor [dict get $anchors $cell]
    dict set chosen $cell [list $inst [distance [centre [$inst getBBox]] $anchor] \
        [format "(%.2f, %.2f)" [um [lindex $anchor 0]] [um [lindex $anchor 1]]]]
}
for {set pass 0} {$pass < 5} {incr pass} {
    set improved 0
    foreach cell $order {
        lassign [dict get $adds $cell] kind
        set own [lindex [dict get $chosen $cell] 0]
        set owners {}
        dict for {other value} $chosen { dict set owners [[lindex $value 0] getName] $other }
        foreach spare [dict get $spares $kind] {
            lassign $spare inst group free
            if {!$free || $inst eq $own} continue
            set point [centre [$inst getBBox]]
            if {[distance $point [dict get $anchors $cell]] > $reach} continue
            set before [gate_cost $cell [centre [$own getBBox]]]
            if {[dict exists $owners [$inst getName]]} {
                set other [dict get $owners [$inst getName]]
                if {[lindex [dict get $adds $other] 0] ne $kind} continue
                if {[distance [centre [$own getBBox]] [dict get $anchors $other]] > $reach} continue
                set before [expr {$before + [gate_cost $other $point]}]
                place_gate $cell $inst
                place_gate $other $own
                set after [expr {[gate_cost $cell $point] + [gate_cost $other [centre [$own getBBox]]]}]
                if {$after < $before - 0.01} {
                    set own $inst
                    set improved 1
                    dict set owners [$inst getName] $cell
                    dict set owners [[lindex [dict get $chosen $other] 0] getName] $other
                } else {
                    place_gate $cell $own
                    place_gate $other $inst
                }
            } else {
                set after [gate_cost $cell $point]
                if {$after < $before - 0.01} {
                    dict unset taken [$own getName]
                    dict unset owners [$own getName]
                    dict set taken [$inst getName] 1
                    dict set owners [$inst getName] $cell
                    place_gate $cell $inst
                    set own $inst
                    set improved 1
                }
            }
        }
    }
    if {!$improved} break
}

# ------------------------------------------------------------------
# Timing of the start
# ------------------------------------------------------------------

# Setup at SS and hold at FF on placement estimates, before and after the
# change, so that a register whose net gains a far load is seen to slow.
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints constraints/lpm_func.sdc 0
estimate_parasitics -placement

proc driver_iterm {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return $iterm } }
    return NULL
}

# worst setup slack at the driver and worst slew on the net, in ps
proc net_timing {net} {
    set slack ""
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
        if {[get_property $pin direction] eq "output"} { set slack [get_property $pin slack_max] }
    }
    if {$slack eq "" || $slack > 1e9} { set slack 1e9 }
    return [list $slack $slew]
}

set start_slack {}
foreach {item number} [concat $connects $rewires] {
    set resolved [resolve_net [lindex $item 2] $number]
    if {[lindex $resolved 0] ne "net"} continue
    set net [lindex $resolved 1]
    dict set start_slack [$net getName] [lindex [net_timing $net] 0]
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

set touched {}
proc touch {net reason} {
    global touched
    if {$net eq "NULL" || [$net isSpecial]} return
    if {![dict exists $touched [$net getName]]} { dict set touched [$net getName] [list $net $reason] }
}

# A dont_touch cell or net refuses new connections, so the flags of the
# spare and of the group's tie net are lifted for the move and set again.
proc move_pin {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} { lappend held $object }
    }
    foreach object $held { $object setDoNotTouch 0 }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
}

set nets_created {}
proc eco_net {name} {
    global nets_created
    if {[dict exists $nets_created $name]} { return [dict get $nets_created $name] }
    if {[[block] findNet eco_$name] ne "NULL"} { fail "net eco_$name exists already" }
    set net [odb::dbNet_create [block] eco_$name]
    $net setSigType SIGNAL
    dict set nets_created $name $net
    return $net
}

proc net_of {resolved} {
    if {[lindex $resolved 0] eq "new"} { return [eco_net [lindex $resolved 1]] }
    return [lindex $resolved 1]
}

# existing nets that gain a load, and the loads the ECO gives them
set load_nets {}
set eco_loads {}
proc add_load {resolved iterm} {
    global load_nets eco_loads
    if {[lindex $resolved 0] ne "net"} return
    set net [lindex $resolved 1]
    dict set load_nets [$net getName] $net
    dict lappend eco_loads [$net getName] $iterm
}

set tied {}
dict for {cell value} $chosen {
    set inst [lindex $value 0]
    dict for {pin pin_value} [dict get $gate_pins $cell] {
        lassign $pin_value resolved output
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet] tie
        set net [net_of $resolved]
        move_pin $iterm $net
        if {!$output} { add_load $resolved $iterm }
        touch $net [expr {[lindex $resolved 0] eq "new" ? "new" : "load"}]
    }
    foreach iterm [$inst getITerms] {
        if {[is_power $iterm] || [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[dict exists $gate_pins $cell [[$iterm getMTerm] getName]]} continue
        lappend tied "$cell [$inst getName]/[[$iterm getMTerm] getName]"
    }
}

foreach {item number} $rewires {
    lassign $item name pin reference
    set inst [find_instance $name]
    if {$inst eq "NULL"} { fail "line $number: no instance $name" }
    if {[string match spare_* $name]} { fail "line $number: $name is a spare; add a gate of its kind instead" }
    if {[$inst isDoNotTouch]} { fail "line $number: $name is dont_touch" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "line $number: $name ([[$inst getMaster] getName]) has no pin $pin" }
    if {[$iterm getIoType] ne "INPUT" || [is_power $iterm]} { fail "line $number: rewire moves inputs only, not $name/$pin" }
    touch [$iterm getNet] rewired
    set resolved [resolve_net $reference $number]
    set net [net_of $resolved]
    move_pin $iterm $net
    add_load $resolved $iterm
    touch $net [expr {[string match new:* $reference] ? "new" : "load"}]
}

# ------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------

# A net of the ECO that misses the setup margin or the slew target at SS
# gets a free spare BUFx4 (a BUFx2 if none is near) ahead of its new loads:
# beside a gate or register that drives it, or halfway along behind
# another repeater. One net a round, worst slack and then longest first,
# until none is left or no spare fits. A register's own loads stay on its
# net. A late net shorter than 25 um (50 um behind a repeater) is left
# alone, because a buffer there only adds its own delay.
set setup_margin 30
set slew_target  250
set repeat_lines {}
set repeaters {}
set given_up {}
for {set round 0} {$round < 60} {incr round} {
    estimate_parasitics -placement
    set candidates {}
    foreach net [concat [dict values $nets_created] [dict values $load_nets]] {
        set name [$net getName]
        if {[dict exists $given_up $name]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        if {[dict exists $load_nets $name]} {
            set loads [dict get $eco_loads $name]
            # a register's slew from its own loads is not the ECO's to mend
            if {[llength $loads] == 1 && [dict exists $repeaters [[[lindex $loads 0] getInst] getName]]} continue
        } else {
            set loads {}
            foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } }
        }
        if {![llength $loads]} continue
        set from [centre [[$driver getInst] getBBox]]
        set span 0.0
        foreach iterm $loads {
            set span [expr {max($span, [distance $from [centre [[$iterm getInst] getBBox]]])}]
        }
        lassign [net_timing $net] slack slew
        set late [expr {$slack < $setup_margin}]
        if {[dict exists $start_slack $name]} {
            set late [expr {$late && $slack < [dict get $start_slack $name] - 2}]
        }
        set long [expr {[dict exists $repeaters [[$driver getInst] getName]] ? 50 : 25}]
        if {!($late && $span >= $long) && !($slew > $slew_target && $span >= 5)} continue
        lappend candidates [list $net $driver $loads [format %.1f $slack] $slew $span]
    }
    if {![llength $candidates]} break
    lassign [lindex [lsort -real -index 3 [lsort -real -decreasing -index 5 $candidates]] 0] \
        net driver loads slack slew span

    set from [centre [[$driver getInst] getBBox]]
    set to [mean_point [lmap iterm $loads { centre [[$iterm getInst] getBBox] }]]
    set target $from
    if {[dict exists $repeaters [[$driver getInst] getName]]} { set target [mean_point [list $from $to]] }
    set best {}
    foreach kind {buf4 buf} {
        foreach spare [dict get $spares $kind] {
            lassign $spare inst group free
            if {!$free || [dict exists $taken [$inst getName]]} continue
            set point [centre [$inst getBBox]]
            if {[distance $from $point] + [distance $point $to] > [distance $from $to] + 15} continue
            set gap [distance $point $target]
            if {$gap > $reach} continue
            if {![llength $best] || $gap < [lindex $best 1]} { set best [list $inst $gap] }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} {
        dict set given_up [$net getName] 1
        lappend repeat_lines [format "%-30s %8.1f %8.1f %7.1f  no free buffer in reach" [$net getName] $slack $slew $span]
        continue
    }

    set inst [lindex $best 0]
    dict set taken [$inst getName] 1
    dict set repeaters [$inst getName] 1
    set input [$inst findITerm A]
    touch [$input getNet] tie
    move_pin $input $net
    set repeated [eco_net repeat_[dict size $repeaters]]
    move_pin [$inst findITerm Y] $repeated
    touch $repeated new
    foreach iterm $loads { move_pin $iterm $repeated }
    if {[dict exists $load_nets [$net getName]]} { dict set eco_loads [$net getName] [list $input] }
    lappend repeat_lines [format "%-30s %8.1f %8.1f %7.1f  %s to %s" [$net getName] $slack $slew $span \
        [$inst getName] [$repeated getName]]
}

# the ECO's nets as they leave the pass
estimate_parasitics -placement
set timing_lines {}
set worst_slack 1e9
set worst_slew 0
foreach net [concat [dict values $nets_created] [dict values $load_nets]] {
    lassign [net_timing $net] slack slew
    set worst_slack [expr {min($worst_slack, $slack)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set start [expr {[dict exists $start_slack [$net getName]] ? [format %.1f [dict get $start_slack [$net getName]]] : "-"}]
    lappend timing_lines [format "%-30s %8s %8.1f %8.1f" [$net getName] $start $slack $slew]
}

# ------------------------------------------------------------------
# Hold on the new nets
# ------------------------------------------------------------------

# Hold at FF on the placement estimate of the new nets. A load whose
# path misses the margin gets a free spare delay cell ahead of it, one
# round only; the routed timing of eco-timing is the judge.
set hold_lines {}
set delays 0
if {$hold_margin ne "off"} {
    estimate_parasitics -placement
    set misses {}
    dict for {name net} $nets_created {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack > 1e9} continue
            lappend hold_lines [format "%-44s %-8s %8.1f" [get_full_name $pin] [$net getName] $slack]
            if {$slack < $hold_margin} { lappend misses $iterm $net $slack }
        }
    }
    foreach {iterm net slack} $misses {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set cell hold_$delays
        dict set adds $cell [list delay 0]
        set spare [nearest_spare delay [centre [[$iterm getInst] getBBox]] $cell 0]
        dict set chosen $cell $spare
        dict set taken [[lindex $spare 0] getName] 1
        set inst [lindex $spare 0]
        set input [$inst findITerm A]
        touch [$input getNet] tie
        move_pin $input $net
        set delayed [eco_net [$net getName]_hold$delays]
        move_pin [$inst findITerm Y] $delayed
        move_pin $iterm $delayed
        touch $delayed new
        lappend hold_lines [format "%-44s delay %s ahead of it, %.1f ps before" $name [$inst getName] $slack]
        incr delays
    }
    if {$delays} {
        estimate_parasitics -placement
        foreach {iterm net slack} $misses {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend hold_lines [format "%-44s %8.1f ps after" [get_full_name $pin] [get_property $pin slack_min]]
        }
    }
}

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

if {[placement_snapshot] ne $snapshot} { fail "a cell moved or changed its master while the ECO was applied" }
dict for {name parts} $nets_created {
    set drivers 0
    foreach iterm [$parts getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } }
    if {$drivers != 1} { fail "[$parts getName] has $drivers drivers" }
}

# the ECO's nets are routed again from nothing
dict for {name value} $touched {
    set wire [[lindex $value 0] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

file mkdir $eco_dir
write_db $eco_dir/9_eco_patched.odb.tmp
file rename -force $eco_dir/9_eco_patched.odb.tmp $eco_dir/9_eco_patched.odb
write_def $eco_dir/9_eco_patched.def
write_file_text $eco_dir/eco_nets.txt "[join [dict values [dict map {name value} $touched {
    list $name [lindex $value 1]
}]] \n]\n"

set lines [list "Spares taken by the ECO, each the one of its kind with the least wire to all the pins\
    and gates it connects to, within $reach um of the placed cells it connects to." ""]
lappend lines [format "%-16s %-6s %-22s %-22s %8s  %s" gate kind spare master "dist um" "near"]
dict for {cell value} $chosen {
    lassign $value inst distance where
    lappend lines [format "%-16s %-6s %-22s %-22s %8.1f  %s" $cell [lindex [dict get $adds $cell] 0] \
        [$inst getName] [[$inst getMaster] getName] $distance $where]
}
lappend lines "" "Inputs of the taken spares left on their tie net:" ""
lappend lines {*}[expr {[llength $tied] ? $tied : [list none]}]
lappend lines "" "Nets of the ECO, routed again: [dict size $touched]." ""
dict for {name value} $touched { lappend lines [format "%-52s %s" $name [lindex $value 1]] }
lappend lines "" "Repeaters at SS on placement estimates, setup margin $setup_margin ps, slew target\
    $slew_target ps: [dict size $repeaters] spare buffers taken." ""
lappend lines [format "%-30s %8s %8s %7s  %s" net "slack" "slew" "span um" "repeater"]
lappend lines {*}[expr {[llength $repeat_lines] ? $repeat_lines : [list none]}]
lappend lines "" [format "Nets of the ECO after the pass, worst setup slack %.1f ps and slew %.1f ps." \
    $worst_slack $worst_slew] ""
lappend lines [format "%-30s %8s %8s %8s" net "start" "slack" "slew"] {*}$timing_lines
lappend lines "" [expr {$hold_margin eq "off" ? "Hold pass: not run." :
    "Hold pass at FF on placement estimates, margin $hold_margin ps: $delays delay cells added."}]
if {[llength $hold_lines]} { lappend lines "" {*}$hold_lines }
lappend lines "" "Every cell keeps its master, place, orientation and status."
write_file_text $eco_dir/eco_apply.txt "[join $lines \n]\n"
puts [join $lines \n]
