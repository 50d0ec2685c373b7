set database $::env(RUN_DIR)/3_5_place_dp.odb
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
read_constraints constraints/cfe_$mode.sdc
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS, LOOPS AND CLOCKS
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set setup_lines [split [string trim $setup_messages] "\n"]
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup in $mode: [lindex $setup_lines 0] ([llength $setup_lines] lines)"
  foreach line [lrange $setup_lines 0 20] {
    puts $line
  }
}

# REPORTS
set report $run_dir/checks_$mode.txt
file delete $report
foreach command {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_checks -path_delay max -corner slow -group_path_count 5 -format end}
} {
  tee -file $report -append -quiet $command
}

# MACROS
# check_placement does not judge blocks, so their placement is checked here, in one mode only.
if {$mode eq "func"} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    lappend failures "expected one keep-out blockage at the north-east corner, found [llength $keepouts]"
  }

  proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "$name is oriented [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
      lappend failures "$name is off the manufacturing grid at ($x, $y)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name leaves the core"
    }
    foreach keepout $keepouts {
      if {[overlap $box $keepout]} {
        lappend failures "$name enters the keep-out"
      }
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] > 0 && [overlap $box [$other getBBox]]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
  }


  # power grid
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend failures "power grid $net_name: $message"
    }
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend failures "[$inst getName]/[$mterm getName] has no supply net"
        }
      }
    }
  }
}

if {[llength $failures]} {
  error [join $failures "\n"]
}
puts "checks: $mode clean"
