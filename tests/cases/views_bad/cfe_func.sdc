current_design cfe
create_clock -name clk -period 7.3260 [get_ports {clk}]
set_clock_uncertainty -setup 0.2200 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 3.7000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[0]}]
set_output_delay 3.7000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 7.3260
