set database $::env(RUN_DIR)/4_cts.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# ROUTING RESOURCES
# Metal2 carries most pin access, so it is reserved the most. The clock's upper tree and the trunks
# route on Metal4 and Metal5. With 0.65 on Metal2 and 0.5 on Metal3, a layout of the same floorplan at
# 52% utilization was still overflowing after 24 of 50 extra iterations, so the reserves are lower.
# Remaining overflow is reported rather than fatal, so that the run reaches detailed routing and the
# report shows where it sits.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
pin_access
global_route -congestion_report_file $run_dir/congestion.rpt -verbose -allow_congestion -congestion_iterations 30

# NO GENERAL REPAIR HERE
# Repair on the global-routing estimate does not finish at this size: repair_design had not ended its first
# pass after 20 minutes, nor hold repair of 101 endpoints (-0.07 ns) after 15. Setup and hold are repaired
# at the clock-tree stage, and what the routed design misses is left to an ECO stage on it.

# WEAK DRIVERS ON LONG WIRES
# Placement times its nets as straight Steiner trees, so it does not see a net that must go round a
# macro. In route-15's global route, lane 1's multiplier lay in the two channels either side of a burst
# bank pair: an sg13g2_xnor2_1 drove 168 fF (1.63 ns) and an sg13g2_nand3_1 175 fF (2.97 ns) round the
# bank, and the lane's held2 register missed setup by 4.81 ns, against 1.51 ns at the clock-tree stage.
# flow/weak_drivers.tcl buffers such drivers on the global routes, as the ECO stage does on the extraction.
source [file join [file dirname [info script]] weak_drivers.tcl]
buffer_weak_drivers grt 4 {estimate_parasitics -global_routing} 1

# ANTENNAS
# Diode repair here reroutes its nets through the overflow iterations of the whole design: in route-1 one
# round of 143 diodes and 366 nets had not finished after 25 minutes. Antennas are repaired after detailed
# routing instead, and this report counts what global routing leaves.
check_placement
check_antennas -report_file $run_dir/grt_antennas.txt

# FILL
# Plain fill cells only, and before detailed routing, because decap cells break the Metal1 spacing rule.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_guides $run_dir/route.guide
write_db $run_dir/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set report $run_dir/grt_timing.txt
file delete $report
foreach command {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns}
  {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3}
} {
  tee -file $report -append -quiet $command
}
