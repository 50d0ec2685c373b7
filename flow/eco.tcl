# Three passes. The first works on the routed design (5_2_route); the second on the first's routed result
# (5_3_eco), for what the first pass timed on global-route estimates and routing then changed. The third
# (on 5_4_eco) makes only the clock-pin buffers, the limit repairs and the hold rounds: in route-18 the
# second pass's hold cells sent two of antenna 1's write-data nets to be routed again, and the new routes
# ran 2,719 and 1,835 um against 928 and 1,035 um before (HPWL about 615 um), round the burst banks.
# Sign-off read 612.7 and 405.1 fF on their sg13g2_sdfrbpq_1 drivers (300 fF allowed) and up to 4.06 ns of
# slew on their loads, and no pass was left to see them. In route-19 an early-tree leaf that the second
# pass built read 215.6 ps of clock slew at three registers at sign-off, which the third pass then had no
# clock-pin buffer for.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass ni {1 2 3}} {
  error "eco: ECO_PASS must be 1, 2 or 3, not $pass"
}
set eco_input [dict get {1 5_2_route 2 5_3_eco 3 5_4_eco} $pass]
set eco_edit [dict get {1 5_3_1_eco_edit 2 5_4_1_eco_edit 3 5_5_1_eco_edit} $pass]
set prefix [dict get {1 eco 2 eco2 3 eco3} $pass]
set database $::env(RUN_DIR)/$eco_input.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# ROUTED ECO
# Repair on the global-routing estimate does not finish at 165,000 nets. The routed design is therefore
# mended here on its extraction: net repair, cell sizing on the worst setup paths, a delay cell on the
# synchronizers' reset pins for removal in shift, and a delay cell in front of every endpoint that misses
# hold at the fast corner, where its setup slack can pay for one. Only the nets that this touches are
# routed again (flow/eco_route.tcl).
set block [ord::get_db_block]

# EXTRACTION
# flow/extract.tcl extracted the routed database in a session of its own; read_extraction (setup.tcl)
# puts it into both corners.
read_extraction $run_dir/$eco_input.spef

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

set report $run_dir/${prefix}_timing.txt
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

# SETUP
# Cells on the worst paths are sized up, timed on the extraction. No buffer is added or removed and no
# pin swapped, so every net keeps its pins and only the nets of resized cells are routed again. The
# resizer needs global routing to re-estimate the nets it touches (without it, swapping a cell's master
# stops the program in the router's callback), so it runs in incremental mode. Where the resizer cannot
# build a net's tree from its global route (RSZ-0074), that net and its driver are held as they are and
# the repair goes on.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental -allow_congestion

# CLOCK PIN SLEW
# Some registers hang far from their clock driver: gated nets whose few registers spread with their data
# (the whitening unit's rounding bias over 650 um) and registers left on a net that also drives the tree's
# next buffers. In route-3 sign-off read 228.5 ps at seven such clock pins against 150 ps at the typical
# corner. Every register clock pin over clock_pin_slew at the slow corner gets a buffer of its own in front
# of it, placed beside it: its edge is then the buffer's, and the pin's latency grows by that buffer.
# The third pass takes only pins near sign-off's limit, since each buffer adds latency and insertion delay
# had 78 ps to spare in route-19: there the pins over 150 ps at the typical corner read 0.363 ns at the slow
# one (215.6 ps typical), the next 0.235 ns (under the limit), and 82 pins read over 0.15 ns at the slow
# corner; 7 read over 0.22 ns. The first two passes take pins over 0.20 ns: in route-20 the first pass's
# buffers at 0.15 ns took burst bank a1_s0's write-data registers, 0.235 ns at the slow corner, from 2.63
# to 3.14 ns against the 3.0 ns insertion limit, each buffer beside its register at the end of the leaf's
# long wire (0.45 ns on that stage).
# A pin that such a buffer would take past clock_buffer_latency_limit (its arrival plus
# clock_buffer_delay) gets an sg13g2_buf_8 beside the net's driver instead, which then drives that
# register's branch alone: the branch's wire no longer carries the rest of the net.
set clock_pin_slew [expr {$pass < 3 ? 0.20 : 0.22}]
set clock_buffer_delay 0.45
set clock_buffer_latency_limit 2.9
set clock_buffers 0
set clock_buffers_at_driver 0

# A leaf driver that stands away from every one of its registers first moves to their centre, so that
# its long wire is on its input and its registers hang on a short net. In route-14 a gated leaf of the
# equalizer port FIFO stood north of a whitened bank pair and its registers south of it: the 215 fF net
# went round the pair, every register on it read 0.22 ns of clock slew, and the buffers that each then got
# took five of them to 3.048 ns against the 3.0 ns insertion limit (its driver's output: 2.712 ns). The
# driver must be a buffer of the tree that drives registers only, every one of them over clock_pin_slew
# and more than leaf_move_distance from it. The second ECO pass times the moved nets routed, and gives a
# register still over the slew its buffer as below.
set moved_leaf_pins {}
# The third pass moves no leaf: the routing after it would be judged by no later pass.
if {$pass < 3} {
  set leaf_move_distance 100.0
  set leaf_moves 0
  set leaf_nets {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    if {[get_property $pin slew_max] <= $clock_pin_slew} continue
    set net [sta::sta_to_db_net [get_nets -quiet -of_objects $pin]]
    if {$net eq "NULL" || $net eq ""} continue
    dict set leaf_nets [$net getName] $net
  }
  set dbu [$block getDefUnits]
  dict for {name net} $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} continue
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks {}
    set sum_x 0
    set sum_y 0
    set movable 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set sink_pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$inst findITerm D] eq "NULL" || $sink_pin eq "" || [get_property $sink_pin slew_max] <= $clock_pin_slew} {
        set movable 0
        break
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {hypot($x - $driver_x, $y - $driver_y) / $dbu <= $leaf_move_distance} {
        set movable 0
        break
      }
      lappend sinks $sink_pin
      incr sum_x $x
      incr sum_y $y
    }
    if {!$movable || ![llength $sinks]} continue
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    $driver_inst setLocation $centre_x $centre_y
    $driver_inst setPlacementStatus PLACED
    incr leaf_moves
    foreach sink_pin $sinks {
      dict set moved_leaf_pins [get_full_name $sink_pin] 1
    }
    puts [format "eco: clock leaf %s moves %.0f um to the centre of its %d registers" [$driver_inst getName] \
      [expr {hypot($centre_x - $driver_x, $centre_y - $driver_y) / $dbu}] [llength $sinks]]
  }
  puts "eco: $leaf_moves clock leaf drivers moved to their registers"
}

