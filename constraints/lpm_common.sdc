# ------------------------------------------------------------------
# lpm_common.sdc   Clocks, ports and derates shared by every mode
# ------------------------------------------------------------------
#
# Sourced by a mode file after it sets lpm_period(core_clk),
# lpm_period(cfg_clk) and lpm_scan_en. Times in ps, loads in fF.

set port_driver  BUFx4_ASAP7_75t_R
set clock_driver BUFx8_ASAP7_75t_R
set scan_pct     40

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# core_clk and cfg_clk come from one source, cfg_clk rising with every
# second core_clk edge, so both are timed together with no groups
create_clock -name core_clk -period $lpm_period(core_clk) \
    -waveform [list 0 [expr {$lpm_period(core_clk) / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk -period $lpm_period(cfg_clk) \
    -waveform [list 0 [expr {$lpm_period(cfg_clk) / 2.0}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# the SRAM has a typical view only, so its own delay carries 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

# the flow leaves scan_en free, so that shift paths get hold repair too
if {!([info exists ::lpm_scan_en_free] && $::lpm_scan_en_free)} {
    if {$lpm_scan_en} {
        # Shift mode holds scan_en high at the scan flops' SE pins, not at
        # the port. OpenSTA turns a clock gate whose test enable is held
        # high into one that passes only the falling edge, which would
        # leave every register behind a gate untimed. The gates pass the
        # clock in shift either way.
        set scan_enables {}
        foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
            if {[string match spare_* [get_full_name $flop]]} continue
            lappend scan_enables [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
        }
        if {![llength $scan_enables]} { error "no scan flop to hold scan_en at" }
        set_case_analysis 1 $scan_enables
    } else {
        # scan_en is held low in func mode
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set clock_ports [get_ports {core_clk cfg_clk}]
set data_inputs [get_ports {req_* s_axi_* core_rst_n cfg_rst_n scan_en scan_in[*]} -filter "direction == input"]
set_driving_cell -lib_cell $clock_driver -pin Y $clock_ports
set_driving_cell -lib_cell $port_driver  -pin Y $data_inputs

set_load 10 [get_ports rsp_*]
set_load 5  [get_ports s_axi_* -filter "direction == output"]
set_load 5  [get_ports scan_out[*]]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# clock port that reaches a register's clock pin, through buffers and gates
proc lpm_clock_source {clock_pin} {
    set net [get_nets -quiet -of_objects $clock_pin]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        set port [get_ports -quiet [get_full_name $net]]
        if {[llength $port]} { return [get_full_name $port] }
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} { set driver $pin }
        }
        if {$driver eq ""} break
        set cell   [get_full_name [get_cells -of_objects $driver]]
        set inputs [get_pins -quiet $cell/CLK]
        if {![llength $inputs]} { set inputs [get_pins -quiet $cell/A] }
        if {![llength $inputs]} break
        set net [get_nets -quiet -of_objects $inputs]
    }
    return ""
}

# clock of the chain behind a scan port, through buffers; core_clk until stitched
proc lpm_chain_clock {port} {
    set inward [expr {[get_property $port direction] eq "input"}]
    set net [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
        set next ""
        foreach pin [get_pins -quiet -of_objects $net] {
            set direction [get_property $pin direction]
            if {($inward && $direction ne "input") || (!$inward && $direction ne "output")} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            set clock_pin [get_pins -quiet $cell/CLK]
            if {[llength $clock_pin]} {
                set source [lpm_clock_source $clock_pin]
                if {$source ne ""} { return $source }
            }
            set onward [get_pins -quiet $cell/[expr {$inward ? "Y" : "A"}]]
            if {[llength $onward]} { set next [get_nets -quiet -of_objects $onward] }
        }
        set net $next
    }
    return core_clk
}

# core_clk: lookup request and result
set core_clock [at_mean_arrival core_clk]
set_input_delay  {*}$core_clock -max 450 [get_ports req_*]
set_input_delay  {*}$core_clock -min 0   [get_ports req_*]
set_output_delay {*}$core_clock -max 500 [get_ports rsp_*]
set_output_delay {*}$core_clock -min 0   [get_ports rsp_*]

# core_clk: reset, held two cfg_clk cycles and registered at the port
set_input_delay  {*}$core_clock -max 500 [get_ports core_rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports core_rst_n]

# cfg_clk: AXI4-Lite slave
set cfg_clock [at_mean_arrival cfg_clk]
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$cfg_clock -max 1000 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0    $axi_inputs
set_output_delay {*}$cfg_clock -max 1000 $axi_outputs
set_output_delay {*}$cfg_clock -min 0    $axi_outputs

# cfg_clk: reset, registered at the port
set_input_delay  {*}$cfg_clock -max 1000 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg_clock -min 0    [get_ports cfg_rst_n]

# scan: each port against its chain's clock
set mean_arrival(core_clk) $core_clock
set mean_arrival(cfg_clk)  $cfg_clock
foreach port [get_ports {scan_en scan_in[*] scan_out[*]}] {
    set clock  [lpm_chain_clock $port]
    set budget [expr {$lpm_period($clock) * $scan_pct / 100.0}]
    set arrival $mean_arrival($clock)
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$arrival -max $budget $port
        set_input_delay  {*}$arrival -min 0       $port
    } else {
        set_output_delay {*}$arrival -max $budget $port
        set_output_delay {*}$arrival -min 0       $port
    }
}
