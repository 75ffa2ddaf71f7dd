# Fill and final views

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

read_db $build/6_4_eco.odb
set block [ord::get_db_block]
set reports $build/reports

# fill the empty sites
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
puts "finish: placing filler cells"
filler_placement $fillers
global_connect
check_placement -verbose
check_database finish 1

# write the database and the DEF before extraction drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "finish: wrote $build/6_final.odb, .def and .v"

# extract and time each corner from its own SPEF reading
set_up_timing func
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
read_sdc $::env(FUNC_SDC)

# report the extracted timing
report_checks -path_delay max -group_path_count 20 -corner ss -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -corner ff > $reports/final_hold.txt
report_clock_latency -include_internal_latency > $reports/final_latency.txt
puts "finish: setup, worst of SS and FF"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "finish: hold, worst of SS and FF"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts "finish: done in [expr {[clock seconds] - $stage_start}] s"
