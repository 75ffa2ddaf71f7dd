# Router ECO on the routed database

set corners {ss}
source [file join [file dirname [info script]] load.tcl]

read_db $build/6_3_drt.odb
set block [ord::get_db_block]
set reports $build/reports

# collect the nets in a router marker report
proc marker_nets {file} {
  set nets {}
  set report [open $file]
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
  lsort -unique $nets
}

proc marker_count {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# reroute the nets in the markers, round by round
# Each round strips the wires of the nets in the last report's markers and
# routes them again with three router passes, keeping every other wire and
# the global guides. The stage stops as soon as a round leaves no fewer
# markers than the best before it, keeps the best round's database and leaves
# what remains to sign-off's routing check. In run r06, 24 passes over one set of nets went from 35 to 2 and back
# to 6, so more passes of the same kind are no cure.
set last_report $reports/drt_violations.rpt
set markers [marker_count $last_report]
puts "eco: round 0, $markers markers after detailed routing"
set best_markers $markers
set round 0
write_db $build/6_4_eco.odb
while {$markers > 0 && $round < 4} {
  incr round
  set nets [marker_nets $last_report]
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
  }
  puts "eco: round $round, rerouting [llength $nets] nets: [join $nets { }]"
  set round_report $reports/eco_violations_$round.rpt
  detailed_route \
    -output_drc $round_report \
    -droute_end_iter 3 \
    -verbose 1
  set markers [drt::detailed_route_num_drvs]
  puts "eco: round $round, $markers markers"
  if {$markers >= $best_markers} {
    puts "eco: round $round did not lower the count ($best_markers before), keeping the database of the round before"
    break
  }
  set best_markers $markers
  set last_report $round_report
  write_db $build/6_4_eco.odb
  puts "eco: wrote $build/6_4_eco.odb after round $round"
}
file copy -force $last_report $reports/eco_violations.rpt
if {$best_markers} {
  puts "eco: $best_markers router markers remain, see $reports/eco_violations.rpt"
}
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
