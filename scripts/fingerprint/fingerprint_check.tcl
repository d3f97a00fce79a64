# ------------------------------------------------------------------
# fingerprint_check.tcl   Base-layer fingerprint of the routed block
# ------------------------------------------------------------------
#
# tclsh scripts/fingerprint/fingerprint_check.tcl write   the fingerprint of FINGERPRINT_DB and FINGERPRINT_GDS
# tclsh scripts/fingerprint/fingerprint_check.tcl check   the same, then compared with FINGERPRINT_REF
# tclsh scripts/fingerprint/fingerprint_check.tcl -bad    each changed start must fail the comparison

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set out_dir      [setting OUT_DIR build/flow]
set flow_home    [setting FLOW_HOME /opt/orfs/flow]
set database     [setting FINGERPRINT_DB $out_dir/8_final.odb]
set gds          [setting FINGERPRINT_GDS $out_dir/8_final.gds]
set output       [setting FINGERPRINT_OUT $out_dir/fingerprint.txt]
set reference    [setting FINGERPRINT_REF signoff/lpm_base.fingerprint]
set work         [setting FINGERPRINT_WORK $out_dir/fingerprint]
set script_start [clock seconds]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set generator       "generator scripts/fingerprint format 1"
set lyp             $flow_home/platforms/asap7/KLayout/asap7.lyp
set session_dir     scripts/fingerprint
set session_timeout 900
set shown_limit     20
set orientations    {R0 R90 R180 R270 MX MY MXR90 MYR90}
set statuses        {NONE UNPLACED SUGGESTED PLACED LOCKED FIRM COVER}

need_tools {openroad klayout timeout}
need_files [list $lyp $session_dir/fingerprint.tcl $session_dir/fingerprint_gds.py flow/damage.tcl]

# ------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------

# parts already made, by kind and input
set parts [dict create]

proc make_parts {database gds folder} {
    global parts session_dir session_timeout lyp
    set jobs {}
    foreach {kind input} [list database $database gds $gds] {
        if {[dict exists $parts $kind $input]} continue
        set part $folder/$kind.part
        file delete $part
        if {$kind eq "database"} {
            set command "env FINGERPRINT_DB=$input FINGERPRINT_PART=$part timeout $session_timeout\
                openroad -no_init -threads 1 -exit $session_dir/fingerprint.tcl"
        } else {
            set command "timeout $session_timeout klayout -zz -r $session_dir/fingerprint_gds.py\
                -rd gds=$input -rd lyp=$lyp -rd part=$part"
        }
        lappend jobs $kind $folder/$kind.log $command
    }
    set codes [run_parallel $jobs 2]

    set failures {}
    dict for {kind code} $codes {
        set log $folder/$kind.log
        if {$code == 124} {
            lappend failures "the $kind session timed out after $session_timeout s, log in $log"
        } elseif {$code != 0} {
            lappend failures {*}[log_faults $log] "the $kind session ended with exit code $code, log in $log"
        } elseif {![file readable $folder/$kind.part]} {
            lappend failures "the $kind session wrote no $folder/$kind.part, log in $log"
        } else {
            dict set parts $kind [expr {$kind eq "database" ? $database : $gds}] $folder/$kind.part
        }
    }
    if {[llength $failures]} { error [join $failures \n] }
    return [list [dict get $parts database $database] [dict get $parts gds $gds]]
}

proc write_fingerprint {database gds file folder} {
    global generator
    need_files [list $database $gds] error
    need_newer $gds $database error
    file mkdir $folder
    lassign [make_parts $database $gds $folder] database_part gds_part
    set database_lines [result_lines $database_part]
    set gds_lines [result_lines $gds_part]
    set design [lindex [split [lindex $database_lines 0]] 1]
    if {[lindex $gds_lines 0] ne "top $design"} {
        error "the top cell of $gds ([lindex [split [lindex $gds_lines 0]] 1]) is not the block $design of $database"
    }
    write_result $file [concat [list $generator] $database_lines [lrange $gds_lines 1 end]]
    return [parse_fingerprint $file]
}

# ------------------------------------------------------------------
# Fingerprint file
# ------------------------------------------------------------------

