# Hand-off views

# Each step is a session of its own. A timing model is written with only its
# own corner loaded, because with several corners the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set step $::env(VIEW_STEP)
switch $step {
  layout      { set corners {ss} }
  model       { set corners [list $::env(VIEW_CORNER)] }
  constraints { set corners {ss ff} }
  default     { error "views: unknown step '$step'" }
}
source [file join [file dirname [info script]] load.tcl]
set views $build/views
set spef $views/$top.spef
file mkdir $views

read_db $build/6_final.odb
puts "views: step $step from $build/6_final.odb, corners $corners"

# abstract, netlist and parasitics
# The kit's extraction rules hold one RC corner, so one SPEF serves every
# corner. Extraction runs last, because it drops the router's patches from
# the database in memory.
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "views: wrote $views/$top.lef"

  write_verilog $views/$top.v
  puts "views: wrote $views/$top.v"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: wrote $spef"
}

# timing model of one corner
# The constraints are read without the port driver, because the model would
# count its delay into every arc. The output loads are set to zero before the
# SPEF is read, because the level above adds its own load to the model's
# clock-to-output, and OpenSTA times a load set after the SPEF with the load
# it had before.
if {$step eq "model"} {
  set corner [lindex $corners 0]
  set ::env(VIEW_WITHOUT_DRIVER) 1
  set ::env(SIGNOFF_MODE) func
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_load 0 [all_outputs]
  read_spef -corner $corner $spef
  write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
  puts "views: wrote $views/${top}_$corner.lib"
}

# constraints of one mode
# The mode is read as sign-off reads it, with the driver, but at SS and FF
# together, so every port budget names one register near the mean clock
# arrival at both corners.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/${top}_$mode.sdc
  puts "views: wrote $views/${top}_$mode.sdc"
}

puts "views: step $step done in [expr {[clock seconds] - $stage_start}] s"
