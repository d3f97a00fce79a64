# ------------------------------------------------------------------
# reports_timing_port_absent.sdc   func constraints plus an absent output
# ------------------------------------------------------------------

source constraints/lpm_func.sdc
set_output_delay -clock core_clk -max 500 [get_ports rsp_priority]
