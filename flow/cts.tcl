set database $::env(RUN_DIR)/3_5_place_dp.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/cfe_flow.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [$block findNet clk]

# MACRO GATES
# Each macro's own clock gate drives A_CLK and A_BIST_CLK. The gates leave the register tree here and
# hang on the trunk after it, so the tree builder neither balances nor buffers them.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
  if {[[[$gate findITerm CLK] getNet] getName] ne "clk"} {
    error "gate [$gate getName] of [$inst getName] is not on clk"
  }
  [$gate findITerm CLK] disconnect
  dict set macro_gates [$inst getName] $gate
}
if {[dict size $macro_gates] != 13} {
  error "found [dict size $macro_gates] macro gates, expected 13"
}

# REGISTER TREE
# The library's fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks. The tree builder
# takes the 230 clock gates of clk as macro sinks and builds a tree of its own for them, which it then
# balances against the register tree with delay buffers ahead of both. With the gates clustered eight
# at most within 200 um, repeaters 600 um apart and a root buffer for each trunk (below), the latest
# register sink came 0.31 ns earlier at this stage on route-7's placement (2.78 ns against 3.09 ns, by the
# placement estimate; median 2.57 against 2.92 ns), while the spread from the tenth to the ninetieth
# percentile grew from 0.19 to 0.28 ns.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 600 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets -apply_ndr none

# BUFFERS BACK TO THEIR LOADS
# The tree builder sets each buffer at a point of its tree and legalizes it there. Where the point falls
# on a macro the buffer lands at the macro's far edge: in route-25 the level-6 buffers over the channel
# between whitened banks s0 and s1 stood north of bank s2, up to 480 um from their loads, and one of
# them drove two write-data registers of bank s0 over 0.15 pF of wire across banks s1 and s2. Their
# clock slew drew a buffer in each ECO pass, and the register came to 3.059 ns against the 3.0 ns
# insertion limit. A buffer of the tree that stands more than tree_buffer_reach outside the box of its
# loads moves to the box's centre, or beside the load nearest it where the centre lies on a macro, and
# its dummy loads go with it. Its input wire grows by the same length, but that wire is driven by the
# level above, which already reaches the loads' area, and now carries one load there where the long
# wires carried all of them. Buffers fed by a clock gate or the port stay: a gate cannot drive the long
# wire (route-18). Delay chains stay, since their spacing is part of their delay. Rounds repeat, since
# a moved buffer can leave the level above outside the box of its loads.
set tree_buffer_reach 100.0
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}
set buffer_moves 0
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[[$input_net getFirstOutput] getInst] getMaster] getName]]} continue
    set loads {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    if {![llength $loads]} continue
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [instance_centre $load] x y
      lappend xs $x
      lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    lassign [instance_centre $inst] driver_x driver_y
    set outside [expr {(max(0, $x_min - $driver_x, $driver_x - $x_max) + max(0, $y_min - $driver_y, $driver_y - $y_max)) \
      / double($dbu)}]
    if {$outside <= $tree_buffer_reach} continue
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    if {[on_macro $x $y]} {
      set nearest {}
      foreach load $loads load_x $xs load_y $ys {
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $load_x $load_y]
        }
      }
      lassign $nearest distance x y
    }
    foreach cell [concat [list $inst] $dummies] {
      set master [$cell getMaster]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
    }
    puts [format "clock buffer: %s moves to its %d loads, from %.0f um outside their box" [$inst getName] \
      [llength $loads] $outside]
    incr moved
  }
  incr buffer_moves $moved
  if {!$moved} break
}
puts "clock buffer: $buffer_moves tree buffers moved back to their loads"

