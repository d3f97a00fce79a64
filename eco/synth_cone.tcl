# ------------------------------------------------------------------
# synth_cone.tcl   Cone of the changed pins onto the spare kinds
# ------------------------------------------------------------------
#
# yosys -c eco/synth_cone.tcl, with CONE_JSON, SPARE_LIB, CONE_OUT and
# TECH_DIR in the environment

yosys -import

set cone_json $::env(CONE_JSON)
set spare_lib $::env(SPARE_LIB)/spare_count_LVT_SS.lib
set out_dir   $::env(CONE_OUT)
set lib_dir   $::env(TECH_DIR)/lib

# ------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------

# Every combinational kit cell of the corner, whatever its threshold, as
# logic, so that the cone flattens into plain gates
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] {
            read_liberty -ignore_miss_func $lib
        }
    }
}

read_json $cone_json
hierarchy -top eco_cone
flatten
opt_clean -purge
techmap
opt -fast

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

# ABC's result moves by a gate or two with the structure it starts from, so
# the cone is mapped from three starts and the fewest gates are kept.
read_liberty -overwrite -lib $spare_lib
design -save generic

set best_count 0
foreach start {plain aig gates} {
    design -load generic
    switch $start {
        aig   { aigmap }
        gates { abc -g simple }
    }
    opt -fast
    abc -liberty $spare_lib
    opt_clean -purge
    if {![regexp {(\d+) objects} [tee -q -s result.string select -count t:*] -> count]} {
        error "no gate count after mapping from the $start start"
    }
    puts "cone mapped from the $start start: $count gates"
    if {$best_count == 0 || $count < $best_count} {
        set best_count $count
        design -save best
    }
}
design -load best

tee -o $out_dir/cone_stat.txt stat -liberty $spare_lib
check -assert -mapped
write_json $out_dir/cone_mapped.json
write_verilog -noattr $out_dir/cone_mapped.v
