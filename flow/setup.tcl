set run_dir $::env(RUN_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set min_signal_layer Metal2
set max_signal_layer Metal5
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The macros' A_DOUT limit reads 6.4e-14 in a library whose unit is the picofarad, which stops net repair.
# The flow reads a run-time copy with 0.064 pF, the largest load of the pin's own tables.
file mkdir $run_dir/lib
foreach master $macro_masters {
  # The macros ship no -40 C view, so the fast corner takes their -55 C one.
  foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
    set handle [open $platform/lib/${master}_$view.lib]
    set text [read $handle]
    close $handle
    set copy $run_dir/lib/${master}_$view.lib
    set handle [open $copy w]
    puts -nonewline $handle [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
    close $handle
    read_liberty -corner $corner $copy
  }
}

# DESIGN
if {[info exists database]} {
  read_db $database
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $run_dir/1_synth.v
  link_design cfe
}

# PARASITICS
# Per-layer values are the platform's typical ones. The slow corner takes them 11% high and the fast
# corner 11% low, which is where the extraction corners sit.
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
foreach {corner scale} {slow 1.11 fast 0.89} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] \
    -capacitance [expr {1.73072e-04 * $scale}]
  # The upper tree and the trunks route on Metal4 and Metal5, so clock wires are estimated as Metal4.
  set_wire_rc -corner $corner -clock -resistance [expr {6.31424e-04 * $scale}] \
    -capacitance [expr {1.66454e-04 * $scale}]
}

# SDC READING
# Every SDC message is an error: a name that matches nothing would otherwise drop a constraint silently.
proc read_constraints {path} {
  tee -variable messages [list read_sdc $path]
  set problems [regexp -all -inline -line {^.*(?:Warning|Error|STA-\d+).*$} $messages]
  if {[llength $problems]} {
    foreach line $problems { puts stderr $line }
    error "[llength $problems] SDC messages in $path"
  }
}

# REBUFFER CHAINS
# Setup repair can string dozens of single-input rebuffer* buffers in series on one branch and then give
# up on the path it made. Every buffer of such a chain is removed by name; remove_buffers with an empty
# list would strip every buffer, the clock tree too, so it is called only with names.
proc rebuffer_chain_member {inst} {
  expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]]
    && [[$inst getMaster] getName] eq "sg13g2_buf_1"}
}
proc remove_rebuffer_chains {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![rebuffer_chain_member $inst]} continue
    set member 0
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [rebuffer_chain_member [$iterm getInst]]} { set member 1 }
      }
    }
    set output_net [[$inst findITerm X] getNet]
    if {$output_net ne "NULL"} {
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] == 1 && [rebuffer_chain_member [lindex $loads 0]]} { set member 1 }
    }
    if {$member} { lappend members [$inst getName] }
  }
  puts "rebuffer chains: [llength $members] buffers removed"
  if {[llength $members]} {
    remove_buffers {*}$members
  }
}

# NAME CLASHES
# A Verilog netlist cannot give a cell and a net one name, and sign-off could not read a final netlist
# that did (run route-1). Stages that add cells stop on any such pair.
proc check_name_clashes {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  set clashes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $names [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "[llength $clashes] nets share a cell's name: [lrange $clashes 0 9]"
  }
  puts "names: no net shares a cell's name"
}

# EXTRACTION INTO CORNERS
# Sign-off extracts once with the kit's nominal rules and takes the capacitance 12% high at the slow
# corner and 12% low at the fast one, by the unit in its SPEF header (1.12 pF and 0.88 pF). Stages that
# read an extraction do the same, with a copy of the SPEF for each corner. Read with the nominal unit in
# both corners, route-3's final report gave -1.28 ns where sign-off gave -1.92 ns, and its worst driver
# 158 fF where sign-off counted 177 fF.
proc read_extraction {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    set unit [exec grep -m1 {^\*C_UNIT} $copy]
    if {$unit ne "*C_UNIT $scale PF"} {
      error "cannot set the capacitance unit of $copy: its header reads '$unit'"
    }
    read_spef -corner $corner $copy
  }
}
