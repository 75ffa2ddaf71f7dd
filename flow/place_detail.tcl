# Detailed placement

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

read_db $build/4_spares.odb
set_up_timing func

# legalize
puts "dpl: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
check_database dpl 1
estimate_parasitics -placement

# count cells, area and Vt flavours
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# reports
set reports $build/reports
report_checks -path_delay max -group_path_count 40 -sort_by_slack -corner ss -format end > $reports/place_setup_endpoints.txt
report_checks -path_delay max -group_path_count 20 -corner ss -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -corner ff > $reports/place_hold.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $reports/place_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "core %.1f um2, utilization %.1f%% (cells, taps and macros)" \
    $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "instances %d, cell area %.1f um2, %.1f um2 without the spares (%.1f um2)" \
    $cells $cell_area [expr {$cell_area - $spare_area}] $spare_area]
  puts $channel [format "SLVT %d of %d instances (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  puts $channel [format "hold at FF before the clock tree: WNS %.1f ps" $hold_wns]
}
close $summary

write_def $build/5_place.def
finish_stage dpl $build/5_place.odb
