source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/cfe_flow.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# ABC BUFFERS
# Synthesis buffers are taken out here and placement buffers the nets again from their real lengths.
remove_buffers

# CORE SIZE
# Scan swaps every flop for its scan twin, so the area difference of the twins is added up front.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# The clock tree, hold buffers and timing repair add about 15% to the placed cells. With a keep-out of
# a fifth of the width by a quarter of the height, the core is sized so that
#   (1.15 * (cells + scan) + macros) / (core * (1 - 1/20)) = 0.53
# and has a 3:2 outline, long side west to east.
set target_utilization 0.53
set repair_margin 1.15
set keepout_width_fraction 0.2
set keepout_height_fraction 0.25
set planned_area [expr {$repair_margin * ($cell_area + $scan_area) + $macro_area}]
set core_area [expr {$planned_area / $target_utilization / (1.0 - $keepout_width_fraction * $keepout_height_fraction)}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The margin between die and core holds the TopMetal2 supply taps clear of the grid's own straps. It is
# a whole number of sites and rows, so the core stays on the site grid. The die height h then follows
# from (1.5 h - 2 margin_x) (h - 2 margin_y) = core area.
set margin_x [expr {$site_width * ceil(20.0 / $site_width)}]
set margin_y [expr {$row_height * ceil(20.0 / $row_height)}]
set linear [expr {-(2 * $margin_x + 3 * $margin_y)}]
set constant [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$linear + sqrt($linear * $linear - 6 * $constant)) / 3}]
set core_height [expr {$row_height * round(($die_height - 2 * $margin_y) / $row_height)}]

# The burst column needs 40 um below it, four pairs of two banks and a channel, three 20 um gaps and
# the top halo. A smaller netlist than planned would not hold it at 53%.
# Channels are 120 um. With 90 um, global routing of run route-2 left 670 overflows over the burst
# column's slot-1 pair, where the read-data select links the channels and the channels' horizontal
# tracks were full; the placement alone overflowed 75 times after 30 iterations (route-1). With 120 um the
# same probe ended with none, and the placement's worst slack went from -1.90 to -1.48 ns.
set channel 120.0
set column_height [expr {40 + 4 * (2 * 118.78 + $channel) + 3 * 20 + 20}]
if {$core_height < $column_height} {
  puts "WARNING: core height [format %.1f $core_height] um is below the burst column's $column_height um"
  set core_height [expr {$row_height * ceil($column_height / $row_height)}]
}

# METAL5 STRAPS
# Metal5 straps are centred on followpins, VSS two rows and VDD five rows above the core edge, and
# repeat every eight rows. The training memory below and the power grid use these numbers.
set metal5_pitch_rows 8
set metal5_vss_row 2
set metal5_vdd_row 5

# A strap that would be centred on the core's top edge is cut in half there, and its TopVia1 cuts come
# closer than 0.42 um to those of the followpin's stack. Route-24's 517 rows put a VDD strap on that edge
# and the kit's deck reported 123 TV1.b markers along it, so a row is added in that case.
set rows [expr {round($core_height / $row_height)}]
if {($rows - $metal5_vss_row) % $metal5_pitch_rows == 0 || ($rows - $metal5_vdd_row) % $metal5_pitch_rows == 0} {
  set core_height [expr {$core_height + $row_height}]
}
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$site_width * round((1.5 * $die_height - 2 * $margin_x) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_area $macro_area $core_width $core_height]

# TRACKS
# Metal1 to Metal5 follow the cells' 0.48 x 0.42 grid rather than the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Burst banks stand in the west column as one face-to-face pair per slot: antenna 0 mirrored with its
# pins up, antenna 1 upright with its pins down, and a 120 um channel between them for both banks'
# registers. Whitened banks form two such pairs against the east edge, and the training memory sits
# upright at the north edge above the lanes.
set pair_gap 20.0
set column_base 40.0
# Buses shared by two channels need a way between them that crosses no macro, where Metal2 and Metal4 are
# blocked. The burst column has 50 um west of it; flush with the east edge, the whitened column had none,
# and global routing overflowed 2,117 times, mostly over its macros. With a 50 um corridor east of it,
# the same placement overflowed 825 times.
set east_corridor 50.0

