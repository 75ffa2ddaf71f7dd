# Detailed routing

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

read_db $build/6_2_grt.odb
set block [ord::get_db_block]
set reports $build/reports

# route on M2 to M7 along the global guides
puts "drt: detailed routing"
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route \
  -output_drc $reports/drt_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "drt: $violations violations left"

# check that every net has wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
    if {$open_nets <= 10} {
      puts "drt: net [$net getName] has no wire"
    }
  }
}

if {$open_nets} {
  error "drt: $open_nets nets have no wire"
}
if {$violations} {
  puts "drt: $violations violations remain, see $reports/drt_violations.rpt"
}
finish_stage drt $build/6_3_drt.odb
