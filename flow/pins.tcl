set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# column extents from the placed banks
set burst_low 1e12
set burst_high 0
set whitened_high 0
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[string match *u_burst_mem* [$inst getName]]} {
    set burst_low [expr {min($burst_low, [$box yMin] / double($dbu))}]
    set burst_high [expr {max($burst_high, [$box yMax] / double($dbu))}]
  } elseif {[string match *u_white_mem* [$inst getName]]} {
    set whitened_high [expr {max($whitened_high, [$box yMax] / double($dbu))}]
  }
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_row {names edge start step} {
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {1.0 0.2} -force_to_die_boundary -placed_status }
      east { place_pin -pin_name $name -layer Metal3 -location [list $::die_width $position] -pin_size {1.0 0.2} -force_to_die_boundary -placed_status }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status }
    }
    set position [expr {$position + $step}]
  }
}

# WEST
# The antenna streams enter beside the middle of the burst column, on Metal3 like every side pin.
set west_pins [concat rx_start [port_bits rx_slot*] rx_a0_valid [port_bits rx_a0_data*] \
  rx_a1_valid [port_bits rx_a1_data*]]
set west_step 4.2
set column_middle [expr {($burst_low + $burst_high) / 2}]
place_row $west_pins west [expr {0.42 * round(($column_middle - [llength $west_pins] * $west_step / 2) / 0.42)}] $west_step

# EAST
# The equalizer link sits between the whitened column and the keep-out, beside the stream port.
set east_pins [concat eq_vec_valid eq_vec_ready eq_vec_tap eq_vec_last [port_bits eq_vec_pass*] \
  [port_bits eq_vec_tag*] [port_bits eq_vec_data*] eq_dec_valid eq_dec_ready eq_dec_last \
  [port_bits eq_dec_pass*] [port_bits eq_dec_tag*] [port_bits eq_dec_data*]]
set east_low [expr {$whitened_high + $halo_other}]
set east_high [expr {double($keepout_bottom) / $dbu - 10}]
set east_step [expr {min(4.2, 0.42 * floor(($east_high - $east_low) / [llength $east_pins] / 0.42))}]
if {$east_step < 0.84} {
  error "no room for [llength $east_pins] equalizer pins between $east_low and $east_high um"
}
place_row $east_pins east [expr {0.42 * ceil($east_low / 0.42)}] $east_step

# SOUTH
# The register port lies west of clk and the resets, test and scan pins east of it, all on Metal2.
set south_step 4.32
set clock_x [expr {0.48 * round($die_width / 2 / 0.48)}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
set west_of_clock [concat [port_bits reg_rdata*] reg_ack [port_bits reg_wdata*] [port_bits reg_addr*] \
  reg_write reg_req host_clk host_rst_n]
place_row $west_of_clock south [expr {$clock_x - 2 * $south_step - [llength $west_of_clock] * $south_step}] $south_step
set east_of_clock [concat rst_n test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
place_row $east_of_clock south [expr {$clock_x + 2 * $south_step}] $south_step

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}
