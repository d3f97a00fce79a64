# ------------------------------------------------------------------
# reports_timing_port_untimed.sdc   func constraints, AXI read clock gate held
# ------------------------------------------------------------------

source constraints/lpm_func.sdc

# the test enable held high stops the rising edge at the gate in OpenSTA
set_case_analysis 1 [get_pins u_axi.u_gate_rdata.u_icg/SE]
