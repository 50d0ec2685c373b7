set run_dir $::env(RUN_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set views $run_dir/views
set work $run_dir/views_$corner
file mkdir $work

# LIBRARIES
# Only this corner's libraries are loaded. With both corners in one session the model takes each
# clock-to-output from the slower of them, and the fast view would hide hold misses at the top.
set stdcell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_view.lib

# The macros ship no -40 C view, so the fast corner takes their -55 C one. Their A_DOUT limit is
# corrected as in flow/setup.tcl, in copies of this session's own.
set macro_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set handle [open $platform/lib/${master}_$macro_view.lib]
  set text [read $handle]
  close $handle
  set copy $work/${master}_$macro_view.lib
  set handle [open $copy w]
  puts -nonewline $handle [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
  close $handle
  read_liberty $copy
}

# DESIGN
read_db $run_dir/6_final.odb
read_spef $views/cfe_$corner.spef

# CONSTRAINTS
# The model is made from the func constraints less the driving cell on each clock port: the model
# maker counts that cell's delay into every arc from the clock, and the top has its own driver there.
set handle [open $views/cfe_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {![llength $clock_ports] || $dropped != [llength $clock_ports]} {
  error "cfe_func.sdc: [llength $clock_ports] clock ports and $dropped driving cells on them"
}
set model_sdc $work/model_func.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle

tee -variable messages [list read_sdc $model_sdc]
set problems [regexp -all -inline -line {^.*(?:Warning|Error|STA-\d+).*$} $messages]
if {[llength $problems]} {
  foreach line $problems { puts stderr $line }
  error "[llength $problems] SDC messages in $model_sdc"
}

# TIMING MODEL
set library $views/cfe_$corner.lib
write_timing_model -library_name cfe_$corner -cell_name cfe $library

# SUPPLY PINS
# The model maker writes the supply ports as signal inputs without arcs. They are turned into pg_pin
# groups on the library's nominal voltage, so the top sees no unconnected input.
set handle [open $library]
set text [read $handle]
close $handle
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line volts]} {
  error "cfe_$corner.lib: no nom_voltage"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
  set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub "\n    pin\\(\"$name\"\\) \{\[^\{\}\]*\}" $text $pg_pin text] != 1} {
    error "cfe_$corner.lib: no single pin group for the supply $name"
  }
  append voltage_maps "  voltage_map ($name, [expr {$type eq {POWER} ? $volts : 0.0}]);\n"
}
set text [string map [list $line "$line$voltage_maps"] $text]
set handle [open $library w]
puts -nonewline $handle $text
close $handle
puts "views: cfe_$corner.lib from [llength $clock_ports] clocks ([join $clock_ports {, }]), supplies at $volts V"
