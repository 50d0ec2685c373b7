# CLOCKS
create_clock -name clk -period 7.326 [get_ports clk]
create_clock -name host_clk -period 38.462 [get_ports host_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [get_ports -filter "direction == output" eq_*]
set_load 0.020 [get_ports -filter "direction == output" {reg_* scan_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set host_arrival [at_mean_arrival host_clk]

# antenna streams
set_input_delay {*}$clk_arrival -max 2.9 [get_ports rx_*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rx_*]

# equalizer link
set_input_delay {*}$clk_arrival -max 3.7 [get_ports -filter "direction == input" eq_*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports -filter "direction == input" eq_*]
set_output_delay {*}$clk_arrival -max 3.7 [get_ports -filter "direction == output" eq_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports -filter "direction == output" eq_*]

# register port
set_input_delay {*}$host_arrival -max 17.0 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$host_arrival -min 0.0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$host_arrival -max 17.0 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$host_arrival -min 0.0 [get_ports -filter "direction == output" reg_*]

# scan and test ports, a quarter of the period
set test_budget [expr {0.25 * 7.326}]
set_input_delay {*}$clk_arrival -max $test_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$clk_arrival -max $test_budget [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]

# CROSSINGS
# Request and held data reach the clk side only through its synchronizer and qualified capture
set_max_delay 7.326 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Acknowledge and read data reach the host side only through its synchronizer and qualified capture
set_max_delay 7.326 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# RESETS
# The raw resets are asynchronous and, outside test mode, reach only their reset synchronizers
set_max_delay 7.326 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
# Reset removal is taken care of by the synchronizers, so the raw resets have no hold check
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
