set database $::env(RUN_DIR)/4_2_cts_trunk.odb
source [file join [file dirname [info script]] setup.tcl]

# The port budgets count from the mean clock arrival, so the constraints are read once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# TIMING REPAIR
# Hold is repaired at the fast corner with a small margin, setup after it at the slow corner, so that
# hold buffers are counted in the setup slack.
estimate_parasitics -placement
# Chains of rebuffers cost up to 1.7 ns on the lanes' operand paths, so they are removed before hold
# repair, and the last setup pass only resizes, swaps pins and clones.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 8
remove_rebuffer_chains
# Removing a chain leaves its first driver on the whole wire, and sizing alone cannot mend a gate that
# has one drive strength: in route-15 an sg13g2_o21ai_1 drove 125 fF (1.53 ns) on the solver's worst
# path after the tree (-1.51 ns), into an sg13g2_buf_4 of 0.77 ns.
source [file join [file dirname [info script]] weak_drivers.tcl]
buffer_weak_drivers cts 4 {estimate_parasitics -placement} 0
repair_timing -hold -hold_margin 0.05
repair_timing -setup -repair_tns 100 -max_passes 4 -skip_buffering

# LEGALIZATION
detailed_placement
check_placement
write_db $run_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
set report $run_dir/cts_timing.txt
file delete $report
foreach command {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns}
  {report_clock_skew -setup -corner slow}
  {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3}
  {report_design_area}
} {
  tee -file $report -append -quiet $command
}
