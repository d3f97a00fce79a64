# ------------------------------------------------------------------
# spare_lib.tcl   Liberty of the spare gate kinds alone
# ------------------------------------------------------------------
#
# tclsh eco/spare_lib.tcl TECH_DIR OUT_FOLDER

lassign $argv tech_dir out_folder
if {$out_folder eq ""} { error "usage: tclsh eco/spare_lib.tcl TECH_DIR OUT_FOLDER" }

# ------------------------------------------------------------------
# Spare gate kinds
# ------------------------------------------------------------------

# The ECO logic may use only these masters, the gates of every spare group.
set spare_masters {
    INVBUF  {INVx2 BUFx2}
    SIMPLE  {NAND2xp5 NOR2xp33 AND2x2 OR2x2 XOR2xp5 XNOR2xp5 NAND3xp33 NOR3xp33}
    AO      {AOI22xp5}
    OA      {OAI22xp5}
}
set corner SS

# ------------------------------------------------------------------
# Subset Liberty
# ------------------------------------------------------------------

# One file with the header of the first kit file, which the four share but
# for name and date. ABC, given the four subsets as separate files, stopped
# with status B. Cells are cut out by brace depth, one group a line.
set header {}
set cells {}
foreach {group masters} $spare_masters {
    set sources [glob -nocomplain $tech_dir/lib/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib]
    if {[llength $sources] != 1} {
        puts stderr "spare_lib.tcl: [llength $sources] Liberty files of $group LVT $corner in $tech_dir/lib"
        exit 1
    }
    set channel [open [lindex $sources 0] r]
    set lines [split [read $channel] \n]
    close $channel

    set found {}
    set depth 0
    set part header
    foreach line $lines {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell]} {
            set name [regsub {_ASAP7_75t_L$} $cell ""]
            set part [expr {$name in $masters ? "cell" : "skip"}]
            if {$part eq "cell"} { lappend found $name }
        }
        switch $part {
            header { if {![llength $cells]} { lappend header $line } }
            cell   { lappend cells $line }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 1 && $part ne "header"} { set part between }
    }

    foreach master $masters {
        if {$master ni $found} {
            puts stderr "spare_lib.tcl: $master is not in [lindex $sources 0]"
            exit 1
        }
    }
}

# ------------------------------------------------------------------
# Kit areas, and one spare a gate
# ------------------------------------------------------------------

# The second file gives every cell an area of 1, since a gate takes one
# spare whatever its size, so that ABC's area recovery on a cone minimises
# the number of gates.
file mkdir $out_folder
foreach {name cell_lines} [list spare $cells spare_count [lmap line $cells {
    regsub {^(\s*area\s*:\s*)[0-9.eE+-]+} $line {\11}
}]] {
    set target $out_folder/${name}_LVT_${corner}.lib
    set channel [open $target.tmp w]
    puts $channel [regsub {library \(\S+\)} [join $header \n] "library (${name}_LVT_${corner})"]
    puts $channel [join $cell_lines \n]
    puts $channel "\}"
    close $channel
    file rename -force $target.tmp $target
}
