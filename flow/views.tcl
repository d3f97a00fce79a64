# ------------------------------------------------------------------
# views.tcl   Abstract LEF and Liberty views of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
set corners   {SS TT FF}
set modes     {func shift}
file mkdir $views_dir

# a view is written under a temporary name and moved in place when complete
proc publish {file} {
    if {![file isfile $file.tmp] || [file size $file.tmp] == 0} { fail "$file was not written" }
    file rename -force $file.tmp $file
}

proc read_text {file} {
    if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------

# The block carries its own wiring on every layer from M1 to M7 across its
# face, so each of those layers is obstructed whole and the top level routes
# to the pins only. Wires threaded between the block's own would couple into
# nets that its SPEF and timing views know nothing of.
if {$step eq "lef"} {
    read_db $out_dir/8_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/lpm.lef.tmp
    publish $views_dir/lpm.lef
}

# ------------------------------------------------------------------
# Liberty timing view of one corner
# ------------------------------------------------------------------

# Only the corner's own libraries are loaded. With several corners the
# model takes its delays from the slowest, and the FF view would carry the
# SS clock-to-output times, which hides hold misses at the top.
proc load_corner {corner} {
    global out_dir corners
    if {$corner ni $corners} { fail "corner $corner is not one of $corners" }
    read_libraries [list $corner]
    read_db $out_dir/8_final.odb
    read_spef $out_dir/8_final.spef
    set ::clock_tree_built 1
}

# The first pass reads the SDC whole and keeps the slew that each input's
# driving cell gives at the port.
if {$step eq "slews"} {
    set corner $::env(VIEWS_CORNER)
    load_corner $corner
    read_constraints constraints/lpm_func.sdc 0

    set channel [open $views_dir/slews_$corner.tcl.tmp w]
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set slew [get_property $port slew_${side}_$edge]
                if {![string is double -strict $slew]} { fail "no $side $edge slew at [get_full_name $port]" }
                puts $channel [format "set_input_transition -%-4s -%s %7.3f \[get_ports {%s}\]" \
                    $edge $side $slew [get_full_name $port]]
            }
        }
    }
    close $channel
    publish $views_dir/slews_$corner.tcl
}

# The second pass reads the SDC without its port drivers and loads, and
# puts the kept slews on the inputs instead, so that every arc counts from
# the block's pins as in any cell library. write_timing_model would count a
# clock port's driving cell into every arc (7 ps at SS, 3 ps at FF), and
# the top level then counts its own clock net again, so it would read hold
# at the block's outputs that much better than flat timing. A data input's
# driver (7 ps at SS) would be counted twice the same way. This OpenSTA
# also keeps an output load in the clock-to-output time and then adds the
# load of the table on top (96 ps on rsp_hit at SS).
if {$step eq "lib"} {
    set corner $::env(VIEWS_CORNER)
    load_corner $corner

    foreach command {set_driving_cell set_load} {
        set left_out($command) {}
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            foreach port [lindex $args end] { lappend ::left_out(COMMAND) [get_full_name $port] }
        }]
    }
    set code [catch {read_constraints constraints/lpm_func.sdc 0} message]
    foreach command {set_driving_cell set_load} {
        rename ::$command {}
        rename ::sdc_$command ::$command
    }
    if {$code} { fail $message }

    set drivers [lsort -unique $left_out(set_driving_cell)]
    set loads   [lsort -unique $left_out(set_load)]
    foreach clock {core_clk cfg_clk} {
        if {$clock ni $drivers} { fail "no driving cell on $clock was found in the SDC to leave out" }
    }
    puts "left out: driving cells on [llength $drivers] inputs, loads on [llength $loads] outputs"
    source $views_dir/slews_$corner.tcl

    write_timing_model -library_name lpm_$corner -cell_name lpm $views_dir/lpm_$corner.lib.tmp
    publish $views_dir/lpm_$corner.lib
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# masters with supply pins only: fill, taps and decaps
proc physical_masters {} {
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
            }
            if {!$signal} { lappend found [$master getName] }
        }
    }
    return $found
}

# The logical netlist leaves the fill, taps and decaps out and the supply
# pins unconnected, as the routed netlist of the flow does. The physical
# one has every cell of the layout with its VDD and VSS.
if {$step eq "netlist"} {
    read_db $out_dir/8_final.odb
    set physical [physical_masters]
    if {![llength $physical]} { fail "no fill, tap or decap master in the database" }
    write_verilog -remove_cells $physical $views_dir/lpm.v.tmp
    publish $views_dir/lpm.v
    write_verilog -include_pwr_gnd $views_dir/lpm_physical.v.tmp
    publish $views_dir/lpm_physical.v
}

# ------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------

