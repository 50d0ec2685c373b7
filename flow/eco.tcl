set database $::env(RUN_DIR)/5_2_route.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# ROUTED ECO
# Repair on the global-routing estimate does not finish at 165,000 nets, and the resizer cannot work
# from an extraction (its estimates and a read SPEF do not mix, EST-0104). Hold is therefore mended here
# directly: the routed design is extracted, and every endpoint that misses hold at the fast corner gets a
# delay cell in front of it, where its setup slack can pay for one. Only the nets that this touches are
# routed again.
set block [ord::get_db_block]

# EXTRACTION
# flow/extract.tcl extracted the routed database in a session of its own; the SPEF goes into both corners.
read_spef -corner slow $run_dir/5_2_route.spef
read_spef -corner fast $run_dir/5_2_route.spef

proc timing_report {path title} {
  set handle [open $path a]
  puts $handle "== $title"
  close $handle
  foreach command {
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_tns}
    {report_check_types -max_slew -max_capacitance -max_fanout}
    {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
    {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
  } {
    tee -file $path -append -quiet $command
  }
}

set report $run_dir/eco_timing.txt
file delete $report
timing_report $report "routed, before the ECO"

# SNAPSHOT
# Every cell's master and place, and every net's pin count, so that the touched nets can be found.
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [llength [$net getITerms]]
}

# HOLD
# An endpoint that misses hold by less than the margin, and has at least setup_reserve ns of setup slack,
# gets one delay cell on its pin; five rounds, timed again between them (three left 17 endpoints
# under the margin in run route-2). Fill is lifted first so that
# the cells find room, and every cell that was placed before is locked through legalization.
set hold_margin 0.05
set setup_reserve 0.6
set delay_cell sg13g2_dlygate4sd1_1
remove_fillers
set endpoints [all_registers -data_pins]
set inserted 0
set rounds 5
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set misses {}
  set short_of_setup 0
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $hold_margin} continue
    if {[get_property $pin slack_max] < $setup_reserve} {
      incr short_of_setup
      continue
    }
    lappend misses $pin
  }
  puts "eco: before round $round, [expr {[llength $misses] + $short_of_setup}] endpoints under $hold_margin ns\
    of hold, $short_of_setup of them without $setup_reserve ns of setup slack"
  if {$round > $rounds || [llength $misses] == 0} break
  foreach pin $misses {
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_${inserted}_net
  }
  puts "eco: round $round put in [llength $misses] delay cells, $inserted in all"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
      && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net is routed again when it is new, when its pin count changed, or when one of its cells is new,
# was resized or moved. Its wires are destroyed, and global routing gives it new guides.
set changed_insts {}
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    dict set changed_insts $inst 1
    incr new_cells
    continue
  }
  lassign [dict get $before_insts $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict set changed_insts $inst 1
    incr resized_cells
  } elseif {[list $x $y] ne [$inst getLocation]} {
    dict set changed_insts $inst 1
    incr moved_cells
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
    dict set touched $net 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [$iterm getInst]]} {
      dict set touched $net 1
      break
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $new_cells new cells, $resized_cells resized, $moved_cells moved; [dict size $touched] nets to route again"
# Every net gets new guides from a full global route, not only the touched ones. In run route-2, with an
# incremental global route here, the router's repair rounds rerouted three trunk nets with the non-default
# rule and left each in pieces (sign-off LVS and routing: opens), while the trunk net that they did not
# touch stayed whole. Guides for the touched nets alone are the likely cause; this has not been confirmed. With 120 um channels global routing ends
# without overflow in under three minutes.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
pin_access
global_route -congestion_report_file $run_dir/eco_congestion.rpt -allow_congestion

# ROUTING
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $run_dir/eco_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1

# ANTENNAS
# The delay cells' inputs are new nets, and in run route-2 16 of them broke the antenna rule (ratios up to
# 681 against 200). One round of diodes, as in the detailed-routing stage.
if {[check_antennas]} {
  remove_fillers
  repair_antennas -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $run_dir/eco_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1
}
check_antennas -report_file $run_dir/eco_antennas.txt
check_name_clashes
write_db $run_dir/5_3_eco.odb

# The timing after the ECO is reported by the final stage, from its own extraction.
