# Scan chain restitching after the clock tree
#
# Sourced by cts.tcl once the tree is built and legalized, before timing
# repair. The chains of the stitch stage follow the placement alone, so a link
# often joins flops on different leaves or gated branches, and the skew between
# them has to be made up with hold buffers. Here each chain is reordered to run
# leaf by leaf: within a leaf a link sees only the leaf's own skew, and only
# the links between leaves (a few hundred) cross the tree. The seven clk chains
# stay within one flop of each other in length, and chain 7 keeps the cfg_clk
# flops. The scan ports and their port buffers keep their nets.

# trace a clock net up to its port, noting the first clock gate
proc restitch_clock_root {net} {
  set gate free
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "free"} {
        set gate [$inst getName]
      }
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "" $gate]
    }
    set net [$input getNet]
  }
  return [list "" $gate]
}

proc restitch_is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# find the SI pins reached from a net through buffers
proc restitch_scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[restitch_is_buffer $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[restitch_scan_loads $output]
      }
    }
  }
  return $found
}

# find the pin that a scan output's path starts at
# The path from the last flop to scan_out passes only through buffers. The
# pin returned is the input of the first buffer that feeds this path alone,
# or the port. A repair buffer that also drives the flop's functional loads
# stays with the flop, so that moving the tail never moves those loads.
proc restitch_chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set sink $bterm
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_restitch: $port has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $sink $inst]
    }
    if {![restitch_is_buffer $inst]} {
      error "scan_restitch: $port is driven by [$inst getName], neither buffer nor scan flop"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return [list $sink $inst]
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  error "scan_restitch: no flop found behind $port"
}

# remove buffers left without loads, and their nets
proc restitch_remove_dangling {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![restitch_is_buffer $inst] || [$inst isDoNotTouch]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# driver of every functional input, through buffers
# Restitching may change only scan inputs and the scan output paths. Each
# input pin other than SI is traced back through buffers to the pin that
# drives it, before and after, and any change stops the flow.
proc restitch_functional_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[restitch_is_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set source ""
      for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set source "port [$net getName]"
          break
        }
        if {![restitch_is_buffer [$driver getInst]]} {
          set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $drivers
}

# order flops leaf by leaf
# Leaves are visited by nearest neighbour from the west edge, a change of
# gated branch counting as 20 um more, and the flops of each leaf by nearest
# neighbour from the last flop placed.
proc restitch_order {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [dict get $flop leaf] $flop
  }
  set pending {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [dict get $member x]}]
      set y [expr {$y + [dict get $member y]}]
    }
    set count [llength $members]
    lappend pending [list $leaf [expr {$x / $count}] [expr {$y / $count}] \
      [dict get [lindex $members 0] gate] $members]
  }
  set pending [lsort -real -index 1 $pending]
  set order {}
  set x [lindex $pending 0 1]
  set y [lindex $pending 0 2]
  set gate [lindex $pending 0 3]
  while {[llength $pending]} {
    set best 0
    set best_cost 1e30
    set index 0
    foreach entry $pending {
      lassign $entry name leaf_x leaf_y leaf_gate
      set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + ($leaf_gate eq $gate ? 0.0 : 20.0)}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $pending $best] name leaf_x leaf_y gate members
    set pending [lreplace $pending $best $best]
    while {[llength $members]} {
      set pick 0
      set pick_distance 1e30
      set index 0
      foreach member $members {
        set distance [expr {abs([dict get $member x] - $x) + abs([dict get $member y] - $y)}]
        if {$distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
        incr index
      }
      set member [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $member
      set x [dict get $member x]
      set y [dict get $member y]
    }
  }
  return $order
}

# keep a first synchronizer stage off the end of a chain
proc restitch_fix_end {order} {
  if {![regexp {(^|\.)u_\w*sync\w*\.stage1} [[dict get [lindex $order end] inst] getName]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp {(^|\.)u_\w*sync\w*\.stage1} [[dict get [lindex $order $index] inst] getName]]} break
  }
  if {$index < 0} {
    error "scan_restitch: every flop of a chain is a first synchronizer stage"
  }
  set moved [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $moved]]
}