# check_setup's complaints, one a line, for the constraints as read
proc check_setup_lines {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops \
            -generated_clocks
    }
    set lines {}
    foreach line [split $report "\n"] {
        if {[string trim $line] ne ""} { lappend lines [string trim $line] }
    }
    return $lines
}

# The mode's SDC is read whole, with the parasitics at every corner, so
# that the port budgets count from the same register as at sign-off. The
# drivers and loads are then taken out of the written file, for the reason
# given at the Liberty step: the top level has its own at these ports and
# would count each of them twice.
if {$step eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    if {$mode ni $modes} { fail "mode $mode is not one of $modes" }
    read_libraries $corners
    read_db $out_dir/8_final.odb
    foreach corner $corners { read_spef -corner $corner $out_dir/8_final.spef }
    set ::clock_tree_built 1
    read_constraints constraints/lpm_$mode.sdc 0

    set file $views_dir/lpm_$mode.sdc
    write_sdc -no_timestamp $file.full
    set kept {}
    set left_out 0
    foreach line [split [read_text $file.full] "\n"] {
        if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
            incr left_out
            continue
        }
        lappend kept $line
    }
    file delete $file.full
    if {!$left_out} { fail "write_sdc gave no set_driving_cell or set_load to leave out" }
    write_text $file.tmp [join $kept "\n"]
    puts "left out: $left_out set_driving_cell and set_load commands"

    # check_setup finds thousands of unconstrained endpoints in shift mode
    # with the project's own SDC (the D pins behind scan_en, the SRAM
    # inputs), so the check compares with what it finds here.
    file mkdir $views_dir/reference
    set lines [check_setup_lines]
    write_text $views_dir/reference/lpm_$mode.check_setup "[join $lines "\n"]\n"
    puts "check_setup: [llength $lines] lines with constraints/lpm_$mode.sdc"
    publish $file
}

# ------------------------------------------------------------------
# Readers for the check
# ------------------------------------------------------------------

# {name direction} of every port bit of the routed netlist's top module
proc netlist_ports {file} {
    set channel [open $file r]
    set names {}
    set ports {}
    set state header
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$state eq "header"} {
            if {![regexp {^module lpm \((.*)$} $line -> rest]} { error "$file: no module lpm on its first line" }
            set state names
            set line $rest
        }
        if {$state eq "names"} {
            set closed [regexp {^(.*)\);$} $line -> line]
            foreach name [split $line ", "] { if {$name ne ""} { lappend names $name } }
            if {$closed} { set state declarations }
            continue
        }
        if {$line eq "" && [dict size $ports]} break
        if {$line eq ""} continue
        if {[regexp {^(input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);$} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
            set declared($name) 1
            continue
        }
        error "$file: unparsed line in the port declarations: $line"
    }
    close $channel
    foreach name $names {
        if {![info exists declared($name)]} { error "$file: port $name has no declaration" }
    }
    if {![llength $names]} { error "$file: no ports found" }
    return $ports
}

# {name direction} of every port bit of cell lpm, as OpenSTA reads the view
proc liberty_ports {file library} {
    read_liberty $file
    set found [sta::find_liberty $library]
    if {$found eq "NULL"} { error "$file: no library $library" }
    set cell [$found find_liberty_cell lpm]
    if {$cell eq "NULL"} { error "$file: no cell lpm in library $library" }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        set name [$port bus_name]
        if {![$port is_bus]} {
            dict set ports $name $direction
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$base\[$bit\]" $direction
            }
        } else {
            $iterator finish
            error "$file: unparsed bus name $name"
        }
    }
    $iterator finish
    return $ports
}

