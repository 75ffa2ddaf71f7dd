# Global routing

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

read_db $build/6_1_cts.odb
set_up_timing func
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)

# Clock nets above the leaves, the trunk among them, run on M6 and M7 under
# their rules. Leaf nets stay with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# report the congestion by region
# The report lists one marker for each overflowing gcell, with the nets that
# cross it. Markers are counted in a 4 x 4 grid over the core, so that a hot
# spot shows where it lies, and those crossed by slot macro read data apart.
proc overflow_map {file} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts {}
  set total 0
  set macro_data 0
  if {[file exists $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
      if {![regexp {\(\s*([0-9.]+),\s*([0-9.]+)\s*\)\s*-\s*\(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $marker -> x0 y0 x1 y1]} continue
      set column [expr {min(3, int(4 * (($x0 + $x1) / 2 * $dbu - [$core xMin]) / [$core dx]))}]
      set row [expr {min(3, int(4 * (($y0 + $y1) / 2 * $dbu - [$core yMin]) / [$core dy]))}]
      dict incr counts "$column $row"
      incr total
      if {[regexp {u_bank_[ab]\.read_data|u_window\.read_data} $marker]} {
        incr macro_data
      }
    }
  }
  puts "grt: $total overflowing gcells in $file, $macro_data of them crossed by slot macro read data"
  if {$total} {
    puts "grt: by region, west to east, north row first"
    for {set row 3} {$row >= 0} {incr row -1} {
      set line ""
      for {set column 0} {$column < 4} {incr column} {
        append line [format " %6d" [expr {[dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0}]]
      }
      puts "grt: $line"
    }
  }
}

# route the design
# The router stops with an error while any gcell overflows. The map of the
# report is printed before the error goes on.
set reports $build/reports
file delete $reports/congestion.rpt
puts "grt: global routing"
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  overflow_map $reports/congestion.rpt
  error "grt: global routing failed: $message"
}
puts "grt: no overflow"

# time the global routes
estimate_parasitics -global_routing
puts "grt: timing after global routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair what the routes moved
# Hold is repaired as after the tree, first every path with the scan links'
# margin and then the functional paths with theirs. The margins allow for the
# slack that each class lost between global and detailed routing in release
# 1.0 (doc/specification.rst, Clock tree and hold).
global_route -start_incremental
puts "grt: repairing slew and capacitance on the global routes"
repair_design -slew_margin 20 -cap_margin 20
unset_case_analysis [get_ports test_mode]
set setup_margin 25
puts "grt: repairing setup to $setup_margin ps as after the tree, test_mode free"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set leaf_hold_margin 9
set wide_hold_margin 14
repair_macro_input_hold $wide_hold_margin $setup_margin
puts "grt: repairing hold, $leaf_hold_margin ps on every path"
repair_timing -hold -hold_margin $leaf_hold_margin -setup_margin $setup_margin
set leaf_links [same_leaf_scan_inputs]
puts "grt: repairing hold, $wide_hold_margin ps except on [llength $leaf_links] scan links within a leaf"
set_false_path -hold -to $leaf_links
repair_timing -hold -hold_margin $wide_hold_margin -setup_margin $setup_margin
unset_path_exceptions -hold -to $leaf_links
set_case_analysis 0 [get_ports {scan_en test_mode}]
pad_clock_cells
detailed_placement
pad_clock_cells 0
check_placement -verbose
file delete $reports/congestion_repair.rpt
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt} message]} {
  overflow_map $reports/congestion_repair.rpt
  error "grt: incremental routing after repair failed: $message"
}
global_connect

# write the reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -corner ss -fields {slew cap fanout} > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -corner ff > $reports/grt_hold.txt
report_clock_latency -include_internal_latency > $reports/grt_latency.txt
puts "grt: setup, worst of SS and FF"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "grt: hold, worst of SS and FF"
report_worst_slack -min -digits 1
report_tns -min -digits 1

check_database grt 1
finish_stage grt $build/6_2_grt.odb
