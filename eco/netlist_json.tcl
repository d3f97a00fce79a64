# ------------------------------------------------------------------
# netlist_json.tcl   Mapped netlist of lpm as Yosys JSON
# ------------------------------------------------------------------
#
# yosys -c eco/netlist_json.tcl, with NETLIST, JSON and TECH_DIR in the
# environment

yosys -import

set lib_dir $::env(TECH_DIR)/lib

# every corner view holds the same pins, so SS alone gives the directions
set libs [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib]
if {[llength $libs] != 15} { error "[llength $libs] SS Liberty files in $lib_dir, 15 expected" }
foreach lib [concat $libs $lib_dir/fakeram_256x128.lib] {
    read_liberty -lib $lib
}

# Taps and fill of a placed netlist have no Liberty view. They stay
# unknown boxes, which a cone walk refuses should it ever reach one.
read_verilog $::env(NETLIST)
hierarchy -top lpm
write_json $::env(JSON)