# Header values and the first entry of every delay table of a view, keyed
# by {pin related_pin timing_type table}. Each line must be a group, an
# attribute or a closing brace.
proc liberty_tables {file} {
    set header {}
    set tables {}
    set stack {}
    set number 0
    foreach line [split [read_text $file] "\n"] {
        incr number
        if {[regexp {^\s*$} $line]} continue
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend stack [list $group $name]
            if {$group eq "timing"} { set arc {} }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} { error "$file line $number: unbalanced brace" }
            set stack [lrange $stack 0 end-1]
            continue
        }
        # the writer leaves the semicolon off the cell's area
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> attribute value]} {
            if {[llength $stack] == 1} { dict set header $attribute $value }
            if {[lindex $stack end 0] eq "timing"} { dict set arc $attribute $value }
            continue
        }
        if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
            if {$attribute eq "values" && [lindex $stack end-1 0] eq "timing"} {
                set pin [lindex $stack end-2 1]
                set table [lindex $stack end 0]
                set first [lindex [split [string trim $value {" }] ","] 0]
                if {![string is double -strict $first]} { error "$file line $number: unparsed values" }
                if {![dict exists $arc timing_type]} { error "$file line $number: table ahead of timing_type" }
                set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
                dict set tables [list $pin $related [dict get $arc timing_type] $table] $first
            }
            continue
        }
        error "$file line $number: unparsed line: [string trim $line]"
    }
    if {[llength $stack]} { error "$file: [llength $stack] groups left open" }
    return [list $header $tables]
}

# {pins {name {direction use layers rects}} size {w h} obstructed {layer ...}},
# each pin rectangle as {layer x0 y0 x1 y1}
proc lef_abstract {file} {
    set pins {}
    set obstructed {}
    set size {}
    set pin ""
    set layer ""
    set section top
    set number 0
    foreach line [split [read_text $file] "\n"] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        switch -regexp -- $keyword {
            {^$} {}
            {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|FOREIGN|CLASS|PORT)$} {}
            {^MACRO$} {
                if {[lindex $words 1] ne "lpm"} { error "$file line $number: macro [lindex $words 1], not lpm" }
            }
            {^SIZE$} { set size [list [lindex $words 1] [lindex $words 3]] }
            {^PIN$} {
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use "" layers {} rects {}}
            }
            {^DIRECTION$} { dict set pins $pin direction [lindex $words 1] }
            {^USE$} { dict set pins $pin use [lindex $words 1] }
            {^LAYER$} {
                set layer [lindex $words 1]
                if {$section eq "obs"} {
                    lappend obstructed $layer
                } else {
                    dict with pins $pin { lappend layers $layer }
                }
            }
            {^RECT$} {
                if {$section eq "obs"} continue
                set corners [lrange $words 1 4]
                if {[llength $words] != 6 || [lindex $words 5] ne ";" ||
                    [llength [lsearch -all -inline -not -regexp $corners {^-?[0-9.]+$}]]} {
                    error "$file line $number: unparsed line: [string trim $line]"
                }
                dict with pins $pin { lappend rects [list $layer {*}$corners] }
            }
            {^OBS$} { set section obs }
            {^END$} {
                if {[lindex $words 1] eq $pin} { set pin "" }
            }
            default { error "$file line $number: unparsed line: [string trim $line]" }
        }
    }
    if {$size eq ""} { error "$file: no SIZE" }
    return [list pins $pins size $size obstructed $obstructed]
}

# die width and height from the DEF written with the database
proc def_die {file} {
    set channel [open $file r]
    set size ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
            break
        }
        if {[string match COMPONENTS* $line]} break
    }
    close $channel
    if {$size eq ""} { error "$file: no DIEAREA ahead of the components" }
    return $size
}

# master of every component of the DEF, by name without escapes
proc def_components {file} {
    set channel [open $file r]
    set components [dict create]
    set count ""
    while {[gets $channel line] >= 0} {
        if {$count eq ""} {
            regexp {^COMPONENTS (\d+) ;} $line -> count
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            dict set components [string map {\\ {}} $name] $master
        }
    }
    close $channel
    if {$count eq ""} { error "$file: no COMPONENTS section" }
    if {[dict size $components] != $count} {
        error "$file: [dict size $components] components read, the section gives $count"
    }
    return $components
}