# every line parsed, every count held
proc parse_fingerprint {file} {
    global generator orientations statuses
    need_files [list $file] error
    set lines [split [read_text $file] \n]
    if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
    set parsed [dict create instances {} layers {}]
    set number 0

    foreach {key word pattern} {
        generator      generator      {^generator (.+)$}
        design         design         {^design (\S+)$}
        database_units database_units {^database_units (\d+)$}
        instance_count instances      {^instances (\d+)$}
    } {
        set line [next_line $file $lines $number "its $word line"]
        incr number
        if {![regexp $pattern $line -> value]} { error "unparsed line $number of $file: '$line'" }
        dict set parsed $key $value
    }
    if {"generator [dict get $parsed generator]" ne $generator} {
        error "$file was written by '[dict get $parsed generator]', not by '[lrange $generator 1 end]'"
    }

    # Fields are split rather than matched, because Tcl's regexp takes some
    # 20 s over the 450,000 lines of the block.
    set previous ""
    for {set count 0} {$count < [dict get $parsed instance_count]} {incr count} {
        set line [next_line $file $lines $number "instance [expr {$count + 1}]"]
        incr number
        set fields [split $line " "]
        lassign $fields name master x y orientation status
        if {[string match fill:* $name]} {
            set known [expr {$name eq "fill:$master" && [string is integer -strict $x] &&
                [regexp {^[0-9a-f]{64}$} $y] && $orientation eq "-" && $status eq "FILL"}]
        } else {
            set known [expr {[string is integer -strict $x] && [string is integer -strict $y] &&
                $orientation in $orientations && $status in $statuses}]
        }
        if {[llength $fields] != 6 || $name eq "" || $master eq "" || !$known} {
            error "unparsed line $number of $file: '$line'"
        }
        if {[string compare $previous $name] >= 0} { error "instance $name is out of order at line $number of $file" }
        dict set parsed instances $name [join [lrange $fields 1 end]]
        set previous $name
    }

    foreach {key word pattern} {
        gds_units   gds_units {^gds_units (\d+)$}
        layer_count layers    {^layers (\d+)$}
    } {
        set line [next_line $file $lines $number "its $word line"]
        incr number
        if {![regexp $pattern $line -> value]} { error "unparsed line $number of $file: '$line'" }
        dict set parsed $key $value
    }
    set pattern {^layer (\d+/\d+) (\S+) polygons (\d+) texts (\d+) sha256 ([0-9a-f]{64})$}
    for {set count 0} {$count < [dict get $parsed layer_count]} {incr count} {
        set line [next_line $file $lines $number "layer [expr {$count + 1}]"]
        incr number
        if {![regexp $pattern $line -> layer name polygons texts digest]} {
            error "unparsed line $number of $file: '$line'"
        }
        if {[dict exists $parsed layers $layer]} { error "layer $layer is repeated at line $number of $file" }
        dict set parsed layers $layer [list $name $polygons $texts $digest]
    }
    if {$number < [llength $lines]} {
        error "unparsed line [expr {$number + 1}] of $file after the last layer: '[lindex $lines $number]'"
    }
    return $parsed
}

