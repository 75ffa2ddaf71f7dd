# Release 1.5 ECO: routing of the rewired nets

set corners {ss}
source [file join [file dirname [info script]] load.tcl]

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

read_db $build/6_final.odb

# take out the fill
# Release 1.4 was detail-routed before the fill was placed, so the router
# sees the same rows again. This database is only a scratch copy: the final
# one keeps release 1.4's fill and takes the rewired nets' wires from here.
remove_fillers

# make the change with the global routes open
# The global router marks the nets whose pins change while it is in
# incremental mode, and routes only those at its end.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
source [file join [file dirname [info script]] eco_id.tcl]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# route
detailed_route \
  -output_drc $reports/eco_drt_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router markers"
if {$violations} {
  error "eco: $violations router markers, see $reports/eco_drt_violations.rpt"
}
write_db $eco_build/6_5_id_routed.odb
puts "eco: wrote $eco_build/6_5_id_routed.odb in [expr {[clock seconds] - $stage_start}] s"