# names of the instances of the linked design, without escapes
proc block_instances {} {
    set found [dict create]
    foreach inst [[block] getInsts] {
        dict set found [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
    }
    return $found
}

# the first few of a list of names, for a message
proc first_names {names} {
    set text [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} { append text ", ..." }
    return $text
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# Each part runs in a session of its own, on the views in VIEWS_CHECK: the
# abstract and Liberty views, the logical netlist with the SPEF, the
# physical netlist, and the SDC of each mode. scripts/views/gds.py checks
# the GDS.
set parts {abstract netlist physical sdc_func sdc_shift}
if {$step eq "check"} {
    set part $::env(VIEWS_PART)
    if {$part ni $parts} { fail "check part $part is not one of $parts" }
    set check_dir $::env(VIEWS_CHECK)
    set problems {}
    set netlist [netlist_ports $out_dir/8_final.v]
}

proc note {line} { puts "check: $line" }

# ------------------------------------------------------------------
# Check of the abstract and Liberty views
# ------------------------------------------------------------------

# Ports that have no arc in the func-mode views: address bits 1:0 are
# ignored, response bit 0 is always 0, and scan_en is held low.
set without_arcs {s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
                  s_axi_bresp[0] s_axi_rresp[0] scan_en}

if {$step eq "check" && $part eq "abstract"} {
    note "netlist: [dict size $netlist] port bits"

    # Liberty: read back by OpenSTA, ports, corner and arcs
    foreach corner $corners {
        set file $check_dir/lpm_$corner.lib
        if {![file isfile $file] || [file size $file] == 0} {
            lappend problems "$file is missing or empty"
            continue
        }
        if {[catch {
            set ports [liberty_ports $file lpm_$corner]
            lassign [liberty_tables $file] header tables($corner)
        } message]} {
            lappend problems [expr {[string first $file $message] < 0 ? "$file: $message" : $message}]
            continue
        }
        dict for {name direction} $netlist {
            if {![dict exists $ports $name]} {
                lappend problems "$file: no port $name"
            } elseif {[dict get $ports $name] ne $direction} {
                lappend problems "$file: port $name is [dict get $ports $name], the netlist has $direction"
            }
        }
        # the writer adds the supply nets as plain input pins
        dict for {name direction} $ports {
            if {![dict exists $netlist $name] && $name ni {VDD VSS}} {
                lappend problems "$file: port $name is not in the netlist"
            }
        }

        set kit [open [lindex [glob $tech_dir/lib/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib] 0] r]
        set kit_text [read $kit]
        close $kit
        foreach attribute {nom_voltage nom_temperature} {
            if {![regexp "$attribute : (\[0-9.\]+);" $kit_text -> expected]} {
                lappend problems "no $attribute in the kit's $corner library"
            } elseif {![dict exists $header $attribute] || [dict get $header $attribute] != $expected} {
                lappend problems "$file: $attribute is not the kit's $corner value $expected"
            }
        }

        set with_arcs {}
        foreach key [dict keys $tables($corner)] { dict set with_arcs [lindex $key 0] 1 }
        foreach name [dict keys $netlist] {
            if {$name in {core_clk cfg_clk}} continue
            if {$name ni $without_arcs && ![dict exists $with_arcs $name]} { lappend problems "$file: port $name has no arc" }
            if {$name in $without_arcs && [dict exists $with_arcs $name]} { lappend problems "$file: port $name has an arc" }
        }
        foreach clock {core_clk cfg_clk} {
            foreach side {min max} {
                if {![dict exists $tables($corner) [list $clock "" ${side}_clock_tree_path cell_rise]]} {
                    lappend problems "$file: no $side insertion delay on $clock"
                }
            }
        }
        note [format "%-12s %3d port bits, %4d tables" [file tail $file] [dict size $ports] \
            [dict size $tables($corner)]]
    }

    # the same arcs at every corner, and clock to output slower at each slower corner
    if {[array size tables] == [llength $corners]} {
        set compared 0
        foreach corner {TT FF} {
            if {[dict size $tables($corner)] != [dict size $tables(SS)]} {
                lappend problems "lpm_$corner.lib has [dict size $tables($corner)] tables, lpm_SS.lib [dict size $tables(SS)]"
            }
        }
        dict for {key ss} $tables(SS) {
            foreach corner {TT FF} {
                if {![dict exists $tables($corner) $key]} { lappend problems "lpm_$corner.lib: no table $key" }
            }
            if {[lindex $key 2] ni {rising_edge max_clock_tree_path min_clock_tree_path}} continue
            if {![string match cell_* [lindex $key 3]]} continue
            if {![dict exists $tables(TT) $key] || ![dict exists $tables(FF) $key]} continue
            set tt [dict get $tables(TT) $key]
            set ff [dict get $tables(FF) $key]
            if {!($ff < $tt && $tt < $ss)} {
                lappend problems "clock to output not ordered FF < TT < SS: $key $ff $tt $ss"
            }
            incr compared
        }
        if {$compared == 0} { lappend problems "no clock-to-output tables to compare across corners" }
        note "clock arcs ordered across corners: $compared tables"
    }

    # LEF: every port, the supply straps, the outline and the obstructions
    set file $check_dir/lpm.lef
    if {[catch {
        set abstract [lef_abstract $file]
        set die [def_die $out_dir/8_final.def]
    } message]} {
        lappend problems $message
    } else {
        set pins [dict get $abstract pins]
        dict for {name direction} $netlist {
            if {![dict exists $pins $name]} {
                lappend problems "$file: no pin $name"
                continue
            }
            set pin [dict get $pins $name]
            if {[dict get $pin direction] ne [string toupper $direction]} {
                lappend problems "$file: pin $name is [dict get $pin direction], the netlist has $direction"
            }
            if {[dict get $pin use] ne "SIGNAL"} { lappend problems "$file: pin $name has USE [dict get $pin use]" }
            set layers [lsort -unique [dict get $pin layers]]
            if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^M[45]$}]]} {
                lappend problems "$file: pin $name is on [join $layers ", "], not M4 or M5"
            }
        }
        foreach {name use} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $name]} {
                lappend problems "$file: no supply pin $name"
                continue
            }
            set pin [dict get $pins $name]
            if {[dict get $pin use] ne $use} { lappend problems "$file: pin $name has USE [dict get $pin use]" }
            if {[lsort -unique [dict get $pin layers]] ne "M7"} {
                lappend problems "$file: supply pin $name is on [lsort -unique [dict get $pin layers]], not M7 only"
            }
        }
        foreach name [dict keys $pins] {
            if {![dict exists $netlist $name] && $name ni {VDD VSS}} { lappend problems "$file: pin $name is not in the netlist" }
        }
        foreach size [dict get $abstract size] expected $die {
            if {abs($size - $expected) > 0.0005} {
                lappend problems "$file: SIZE [join [dict get $abstract size] { BY }] is not the die [join $die { BY }]"
                break
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni [dict get $abstract obstructed]} { lappend problems "$file: $layer is not obstructed" }
        }
        note [format "%-12s %3d pins, size %s" [file tail $file] [dict size $pins] [join [dict get $abstract size] " x "]]

        # The top level can join the M7 straps at their ends only, so every
        # supply shape must reach the north or the south edge of the die.
        set height [lindex $die 1]
        foreach name {VDD VSS} {
            if {![dict exists $pins $name]} continue
            set rects [dict get $pins $name rects]
            set counts {north 0 south 0}
            set astray {}
            foreach rect $rects {
                lassign $rect layer x0 y0 x1 y1
                if {abs($y1 - $height) <= 0.0005} {
                    dict incr counts north
                } elseif {abs($y0) <= 0.0005} {
                    dict incr counts south
                } else {
                    lappend astray [format "%s x %.3f to %.3f, y %.3f to %.3f" $layer $x0 $x1 $y0 $y1]
                }
            }
            if {[llength $astray]} {
                lappend problems "$file: [llength $astray] of [llength $rects] $name pin shapes reach neither the\
                    north nor the south edge, the first on [lindex $astray 0]"
            }
            foreach edge {north south} {
                if {![dict get $counts $edge]} { lappend problems "$file: no $name pin on the $edge edge" }
            }
            note [format "%-12s %2d pin shapes at the north edge, %2d at the south edge" $name \
                [dict get $counts north] [dict get $counts south]]
        }
    }
}