proc restitch_chains {report_file} {
  set block [ord::get_db_block]
  set functional_before [restitch_functional_drivers]

  # collect the scan flops with leaf and branch
  set flops {clk {} cfg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    lassign [restitch_clock_root $leaf] port gate
    if {$port ni {clk cfg_clk}} {
      error "scan_restitch: [$inst getName] is clocked from '$port'"
    }
    lassign [restitch_centre $inst] x y
    dict lappend flops $port [dict create inst $inst leaf [$leaf getName] gate $gate x $x y $y]
  }

  # note each chain's head net and tail pin
  set heads {}
  set tails {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [restitch_scan_loads $in_net]
    if {[llength $loads] != 1} {
      error "scan_restitch: scan_in\[$chain\] reaches [llength $loads] scan inputs"
    }
    lappend heads [[lindex $loads 0] getNet]
    lappend tails [lindex [restitch_chain_tail "scan_out\[$chain\]"] 0]
  }

  # cut every link
  foreach domain {clk cfg_clk} {
    foreach flop [dict get $flops $domain] {
      [[dict get $flop inst] findITerm SI] disconnect
    }
  }
  foreach tail $tails {
    $tail disconnect
  }

  # order and cut the chains
  set clk_order [restitch_order [dict get $flops clk]]
  set total [llength $clk_order]
  set groups {}
  set start 0
  for {set chain 0} {$chain < 7} {incr chain} {
    set length [expr {$total / 7 + ($chain < $total % 7 ? 1 : 0)}]
    lappend groups [list $chain clk [lrange $clk_order $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  lappend groups [list 7 cfg_clk [restitch_order [dict get $flops cfg_clk]]]

  # connect
  set channel [open $report_file w]
  puts $channel [format "%-6s %-8s %-8s %-12s %-12s %s" chain length clock "cross leaf" "cross gate" "first flop / last flop"]
  set all_cross_leaf 0
  set all_cross_gate 0
  foreach group $groups {
    lassign $group chain clock members
    set members [restitch_fix_end $members]
    set source [lindex $heads $chain]
    set previous {}
    set cross_leaf 0
    set cross_gate 0
    foreach member $members {
      set inst [dict get $member inst]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        error "scan_restitch: [$inst getName] has no QN net"
      }
      if {$previous ne ""} {
        if {[dict get $previous leaf] ne [dict get $member leaf]} {
          incr cross_leaf
        }
        if {[dict get $previous gate] ne [dict get $member gate]} {
          incr cross_gate
        }
      }
      set previous $member
    }
    [lindex $tails $chain] connect $source
    incr all_cross_leaf $cross_leaf
    incr all_cross_gate $cross_gate
    set first [string map {\\ ""} [[dict get [lindex $members 0] inst] getName]]
    set last [string map {\\ ""} [[dict get [lindex $members end] inst] getName]]
    puts $channel [format "%-6d %-8d %-8s %-12d %-12d %s" $chain [llength $members] $clock $cross_leaf $cross_gate $first]
    puts $channel [format "%-6s %-8s %-8s %-12s %-12s %s" "" "" "" "" "" $last]
    puts [format "scan_restitch: chain %d, %d %s flops, %d links across leaves, %d across gated branches" \
      $chain [llength $members] $clock $cross_leaf $cross_gate]
  }
  close $channel

  # The old scan-only branches lose their loads only once every link is made.
  set removed [restitch_remove_dangling]

  # check that no functional input changed its driver
  set changed {}
  dict for {pin source} [restitch_functional_drivers] {
    if {![dict exists $functional_before $pin] || [dict get $functional_before $pin] ne $source} {
      lappend changed "$pin now from $source"
    }
  }
  if {[llength $changed]} {
    foreach line [lrange $changed 0 9] {
      puts "scan_restitch: ERROR $line"
    }
    error "scan_restitch: [llength $changed] functional inputs changed their driver"
  }
  puts "scan_restitch: [dict size $functional_before] functional inputs keep their drivers"
  puts "scan_restitch: $all_cross_leaf links across leaves, $all_cross_gate across gated branches, $removed scan buffers removed"
}
