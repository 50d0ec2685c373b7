set database $::env(RUN_DIR)/6_final.odb
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set views $run_dir/views

# PARASITICS
# The port budgets count from the register nearest the mean clock arrival, which is chosen on the
# extraction as sign-off chooses it.
read_spef -corner slow $views/cfe_slow.spef
read_spef -corner fast $views/cfe_fast.spef

# CONSTRAINTS
# write_sdc resolves the mean-arrival registers into reference pins and the clock tree into propagated
# clocks, so the view needs neither the sign-off script nor the flow's variables.
set ::clock_tree_built 1
read_constraints constraints/cfe_$mode.sdc
write_sdc -no_timestamp -digits 4 $views/cfe_$mode.sdc
