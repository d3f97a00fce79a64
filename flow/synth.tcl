# ------------------------------------------------------------------
# synth.tcl   Yosys synthesis of lpm to ASAP7 cells
# ------------------------------------------------------------------
#
# yosys -c flow/synth.tcl, with the settings in the environment

yosys -import
package require json

set design    [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top       [dict get $design top]
set tech_dir  $::env(TECH_DIR)
set out_dir   $::env(OUT_DIR)
set lib_dir   $tech_dir/lib
set corner    SS

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT first, since flops and clock gates come from it. SLVT is left to the
# repair after placement, which swaps it in only where a path needs it;
# mapped freely, it took 12 to 30% of the cells against a limit of 28%.
set vt_flavours {LVT RVT}
set libs {}
foreach vt $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib] 0]
set macro_libs [list $lib_dir/fakeram_256x128.lib]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

set lib_args {}
foreach lib [concat $libs $macro_libs] { lappend lib_args -liberty $lib }

foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

set sources {}
foreach file [dict get $design files] { lappend sources $file }
set includes {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach dir [dict get $design inc] { lappend includes -I $dir }
}
set defines {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend defines -D $define }
}

read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$includes {*}$defines {*}$sources
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# State machines keep their RTL encoding. Recoded, the insert engine's four
# state registers had no partner in the RTL, and the final netlist could
# not be proved against it register by register.
synth -top $top -flatten -nofsm -run :fine
synth -top $top -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
