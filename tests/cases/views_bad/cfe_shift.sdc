current_design cfe
source /opt/signoff/sdc.tcl
create_clock -name clk -period 40.0000 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {scan_en}]