# ------------------------------------------------------------------
# Check of the logical netlist and the SPEF
# ------------------------------------------------------------------

# the linked design against the DEF's components, given the masters left out
proc compare_instances {file components skipped} {
    set problems {}
    set instances [block_instances]
    set missing {}
    dict for {name master} $components {
        if {$master ni $skipped && ![dict exists $instances $name]} { lappend missing $name }
    }
    set extra {}
    set physical {}
    dict for {name master} $instances {
        if {$master in $skipped} {
            lappend physical "$name ($master)"
        } elseif {![dict exists $components $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        lappend problems "$file lacks [llength $missing] instances of the DEF: [first_names $missing]"
    }
    if {[llength $extra]} {
        lappend problems "$file has [llength $extra] instances that the DEF lacks: [first_names $extra]"
    }
    if {[llength $physical]} {
        lappend problems "$file has [llength $physical] fill, tap or decap cells: [first_names $physical]"
    }
    return [list $problems [dict size $instances]]
}

# port bits of a written netlist against the routed netlist's
proc compare_ports {file expected} {
    set problems {}
    if {[catch {netlist_ports $file} ports]} { return [list $ports] }
    dict for {name direction} $expected {
        if {![dict exists $ports $name]} {
            lappend problems "$file: no port $name"
        } elseif {[dict get $ports $name] ne $direction} {
            lappend problems "$file: port $name is [dict get $ports $name], the routed netlist has $direction"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $expected $name]} { lappend problems "$file: port $name is not in the routed netlist" }
    }
    return $problems
}

proc link_netlist {file} {
    if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
    read_libraries SS
    read_physical
    if {[catch {read_verilog $file; link_design lpm} message]} { fail "$file: $message" }
}

# Drivers without parasitics are allowed only where there is no wire to
# extract: an open output, or a net with no other pin or port.
if {$step eq "check" && $part eq "netlist"} {
    set file $check_dir/lpm.v
    lappend problems {*}[compare_ports $file $netlist]
    link_netlist $file
    set components [def_components $out_dir/8_final.def]
    lassign [compare_instances $file $components [physical_masters]] found count
    lappend problems {*}$found
    note [format "%-12s %6d instances, no fill, tap or decap" [file tail $file] $count]

    set spef $check_dir/lpm.spef
    if {![file isfile $spef] || [file size $spef] == 0} { fail "$spef is missing or empty" }
    if {[catch {read_spef $spef} message]} { fail "$spef: $message" }
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set drivers {}
    set unannotated ""
    set partial ""
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq ""} { fail "unparsed annotation report line: $line" }
            if {$section eq "unannotated"} { lappend drivers $name }
        } elseif {[string trim $line] ne ""} {
            fail "unparsed annotation report line: $line"
        }
    }
    if {$partial eq "" || $unannotated eq "" || $unannotated != [llength $drivers]} {
        fail "the annotation report of $spef could not be read"
    }
    if {$partial > 0} { lappend problems "$spef: $partial drivers are partly annotated" }

    set open 0
    set alone 0
    set unexplained {}
    foreach name $drivers {
        set term [[block] findBTerm $name]
        if {$term eq "NULL"} { set term [[block] findITerm $name] }
        if {$term eq "NULL"} { fail "unannotated driver $name is not in $file" }
        set net [$term getNet]
        if {$net eq "NULL"} {
            incr open
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            incr alone
        } else {
            lappend unexplained "net [$net getName] (driver $name)"
        }
    }
    if {[llength $unexplained]} {
        lappend problems "$spef has no parasitics for [llength $unexplained] routed nets: [first_names $unexplained]"
    }
    note [format "%-12s %6d drivers without parasitics: %d open outputs, %d nets with no other pin" \
        [file tail $spef] [llength $drivers] $open $alone]
}

