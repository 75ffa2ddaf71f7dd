# Setup slack and cell area per unit

set corners {ss}
source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(DATABASE)
set output $::env(UNIT_REPORT)
puts "unit_slack: reading $database"
read_db $database
set_up_timing func
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "unit_slack: reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# units by instance path
# Cells keep the instance path of the module that they were synthesized in.
# Cells that later stages added (repair, clock tree, hold and port buffers,
# spares) are known by their name prefixes and counted apart.
set unit_prefixes {
  lanes                 {g_slot[}
  detection_compounding {u_band_sum. g_detect[ u_envelope. u_compound.}
  memory_staging        {u_input. u_output.}
  sequencer             {u_sequencer.}
  register_port         {u_cfg_port. u_cfg_regs.}
}
proc unit_of {name} {
  foreach {unit prefixes} $::unit_prefixes {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  if {[regexp {^(clk|hold|place|rebuffer|split|input|output|delaybuf|wire|fanout|clone|load|max|spare_)} $name]} {
    return added
  }
  return top_level
}

# area and instances per unit
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area {}
set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set unit [unit_of [string map {\\ ""} [$inst getName]]]
  dict incr count $unit
  dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# worst setup slack of the register inputs per unit
set slack {}
set endpoints {}
foreach pin [get_pins -hierarchical */D] {
  set value [get_property $pin slack_max]
  if {$value eq "INF" || $value eq ""} continue
  set name [string map {\\ ""} [get_full_name [$pin instance]]]
  set unit [unit_of $name]
  dict incr endpoints $unit
  if {![dict exists $slack $unit] || $value < [dict get $slack $unit]} {
    dict set slack $unit $value
  }
}

set channel [open $output w]
foreach stream [list stdout $channel] {
  puts $stream [format "%-24s %10s %12s %10s %14s" unit instances "area um2" endpoints "WNS at SS ps"]
  foreach unit {lanes detection_compounding memory_staging sequencer register_port top_level added} {
    if {![dict exists $count $unit]} continue
    set wns [expr {[dict exists $slack $unit] ? [format %.1f [dict get $slack $unit]] : "-"}]
    set ends [expr {[dict exists $endpoints $unit] ? [dict get $endpoints $unit] : 0}]
    puts $stream [format "%-24s %10d %12.1f %10d %14s" $unit [dict get $count $unit] [dict get $area $unit] $ends $wns]
  }
}
close $channel
puts "unit_slack: wrote $output"