# The macros' clock pins are left alone: their trunk sets their offset (DR-12).
# A pin whose driver is already its own buffer from an earlier pass gets no second one. Its slew is its
# own wire's: a buffer beside that driver adds its delay and leaves the wire as it was. In route-25 one
# write-data register of whitened bank s0 had a buffer beside its driver from each of the three passes,
# and the second and third took it from about 2.76 to 3.059 ns against the 3.0 ns insertion limit.
set clock_pins_own_buffer 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
  if {[get_property $pin slew_max] <= $clock_pin_slew} continue
  # The moved leaves' nets still carry their old extraction here; the second pass judges them routed.
  if {[dict exists $moved_leaf_pins [get_full_name $pin]]} continue
  set clock_driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
  if {$clock_driver ne "NULL" && [regexp {^eco[0-9]*_clock_} [[$clock_driver getInst] getName]]} {
    incr clock_pins_own_buffer
    continue
  }
  incr clock_buffers
  if {[get_property $pin arrival_max_rise] + $clock_buffer_delay > $clock_buffer_latency_limit
      && $clock_driver ne "NULL"} {
    incr clock_buffers_at_driver
    set dbu [$block getDefUnits]
    set box [$clock_driver getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name ${prefix}_clock_$clock_buffers -net_name ${prefix}_clock_${clock_buffers}_net
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
      -buffer_name ${prefix}_clock_$clock_buffers -net_name ${prefix}_clock_${clock_buffers}_net
  }
}
puts "eco: $clock_buffers register clock pins over $clock_pin_slew ns of slew, a buffer before each,\
  $clock_buffers_at_driver of them beside the net's driver"
puts "eco: $clock_pins_own_buffer register clock pins over $clock_pin_slew ns of slew already on a buffer of their own"

# SKEW CELLS NEAR THE INSERTION LIMIT
# The first two passes move gated groups by skew cells up to 2.9 ns at the slow corner, timed before the
# routing that follows them. In route-21 the routing put 1,198 register clock pins over 2.9 ns and the
# latest at 3.015 ns (the flow's timer on the final extraction), against the 3.0 ns insertion limit. In the
# third pass, the nearest skew cell above each register clock pin over skew_final_limit becomes an
# sg13g2_buf_2 (about 0.1 ns less at the slow corner), or goes if it is one already, in up to three
# rounds timed again between them. Those groups' captures lose the same from their setup slack.
set skew_final_limit 2.95
set skew_small_cell sg13g2_buf_2
if {$pass == 3} {
  set skew_swaps 0
  set skew_removals 0
  for {set round 1} {$round <= 3} {incr round} {
    set cells {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival <= $skew_final_limit} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *_skew_* [$inst getName]]} {
          dict set cells [$inst getName] $inst
          break
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          set net [[$inst findITerm A] getNet]
        } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
          set net [[$inst findITerm CLK] getNet]
        } else {
          break
        }
      }
    }
    if {![dict size $cells]} break
    dict for {name inst} $cells {
      if {[[$inst getMaster] getName] eq $skew_small_cell} {
        remove_buffers [list $name]
        incr skew_removals
      } else {
        $inst swapMaster [[ord::get_db] findMaster $skew_small_cell]
        incr skew_swaps
      }
    }
    puts "eco: skew cells near the insertion limit, round $round: [dict size $cells] cells"
  }
  puts "eco: $skew_swaps skew cells made $skew_small_cell, $skew_removals removed, for clock pins over $skew_final_limit ns"
}

