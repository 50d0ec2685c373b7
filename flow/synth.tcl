yosys -import

set run_dir $::env(RUN_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set period_ps 7326

# Clock gates come from the RTL only. Tri-state, antenna and delay cells serve no logic, and the
# platform bars the drive-2 flop with two outputs.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_dlygate4sd*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# LIBERTY
read_liberty -lib $stdcell_lib
foreach macro $macros {
  read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
set design_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $::env(DESIGN_JSON)]
set overrides {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend overrides -G LANES=$::env(LANES)
}
# Register arrays stay registers: the memories are macros, and some arrays are written on several gated
# clocks, which a memory cell cannot hold.
read_slang -j 4 --keep-hierarchy --no-implicit-memories --top cfe {*}$overrides {*}$design_files
hierarchy -check -top cfe

setattr -set keep 1 t:sg13g2_slgcp_1

# GENERIC SYNTHESIS
synth -top cfe -run :fine
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -purge

# Assertions and prints are for simulation only.
chformal -remove
delete {t:$print t:$check}

# Registers take the name of the signal they drive, so the netlist keeps the RTL's register names.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

set constraint_file $run_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
# Units with over 4 ns of slack at synthesis are mapped for area (&nf recovers area off the critical
# paths), the rest for delay. A second pass maps only what the first left unmapped.
set area_units {cfe_search* cfe_regs* cfe_seq* cfe_mbist* cfe_cov* cfe_rx_write* cfe_host_if* cfe_sync*
  cfe_reset_sync* cfe_phasor* cfe_sine_table*}
abc -script $::env(FLOW_DIR)/abc_area.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraint_file -D $period_ps {*}$area_units
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraint_file -D $period_ps

setundef -zero
splitnets
opt_clean -purge

# UNIT REPORT
# Units are the instances at the top level. Once the design is flat, their names prefix every cell,
# with a $flatten\ in front of generated names.
set units [lsort [regsub -all {cfe/} [tee -q -s result.string select -list cfe/t:cfe_*] ""]]
flatten
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -noinit -mapped

set cells [split [string trim [tee -q -s result.string select -list cfe/t:sg13g2_*]] "\n"]
set buffers [split [string trim [tee -q -s result.string select -list cfe/t:sg13g2_buf_* cfe/t:sg13g2_tie*]] "\n"]
set flops [split [string trim [tee -q -s result.string select -list cfe/t:sg13g2_df* cfe/t:sg13g2_sdf*]] "\n"]
set excluded [dict create]
foreach name $buffers { dict set excluded $name 1 }
set flop_set [dict create]
foreach name $flops { dict set flop_set $name 1 }
set macro_cells [split [string trim [tee -q -s result.string select -list cfe/t:RM_IHPSG13_*]] "\n"]
foreach name $macro_cells { dict set excluded $name 1 }

set logic [dict create top 0]
set registers [dict create top 0]
foreach unit $units {
  dict set logic $unit 0
  dict set registers $unit 0
}
set total 0
foreach name $cells {
  if {[dict exists $excluded $name]} continue
  set short [string range $name 4 end]
  set owner top
  foreach unit $units {
    if {[string first "$unit." $short] == 0 || [string first "\$flatten\\$unit." $short] == 0} {
      set owner $unit
      break
    }
  }
  dict incr logic $owner
  if {[dict exists $flop_set $name]} { dict incr registers $owner }
  incr total
}

set report [open $run_dir/synth_units.txt w]
puts $report [format "%-28s %8s %8s" unit logic flops]
foreach unit [concat $units top] {
  puts $report [format "%-28s %8d %8d" $unit [dict get $logic $unit] [dict get $registers $unit]]
}
puts $report [format "%-28s %8d %8d" total $total [llength $flops]]
puts $report [format "%-28s %8d" "buffers and ties" [llength $buffers]]
puts $report [format "%-28s %8d" macros [llength $macro_cells]]
close $report

tee -o $run_dir/synth_stat.txt stat -liberty $stdcell_lib

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $run_dir/1_synth.v
