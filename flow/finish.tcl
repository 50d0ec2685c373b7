set database $::env(RUN_DIR)/5_5_eco.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/cfe_flow.sdc

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
global_connect
write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
check_name_clashes
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $run_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $run_dir/6_final.spef
# The extraction goes into both corners, scaled as sign-off scales it; left to itself it reached neither,
# and the report of run route-1 then read +0.86 ns where sign-off read -3.99.
read_extraction $run_dir/6_final.spef

# REPORTS
set report $run_dir/final_timing.txt
file delete $report
foreach command {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns}
  {report_clock_skew -setup -corner slow}
  {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3}
  {report_design_area}
} {
  tee -file $report -append -quiet $command
}
