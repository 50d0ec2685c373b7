# CLOCKS
# The tester drives both clocks from one 25 MHz source, so they are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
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

# MODE
# Shift mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set host_arrival [at_mean_arrival host_clk]

# register port
set_input_delay {*}$host_arrival -max 10.0 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$host_arrival -min 0.0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$host_arrival -max 10.0 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$host_arrival -min 0.0 [get_ports -filter "direction == output" reg_*]

# scan chains, chain 0 starting on the host clock flops
set_input_delay {*}$host_arrival -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$host_arrival -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$clk_arrival -max 10.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_arrival -max 10.0 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]

# functional, test and reset inputs
set_input_delay {*}$clk_arrival -max 10.0 [get_ports {rx_* rst_n host_rst_n scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {rx_* rst_n host_rst_n scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 10.0 [get_ports -filter "direction == input" eq_*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports -filter "direction == input" eq_*]
set_output_delay {*}$clk_arrival -max 10.0 [get_ports -filter "direction == output" eq_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports -filter "direction == output" eq_*]

# CROSSINGS
# With scan_en at 1 every scan flop loads its scan data input, so a D pin captures nothing in this mode.
# The functional crossings between the two clocks end on D pins, where the two trees' latencies differ by
# up to 1.5 ns; the chain's own crossing, through the lockup latch to a scan data pin, stays timed.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D"]
set host_data_pins [get_pins -of_objects [all_registers -clock host_clk -edge_triggered -cells] -filter "lib_pin_name == D"]
# Shift mode holds scan_en at 1, so no D pin of the clk registers captures from the host_clk side
set_false_path -hold -from [get_clocks host_clk] -to $clk_data_pins
# Shift mode holds scan_en at 1, so no D pin of the host_clk registers captures from the clk side
set_false_path -hold -from [get_clocks clk] -to $host_data_pins