# FANOUT SPLIT
# Where a gated net's flops lie close together, the tree builder drives all its leaf buffers from one
# root buffer, up to 32 of them (run route-1), against the library's fanout limit of 8. Such loads are
# halved along their wider spread until each part has at most 8, and each part gets a buffer of the same
# kind at its centre. Every load of the net gains the same stage, so the branch stays balanced within.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= 8} continue
  set master [[$driver getInst] getMaster]
  set part_index 0
  foreach part [split_loads $loads 8] {
    set name [[$driver getInst] getName]_split_$part_index
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / double([llength $part]))}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    [$buffer findITerm X] connect $part_net
    [$buffer findITerm A] connect $net
    incr part_index
  }
  puts "clock fanout: [$net getName] had [llength $loads] loads, now $part_index buffers"
  incr split_count
}
puts "clock fanout: $split_count nets split"

# GATES BESIDE THEIR ROOT BUFFERS
# The tree builder puts a gated branch's root buffer at the centre of its registers, wherever the placer
# left the clock gate. In route-18 u_rx_write.u_gate_a1 stood 288 um from its root buffer, with a burst
# bank pair between them: the clock layers took that net round the pair (0.22 pF routed), its
# sg13g2_slgcp_1 needed 1.24 ns to drive it, and the branch arrived at 4.62 ns against the 3.0 ns limit.
# A register clock gate more than gate_root_distance from the one buffer that it drives moves beside
# that buffer, so that the long wire is on its input, driven by the tree, and on its enable, which the
# repair after the tree times. In route-18's tree this moved only that gate; the next one stood 32 um away.
set gate_root_distance 50.0
set gate_moves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  if {$inst in [dict values $macro_gates]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {(abs($root_x - $gate_x) + abs($root_y - $gate_y)) / double($dbu)}]
  if {$distance <= $gate_root_distance} continue
  $inst setLocation $root_x [expr {$root_y + [[$root getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  incr gate_moves
  puts [format "clock gate: %s moves %.0f um to its root buffer %s" [$inst getName] $distance [$root getName]]
}
puts "clock gate: $gate_moves gates moved beside their root buffers"

# MACRO TRUNK
# For each SRAM group a root buffer at the clk pin drives the group buffer, and the group buffer a
# local buffer beside every gate of its group. Root and group nets are non-leaf clock nets, so they are
# routed on Metal4 and Metal5, and carry the double width and spacing rule.
proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_net {name pins} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach {inst pin} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $net
}

set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu) + 2.0}]