# ------------------------------------------------------------------
# Check of the physical netlist
# ------------------------------------------------------------------

if {$step eq "check" && $part eq "physical"} {
    set file $check_dir/lpm_physical.v
    lappend problems {*}[compare_ports $file [dict merge $netlist {VDD inout VSS inout}]]
    link_netlist $file
    set components [def_components $out_dir/8_final.def]
    lassign [compare_instances $file $components {}] found count
    lappend problems {*}$found

    set physical 0
    set masters [physical_masters]
    set unsupplied [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { incr physical }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                dict set unsupplied [string map {\\ {}} [$inst getName]] [$iterm getMTerm] $expected
            }
        }
    }

    # The SRAM's Liberty view has no supply pins, so the reader drops their
    # connections with a warning (STA-0201). Those are looked up in the text.
    set dropped 0
    dict for {inst terms} $unsupplied { incr dropped [dict size $terms] }
    if {[dict size $unsupplied]} {
        set channel [open $file r]
        set inst ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^ (\S+) \\?(\S+)\s+\(} $line -> master name]} {
                set inst [expr {[dict exists $unsupplied $name] ? $name : ""}]
                set connections ""
            }
            if {$inst eq ""} continue
            append connections $line
            if {![regexp {\);\s*$} $line]} continue
            dict for {mterm expected} [dict get $unsupplied $inst] {
                if {[regexp "\\.[$mterm getName]\\($expected\\)" $connections]} {
                    dict unset unsupplied $inst $mterm
                }
            }
            if {![dict size [dict get $unsupplied $inst]]} { dict unset unsupplied $inst }
            set inst ""
        }
        close $channel
    }
    set pins {}
    dict for {inst terms} $unsupplied {
        dict for {mterm expected} $terms { lappend pins "$inst/[$mterm getName]" }
    }
    if {[llength $pins]} {
        lappend problems "$file: [llength $pins] supply pins are not on VDD or VSS: [first_names $pins]"
    }
    note [format "%-16s %6d instances, %d of them fill, tap or decap, %d supply pins found in the text only" \
        [file tail $file] $count $physical [expr {$dropped - [llength $pins]}]]
}

# ------------------------------------------------------------------
# Check of the SDC of a mode
# ------------------------------------------------------------------

