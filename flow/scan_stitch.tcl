# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]

read_db $build/4_gpl.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# trace a clock net back to its port
# Clock gates are passed through their CLK pin, buffers and inverters
# through their only input.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk cfg_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
puts "scan_stitch: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops cfg_clk]] cfg_clk flops"

# first synchronizer stages must not end a chain
# The last flop of a chain drives scan_out directly, and a first stage may
# feed nothing but its second stage, or the crossing check fails.
proc is_first_stage {inst} {
  regexp {(^|\.)u_\w*sync\w*\.stage1} [$inst getName]
}

# order a chain by nearest neighbour from its scan input
proc order_chain {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order [lindex $next 2]
    lassign $next x y
  }
  if {[is_first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
      error "scan_stitch: every flop of a chain is a first synchronizer stage"
    }
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  return $order
}

# split the clk flops into seven strips, west to east
# Chains 0 to 6 take the clk flops and chain 7 the cfg_clk flops, as the
# constraints time each scan port against its own chain's clock.
set clk_chains 7
set sorted [lsort -real -index 0 [dict get $flops clk]]
set per_chain [expr {int(ceil(double([llength $sorted]) / $clk_chains))}]
set groups {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend groups [list $chain clk [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend groups [list 7 cfg_clk [dict get $flops cfg_clk]]

# port net, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# output net of a flop, made if it has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# remove the tie cell of a scan output, with any buffer after it
proc remove_tie {net port} {
  set inner {}
  while {1} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      error "scan_stitch: $port is not driven by a tie cell alone"
    }
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      odb::dbInst_destroy $driver
      break
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: $port is driven by [$driver getName] ($master), not a tie cell"
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    lappend inner $net
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }
}

# stitch
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %-8s %s" chain length clock "first flop / last flop"]
foreach group $groups {
  lassign $group chain clock members
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set pin_box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
  set order [order_chain $members \
    [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]

  # feed each scan input from the flop before it
  set source [port_net $in_port]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $source
    set source [output_net $inst]
  }

  # drive the scan output from the last flop instead of its tie cell
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  remove_tie $old_net $out_port
  $out_bterm connect $source
  odb::dbNet_destroy $old_net

  set first [string map {\\ ""} [[lindex $order 0] getName]]
  set last [string map {\\ ""} [[lindex $order end] getName]]
  puts $report [format "%-6d %-8d %-8s %s" $chain [llength $order] $clock $first]
  puts $report [format "%-6s %-8s %-8s %s" "" "" "" $last]
  puts [format "scan_stitch: chain %d, %d %s flops, ends on %s" $chain [llength $order] $clock $last]
}
close $report

# remove the temporary tie
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

check_database stitch 1
finish_stage stitch $build/4_stitch.odb
