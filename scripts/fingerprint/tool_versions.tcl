# ------------------------------------------------------------------
# tool_versions.tcl   Versions of the tools that build the block
# ------------------------------------------------------------------
#
# tclsh scripts/fingerprint/tool_versions.tcl FILE

source [file join [file dirname [info script]] .. lib common.tcl]
cd $project_root
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set output    [lindex $argv 0]
if {[llength $argv] != 1} { stop "one output file expected, got '$argv'" }

# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

# name, command, and the pattern whose group is the version
set tools {
    openroad  {openroad -version}     {^(\S+)$}
    yosys     {yosys -V}              {^Yosys (.+)$}
    klayout   {klayout -v}            {^KLayout (.+)$}
    iverilog  {iverilog -V}           {^Icarus Verilog version (.+)$}
    verilator {verilator --version}   {^Verilator (.+)$}
    sta       {sta -version}          {^(\S+)$}
    signoff   {signoff --version}     {^signoff (.+)$}
}

set lines {}
foreach {name command pattern} $tools {
    need_tools [list [lindex $command 0]]
    if {[catch {exec {*}$command 2>@1} text]} { stop "'$command' failed: [lindex [split $text \n] 0]" }
    set first [string trim [lindex [split [string trim $text] \n] 0]]
    if {![regexp $pattern $first -> version]} { stop "unparsed version of $name: '$first'" }
    lappend lines [format "%-10s %s" $name $version]
}

# The flow's checkout may carry no git history, and is then recorded
# as having none rather than failing.
if {![file isdirectory $flow_home]} { stop "FLOW_HOME $flow_home is not a folder" }
if {[catch {exec git -C $flow_home rev-parse HEAD 2>@1} commit]} {
    lappend lines [format "%-10s %s" flow "none, $flow_home is not a git work tree"]
} else {
    lappend lines [format "%-10s %s" flow $commit]
}

file mkdir [file dirname $output]
write_result $output [linsert $lines 0 "# written by scripts/fingerprint/tool_versions.tcl (make versions)"]
puts [join $lines \n]
puts "Versions in $output"
