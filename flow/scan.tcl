set block [ord::get_db_block]
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set chain_count 8

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The caller sets scan_step: swap at the floorplan, before the grid, or stitch after global placement.
if {$scan_step eq "swap"} {
  # SWAP
  # Each flop is rebuilt from its scan twin under the same name, so the register names survive.
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_masters $master_name]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops"
  if {$swapped == 0} {
    error "no flop was swapped"
  }
  return
}

# STITCH
# Chains are balanced to within one flop. The host clock flops head chain 0 and hand over to its clk
# flops through a lockup latch. The clk flops are dealt to the chains in strips from west to east, and
# each strip is walked in an even number of columns, so that a chain leaves and returns to the south edge.
set dbu [$block getDefUnits]
set host_registers {}
foreach cell [all_registers -clock host_clk -edge_triggered -cells] {
  dict set host_registers [[sta::sta_to_db_inst $cell] getName] 1
}

set host_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_masters]} continue
  if {[dict exists $host_registers [$inst getName]]} {
    lappend host_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set flop_total [expr {[llength $host_flops] + [llength $core_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count ? 1 : 0)}]
}
if {[llength $host_flops] >= [lindex $lengths 0]} {
  error "[llength $host_flops] host clock flops do not fit the head of chain 0"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage drives only the D pin of its second stage, perhaps through an inverter
# when it resets to one. Such a flop may sit inside a chain but never end one, since the scan output
# would load the metastable node.
proc first_stage {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} break
      set loads {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set master [[[$load getInst] getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        if {[[$load getMTerm] getName] eq "D"} {
          return 1
        }
        break
      }
      if {[string match sg13g2_inv_* $master]} {
        set net [[[$load getInst] findITerm Y] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set net [[[$load getInst] findITerm X] getNet]
      } else {
        break
      }
    }
  }
  return 0
}

# host clock part of chain 0, nearest neighbour from the scan input
set scan_in_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set here [list [$scan_in_box xMin] [$scan_in_box yMin]]
set remaining $host_flops
set host_order {}
while {[llength $remaining]} {
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    lassign [location [lindex $remaining $index]] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $remaining $best]
  lappend host_order $inst
  set here [location $inst]
  set remaining [lreplace $remaining $best $best]
}

# The last host flop drives the lockup latch's D pin, which the func mode sees as a second load on
# that flop's Q. A synchronizer's first stage therefore never stands last in the host part; on
# route-17 the stitch put u_host_reset.meta there and crossings failed.
set last [expr {[llength $host_order] - 1}]
while {$last >= 0 && [first_stage [lindex $host_order $last]]} {
  incr last -1
}
if {$last < 0} {
  error "the host clock part of chain 0 holds only synchronizer first stages"
}
set ender [lindex $host_order $last]
set host_order [concat [lreplace $host_order $last $last] [list $ender]]

# clk strips, west to east
set keyed {}
foreach inst $core_flops {
  lassign [location $inst] x y
  lappend keyed [list $x $y $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {[lindex $lengths $chain] - ($chain == 0 ? [llength $host_flops] : 0)}]
  set strip [lrange $keyed $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set west [lindex $strip 0 0]
  set east [lindex $strip end 0]
  set columns [expr {max(2, 2 * int(round(($east - $west) / (100.0 * $dbu))))}]
  set column_width [expr {max(1.0, double($east - $west + 1) / $columns)}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach entry $strip {
      if {min($columns - 1, int(([lindex $entry 0] - $west) / $column_width)) == $column} {
        lappend members $entry
      }
    }
    set members [lsort -integer -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
  }
  lappend chains $ordered
}

# chain ends
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $chains $chain]
  set last [expr {[llength $ordered] - 1}]
  while {$last >= 0 && [first_stage [lindex $ordered $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set ender [lindex $ordered $last]
  set ordered [concat [lreplace $ordered $last $last] [list $ender]]
  lset chains $chain $ordered
}

# A flop that only uses Q_N gets a net on Q for its successor in the chain.
foreach inst [concat $host_flops $core_flops] {
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
}

# LOCKUP LATCH
# The latch is open while the host clock is low, so data launched by the last host flop is held over
# the clk edge that follows. Its reset is tied off.
set last_host [lindex $host_order end]
set host_clock_net [[$last_host findITerm CLK] getNet]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_host]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net
[$latch findITerm RESET_B] connect $tie_net
[$latch findITerm GATE_N] connect $host_clock_net
[$latch findITerm D] connect [[$last_host findITerm Q] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $latch_net
lassign [location $last_host] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED
$tie setLocation $x [expr {$y + [[$latch getMaster] getHeight]}]
$tie setPlacementStatus PLACED
lset chains 0 [concat $host_order [list $latch] [lindex $chains 0]]

# CONNECTIONS
set definition [open $run_dir/cfe.scandef w]
puts $definition "SCANCHAINS $chain_count ;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set entries {}
  foreach inst [lindex $chains $chain] {
    if {$inst eq $latch} {
      lappend entries "[$inst getName] ( IN D ) ( OUT Q )"
      set previous $latch_net
      continue
    }
    [$inst findITerm SCD] connect $previous
    lappend entries "[$inst getName] ( IN SCD ) ( OUT Q )"
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output leaves its tie cell for the last flop's Q.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }

  puts $definition "- chain$chain"
  puts $definition "  + START PIN scan_in\[$chain\]"
  puts $definition "  + ORDERED"
  foreach entry $entries {
    puts $definition "    $entry"
  }
  puts $definition "  + STOP PIN scan_out\[$chain\] ;"
  puts "scan: chain $chain has [llength $entries] elements"
}
puts $definition "END SCANCHAINS"
close $definition