proc next_line {file lines number what} {
    if {$number >= [llength $lines]} { error "$file ends early at line $number, before $what" }
    return [lindex $lines $number]
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

proc instance_change {name before after} {
    lassign [split $before] master x y orientation status
    lassign [split $after] new_master new_x new_y new_orientation new_status
    if {[string match fill:* $name]} {
        return "fill cells $master differ, $x in the reference and $new_x here, or placed otherwise"
    }
    set changes {}
    if {$master ne $new_master} { lappend changes "master $master in the reference, $new_master here" }
    if {"$x $y" ne "$new_x $new_y"} { lappend changes "location $x $y in the reference, $new_x $new_y here" }
    if {$orientation ne $new_orientation} {
        lappend changes "orientation $orientation in the reference, $new_orientation here"
    }
    if {$status ne $new_status} { lappend changes "status $status in the reference, $new_status here" }
    return "instance $name: [join $changes {, }]"
}

# the first instances by name, then every layer
proc compare_fingerprints {reference current reference_file} {
    global shown_limit
    set faults {}
    foreach key {design database_units gds_units} {
        if {[dict get $reference $key] ne [dict get $current $key]} {
            lappend faults "$key [dict get $reference $key] in the reference, [dict get $current $key] here"
        }
    }

    set before [dict get $reference instances]
    set after [dict get $current instances]
    set changed {}
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            lappend changed [list $name "instance $name ([lindex [split $value] 0]) is missing here"]
        } elseif {[dict get $after $name] ne $value} {
            lappend changed [list $name [instance_change $name $value [dict get $after $name]]]
        }
    }
    dict for {name value} $after {
        if {![dict exists $before $name]} {
            lappend changed [list $name "instance $name ([lindex [split $value] 0]) is not in the reference"]
        }
    }
    foreach pair [lrange [lsort -index 0 $changed] 0 [expr {$shown_limit - 1}]] {
        lappend faults [lindex $pair 1]
    }
    if {[llength $changed] > $shown_limit} {
        lappend faults "[expr {[llength $changed] - $shown_limit}] more instances differ"
    }

    set layers_before [dict get $reference layers]
    set layers_after [dict get $current layers]
    set layer_faults 0
    foreach layer [lsort -dictionary [dict keys [dict merge $layers_before $layers_after]]] {
        if {![dict exists $layers_after $layer]} {
            lassign [dict get $layers_before $layer] name
            lappend faults "layer $layer ($name) is missing here"
        } elseif {![dict exists $layers_before $layer]} {
            lassign [dict get $layers_after $layer] name
            lappend faults "layer $layer ($name) is not in the reference"
        } elseif {[lrange [dict get $layers_before $layer] 1 end] ne [lrange [dict get $layers_after $layer] 1 end]} {
            lassign [dict get $layers_before $layer] name polygons texts digest
            lassign [dict get $layers_after $layer] - new_polygons new_texts new_digest
            lappend faults "layer $layer ($name) differs, $polygons polygons and $texts texts in the reference,\
                $new_polygons and $new_texts here, sha256 [string range $digest 0 11] and [string range $new_digest 0 11]"
        } else {
            continue
        }
        incr layer_faults
    }

    if {[llength $faults]} {
        lappend faults "[llength $changed] of [dict size $before] instances and $layer_faults of\
            [dict size $layers_before] base layers differ from $reference_file"
    }
    return $faults
}

proc check_fingerprint {database gds file reference_file folder} {
    if {[file normalize $file] eq [file normalize $reference_file]} {
        error "the reference $reference_file is the fingerprint being written"
    }
    if {![file exists $reference_file]} { error "the reference $reference_file is missing" }
    set reference [parse_fingerprint $reference_file]
    set current [write_fingerprint $database $gds $file $folder]
    set faults [compare_fingerprints $reference $current $reference_file]
    if {[llength $faults]} { error [join $faults \n] }
    return "$database and $gds match $reference_file, [dict size [dict get $current instances]] instances and\
        [dict size [dict get $current layers]] base layers"
}

# ------------------------------------------------------------------
# Fingerprint, or its comparison
# ------------------------------------------------------------------

if {$argv ni {write check -bad}} { stop "unknown arguments '$argv', write, check or -bad expected" }

if {$argv eq "write"} {
    if {[catch {write_fingerprint $database $gds $output $work} parsed]} { stop $parsed }
    puts [format "fingerprint: %d instances and %d base layers in %s, %d bytes, %d s" \
        [dict size [dict get $parsed instances]] [dict size [dict get $parsed layers]] $output \
        [file size $output] [expr {[clock seconds] - $script_start}]]
    exit 0
}

