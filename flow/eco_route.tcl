set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass ni {1 2 3}} {
  error "eco_route: ECO_PASS must be 1, 2 or 3, not $pass"
}
set prefix [dict get {1 eco 2 eco2 3 eco3} $pass]
set database $::env(RUN_DIR)/[dict get {1 5_3_1_eco_edit 2 5_4_1_eco_edit 3 5_5_1_eco_edit} $pass].odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer

# ECO ROUTING
# flow/eco.tcl made the edits and destroyed the wires of every net that they touched.
# Every net gets new guides from a full global route, not only the touched ones. In run route-2, with an
# incremental global route here, the router's repair rounds rerouted three trunk nets with the non-default
# rule and left each in pieces (sign-off LVS and routing: opens), while the trunk net that they did not
# touch stayed whole. Guides for the touched nets alone are the likely cause; this has not been confirmed. With 120 um channels global routing ends
# without overflow in under three minutes.
# TRUNK NETS
# The trunks keep their cells through the ECO, yet in runs route-4 and route-5 this routing left
# clk_trunk and clk_trunk_burst in pieces, with diodes added on them: the router mended their old wires
# inside the new global route's guides, which need not follow them. Their wires are destroyed here, so
# that they are routed whole from their new guides, as in the detailed-routing stage.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_nets
  }
}
puts "eco_route: wires of $trunk_nets nets with a non-default rule destroyed"

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
pin_access
# In route-18's first pass the global route ended with 28 gcells one track over, and the router took the
# double-width rule off clk_trunk_burst to relieve them (GRT-0273): more congestion rounds, so that it
# settles the overflow first.
global_route -congestion_report_file $run_dir/${prefix}_congestion.rpt -allow_congestion -congestion_iterations 100

# ROUTING
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $run_dir/${prefix}_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1

# ANTENNAS
# The delay cells' inputs are new nets, and in run route-2 16 of them broke the antenna rule (ratios up to
# 681 against 200). Up to two rounds of diodes: in route-7 the second pass's one round left
# u_train_mem.rdata[49]'s input net at 215 (sign-off's antenna check failed on it). The diodes' global
# routing allows congestion too: in route-18 it marked the guides congested, and the detailed router
# stopped on them (DRT-0352).
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  incr antenna_rounds
  remove_fillers
  repair_antennas -ratio_margin 10 -allow_congestion
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $run_dir/${prefix}_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1
}
check_antennas -report_file $run_dir/${prefix}_antennas.txt
check_name_clashes
write_db $run_dir/[dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco} $pass].odb

# The timing after the ECO is reported by the final stage, from its own extraction.
