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
# On the paths that miss setup on the global routes, a driver weaker than sg13g2_buf_8 whose net holds
# over wire_cap_limit gets an sg13g2_buf_8 beside it that takes the whole net, as the ECO stage does on
# the extraction. The new buffers are legalised and their nets routed again.
set wire_cap_limit 100e-15
set wire_rounds 4
set slow_corner [sta::find_scene slow]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set seen_nets {}
set wire_buffers 0
# insert_buffer legalises each new buffer through the detailed placer, whose grid only a first
# detailed_placement builds: without it the program stopped on a division by zero.
detailed_placement
# A path is read only up to its worst stage's fix, so a round finds the next long wire behind it. The
# rounds stop when one finds no new driver.
for {set round 1} {$round <= $wire_rounds} {incr round} {
  estimate_parasitics -global_routing
  set weak_drivers {}
  # The paths are read in full before the first buffer changes the netlist under them.
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 4 \
      -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master in $macro_masters || $master in {sg13g2_buf_8 sg13g2_buf_16}} continue
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net eq "" || [$sta_net capacitance $slow_corner max] <= $wire_cap_limit} continue
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets [$net getName]]} continue
      dict set seen_nets [$net getName] 1
      lappend weak_drivers $net
    }
  }
  if {![llength $weak_drivers]} break
  global_route -start_incremental -allow_congestion
  foreach net $weak_drivers {
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {![llength $loads] || $driver eq "NULL"} continue
    set box [$driver getBBox]
    incr wire_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name grt_wire_$wire_buffers -net_name grt_wire_${wire_buffers}_net
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  puts "global route: round $round, [llength $weak_drivers] weak drivers on long wires of failing paths, a buffer beside each"
}
puts "global route: $wire_buffers buffers on long wires"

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