# LIMITS ON THE EXTRACTION
# Net repair below sizes nets on its own wire estimates, which run straight past the macros. In route-5
# sign-off still read 148 fF on burst bank a0_s3's A_DOUT pins (64 fF allowed), 1.03 ns of slew on its
# address pins (0.595 ns) and up to 382 fF on the drivers of antenna 0's write data (300 fF): their routes
# go round the macros. Here the pins come from the extraction, as sign-off reads it:
# - a macro output over its capacitance drives a buffer beside the pin, which takes the net;
# - a macro input over its slew is driven by a buffer of its own beside the pin, whose input allows
#   2.5 ns of slew at the slow corner;
# - any other driver over its capacitance or slew has its loads split in two by position, each half
#   behind a buffer at the half's centre, and a buffer beside the driver takes the two halves. In
#   route-7 the split alone left the driver on two long wires: sign-off read 379 fF on an sg13g2_buf_1
#   (300 fF allowed) and 2.94 ns of slew behind an sg13g2_nand3_1 that drove 217 fF. With one load, the
#   buffer beside the driver takes that load.
# A pin within limit_margin of its limit counts as over it. The flow's timer counts no capacitance miss
# of under 1 fF, and sign-off's extraction differs from the flow's by about that: in route-11 a burst
# bank's A_DOUT[45] read 64.67 fF against 64 fF in both, and only sign-off counted it.
set limit_margin 0.02
proc limit_violators {checks} {
  set path $::run_dir/${::prefix}_limits.txt
  tee -file $path -quiet "report_check_types $checks -max_count 2000 -digits 4"
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)} $line -> name limit slack]} {
      if {$slack < $::limit_margin * $limit && $name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $handle
  return $pins
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A place 3 um outside the macro's edge nearest to the pin, in microns.
proc beside_macro {iterm} {
  lassign [pin_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(3.0 * [$::block getDefUnits])}]
  set edges [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
    [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  switch $nearest {
    bottom { set y [expr {[$box yMin] - $gap}] }
    top { set y [expr {[$box yMax] + $gap}] }
    left { set x [expr {[$box xMin] - $gap}] }
    right { set x [expr {[$box xMax] + $gap}] }
  }
  set dbu [$::block getDefUnits]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A pin of the report, as instance and pin of the database.
proc odb_iterm {name} {
  set slash [string last / $name]
  # The database escapes the brackets in instance names; the report prints them bare.
  set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# The database's instance names carry the escapes that get_pins needs.
proc sta_pin {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

set limit_buffers 0
set split_nets 0
set seen_nets {}
foreach name [limit_violators {-max_slew -max_capacitance}] {
  set iterm [odb_iterm $name]
  if {$iterm eq "NULL"} {
    error "eco: $name, over a limit, is not a pin of the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets [$net getName]]} continue
  set macro [expr {[[[$iterm getInst] getMaster] getName] in $macro_masters}]
  incr limit_buffers
  set buffer ${prefix}_limit_$limit_buffers
  if {$macro && [$iterm isOutputSignal]} {
    dict set seen_nets [$net getName] 1
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [sta_pin $other]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [beside_macro $iterm] \
      -buffer_name $buffer -net_name ${buffer}_net
  } elseif {$macro} {
    # The functional and BIST pins of one macro on one net share the buffer.
    dict set seen_nets [$net getName] 1
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$iterm getInst] && [$other isInputSignal]} {
        lappend loads [sta_pin $other]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [beside_macro $iterm] \
      -buffer_name $buffer -net_name ${buffer}_net
  } else {
    dict set seen_nets [$net getName] 1
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [concat [pin_centre $other] [list $other]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: [$net getName], over a limit, has no driver in the database"
    }
    set dbu [$block getDefUnits]
    set driver_place [lmap value [pin_centre $driver] {expr {double($value) / $dbu}}]
    if {[llength $loads] < 2} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta_pin [lindex $loads 0 2]]] \
        -location $driver_place -buffer_name ${buffer}_0 -net_name ${buffer}_0_net
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set part 0
    set part_inputs {}
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      incr part
      set sx 0
      set sy 0
      set group_pins {}
      foreach load $group {
        lassign $load x y load_iterm
        incr sx $x
        incr sy $y
        lappend group_pins [sta_pin $load_iterm]
      }
      set count [llength $group]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group_pins \
        -location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]] \
        -buffer_name ${buffer}_$part -net_name ${buffer}_${part}_net
      # insert_buffer appends a number to the name it is given, so the new buffer is found as the
      # driver of a load it took.
      set part_driver [[[lindex $group 0 2] getNet] getFirstOutput]
      if {$part_driver eq "NULL" || [[$part_driver getInst] getName] eq [[$driver getInst] getName]} {
        error "eco: no buffer took the loads of part $part of [$net getName]"
      }
      lappend part_inputs [sta_pin [[$part_driver getInst] findITerm A]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $part_inputs -location $driver_place \
      -buffer_name ${buffer}_0 -net_name ${buffer}_0_net
    incr split_nets
  }
}
puts "eco: $limit_buffers pins or nets over a slew or capacitance limit on the extraction,\
  $split_nets of them split in two"

# The third pass makes none of the edits from here to global routing's end.
set held_nets {}
if {$pass < 3} {
  # USEFUL SKEW IN THE WHITENING PIPELINE
  # The whitening datapath crosses the die from the burst read register by the west column to the whitened
  # banks by the east edge. Its derotation has no register of its own (the read-to-write loop holds 10
  # cycles) and misses setup, while the stages behind it have slack at their outputs. Each of the pipeline's
  # clock gates, the last stage first, gets delay cells between the gate and its first tree buffer: its
  # registers' clock moves by half the difference between their output and input slack, no later than
  # skew_latency_limit at the slow corner (the 3.0 ns insertion limit less a margin), and by no more at the
  # fast corner than their data inputs' hold slack less skew_hold_margin (as skew_figures below counts
  # it). The second pass finds the cells in place and leaves them.
  set skew_latency_limit 2.9
  set skew_hold_margin 0.08
  set skew_hold_setup 1.0
  set skew_cell sg13g2_dlygate4sd1_1
  set skew_gates {
    u_whiten.u_acc_gate.u_cell
    u_whiten.u_product_gate.u_cell
    u_whiten.u_operand_gate.u_cell
    u_whiten.gen_held\\[0\\].u_gate.u_cell
    u_whiten.gen_held\\[1\\].u_gate.u_cell
    u_whiten.gen_held\\[2\\].u_gate.u_cell
    u_whiten.gen_held\\[3\\].u_gate.u_cell
  }

  # Register clock pins below a net, through the tree's buffers and delay cells. The tree's dummy loads
  # (cells with no output net) end there.
  proc clock_sink_pins {net {strict 1}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm D] ne "NULL"} {
          lappend sinks $iterm
        } elseif {$strict} {
          error "eco: clock net [$net getName] reaches [$inst getName] ($master) in the whitening pipeline"
        } else {
          return {}
        }
      }
    }
    return $sinks
  }

  proc skew_figures {sinks} {
    set data_pins {}
    set group {}
    set input_setup 1e9
    set output_setup 1e9
    set input_hold 1e9
    set latest_slow -1e9
    set latest_fast -1e9
    foreach clock_iterm $sinks {
      set inst [$clock_iterm getInst]
      set clock_pin [sta_pin $clock_iterm]
      set latest_slow [expr {max($latest_slow, [get_property $clock_pin arrival_max_rise])}]
      set latest_fast [expr {max($latest_fast, [get_property $clock_pin arrival_min_rise])}]
      set data_pin [sta_pin [$inst findITerm D]]
      set data_setup [get_property $data_pin slack_max]
      if {$data_setup < $::skew_hold_setup} {
        lappend data_pins $data_pin
      }
      dict set group [get_full_name [get_cells -of_objects $clock_pin]] 1
      set input_setup [expr {min($input_setup, $data_setup)}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set output_setup [expr {min($output_setup, [get_property [sta_pin $output] slack_max])}]
        }
      }
    }
    # Hold counts the data pins with under skew_hold_setup ns of setup slack, since the hold rounds below
    # put a delay cell in front of the others, and only the paths that start outside the group: one
    # between two of its registers keeps its slack when the whole group moves. In route-20 after the
    # first pass, lane 0's total register read 0.19 ns of hold at its low bits, from the early-clocked
    # fold flag, and these bits had the sum stage's whole carry chain of setup slack. Where an endpoint's
    # hold_paths worst paths all start inside, the last of them bounds the ones outside.
    set hold_paths 4
    set endpoints {}
    if {![llength $data_pins]} {
      return [list $input_setup $output_setup $input_hold $latest_slow $latest_fast]
    }
    foreach path [find_timing_paths -path_delay min -corner fast -to $data_pins -endpoint_path_count $hold_paths \
        -group_path_count [expr {$hold_paths * [llength $data_pins]}]] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$start_cell eq "" || ![dict exists $group [get_full_name $start_cell]]} {
        set input_hold [expr {min($input_hold, $slack)}]
        dict set endpoints $endpoint outside
      } elseif {![dict exists $endpoints $endpoint] || [lindex [dict get $endpoints $endpoint] 0] ne "outside"} {
        dict lappend endpoints $endpoint $slack
      }
    }
    dict for {endpoint slacks} $endpoints {
      if {[lindex $slacks 0] ne "outside" && [llength $slacks] >= $hold_paths} {
        set input_hold [expr {min($input_hold, [tcl::mathfunc::max {*}$slacks])}]
      }
    }
    return [list $input_setup $output_setup $input_hold $latest_slow $latest_fast]
  }

  set dbu [$block getDefUnits]
  set skew_cells 0

  # Delay cells after one gate, as above, by half the difference between its registers' output and input
  # setup slack, within the latency and hold bounds.
  proc skew_gate {gate_name} {
    global block dbu prefix skew_cell skew_cells skew_latency_limit skew_hold_margin
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "eco: no clock gate $gate_name"
    }
    set gate_output [[$gate findITerm GCLK] getNet]
    set sinks [clock_sink_pins $gate_output]
    lassign [skew_figures $sinks] input_setup output_setup input_hold latest_slow latest_fast
    set wanted [expr {min(($output_setup - $input_setup) / 2.0, $skew_latency_limit - $latest_slow)}]
    set hold_room [expr {$input_hold - $skew_hold_margin}]
    puts [format "eco: skew %s: %d registers, setup in %.3f out %.3f, hold in %.3f, latest %.3f ns; wanted %.3f ns" \
      $gate_name [llength $sinks] $input_setup $output_setup $input_hold $latest_slow $wanted]
    set added_slow 0.0
    set added_fast 0.0
    set step_slow 0.0
    set step_fast 0.0
    while {$added_slow + max($step_slow, 0.05) <= $wanted
           && $added_fast + $step_fast <= $hold_room} {
      set loads {}
      set load_iterm {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta_pin $iterm]
          set load_iterm $iterm
        }
      }
      incr skew_cells
      insert_buffer -buffer_cell $skew_cell -load_pins $loads \
        -location [lmap value [pin_centre [$gate findITerm GCLK]] {expr {double($value) / $dbu}}] \
        -buffer_name ${prefix}_skew_$skew_cells -net_name ${prefix}_skew_${skew_cells}_net
      lassign [skew_figures $sinks] input_setup_now output_setup_now input_hold_now latest_slow_now latest_fast_now
      # A cell that went past either bound is taken out again: its delay depends on the wire it drives.
      if {$latest_fast_now - $latest_fast > $hold_room || $latest_slow_now - $latest_slow > $wanted} {
        set skew_inst [[[$load_iterm getNet] getFirstOutput] getInst]
        if {[[$skew_inst getMaster] getName] ne $skew_cell} {
          error "eco: the skew cell after $gate_name is not the driver of its loads"
        }
        remove_buffers [list [$skew_inst getName]]
        incr skew_cells -1
        break
      }
      set step_slow [expr {$latest_slow_now - $latest_slow - $added_slow}]
      set step_fast [expr {$latest_fast_now - $latest_fast - $added_fast}]
      set added_slow [expr {$latest_slow_now - $latest_slow}]
      set added_fast [expr {$latest_fast_now - $latest_fast}]
    }
    lassign [skew_figures $sinks] input_setup output_setup input_hold latest_slow latest_fast
    puts [format "eco: skew %s: +%.3f ns slow, +%.3f ns fast; setup in %.3f out %.3f, hold in %.3f" \
      $gate_name $added_slow $added_fast $input_setup $output_setup $input_hold]
  }

  if {$pass == 1} {
    foreach gate_name $skew_gates {
      skew_gate $gate_name
    }
  }
  puts "eco: $skew_cells delay cells for skew in the whitening pipeline"

  # USEFUL SKEW AT FAILING CAPTURE GATES
  # Most register sinks of clk hang on one tree and the clock gates on another, which meet only at the
  # clk pin: the flow's 5% early and late derates then act on both whole branches, and a path from a free
  # register into a gated one has no common clock path to credit. In route-20 after the first ECO pass,
  # lane 0's stage_sample[2] (clocked at 2.70 ns, late) reached its total register behind the lane's TOTAL
  # gate (2.06 ns early, 2.27 late) at -0.46 ns, while that register's outputs had 0.54 ns of setup slack;
  # the solver's and the re-estimation's worst captures stood the same way. Every register gate (not a
  # macro's, and not an early-tree copy) behind which a failing path ends gets the skew above, worst
  # first, capture_skew_gates at most and once in all passes: a gate that already drives a skew cell is
  # left. A gate whose tree reaches anything but buffers and registers is left too.
  set capture_skew_gates 40
  proc clock_gate_above {net} {
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        return $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
  set capture_gates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set iterm [odb_iterm [get_full_name [get_property $path endpoint]]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
    set clock_iterm [[$iterm getInst] findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set gate [clock_gate_above [$clock_iterm getNet]]
    if {$gate eq "" || [string match *_early_* [$gate getName]] || [$gate getName] in $skew_gates
        || [dict exists $capture_gates [$gate getName]]} continue
    set skewed 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq $skew_cell} {
        set skewed 1
      }
    }
    if {$skewed || ![llength [clock_sink_pins [[$gate findITerm GCLK] getNet] 0]]} continue
    dict set capture_gates [$gate getName] [get_property $path slack]
    if {[dict size $capture_gates] >= $capture_skew_gates} break
  }
  set skew_before $skew_cells
  dict for {gate_name slack} $capture_gates {
    puts [format "eco: capture skew %s: failing path at %.3f ns" $gate_name $slack]
    skew_gate $gate_name
  }
  puts "eco: [expr {$skew_cells - $skew_before}] delay cells for skew at [dict size $capture_gates] failing capture gates"

  # EARLY CLOCK FOR LAUNCH REGISTERS WITH SETUP TO SPARE
  # In route-11 the derotation's setup misses (-0.40 to -0.44 ns at sign-off) started at the sample select
  # and at the phasor's recoded digits, whose data inputs had 4.3 to 6.3 ns of setup slack, and whose clocks
  # arrived at 2.27 to 2.47 ns, late in their trees. In route-13 the same held for the lanes' stage flags
  # (stage_sample[2] at 2.48 ns into the accumulators, -0.43 ns), and in route-14 for the burst read
  # register's sample word (rd_data[72] to rd_data[95], 1.5 to 2.4 ns of input slack, -0.20 ns into the
  # derotation, clocked at 2.68 ns). Each group below takes its clock from a
  # small tree of its own, hung on a net higher up its tree: the lowest net whose arrival, with
  # early_tree_delay for the new tree, lies at or before the registers' latest clock arrival less the wanted
  # advance, and whose driver can take the new loads within the fanout limit of 8. The wanted advance is
  # half the difference between the input and output setup slack, and no more than early_advance_limit.
  # A move that leaves less hold slack than skew_hold_margin at the fast corner, or a clock gate copy
  # without setup, is undone, and the next net down is tried. Hold slack here counts only outputs whose
  # endpoints have less than early_hold_setup ns of setup slack: the hold repair below puts a delay cell in
  # front of the others. That leaves out the scan path to the next register of the chain, whose hop has
  # the shift period's setup slack. In route-13 the next stage flag bounded a lane's advance to 0.19 ns at
  # 0.27 ns of hold, with over 3 ns of setup slack at its input.
  #
  # The new tree has two levels. Registers are split by place into clusters of at most early_leaf_size,
  # each behind a leaf driver beside it, and the leaves into groups of at most early_feed_size behind a
  # feeder. A feeder stands beside the tap's driver and drives the long wire itself, so the tap net, which
  # clocks the rest of its tree, gains one short branch per feeder. In route-13 one sg13g2_buf_16 took all 56 digit registers: sign-off read 56 loads against a
  # fanout limit of 8 and 180 ps of clock slew against 150 ps. Where the tap lies above the registers'
  # clock gate, each leaf driver is a copy of that gate, with the same enable and test pins, so that the
  # registers keep their gating; an sg13g2_slgcp_1 reads about 105 ps of slew at 23 fF at the typical
  # corner, which sets the leaf size. In route-17 such a copy drove six of the burst read word's registers
  # over 65 um, four of them got a clock-pin buffer each in the second pass, and the two left on the net
  # read 161 ps at the typical corner against 150 ps: leaves now take four registers. The second pass finds
  # the trees in place and leaves them; it builds new ones only for the failing paths' startpoints below.
  set early_feed_cell sg13g2_buf_8
  set early_leaf_cell sg13g2_buf_4
  set early_leaf_size 4
  set early_feed_size 7
  set early_fanout_limit 8
  set early_tree_delay 0.3
  set early_advance_limit 0.9
  set early_gate_masters {sg13g2_slgcp_1}
  set early_hold_setup 1.0
  set early_groups {
    {u_whiten.sample_gate*}
    {u_whiten.sin_digits* u_whiten.cos_digits* u_whiten.sin_negated*}
    {u_burst_mem.rd_data?7[2-9]?* u_burst_mem.rd_data?8[0-9]?* u_burst_mem.rd_data?9[0-5]?*}
  }
  # The lane flags sit under different branches of the tree, whose lowest common net is too early for
  # their hold, so each takes a tree of its own. Synthesis may name stage_metric[2] after its alias.
  foreach lane {0 1} {
    foreach flags {stage_sample?2? stage_first?2? stage_mac?2? stage_fold?2? stage_round_first?2?
                   {stage_metric?2? negate_product}} {
      lappend early_groups [lmap flag $flags {string cat gen_lane?$lane?.u_lane. $flag *}]
    }
  }

  # Patterns match names with the database's escapes taken out; ? stands for a bracket.
  # Registers on a port path keep their clock: sign-off holds their arrivals within 0.5 ns of the mean
  # (in route-14 the early tree took u_whiten.sin_digits[2], the last register of a scan chain, to 1.675 ns
  # against a mean of 2.387). A register counts as one when a port reaches its D or SCD pin, or its Q
  # reaches a port, through buffers and delay cells only.
  proc buffered_net {net direction} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
        if {$direction eq "out" && [$iterm isInputSignal]} {
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        } elseif {$direction eq "in" && [$iterm isOutputSignal]} {
          lappend nets [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    return 0
  }

  proc port_register {inst} {
    foreach pin {D SCD} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [buffered_net [$iterm getNet] in]} {
        return 1
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [buffered_net [$iterm getNet] out]} {
        return 1
      }
    }
    return 0
  }

  proc early_registers {patterns} {
    set regs {}
    set ::early_matched 0
    foreach inst [$::block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
          incr ::early_matched
          if {[string match *_early_*_leaf_*_net [[[$inst findITerm CLK] getNet] getName]]} {
            puts "eco: early: [$inst getName] already has an early clock"
          } elseif {[port_register $inst]} {
            puts "eco: early: [$inst getName] is on a port path and keeps its clock"
          } else {
            lappend regs $inst
          }
          break
        }
      }
    }
    return $regs
  }

  # Setup slack at the data inputs and outputs, hold slack at the outputs (fast corner), latest clock.
  proc early_figures {regs} {
    set input_setup 1e9
    set output_setup 1e9
    set output_hold 1e9
    set latest -1e9
    foreach inst $regs {
      set latest [expr {max($latest, [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise])}]
      set input_setup [expr {min($input_setup, [get_property [sta_pin [$inst findITerm D]] slack_max])}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set output_setup [expr {min($output_setup, [get_property [sta_pin $output] slack_max])}]
        }
      }
    }
    set cells [get_cells -of_objects [lmap inst $regs {sta_pin [$inst findITerm CLK]}]]
    # Path ends go stale once a pin's slack is asked for, so they are read out first.
    set ends {}
    foreach path [find_timing_paths -path_delay min -from $cells -group_path_count 400 -endpoint_path_count 1] {
      if {[get_property [$path pin] lib_pin_name] ne "SCD"} {
        lappend ends [list [$path pin] [get_property $path slack]]
      }
    }
    foreach end $ends {
      lassign $end endpoint hold
      if {[get_property $endpoint slack_max] < $::early_hold_setup} {
        set output_hold [expr {min($output_hold, $hold)}]
      }
    }
    return [list $input_setup $output_setup $output_hold $latest]
  }

  # The nets above a register's clock pin, lowest first, through the tree's buffers and at most one clock
  # gate: each with the slow arrival at its driver, its load count, and the gate that lies between it and
  # the register (empty below the gate).
  proc clock_ancestors {inst} {
    set chain {}
    set gate {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      lappend chain [list $net [get_property [sta_pin $driver] arrival_max_rise] $loads $gate]
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set net [[$driver_inst findITerm A] getNet]
      } elseif {$master in $::early_gate_masters && $gate eq ""} {
        set gate $driver_inst
        set net [[$driver_inst findITerm CLK] getNet]
      } else {
        break
      }
    }
    return $chain
  }

  # Items {object x y} split in halves across their longer side until each part holds at most limit.
  proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
      [split_by_place [lrange $sorted $half end] $limit]]
  }

  proc centre_of {items} {
    set sx 0
    set sy 0
    foreach item $items {
      incr sx [lindex $item 1]
      incr sy [lindex $item 2]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
  }

  proc early_cell {master name location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc early_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
  }

  # A tree from the tap net: feeders, leaf drivers (gate copies above a gate), registers moved to the
  # leaves. Returns the new cells, the new nets and each moved clock pin with its old net.
  proc early_build {feeds tap_net gate tree} {
    set cells {}
    set nets {}
    set moved {}
    set leaf_count 0
    foreach feed $feeds {
      set feed_name ${::prefix}_early_${tree}_feed_[llength $nets]
      set feeder [early_cell $::early_feed_cell $feed_name [[[$tap_net getFirstOutput] getInst] getLocation]]
      set feed_net [early_net ${feed_name}_net]
      lappend cells $feeder
      lappend nets $feed_net
      [$feeder findITerm A] connect $tap_net
      [$feeder findITerm X] connect $feed_net
      foreach leaf_place $feed {
        set leaf [lindex $leaf_place 0]
        incr leaf_count
        set leaf_name ${::prefix}_early_${tree}_leaf_$leaf_count
        set leaf_net [early_net ${leaf_name}_net]
        lappend nets $leaf_net
        if {$gate ne ""} {
          set driver [early_cell [[$gate getMaster] getName] $leaf_name [centre_of $leaf]]
          [$driver findITerm CLK] connect $feed_net
          foreach pin {GATE SCE} {
            [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          [$driver findITerm GCLK] connect $leaf_net
        } else {
          set driver [early_cell $::early_leaf_cell $leaf_name [centre_of $leaf]]
          [$driver findITerm A] connect $feed_net
          [$driver findITerm X] connect $leaf_net
        }
        lappend cells $driver
        foreach item $leaf {
          set clock_iterm [lindex $item 0]
          lappend moved [list $clock_iterm [$clock_iterm getNet]]
          $clock_iterm disconnect
          $clock_iterm connect $leaf_net
        }
      }
    }
    return [list $cells $nets $moved]
  }

  proc early_undo {cells nets moved} {
    foreach entry $moved {
      lassign $entry clock_iterm old_net
      $clock_iterm disconnect
      $clock_iterm connect $old_net
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }

  # Startpoints of failing paths join the groups above, worst path first, up to early_auto_limit of them:
  # a register and its bits form one group. In route-17 sign-off's 166 failing endpoints started at 15
  # registers, the worst of them the re-estimation's branch counter (-0.768 ns into the Gram accumulators,
  # with 4.07 ns of setup slack at its own input, clocked 0.56 ns after the accumulators behind their
  # clock gate) and the solver's step_base (93 endpoints, -0.348 ns). The figures and the hold checks that
  # the listed groups pass decide whether a clock moves.
  set early_auto_limit 16
  proc early_pattern {name} {
    if {[regexp {^(.*)\[[0-9]+\](\[[0-9]+\])*\$} $name -> base]} {
      return "[string map {[ ? ] ?} $base]?\[0-9\]*"
    }
    if {[regexp {^(.*?)\$} $name -> base]} {
      return "[string map {[ ? ] ?} $base]\$*"
    }
    return [string map {[ ? ] ?} $name]
  }
  # The second pass takes the startpoints that routing the first pass's changes left failing; a register
  # that already hangs on an early tree keeps it.
  set auto_patterns {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set start [get_property $path startpoint]
    if {[catch {sta::sta_to_db_inst [$start instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    if {[string match *_early_*_leaf_*_net [[[$inst findITerm CLK] getNet] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set listed 0
    foreach patterns [concat $early_groups [lmap pattern $auto_patterns {list $pattern}]] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set listed 1
        }
      }
    }
    if {$listed} continue
    lappend auto_patterns [early_pattern $name]
    puts "eco: early: failing paths start at $name ([format %.3f [get_property $path slack]] ns)"
    if {[llength $auto_patterns] >= $early_auto_limit} break
  }
  foreach pattern $auto_patterns {
    lappend early_groups [list $pattern]
  }
  if {$pass == 2} {
    set early_groups [lmap pattern $auto_patterns {list $pattern}]
  }

  set early_trees 0
  set early_cells 0
  set early_tries 12
  set early_skip_setup 0.5
  foreach patterns $early_groups {
    set regs [early_registers $patterns]
    if {!$early_matched} {
      error "eco: no register matches $patterns"
    }
    if {![llength $regs]} continue
    lassign [early_figures $regs] input_setup output_setup output_hold latest
    set wanted [expr {min(($input_setup - $output_setup) / 2.0, $early_advance_limit)}]

    # Clusters and the nets above every register of the group, in the order of the first one's chain.
    set pins {}
    foreach inst $regs {
      set clock_iterm [$inst findITerm CLK]
      lappend pins [list $clock_iterm {*}[pin_centre $clock_iterm]]
    }
    set leaves [split_by_place $pins $early_leaf_size]
    set leaf_places {}
    foreach leaf $leaves {
      lappend leaf_places [list $leaf {*}[centre_of $leaf]]
    }
    set feeds [split_by_place $leaf_places $early_feed_size]
    set chains [lmap inst $regs {clock_ancestors $inst}]
    set own {}
    foreach inst $regs {
      dict set own [[$inst findITerm CLK] getNet] 1
    }
    set taps {}
    foreach entry [lindex $chains 0] {
      if {[dict exists $own [lindex $entry 0]]} continue
      set shared 1
      foreach chain [lrange $chains 1 end] {
        set match [lsearch -exact -index 0 $chain [lindex $entry 0]]
        if {$match < 0 || [lindex $chain $match 3] ne [lindex $entry 3]} {
          set shared 0
          break
        }
      }
      if {$shared && [lindex $entry 2] + [llength $feeds] <= $early_fanout_limit} {
        lappend taps $entry
      }
    }
    puts [format "eco: early %s: %d registers in %d clusters, setup in %.3f out %.3f, hold out %.3f, latest %.3f ns;\
      wanted %.3f ns, %d nets above" [join $patterns] [llength $regs] [llength $leaves] $input_setup $output_setup \
      $output_hold $latest $wanted [llength $taps]]
    if {$wanted < 0.05 || $output_setup >= $early_skip_setup || ![llength $taps]} continue

    # The first tap that reaches the wanted advance; where the move leaves too little hold or a gate
    # copy without setup, the next tap down, early_tries in all. In route-14 three tries from a
    # 0.9 ns advance left both lanes' sample flags where they were. A group whose outputs already
    # have early_skip_setup ns of setup keeps its clock.
    set choice [expr {[llength $taps] - 1}]
    for {set index 0} {$index < [llength $taps]} {incr index} {
      if {[lindex $taps $index 1] + $early_tree_delay <= $latest - $wanted} {
        set choice $index
        break
      }
    }
    incr early_trees
    set kept 0
    for {set index $choice} {$index >= 0 && $index > $choice - $early_tries} {incr index -1} {
      lassign [lindex $taps $index] tap_net tap_arrival tap_loads gate
      lassign [early_build $feeds $tap_net $gate $early_trees] created_cells created_nets moved
      lassign [early_figures $regs] input_setup_now output_setup_now output_hold_now latest_now
      set gating_setup 1e9
      if {$gate ne ""} {
        foreach driver $created_cells {
          if {[[$driver getMaster] getName] eq [[$gate getMaster] getName]} {
            set gating_setup [expr {min($gating_setup, [get_property [sta_pin [$driver findITerm GATE]] slack_max])}]
          }
        }
      }
      if {$output_hold_now >= $skew_hold_margin && $gating_setup >= 0} {
        set kept 1
        break
      }
      early_undo $created_cells $created_nets $moved
      puts [format "eco: early %s: from %s undone, output hold would be %.3f ns, gate setup %.3f ns" \
        [join $patterns] [$tap_net getName] $output_hold_now $gating_setup]
    }
    if {!$kept} {
      incr early_trees -1
      continue
    }
    incr early_cells [llength $created_cells]
    set clock_slew 0.0
    foreach inst $regs {
      set clock_slew [expr {max($clock_slew, [get_property [sta_pin [$inst findITerm CLK]] slew_max])}]
    }
    puts [format "eco: early %s: from %s (%.3f ns, %d loads)%s, %d cells; latest %.3f -> %.3f ns;\
      setup in %.3f out %.3f, hold out %.3f, clock slew %.3f ns" [join $patterns] [$tap_net getName] $tap_arrival \
      $tap_loads [expr {$gate ne "" ? " above [$gate getName]" : ""}] [llength $created_cells] $latest $latest_now \
      $input_setup_now $output_setup_now $output_hold_now $clock_slew]
  }
  puts "eco: $early_trees clock trees for early launch, $early_cells cells"

  # SHARED TAPS
  # Each early tree's feeder hangs on its tap, a net of the register tree, and several trees often take
  # the same tap. In route-20 the trees of both passes put 6 to 8 loads on the four nets at the register
  # tree's top (one or two before), and every register below them came about 0.1 ns later at the slow
  # corner: the flow's timer read 198 clock pins over 2.9 ns on the final extraction, against the 3.0 ns
  # insertion limit. Where a tap net
  # carries two or more feeders, one sg13g2_buf_16 beside the tap's driver takes them all; a later pass
  # hangs its new feeders on that buffer's net. The feeders' trees come about 0.1 ns later for it.
  set shared_taps {}
  foreach inst [$block getInsts] {
    if {![string match *_early_*_feed_* [$inst getName]]} continue
    set tap_net [[$inst findITerm A] getNet]
    if {$tap_net eq "NULL" || [$tap_net getFirstOutput] eq "NULL"
        || [string match *_early_tap_* [[[$tap_net getFirstOutput] getInst] getName]]} continue
    dict lappend shared_taps [$tap_net getName] [$inst findITerm A]
  }
  set tap_buffers 0
  dict for {tap_name feeder_pins} $shared_taps {
    set tap_net [$block findNet $tap_name]
    set tap_buffer ""
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal] && [string match *_early_tap_* [[$iterm getInst] getName]]} {
        set tap_buffer [$iterm getInst]
      }
    }
    # A tap buffer that the new feeders would take past the fanout limit keeps its loads; two or more
    # new feeders then get a tap buffer of their own, and a single one stays on the tap net. In route-21
    # the second pass hung two feeders on the first pass's buffer at clk_regs, which then drove 9 loads.
    if {$tap_buffer ne ""} {
      set shared_loads 0
      foreach iterm [[[$tap_buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr shared_loads
        }
      }
      if {$shared_loads + [llength $feeder_pins] > $early_fanout_limit} {
        set tap_buffer ""
      }
    }
    if {$tap_buffer eq "" && [llength $feeder_pins] < 2} continue
    if {$tap_buffer eq ""} {
      incr tap_buffers
      set tap_buffer [early_cell sg13g2_buf_16 ${prefix}_early_tap_$tap_buffers \
        [[[$tap_net getFirstOutput] getInst] getLocation]]
      set shared_net [early_net ${prefix}_early_tap_${tap_buffers}_net]
      [$tap_buffer findITerm A] connect $tap_net
      [$tap_buffer findITerm X] connect $shared_net
    }
    set shared_net [[$tap_buffer findITerm X] getNet]
    foreach iterm $feeder_pins {
      $iterm disconnect
      $iterm connect $shared_net
    }
    puts [format "eco: shared tap %s: %d feeders behind %s" $tap_name [llength $feeder_pins] [$tap_buffer getName]]
  }
  puts "eco: $tap_buffers shared tap buffers"

  # WEAK DRIVERS ON LONG WIRES
  # On a path that misses setup, a driver weaker than sg13g2_buf_8 whose extracted net holds over
  # wire_cap_limit gets a buffer beside it that takes the whole net, so that it drives a few microns and the
  # buffer the wire. Route-7's worst path (-0.758 ns) lost about 4 ns in three such stages: a register
  # into 313 fF (0.92 ns), an sg13g2_nand3_1 into 217 fF (2.61 ns) and an sg13g2_nand2_2 into 230 fF
  # with one load (0.84 ns). Macro pins, clock nets and the nets above are left out.
  # A shorter net counts too where its combinational driver takes over weak_stage_delay on it at the slow
  # corner: in route-20 after the first pass, the re-estimation's worst path (-0.42 ns) ran through an
  # sg13g2_nand3_1 into 90 fF (1.06 ns) and the solver's (-0.52 ns) through an sg13g2_o21ai_1 into 34 fF
  # (0.55 ns), neither of which the 100 fF bound took. A buffer beside the driver costs about 0.2 ns.
  set wire_cap_limit 100e-15
  set weak_stage_delay 0.45
  set weak_stage_cap 25e-15
  set slow_corner [sta::find_scene slow]
  set weak_drivers {}
  set weak_by_delay 0
  # The paths are read in full before the first buffer changes the netlist under them.
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set stage_delay [expr {$previous_arrival eq "" ? 0.0 : $arrival - $previous_arrival}]
      set previous_arrival $arrival
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master in $macro_masters || $master in {sg13g2_buf_8 sg13g2_buf_16}} continue
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net eq ""} continue
      set net_cap [$sta_net capacitance $slow_corner max]
      if {$net_cap <= $wire_cap_limit} {
        # A register's clock-to-output delay stays whatever it drives, so only combinational cells count here.
        if {[string match sg13g2_*df* $master] || [string match sg13g2_*dl\[hl\]* $master]
            || $net_cap <= $weak_stage_cap || $stage_delay <= $weak_stage_delay} continue
      }
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets [$net getName]]} continue
      dict set seen_nets [$net getName] 1
      lappend weak_drivers $net
      if {$net_cap <= $wire_cap_limit} {
        incr weak_by_delay
      }
    }
  }
  set wire_buffers 0
  set dbu [$block getDefUnits]
  foreach net $weak_drivers {
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [sta_pin $other]
      }
    }
    set driver [$net getFirstOutput]
    if {![llength $loads] || $driver eq "NULL"} continue
    incr wire_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [lmap value [pin_centre $driver] {expr {double($value) / $dbu}}] \
      -buffer_name ${prefix}_wire_$wire_buffers -net_name ${prefix}_wire_${wire_buffers}_net
  }
  puts "eco: $wire_buffers weak drivers on long wires of failing paths, a buffer beside each\
    ($weak_by_delay of them under [expr {round($wire_cap_limit * 1e15)}] fF, over $weak_stage_delay ns)"

  # ELECTRICAL
  # Routed wires are longer than placement estimated: route-3's sign-off read up to 518 fF on placement
  # buffers (300 fF allowed) and 1.97 ns of slew on a whitened bank's address pin. Net repair on the
  # extraction buffers and sizes those drivers; its new nets are timed on their global routes.
  # Its buffers come from sg13g2_buf_4 up: in route-4 it split fanouts with sg13g2_buf_1 cells, sized on
  # the global-route estimate, that then drove 0.25 pF and 0.29 pF of routed wire (1.3 and 1.5 ns), on two of
  # the three worst paths.
  # With those two barred, net repair took the delay cell sg13g2_dlygate4sd3_1 as its smallest buffer: route-8
  # and route-9 ended with 41 and 38 of them splitting fanouts, and route-9's worst path in mbist ran
  # through two (1.68 and 2.09 ns into 205 and 296 fF). The delay cells are barred here too; the hold
  # rounds below place theirs by name.
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  repair_design
  unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  timing_report $report "after net repair"

  set held_nets {}
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    set log $run_dir/${prefix}_setup_$attempt.log
    if {![catch {tee -file $log {repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -skip_pin_swap -max_passes 4 -repair_tns 100}} message]} {
      break
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {RSZ-0074\] [^\n]* for pin '([^']+)' and net '([^']+)'} $text -> pin net] || $net in $held_nets} {
      error "eco: setup sizing stopped: $message"
    }
    puts "eco: no tree from the global route of $net, held"
    lappend held_nets $net
    set_dont_touch [get_nets $net]
  }
}
global_route -end_incremental -allow_congestion
foreach net $held_nets {
  unset_dont_touch [get_nets $net]
}
puts "eco: setup sizing done, [llength $held_nets] nets held"
timing_report $report "after setup sizing"

