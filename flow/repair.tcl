# Design and timing repair after placement

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

read_db $build/4_stitch.odb

# buffer every data port
# Sign-off wants a buffer at each port that switches; the reset pins and
# some scan outputs otherwise drive a flip-flop or leave one directly.
# Clock ports are left to the clock tree.
puts "repair: buffering ports"
set_up_timing func 1
buffer_ports -inputs -outputs

# slew, capacitance, fanout and long wires, scan nets included
puts "repair: repairing slew, capacitance and fanout"
estimate_parasitics -placement
repair_design
global_connect

# function-mode constraints from here on
set_up_timing func
estimate_parasitics -placement

# setup at the slow corner
puts "repair: repairing setup"
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100
global_connect
estimate_parasitics -placement

# reports
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner ss -format end > $reports/repair_setup_endpoints.txt
report_checks -path_delay max -group_path_count 20 -corner ss -fields {slew cap fanout} > $reports/repair_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner ff -format end > $reports/repair_hold_endpoints.txt
puts "repair: setup at SS"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "repair: hold at FF, for information"
report_worst_slack -min -digits 1
report_tns -min -digits 1

check_database repair 1
finish_stage repair $build/4_repair.odb
