# ------------------------------------------------------------------
# views.tcl   Abstract LEF and Liberty views of the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
set corners   {SS TT FF}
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

# {pins {name {direction use layers}} size {w h} obstructed {layer ...}}
proc lef_abstract {file} {
    set pins {}
    set obstructed {}
    set size {}
    set pin ""
    set section top
    set number 0
    foreach line [split [read_text $file] "\n"] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        switch -regexp -- $keyword {
            {^$} {}
            {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|FOREIGN|CLASS|PORT|RECT)$} {}
            {^MACRO$} {
                if {[lindex $words 1] ne "lpm"} { error "$file line $number: macro [lindex $words 1], not lpm" }
            }
            {^SIZE$} { set size [list [lindex $words 1] [lindex $words 3]] }
            {^PIN$} {
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use "" layers {}}
            }
            {^DIRECTION$} { dict set pins $pin direction [lindex $words 1] }
            {^USE$} { dict set pins $pin use [lindex $words 1] }
            {^LAYER$} {
                if {$section eq "obs"} {
                    lappend obstructed [lindex $words 1]
                } else {
                    dict with pins $pin { lappend layers [lindex $words 1] }
                }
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

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# Ports that have no arc in the func-mode views: address bits 1:0 are
# ignored, response bit 0 is always 0, and scan_en is held low.
set without_arcs {s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
                  s_axi_bresp[0] s_axi_rresp[0] scan_en}

if {$step eq "check"} {
    set check_dir $::env(VIEWS_CHECK)
    set problems {}
    set netlist [netlist_ports $out_dir/8_final.v]
    puts "netlist: [dict size $netlist] port bits"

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
        puts [format "%-12s %3d port bits, %4d tables" [file tail $file] [dict size $ports] \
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
        puts "clock arcs ordered across corners: $compared tables"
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
        puts [format "%-12s %3d pins, size %s" [file tail $file] [dict size $pins] [join [dict get $abstract size] " x "]]
    }

    foreach problem $problems { puts "FAIL: $problem" }
    if {[llength $problems]} { exit 1 }
    puts "views clean: $check_dir"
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

if {$step eq "damage"} {
    set files [list lpm.lef lpm_SS.lib lpm_TT.lib lpm_FF.lib]
    foreach fault {port supply empty} {
        file delete -force $views_dir/bad_$fault
        file mkdir $views_dir/bad_$fault
        foreach name $files { file copy $views_dir/$name $views_dir/bad_$fault/$name }
    }

    set text [read_text $views_dir/lpm_SS.lib]
    write_text $views_dir/bad_port/lpm_SS.lib [drop_group $text {^\s*pin\("rsp_hit"\)\s*\{}]

    # the LEF closes a pin with END and its name rather than a brace
    set kept {}
    set inside 0
    foreach line [split [read_text $views_dir/lpm.lef] "\n"] {
        if {[regexp {^\s*PIN VSS$} $line]} { set inside 1 }
        if {!$inside} { lappend kept $line }
        if {[regexp {^\s*END VSS$} $line]} { set inside 0 }
    }
    if {[llength $kept] == [llength [split [read_text $views_dir/lpm.lef] "\n"]]} { fail "no pin VSS in lpm.lef" }
    write_text $views_dir/bad_supply/lpm.lef [join $kept "\n"]

    write_text $views_dir/bad_empty/lpm_FF.lib ""
    puts "faulty copies: bad_port (lpm_SS.lib without rsp_hit), bad_supply (lpm.lef without VSS),\
          bad_empty (empty lpm_FF.lib)"
}

if {$step ni {lef slews lib check damage}} { fail "unknown step $step" }
