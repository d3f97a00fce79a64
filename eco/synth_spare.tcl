# ------------------------------------------------------------------
# synth_spare.tcl   lpm_regs mapped onto the spare gate kinds
# ------------------------------------------------------------------
#
# yosys -c eco/synth_spare.tcl, with ECO_RTL (folder holding rtl/),
# SPARE_LIB, ECO_OUT and TECH_DIR in the environment

yosys -import

set rtl_dir   $::env(ECO_RTL)
set spare_dir $::env(SPARE_LIB)
set out_dir   $::env(ECO_OUT)
set lib_dir   $::env(TECH_DIR)/lib
file mkdir $out_dir

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set spare_lib $spare_dir/spare_LVT_SS.lib

read_liberty -lib $seq_lib
read_liberty -overwrite -setattr liberty_cell -lib $spare_lib

# ------------------------------------------------------------------
# Elaboration and generic synthesis
# ------------------------------------------------------------------

read_slang -D SYNTHESIS --top lpm_regs --ignore-assertions $rtl_dir/rtl/lpm_clock_gate.sv $rtl_dir/rtl/lpm_regs.sv
setattr -unset init
hierarchy -check -top lpm_regs

synth -top lpm_regs -flatten -nofsm -run :fine
synth -top lpm_regs -noabc -run fine:
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# Flops and clock gates as in the flow, gates onto the spare kinds alone
dfflibmap -liberty $seq_lib -dont_use SDF* -dont_use DFFHQx4*
opt
setundef -zero
abc -liberty $spare_lib
opt_clean -purge

tee -o $out_dir/stat.txt stat -liberty $spare_lib
check -assert -mapped
write_verilog -noattr -noexpr $out_dir/lpm_regs.v
write_json $out_dir/lpm_regs.json