# RESET REMOVAL
# In shift the tester drives the raw resets, so sign-off times them against clk, and in route-3 the core
# reset synchronizer's two stages missed removal by 39 ps at the fast corner: the port's buffer drives their
# reset pins directly, while clk reaches them through the whole tree. The flow's constraints take no hold
# check from the raw resets (func has none), so the hold rounds below never see these pins. The register
# reset pins that a reset port reaches through buffers alone get one delay cell on each net; the
# synchronizer's test-mode bypass, also on that net, keeps its direct drive.
# The second pass finds the delay cells in place, so it leaves the reset pins alone; it gives a delay cell
# of the first pass that is not yet removal_cell that cell instead. In route-20, with sg13g2_dlygate4sd1_1,
# sign-off read -0.056 ns of removal at the fast corner in shift on the synchronizer's first stage. The
# raw resets' other bound, 7.326 ns from the port in func and mbist, had 6.7 ns to spare.
set removal_cell sg13g2_dlygate4sd3_1
if {$pass == 2} {
  foreach inst [$block getInsts] {
    if {![string match eco_removal_* [$inst getName]] || [[$inst getMaster] getName] eq $removal_cell} continue
    puts "eco: [$inst getName] becomes $removal_cell"
    $inst swapMaster [[ord::get_db] findMaster $removal_cell]
  }
}
if {$pass == 1} {
  set removal_cells 0
  foreach port {rst_n host_rst_n} {
    # Register reset pins reached from the port through buffers alone (the port's buffer and any that
    # placement's net repair added), grouped by the net that drives them.
    set groups {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
          set name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
          dict lappend groups [$net getName] [get_pins $name/RESET_B]
        }
      }
    }
    if {[dict size $groups] == 0} {
      error "eco: no register reset pin hangs on $port through buffers alone"
    }
    dict for {net pins} $groups {
      incr removal_cells
      insert_buffer -buffer_cell $removal_cell -load_pins $pins \
        -buffer_name eco_removal_$removal_cells -net_name eco_removal_${removal_cells}_net
      puts "eco: $port: a delay cell before [llength $pins] reset pins on $net"
    }
  }
}

