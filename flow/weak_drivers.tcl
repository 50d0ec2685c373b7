# WEAK DRIVERS ON LONG WIRES
# On the paths that miss setup, a driver weaker than sg13g2_buf_8 whose net holds over
# weak_wire_cap_limit at the slow corner gets an sg13g2_buf_8 beside it that takes the whole net, so that
# the driver sees a few microns and the buffer the wire. IHP's library has a single drive strength for
# most complex gates (sg13g2_o21ai_1, sg13g2_nand3_1, sg13g2_xnor2_1), so sizing cannot mend such a stage.
# A path is read only up to its worst stage's fix, so each round finds the next long wire behind the last
# one; the rounds stop when one finds no new driver. The caller sets the parasitics (placement or global
# route) through estimate_command, and with incremental set, each round's edits run inside an incremental
# global route. New buffers are legalised at the end of each round. Returns the number of buffers.
set weak_wire_cap_limit 100e-15
proc buffer_weak_drivers {prefix rounds estimate_command incremental} {
  set slow_corner [sta::find_scene slow]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set seen_nets {}
  set buffers 0
  # insert_buffer legalises each new buffer through the detailed placer, whose grid only a first
  # detailed_placement builds: without it the program stopped on a division by zero.
  detailed_placement
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$estimate_command
    set weak_drivers {}
    # The paths are read in full before the first buffer changes the netlist under them.
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 4 \
        -slack_max 0.0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $::macro_masters || $master in {sg13g2_buf_8 sg13g2_buf_16}} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq "" || [$sta_net capacitance $slow_corner max] <= $::weak_wire_cap_limit} continue
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        lappend weak_drivers $net
      }
    }
    if {![llength $weak_drivers]} break
    if {$incremental} {
      global_route -start_incremental -allow_congestion
    }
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
      incr buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${prefix}_wire_$buffers -net_name ${prefix}_wire_${buffers}_net
    }
    detailed_placement
    if {$incremental} {
      global_route -end_incremental -allow_congestion
    }
    puts "$prefix: round $round, [llength $weak_drivers] weak drivers on long wires of failing paths, a buffer beside each"
  }
  puts "$prefix: $buffers buffers on long wires"
  return $buffers
}