set placed_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set pair_pitch [expr {2 * $height + $channel + $pair_gap}]
  if {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [regexp {u_bank_a(\d)_s(\d)} $name -> antenna slot]} {
    set x 50.0
    set y [expr {$column_base + $slot * $pair_pitch + $antenna * ($height + $channel)}]
    set orientation [expr {$antenna == 0 ? "MX" : "R0"}]
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {u_bank_s(\d)} $name -> slot]} {
    set x [expr {$core_width - $width - $east_corridor}]
    set y [expr {$column_base + ($slot / 2) * $pair_pitch + ($slot % 2) * ($height + $channel)}]
    set orientation [expr {$slot % 2 == 0 ? "MX" : "R0"}]
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [string match *u_train_mem* $name]} {
    # Its VDDARRAY! band is only 18.9 um tall, so the macro comes down from the north edge until a
    # VDD Metal5 strap runs through the middle of the band.
    set band_low 1e9
    set band_high -1e9
    foreach mpin [[[$inst getMaster] findMTerm VDDARRAY!] getMPins] {
      foreach box [$mpin getGeometry] {
        set band_low [expr {min($band_low, [$box yMin])}]
        set band_high [expr {max($band_high, [$box yMax])}]
      }
    }
    set band_middle [expr {($band_low + $band_high) / 2.0 / $dbu}]
    set strap_pitch [expr {$metal5_pitch_rows * $row_height}]
    set first_strap [expr {$metal5_vdd_row * $row_height}]
    set strap [expr {floor(($core_height - $height + $band_middle - $first_strap) / $strap_pitch)}]
    set x 700.0
    set y [expr {$first_strap + $strap * $strap_pitch - $band_middle}]
    set orientation R0
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  } else {
    continue
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set location_x [expr {round(($core_x + $x) * $dbu / $grid) * $grid / double($dbu)}]
  set location_y [expr {round(($core_y + $y) * $dbu / $grid) * $grid / double($dbu)}]
  place_macro -macro_name $name -location [list $location_x $location_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}
if {[llength $placed_macros] != 13} {
  error "found [llength $placed_macros] macros, expected 13"
}

# HALOS
# A macro keeps 10 um on its pin side and 20 um elsewhere. The halo is a hard placement blockage, so
# the 20 um gap between back-to-back banks stays empty.
set halo_pin_side 10.0
set halo_other 20.0
foreach inst $placed_macros {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set left [expr {[$box xMin] - round($halo_other * $dbu)}]
  set right [expr {[$box xMax] + round($halo_other * $dbu)}]
  set bottom [expr {[$box yMin] - round(($pins_up ? $halo_other : $halo_pin_side) * $dbu)}]
  set top [expr {[$box yMax] + round(($pins_up ? $halo_pin_side : $halo_other) * $dbu)}]
  odb::dbBlockage_create $block $left $bottom $right $top
}

# KEEP-OUT
# The north-east corner is left to the chip's monitor: no cells, and no Metal1 to Metal5 up to the
# die edge. TopMetal1 and TopMetal2 may cross it.
# Its edges go down to the next whole micron, so the strap ends that pdngen draws beside them stay on
# the 5 nm grid; on route-17 the west edge at 2382.912 um left 32 Metal5 ends off it. Rounding down
# only widens the keep-out.
set keepout_left [expr {int(floor($core_x + (1.0 - $keepout_width_fraction) * $core_width)) * $dbu}]
set keepout_bottom [expr {int(floor($core_y + (1.0 - $keepout_height_fraction) * $core_height)) * $dbu}]
set die [$block getDieArea]
odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_left $keepout_bottom [$die xMax] [$die yMax]
}

# ROWS
# Rows stop at every halo and at the keep-out, so no followpin runs under a macro or into the corner.
# A followpin is 0.44 um wide and centred on the row's edge, so one on the keep-out's lower edge lies
# half inside its Metal1 obstruction, and pdngen leaves it out there: the row below then has no rail
# under the corner. The keep-out counts rail_clearance lower for the rows. On 2a8ef88 the keep-out's
# edge fell on a VDD rail at 1485.54 um and 42 cells in that row had no supply (PSM-0069).
set rail_clearance 1.0
set keepout_row_bottom [expr {$keepout_bottom - round($rail_clearance * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set low [$box yMin]
  if {[$box xMin] == $keepout_left && $low == $keepout_bottom} {
    set low $keepout_row_bottom
  }
  lappend blockages [list [$box xMin] $low [$box xMax] [$box yMax]]
}
set row_index 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_site [$row getSite]
  set row_orient [$row getOrient]
  set step [$row getSpacing]
  set free [list [list [$row_box xMin] [$row_box xMax]]]
  foreach box $blockages {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y1 <= [$row_box yMin] || $box_y0 >= [$row_box yMax]} continue
    set next {}
    foreach span $free {
      lassign $span low high
      if {$box_x0 > $low} {
        lappend next [list $low [expr {min($high, $box_x0)}]]
      }
      if {$box_x1 < $high} {
        lappend next [list [expr {max($low, $box_x1)}] $high]
      }
    }
    set free $next
  }
  set origin_y [$row_box yMin]
  set row_x0 [$row_box xMin]
  odb::dbRow_destroy $row
  foreach span $free {
    lassign $span low high
    set first [expr {$row_x0 + $step * int(ceil(double($low - $row_x0) / $step))}]
    set sites [expr {($high - $first) / $step}]
    if {$sites < 10} continue
    odb::dbRow_create $block ROW_$row_index $row_site $first $origin_y $row_orient HORIZONTAL $sites $step
    incr row_index
  }
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

write_db $run_dir/2_1_floorplan.odb

# SCAN SWAP
# The swap comes before the grid, whose global connection then covers the new cells.
set scan_step swap
source [file join [file dirname [info script]] scan.tcl]

write_db $run_dir/2_2_scan_swap.odb

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# SETTINGS FOR THE FLOORPLAN CHECK
set handle [open $run_dir/floorplan.json w]
puts $handle "\{"
puts $handle "  \"target_utilization\": $target_utilization,"
puts $handle "  \"repair_margin\": $repair_margin,"
puts $handle "  \"planned_area_um2\": [format %.1f $planned_area],"
puts $handle "  \"keepout_width_fraction\": $keepout_width_fraction,"
puts $handle "  \"keepout_height_fraction\": $keepout_height_fraction,"
puts $handle "  \"halo_pin_side_um\": $halo_pin_side,"
puts $handle "  \"halo_other_um\": $halo_other,"
puts $handle "  \"channel_um\": $channel,"
puts $handle "  \"east_corridor_um\": $east_corridor,"
puts $handle "  \"pair_gap_um\": $pair_gap,"
puts $handle "  \"column_base_um\": $column_base,"
puts $handle "  \"signal_layers\": \[\"$min_signal_layer\", \"$max_signal_layer\"\],"
puts $handle "  \"scan_chains\": $chain_count"
puts $handle "\}"
close $handle

write_db $run_dir/2_floorplan.odb
