# Clock pin on the east edge

# deliberate test bug: the clock pin leaves the south-west corner for the
# east edge, which check_floorplan.tcl must reject.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/skardu_sbd/4_stitch.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# move clk to mid-height on the east edge
set x [expr {double([$die xMax]) / $dbu}]
set y [expr {double([$die yMax]) / $dbu / 2 + 20.0}]
place_pin -pin_name clk -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
write_db $output
puts "clock_pin_east: clk moved to the east edge in $output"
