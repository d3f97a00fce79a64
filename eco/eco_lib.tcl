# ------------------------------------------------------------------
# eco_lib.tcl   Change lists, net lists and DEF nets of the ECO
# ------------------------------------------------------------------

proc eco_fail {message} {
    foreach line [split $message \n] { puts "FAIL: $line" }
    exit 1
}

proc read_file_text {file} {
    if {![file readable $file]} { eco_fail "$file is missing" }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file_text {file text} {
    set channel [open $file.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $file.tmp $file
}

# ------------------------------------------------------------------
# Nets of the ECO
# ------------------------------------------------------------------

# One net a line, name and reason: new, rewired, tie, clock, load
proc read_eco_nets {file} {
    set nets [dict create]
    foreach line [split [string trim [read_file_text $file]] \n] {
        if {[catch {llength $line} count] || $count != 2} { eco_fail "unparsed line '$line' in $file" }
        dict set nets {*}$line
    }
    if {![dict size $nets]} { eco_fail "$file names no net" }
    return $nets
}

# ------------------------------------------------------------------
# DEF nets
# ------------------------------------------------------------------

# The DEF as three parts: the text up to the NETS line, a dict of each
# net's entry by name in the file's order, and the text from END NETS on.
proc def_parts {file} {
    set text [read_file_text $file]
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { eco_fail "$file has no NETS section" }
    set head_end [string first "\n" $text [expr {$start + 1}]]
    set head [string range $text 0 $head_end]
    set tail [string range $text [expr {$end + 1}] end]
    set entries [dict create]
    set name ""
    set lines {}
    foreach line [split [string range $text [expr {$head_end + 1}] $end] \n] {
        if {[string match "    - *" $line]} {
            if {$name ne ""} { dict set entries $name [join $lines \n] }
            set name [lindex [split [string trimleft $line] " "] 1]
            set lines [list $line]
        } elseif {$line ne ""} {
            if {$name eq ""} { eco_fail "unparsed line '$line' before the first net of $file" }
            lappend lines $line
        }
    }
    if {$name ne ""} { dict set entries $name [join $lines \n] }
    return [list $head $entries $tail]
}

# an entry without its wiring: name, pins, use and rule
proc def_connections {entry} {
    set cut [string first "\n      + ROUTED" $entry]
    if {$cut >= 0} { set entry [string range $entry 0 [expr {$cut - 1}]] }
    return [regsub { ;$} $entry {}]
}

# The wiring of an entry as a list of items: path LAYER TAPER, point X Y
# EXT (EXT empty for the default), via NAME and rect DX0 DY0 DX1 DY1.
# Only the forms that OpenROAD writes for routed nets are read.
proc def_wiring {entry} {
    set cut [string first "+ ROUTED" $entry]
    if {$cut < 0} { return {} }
    set tokens [regexp -all -inline {\S+} [string range $entry [expr {$cut + 8}] end]]
    if {[lindex $tokens end] ne ";"} { error "wiring without its closing ';'" }
    set tokens [lrange $tokens 0 end-1]
    set items {}
    set x ""
    set y ""
    set expect layer
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {$expect eq "layer"} {
            set taper 0
            if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
                set taper 1
                incr index
            }
            lappend items [list path $token $taper]
            set expect point
            continue
        }
        switch -regexp -- $token {
            {^\($} {
                set close [lsearch -start $index -exact $tokens ")"]
                set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                if {$close < 0 || [llength $values] ni {2 3}} { error "unparsed point near '[lrange $tokens $index $index+4]'" }
                lassign $values new_x new_y ext
                if {$new_x ne "*"} { set x $new_x }
                if {$new_y ne "*"} { set y $new_y }
                foreach value [list $x $y] {
                    if {![string is integer -strict $value]} { error "unparsed point near '[lrange $tokens $index $close]'" }
                }
                if {$ext ne "" && ![string is integer -strict $ext]} { error "unparsed extension '$ext'" }
                lappend items [list point $x $y $ext]
                set index $close
            }
            {^NEW$} { set expect layer }
            {^RECT$} {
                set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
                if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
                    error "unparsed RECT near '[lrange $tokens $index $index+6]'"
                }
                foreach value $values {
                    if {![string is integer -strict $value]} { error "unparsed RECT near '[lrange $tokens $index $index+6]'" }
                }
                lappend items [list rect {*}$values]
                incr index 6
            }
            {^(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL|SHAPE|\+)$} { error "unsupported wiring keyword '$token'" }
            default { lappend items [list via $token] }
        }
    }
    return $items
}

# centre-line length of the wiring in database units
proc def_wire_length {entry} {
    set length 0
    set last {}
    foreach item [def_wiring $entry] {
        switch [lindex $item 0] {
            path  { set last {} }
            point {
                lassign $item - x y
                if {[llength $last]} {
                    incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                }
                set last [list $x $y]
            }
        }
    }
    return $length
}