if {$argv eq "check"} {
    if {[catch {check_fingerprint $database $gds $output $reference $work} message]} {
        foreach line [split $message \n] { puts "FAIL: $line" }
        exit 1
    }
    puts "PASS: $message, [expr {[clock seconds] - $script_start}] s"
    exit 0
}

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# The comparison must fail on each changed start, so this mode ends with
# exit code 0 when each is refused for its expected reason. The start's
# own fingerprint is every case's reference. A .tcl case changes a copy
# of the database through flow/damage.tcl. A .txt case holds lines of
# 'key value': database, gds or reference (another file), change (a GDS
# copy with one shape changed, 'shift|remove LAYER/DATATYPE'), stale (a
# GDS copy older than the database), reference_line (a reference copy
# with line N replaced, 'N TEXT') and reference_keep (its first N lines).
set bad_work $work/bad
file mkdir $bad_work
set start_fingerprint $bad_work/start.txt
if {[catch {write_fingerprint $database $gds $start_fingerprint $bad_work/start} message]} {
    stop "the start's fingerprint: $message"
}
puts "start: $database and $gds, [expr {[clock seconds] - $script_start}] s"

set cases [bad_cases fingerprint_*]
set failed 0
foreach case $cases {
    set name [file rootname [file tail $case]]
    set folder $bad_work/$name
    file delete -force $folder
    file mkdir $folder
    lassign [case_lines $case] expected lines
    if {$expected eq ""} { stop "$case gives no expected failure" }
    set changes {}
    if {[file extension $case] eq ".txt"} {
        foreach line $lines {
            if {[regexp {^(database|gds|reference|stale|reference_keep)\s+(\S+)$} $line -> key value] ||
                [regexp {^(change)\s+((?:shift|remove) \d+/\d+)$} $line -> key value] ||
                [regexp {^(reference_line)\s+(\d+ .+)$} $line -> key value]} {
                dict set changes $key $value
            } else {
                stop "unparsed line '$line' in $case"
            }
        }
    }

    set start [clock seconds]
    set case_database $database
    set case_gds $gds
    set case_reference $start_fingerprint
    set caught [catch {
        if {[file extension $case] eq ".tcl"} {
            set case_database $folder/changed.odb
            lassign [run_logged [list env DAMAGE_IN=$database DAMAGE_SCRIPT=$case DAMAGE_OUT=$case_database \
                timeout $session_timeout openroad -no_init -threads 1 -exit flow/damage.tcl] $folder/damage.log] code
            if {$code != 0} { error "the changed database could not be made, log in $folder/damage.log" }
            file mtime $case_database [file mtime $database]
        }
        dict for {key value} $changes {
            switch $key {
                database  { set case_database $value }
                gds       { set case_gds $value }
                reference { set case_reference $value }
                change {
                    lassign $value action layer
                    set case_gds $folder/changed.gds
                    lassign [run_logged [list timeout $session_timeout klayout -zz -r $session_dir/fingerprint_gds.py \
                        -rd gds=$gds -rd copy=$case_gds -rd change=$action -rd layer=$layer] $folder/change.log] code
                    if {$code != 0} { error "the changed GDS could not be made, log in $folder/change.log" }
                }
                stale {
                    set case_gds $folder/stale.gds
                    file copy -force $gds $case_gds
                    file mtime $case_gds [expr {[file mtime $database] - 3600}]
                }
                reference_line {
                    regexp {^(\d+) (.+)$} $value -> number text
                    set reference_lines [split [read_text $start_fingerprint] \n]
                    set case_reference $folder/reference.txt
                    write_text $case_reference [join [lreplace $reference_lines $number-1 $number-1 $text] \n]
                }
                reference_keep {
                    set reference_lines [split [read_text $start_fingerprint] \n]
                    set case_reference $folder/reference.txt
                    write_text $case_reference "[join [lrange $reference_lines 0 $value-1] \n]\n"
                }
            }
        }
        check_fingerprint $case_database $case_gds $folder/fingerprint.txt $case_reference $folder
    } message]
    set note ", [expr {[clock seconds] - $start}] s"
    if {[refused_by_error $name $expected $caught $message check "" "WRONG " $note]} {
        foreach file [glob -nocomplain $folder/*.odb $folder/*.gds $folder/*.txt $folder/*.part] { file delete $file }
    } else {
        incr failed
    }
}
puts [format "%d of %d changed starts refused as expected, %d s" [expr {[llength $cases] - $failed}] \
    [llength $cases] [expr {[clock seconds] - $script_start}]]
exit [expr {$failed > 0}]