# Read back against the logical netlist, with the mode's clock periods and
# scan_en value, no driver or load, and check_setup giving just what it
# gives with the project's SDC on the routed block.
if {$step eq "check" && [regexp {^sdc_(\w+)$} $part -> mode]} {
    set file $check_dir/lpm_$mode.sdc
    if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
    set text [read_text $file]
    foreach command {set_driving_cell set_load} {
        if {[regexp -line "^\\s*$command\\M" $text]} { lappend problems "$file: has $command" }
    }

    set source [read_text constraints/lpm_$mode.sdc]
    set periods {}
    foreach {- clock period} [regexp -all -inline {set lpm_period\((\w+)\)\s+(\d+)} $source] {
        dict set periods $clock $period
    }
    if {![regexp {set lpm_scan_en\s+(\d)} $source -> scan_en] || [dict size $periods] != 2} {
        fail "constraints/lpm_$mode.sdc gives no clock periods or scan_en value"
    }
    # scan_en is held low at the port in func mode, and high at every scan
    # flop's SE pin in shift mode, so that the clock gates keep their arcs
    set at_port [regexp -line {^set_case_analysis \d \[get_ports \{scan_en\}\]$} $text]
    if {!$scan_en && ![regexp -line {^set_case_analysis 0 \[get_ports \{scan_en\}\]$} $text]} {
        lappend problems "$file: scan_en is not held low at the port"
    }
    if {$scan_en && $at_port} { lappend problems "$file: scan_en is held at the port" }
    set held_pins [dict create]
    foreach {- pin} [regexp -all -line -inline {^set_case_analysis 1 \[get_pins \{(\S+)/SE\}\]$} $text] {
        dict set held_pins [string map {\\ {}} $pin] 1
    }

    link_netlist $check_dir/lpm.v
    if {$scan_en} {
        set unheld {}
        set scan_count 0
        foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
            set name [string map {\\ {}} [get_full_name $flop]]
            if {[string match spare_* $name]} continue
            incr scan_count
            if {[dict exists $held_pins $name]} { dict unset held_pins $name } else { lappend unheld $name }
        }
        if {!$scan_count} { lappend problems "$check_dir/lpm.v: no scan flop" }
        if {[llength $unheld]} {
            lappend problems "$file: SE is not held high on [llength $unheld] of $scan_count scan flops: [first_names $unheld]"
        }
        if {[dict size $held_pins]} {
            lappend problems "$file: SE is held on [dict size $held_pins] cells that are not scan flops: [first_names [dict keys $held_pins]]"
        }
    } elseif {[dict size $held_pins]} {
        lappend problems "$file: SE is held high on [dict size $held_pins] pins in a mode with scan_en low"
    }
    read_sdc_strict $file
    dict for {name period} $periods {
        set clock [get_clocks -quiet $name]
        if {![llength $clock]} {
            lappend problems "$file: no clock $name"
            continue
        }
        if {abs([get_property $clock period] - $period) > 0.001} {
            lappend problems "$file: $name has a period of [get_property $clock period], the mode $period"
        }
        if {![get_property $clock is_propagated]} { lappend problems "$file: $name is not propagated" }
    }
    set reference $views_dir/reference/lpm_$mode.check_setup
    if {![file isfile $reference]} { fail "$reference is missing" }
    set expected [split [string trimright [read_text $reference] "\n"] "\n"]
    set lines [check_setup_lines]
    foreach name {expected lines} {
        set seen($name) [dict create]
        foreach line [set $name] { dict set seen($name) $line 1 }
    }
    set new {}
    foreach line $lines { if {![dict exists $seen(expected) $line]} { lappend new $line } }
    set lost {}
    foreach line $expected { if {![dict exists $seen(lines) $line]} { lappend lost $line } }
    foreach line [lrange $new 0 19] { lappend problems "$file: check_setup: $line" }
    foreach line [lrange $lost 0 19] {
        lappend problems "$file: check_setup no longer gives '$line' of constraints/lpm_$mode.sdc"
    }
    if {[llength $new] + [llength $lost] > 40} { lappend problems "$file: more check_setup differences" }
    note [format "%-16s clocks %s, scan_en %d, %d check_setup lines as constraints/lpm_%s.sdc" [file tail $file] \
        [join [lmap {name period} $periods {string cat "$name $period"}] ", "] $scan_en [llength $lines] $mode]
}

if {$step eq "check"} {
    foreach problem $problems { puts "FAIL: $problem" }
    if {[llength $problems]} { exit 1 }
    note "$part clean: $check_dir"
}

# ------------------------------------------------------------------
# Faulty copies for the check's own test
# ------------------------------------------------------------------

# lines of text without the group that opens on the line matching pattern
proc drop_group {text pattern} {
    set kept {}
    set depth 0
    set dropped 0
    foreach line [split $text "\n"] {
        if {$depth == 0 && !$dropped && [regexp $pattern $line]} { set depth 1; set dropped 1; continue }
        if {$depth > 0} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        lappend kept $line
    }
    if {!$dropped} { fail "no line matches $pattern" }
    return [join $kept "\n"]
}

# Every faulty folder links to the good views and holds one damaged file
# of its own. A link is deleted before its file is written, since writing
# through it would damage the good view.
set view_files {lpm.lef lpm_SS.lib lpm_TT.lib lpm_FF.lib lpm.gds lpm.v lpm_physical.v lpm.spef
                lpm_func.sdc lpm_shift.sdc}
proc faulty_folder {fault} {
    global views_dir view_files
    set folder $views_dir/bad_$fault
    file delete -force $folder
    file mkdir $folder
    foreach name $view_files {
        file link -symbolic $folder/$name [file normalize $views_dir/$name]
    }
    return $folder
}

proc write_damaged {fault name text} {
    set file [faulty_folder $fault]/$name
    file delete $file
    write_text $file $text
}

