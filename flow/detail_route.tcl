set database $::env(RUN_DIR)/5_1_grt.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer

# DETAILED ROUTING
# At 165,000 nets the router stops after 30 rounds of search and repair rather than the default 64, to
# bound the run time; violations left then stand in route_drc.rpt and in sign-off.
detailed_route -output_drc $run_dir/route_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1
write_db $run_dir/5_2_1_route.odb

# ANTENNAS
# Fill takes every free site, so a round of diode repair lifts the fill first and puts it back after.
# A diode needs its own route, so each round ends with the router, and at this size one round is allowed.
# The diodes' global routing allows congestion: in route-18's first ECO pass, the same repair without it
# marked guides congested and the detailed router stopped on them (DRT-0352).
set rounds 0
while {[check_antennas] && $rounds < 1} {
  incr rounds
  remove_fillers
  repair_antennas -ratio_margin 10 -allow_congestion
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $run_dir/route_drc.rpt \
    -droute_end_iter 30 -or_seed 42 -verbose 1
}
check_antennas -report_file $run_dir/route_antennas.txt
write_db $run_dir/5_2_route.odb
