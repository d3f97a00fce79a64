# ------------------------------------------------------------------
# reports_timing_scan_en_port.sdc   shift constraints, scan_en held at the port
# ------------------------------------------------------------------

source constraints/lpm_shift.sdc

# the port's value reaches every clock gate's test enable
set_case_analysis 1 [get_ports scan_en]