# The group buffer sits on the logic side of its group, level with the middle of its gates. The burst
# group's eight banks span its whole column, and its trunk is split in two: a buffer for each half of its
# gates (by height), level with the middle of that half, both on one root net. In route-19 the single burst
# trunk net (3.4 mm, 0.50 pF) was routed again by each ECO pass, and one of those routes reached some of
# its eight loads over 2.7 kOhm (1.5 kOhm before) with 1.16 ns of slew, which put the burst banks' clock
# 0.45 ns later and their lead over their input registers down to 0.31 to 0.68 ns. A half net's loads lie
# within half the span, whichever tree the router gives it.
set root_offset 0.0
set groups {
  burst {u_burst_mem. east 2}
  white {u_white_mem. west 1}
  train {u_train_mem. south 1}
}
set trunk_nets {}
dict for {group settings} $groups {
  lassign $settings prefix side parts
  set members {}
  dict for {macro gate} $macro_gates {
    if {[string match $prefix* $macro]} {
      set box [[$block findInst $macro] getBBox]
      lappend members [list [expr {([$box yMin] + [$box yMax]) / 2}] $gate $box]
    }
  }
  set members [lsort -integer -index 0 $members]
  # Each group has its own root buffer beside the pin. One root buffer for all three drove 0.71 pF of
  # trunk and took 0.71 ns to the burst group's buffer (placement estimate on route-7's placement).
  set root [place_cell sg13g2_buf_16 clk_trunk_root_$group [expr {$root_x + $root_offset}] $root_y]
  set root_offset [expr {$root_offset + 12.0}]
  [$root findITerm A] connect $clock_net
  set root_pins [list $root X]
  set size [expr {([llength $members] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set half [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set suffix [expr {$parts > 1 ? "${group}_$part" : $group}]
    set boxes [lmap member $half {lindex $member 2}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x_middle [expr {($x_min + $x_max) / 2.0 / $dbu}]
    set y_middle [expr {($y_min + $y_max) / 2.0 / $dbu}]
    switch $side {
      east {set location [list [expr {$x_max / double($dbu) + 30.0}] $y_middle]}
      west {set location [list [expr {$x_min / double($dbu) - 30.0}] $y_middle]}
      south {set location [list $x_middle [expr {$y_min / double($dbu) - 30.0}]]}
    }
    set group_buffer [place_cell sg13g2_buf_16 clk_trunk_buf_$suffix {*}$location]
    lappend root_pins $group_buffer A
    set group_pins [list $group_buffer X]
    foreach member $half {
      set gate [lindex $member 1]
      set gate_box [$gate getBBox]
      # Instance and net names differ, since a Verilog netlist cannot give a cell and a net one name.
      set local [place_cell sg13g2_buf_4 clk_macro_buf_[$gate getId] \
        [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}]]
      lappend group_pins $local A
      connect_net clk_macro_[$gate getId] [list $local X $gate CLK]
      dict set local_buffers [$gate getName] $local
    }
    lappend trunk_nets [connect_net clk_trunk_$suffix $group_pins]
  }
  lappend trunk_nets [connect_net clk_trunk_${group}_root $root_pins]
}

create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
write_db $run_dir/4_1_cts.odb

# MACRO OFFSET
# Each macro should see its clock about 1.0 ns before its channel registers, the flops of its own
# wrapper. Where the trunk arrives earlier than that, delay cells go between the local buffer and the
# gate, one a round on every such macro.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc macro_offset {macro} {
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
  set late {}
  set early {}
  foreach pin [get_pins -quiet $wrapper.*/CLK] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {![llength $late]} {
    error "no channel registers found for $macro"
  }
  set macro_pin [get_pins $macro/A_CLK]
  set slow [expr {[tcl::mathop::+ {*}$late] / [llength $late] - [get_property $macro_pin arrival_max_rise]}]
  set fast [expr {[tcl::mathop::+ {*}$early] / [llength $early] - [get_property $macro_pin arrival_min_rise]}]
  return [list $slow $fast]
}

# The trunk is mostly wire and the tree mostly cells, so the offset shrinks at the fast corner. A delay
# cell goes in only while the slow offset is over 1.15 ns and the fast one stays over 0.5 ns, which
# keeps the macro inputs' hold at both corners.
set delays [dict map {macro gate} $macro_gates {expr 0}]
for {set round 1} {$round <= 10} {incr round} {
  set late {}
  dict for {macro gate} $macro_gates {
    lassign [macro_offset $macro] slow fast
    puts [format "round %d %-36s offset slow %.3f fast %.3f" $round $macro $slow $fast]
    if {$slow > 1.15 && $fast > 0.5} {
      lappend late $macro
    }
  }
  if {![llength $late]} {
    break
  }
  foreach macro $late {
    set gate [dict get $macro_gates $macro]
    dict incr delays $macro
    set name clk_macro_delay_[$gate getId]_[dict get $delays $macro]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$gate getName]/CLK] \
      -buffer_name $name -net_name ${name}_net
  }
  estimate_parasitics -placement
}

set offset_report $run_dir/macro_offset.txt
set handle [open $offset_report w]
puts $handle [format "%-36s %11s %11s %6s" macro "slow (ns)" "fast (ns)" delays]
dict for {macro gate} $macro_gates {
  lassign [macro_offset $macro] slow fast
  puts $handle [format "%-36s %11.3f %11.3f %6d" $macro $slow $fast [dict get $delays $macro]]
}
close $handle
detailed_placement
check_placement
check_name_clashes
write_db $run_dir/4_2_cts_trunk.odb

# REPORTS
set report $run_dir/cts_clock.txt
file delete $report
foreach command {
  {report_clock_skew -setup -corner slow}
  {report_clock_skew -hold -corner fast}
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns}
} {
  tee -file $report -append -quiet $command
}
puts [read [open $offset_report]]
