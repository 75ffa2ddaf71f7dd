# Hand-off views for one corner

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too and hides hold misses at the top.
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] load.tcl]
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

read_db $build/6_final.odb

# constraints as sign-off reads them, less the port driver
set ::env(VIEW_WITHOUT_DRIVER) 1
set_up_timing func
set ::clock_tree_built 1
read_spef -corner $corner $build/6_final.spef
read_sdc $::env(FUNC_SDC)

# write the timing model
puts "views: writing the $corner timing model"
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# corner-independent views once, from the slow session
if {$corner eq "ss"} {
  puts "views: writing LEF, netlist, SDC and SPEF"
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_sdc -no_timestamp $views/$top.sdc
  file copy -force $build/6_final.spef $views/$top.spef
  file copy -force $build/6_final.gds $views/$top.gds
}
puts "views: done in [expr {[clock seconds] - $stage_start}] s"
