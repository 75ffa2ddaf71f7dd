# Global placement

source [file join [file dirname [info script]] load.tcl]

read_db $build/3_scan_swap.odb
set_up_timing func

# place
# A density of 0.60 and one site of padding at each side leave room for the
# repair buffers and the legalizer.
puts "gpl: timing- and routability-driven global placement"
global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1
global_connect

# report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

check_database gpl 1
finish_stage gpl $build/4_gpl.odb