# HOLD
# An endpoint that misses hold by less than the margin, and has at least setup_reserve ns of setup slack,
# gets one delay cell on its pin; eight rounds, timed again between them (three left 17 endpoints
# under the margin in run route-2; with the early clocks of the failing paths' startpoints, five left 11
# in the first pass and 4 in the second on route-17's databases). Fill is lifted first so that
# the cells find room, and every cell that was placed before is locked through legalization.
set hold_margin 0.05
set setup_reserve 0.6
set delay_cell sg13g2_dlygate4sd1_1
remove_fillers
# Endpoints are the registers' data pins and the macros' inputs other than their clocks: in a trial of
# this stage on route-3's database, net repair put a buffer before a burst macro's A_DIN[11], which then
# missed hold by 0.14 ns.
set endpoints [all_registers -data_pins]
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      lappend endpoints $pin
    }
  }
}
set inserted 0
set rounds 8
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
      -buffer_name ${prefix}_hold_$inserted -net_name ${prefix}_hold_${inserted}_net
  }
  puts "eco: round $round put in [llength $misses] delay cells, $inserted in all"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
      && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
check_name_clashes
write_db $run_dir/$eco_edit.odb

# Routing follows in flow/eco_route.tcl, in a session of its own: a full global route in a session that
# has routed incrementally stops in the router (a vector range check, seen on route-3's database).
