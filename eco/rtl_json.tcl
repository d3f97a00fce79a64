# ------------------------------------------------------------------
# rtl_json.tcl   Generic netlist of lpm with flow register names
# ------------------------------------------------------------------
#
# yosys -c eco/rtl_json.tcl, with DESIGN_JSON, TECH_DIR and JSON in the
# environment

yosys -import
package require json

set design  [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top     [dict get $design top]
set lib_dir $::env(TECH_DIR)/lib

# clock gates and SRAMs stay boxes
read_liberty -lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
read_liberty -lib $lib_dir/fakeram_256x128.lib

# ------------------------------------------------------------------
# Elaboration and generic synthesis
# ------------------------------------------------------------------

# The steps of flow/synth.tcl before mapping, so that each register keeps
# the name it has in the mapped netlists
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

synth -top $top -flatten -nofsm -run :fine
synth -top $top -noabc -run fine:

chformal -remove
delete t:\$print

splitnets
yosys rename -wire t:*DFF*
opt -purge

# Resets and enables become logic in front of plain flops, as the flops
# of the kit have neither, so D is the next state.
dfflegalize -cell \$_DFF_P_ x
opt_clean -purge

write_json $::env(JSON)
