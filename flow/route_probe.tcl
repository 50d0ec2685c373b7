# Global routing of the legalized placement, before the clock tree, to judge a floorplan or placement
# change in minutes. It uses the adjustments of global_route.tcl and the iteration count in
# PROBE_ITERATIONS, and writes the congestion report; nothing is saved for later stages.
set database $::env(RUN_DIR)/3_5_place_dp.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/cfe_flow.sdc

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
pin_access
# The unbuilt clock net has one pin for each register, so it is left out. The router writes its
# congestion report only when overflow is left, so an empty report stands for none once routing has ended.
file delete $run_dir/probe_congestion.rpt
global_route -congestion_report_file $run_dir/probe_congestion.rpt -verbose -allow_congestion \
  -congestion_iterations $::env(PROBE_ITERATIONS) -skip_large_fanout_nets 500
if {![file exists $run_dir/probe_congestion.rpt]} {
  close [open $run_dir/probe_congestion.rpt w]
}
