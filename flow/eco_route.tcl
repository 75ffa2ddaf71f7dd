# Router ECO on the routed database

set corners {ss}
source [file join [file dirname [info script]] load.tcl]

read_db $build/6_3_drt.odb
set block [ord::get_db_block]
set reports $build/reports

# collect the nets that the router left in violation
set nets {}
set report [open $reports/drt_violations.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
  }
}
close $report
set nets [lsort -unique $nets]
puts "eco: [llength $nets] nets in router violations"

# strip their wiring and route them again
# Only the nets in a marker lose their wires; the router keeps the global
# guides, so it reroutes them around the macro pin edges they crowd.
if {[llength $nets]} {
  foreach name $nets {
    # the report escapes brackets, which some database names keep and some lack
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: rerouting $name"
  }
  # Each pass visits the whole die, about five minutes here, so the ECO
  # stops after eight passes and leaves what remains to sign-off's routing check.
  detailed_route \
    -output_drc $reports/eco_violations.rpt \
    -droute_end_iter 8 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations violations left"
  if {$violations} {
    puts "eco: $violations router violations remain, see $reports/eco_violations.rpt"
  }
}

finish_stage eco $build/6_4_eco.odb