# lines of a file without those from the one matching start to the next
# one matching stop, both included
proc drop_lines {file start stop} {
    set kept {}
    set inside 0
    set dropped 0
    foreach line [split [read_text $file] "\n"] {
        if {!$inside && !$dropped && [regexp $start $line]} { set inside 1; set dropped 1 }
        if {!$inside} { lappend kept $line }
        if {$inside && [regexp $stop $line]} { set inside 0 }
    }
    if {!$dropped} { fail "no line of $file matches $start" }
    return [join $kept "\n"]
}

if {$step eq "damage"} {
    foreach name $view_files {
        if {![file isfile $views_dir/$name]} { fail "$views_dir/$name is missing" }
    }

    # abstract and Liberty views
    write_damaged port lpm_SS.lib [drop_group [read_text $views_dir/lpm_SS.lib] {^\s*pin\("rsp_hit"\)\s*\{}]
    write_damaged empty lpm_FF.lib ""
    # the LEF closes a pin with END and its name rather than a brace
    write_damaged supply lpm.lef [drop_lines $views_dir/lpm.lef {^\s*PIN VSS$} {^\s*END VSS$}]

    set lines [split [read_text $views_dir/lpm.lef] "\n"]
    set start [lsearch -regexp $lines {^\s*PIN VDD$}]
    set index [lsearch -start $start -regexp $lines {^\s*RECT }]
    if {$start < 0 || $index < 0} { fail "no VDD pin shape in lpm.lef" }
    lassign [regexp -inline {RECT\s+(\S+)\s+\S+\s+(\S+)} [lindex $lines $index]] - x0 x1
    set lines [lreplace $lines $index $index "        RECT  $x0 70 $x1 72 ;"]
    write_damaged pins lpm.lef [join $lines "\n"]

    # netlists and parasitics
    set text [read_text $views_dir/lpm.v]
    if {![regexp -line {^\s*(FILLER\w*)\s+(\S+)\s*\(} [read_text $views_dir/lpm_physical.v] -> master name]} {
        fail "no fill cell in lpm_physical.v"
    }
    set end [string last "endmodule" $text]
    write_damaged filler lpm.v "[string range $text 0 [expr {$end - 1}]] $master $name ();\n[string range $text $end end]"

    write_damaged physical lpm_physical.v \
        [drop_lines $views_dir/lpm_physical.v {^\s*TAPCELL\w*\s+\S+\s*\(} {\);\s*$}]

    set spef $views_dir/lpm.spef
    if {![regexp -line {^(\*\d+) rsp_hit$} [exec grep -m 1 -E {^\*[0-9]+ rsp_hit$} $spef] -> index]} {
        fail "no name of rsp_hit in $spef"
    }
    set file [faulty_folder spef]/lpm.spef
    file delete $file
    set input [open $spef r]
    set output [open $file w]
    set inside 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string first "*D_NET $index " $line] == 0} { set inside 1; set dropped 1 }
        if {!$inside} { puts $output $line }
        if {$inside && [string match "\*END*" $line]} { set inside 0 }
    }
    close $input
    close $output
    if {!$dropped} { fail "no parasitics of rsp_hit in $spef" }

    # constraints
    set lines [split [read_text $views_dir/lpm_func.sdc] "\n"]
    set kept [lsearch -all -inline -not -regexp $lines {^set_output_delay .*\{rsp_hit\}\]$}]
    if {[llength $kept] == [llength $lines]} { fail "no output delay on rsp_hit in lpm_func.sdc" }
    write_damaged sdc lpm_func.sdc [join $kept "\n"]

    # scan_en held at the port in shift mode, which leaves the gated flops untimed
    set lines [split [read_text $views_dir/lpm_shift.sdc] "\n"]
    set kept [lsearch -all -inline -not -regexp $lines {^set_case_analysis 1 \[get_pins \{\S+/SE\}\]$}]
    if {[llength $kept] == [llength $lines]} { fail "no SE pin held in lpm_shift.sdc" }
    write_damaged scan_en lpm_shift.sdc "[join $kept "\n"]\nset_case_analysis 1 \[get_ports {scan_en}\]\n"

    # layout, whose damaged copies scripts/views/gds.py writes
    foreach fault {gds_layer gds_top} { faulty_folder $fault }

    puts "faulty copies: bad_port (lpm_SS.lib without rsp_hit), bad_empty (empty lpm_FF.lib),\
          bad_supply (lpm.lef without VSS), bad_pins (lpm.lef with a VDD shape off the edges),\
          bad_filler (lpm.v with $name), bad_physical (lpm_physical.v without a tap),\
          bad_spef (lpm.spef without rsp_hit), bad_sdc (lpm_func.sdc without the delays of rsp_hit),\
          bad_scan_en (lpm_shift.sdc holding scan_en at the port)"
}

if {$step ni {lef slews lib netlist sdc check damage}} { fail "unknown step $step" }
