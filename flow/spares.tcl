# Spare cells

source [file join [file dirname [info script]] load.tcl]

read_db $build/4_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
}

# group contents
# The kit has no 2:1 mux, so AO22 stands in for it, with one of the two
# inverters giving the complement of the select. NAND2 inputs are tied high
# and every other input low. The logic is RVT, for the least leakage while it
# idles and to keep it out of the SLVT share. The flip-flop has the Vt of the
# other registers, because it hangs on the same leaves.
set logic_vt R
set flop_vt [lindex $vt_tags 0]
set group_cells [list \
  tielo TIELOx1_ASAP7_75t_$logic_vt \
  nand2 NAND2x1_ASAP7_75t_$logic_vt \
  nor2 NOR2x1_ASAP7_75t_$logic_vt \
  inv0 INVx1_ASAP7_75t_$logic_vt \
  inv1 INVx1_ASAP7_75t_$logic_vt \
  buf BUFx2_ASAP7_75t_$logic_vt \
  ao22 AO22x1_ASAP7_75t_$logic_vt \
  xor2 XOR2x1_ASAP7_75t_$logic_vt \
  dff DFFHQNx1_ASAP7_75t_$flop_vt \
  tiehi TIEHIx1_ASAP7_75t_$logic_vt]
set tied_high {nand2}

set group_width 0
set group_area 0.0
dict for {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# size the population
set function_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set function_area [expr {$function_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_share 0.01
set target_area [expr {$spare_share * $function_area}]
set groups [expr {max(1, round($target_area / $group_area))}]
puts [format "spares: function cell area %.1f um2, %.0f%% is %.1f um2" $function_area [expr {100 * $spare_share}] $target_area]
puts [format "spares: %d groups of %d cells, %.3f um2 each, %.1f um2 in all" \
  $groups [dict size $group_cells] $group_area [expr {$groups * $group_area}]]

# find the free stretches of the rows
# Rows already stop short of the macros and their pin edges. Soft blockages
# over the channels between macros and a 2 um margin round every macro are
# taken out as well, so that no group lands where global placement was kept
# away.
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}
set margin [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grown [odb::Rect]
  $grown init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  lappend keep_outs $grown
}

set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    if {[$keep_out yMax] <= [$box yMin] || [$keep_out yMin] >= [$box yMax]} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$keep_out xMax] <= $x0 || [$keep_out xMin] >= $x1} {
        lappend cut $piece
        continue
      }
      if {[$keep_out xMin] > $x0} {
        lappend cut [list $x0 [$keep_out xMin]]
      }
      if {[$keep_out xMax] < $x1} {
        lappend cut [list [$keep_out xMax] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 - $x0 >= $group_width + 2 * [$row getSpacing]} {
      lappend stretches [list $row $x0 $x1]
    }
  }
}
puts "spares: [llength $stretches] free row stretches wide enough for a group"

# find the free site nearest to a point
# A candidate must stand one group width clear of every group already in the
# same row.
set taken {}
proc nearest_site {x y} {
  set best ""
  set best_distance 1e30
  foreach stretch $::stretches {
    lassign $stretch row x0 x1
    set box [$row getBBox]
    set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance_y >= $best_distance} continue
    set site_width [$row getSpacing]
    set left [expr {$x - $::group_width / 2.0}]
    set left [expr {max($x0, min($x1 - $::group_width, $left))}]
    set left [expr {[$box xMin] + int(round(double($left - [$box xMin]) / $site_width)) * $site_width}]
    if {$left < $x0} {
      incr left $site_width
    }
    if {$left + $::group_width > $x1} {
      incr left [expr {-$site_width}]
    }
    set clear 1
    foreach entry $::taken {
      lassign $entry other_row other_left
      if {$other_row eq $row && abs($other_left - $left) < 2 * $::group_width} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($left + $::group_width / 2.0 - $x) + $distance_y}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row $left]
    }
  }
  if {$best eq ""} {
    error "spares: no free site left for a group near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
  }
  lappend ::taken $best
  return $best
}

# find where a unit's cells lie thickest
# Each unit is found by the path in its cells' flat names. Its cells are
# counted in 10 um squares, and the squares are returned fullest first, each
# with the centroid of its cells. The sequencer is placed in two clusters
# about 80 um apart, and its overall centroid falls between them.
proc unit_squares {unit} {
  set size [expr {10.0 * $::dbu}]
  set squares {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] || ![regexp "(^|\\.)${unit}\\." [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {int($x / $size)}] [expr {int($y / $size)}]]
    if {[dict exists $squares $key]} {
      lassign [dict get $squares $key] count sum_x sum_y
    } else {
      lassign {0 0.0 0.0} count sum_x sum_y
    }
    dict set squares $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  if {![dict size $squares]} {
    error "spares: no placed cell of $unit"
  }
  set result {}
  dict for {key entry} $squares {
    lassign $entry count sum_x sum_y
    lappend result [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  lsort -integer -decreasing -index 0 $result
}

# share the groups out
# A quarter of the groups go beside the two units where late fixes are most
# likely, and the rest on an even grid of about the core's 2:1 aspect.
set core [$block getCoreArea]
set dense_units {u_sequencer u_output}
set even_target [expr {$groups - round($groups * 0.25)}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set grid_rows [expr {max(1, round(sqrt($even_target / $aspect)))}]
set grid_columns [expr {max(1, round(double($even_target) / $grid_rows))}]
set even [expr {$grid_rows * $grid_columns}]
set dense [expr {max(0, $groups - $even)}]
set groups [expr {$even + $dense}]
puts [format "spares: %d groups on a %d x %d grid, %d beside %s" \
  $even $grid_columns $grid_rows $dense [join $dense_units " and "]]

set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    lappend points [list grid \
      [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]]
  }
}

set index 0
foreach unit $dense_units {
  set share [expr {$dense / [llength $dense_units] + ($index < $dense % [llength $dense_units])}]
  incr index
  set squares [unit_squares $unit]
  set cells [tcl::mathop::+ {*}[lmap square $squares {lindex $square 0}]]
  set near [tcl::mathop::+ {*}[lmap square [lrange $squares 0 [expr {$share - 1}]] {lindex $square 0}]]
  puts [format "spares: %s has %d cells, %d of them in the %d fullest 10 um squares" \
    $unit $cells $near [expr {min($share, [llength $squares])}]]
  foreach square [lrange $squares 0 [expr {$share - 1}]] {
    lassign $square count x y
    lappend points [list $unit $x $y]
  }
}

# create the groups
# The flip-flop sits on clk with the registers, so the tree builder hangs it
# on a leaf.
set clock_net [[$block findBTerm clk] getNet]
set spare_cells 0
set spare_area 0.0
set number 0
set regions {}
foreach point $points {
  lassign $point region x y
  lassign [nearest_site $x $y] row left
  set prefix [format "spare_g%02d" $number]
  incr number
  dict incr regions $region

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_y [[$row getBBox] yMin]
  set x $left
  dict for {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    # tie the inputs and hang the flip-flop on clk
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$role eq "tielo" && $pin eq "L"} {
        $iterm connect $low
      } elseif {$role eq "tiehi" && $pin eq "H"} {
        $iterm connect $high
      } elseif {$role eq "dff" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$role in $tied_high ? $high : $low}]
      }
    }
  }
}

# connect the supplies, then protect the spares
# global_connect passes over dont_touch cells (ODB-0383), so the supply pins
# are connected first. The flip-flops stay free, because the tree builder
# stops at a dont_touch sink (ODB-0370). The tie nets are dont_touch too, so
# that repair never buffers them.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d cells in %d groups (%s), %.1f um2, %.2f%% of the function's cell area" \
  $spare_cells $number [join [lmap {region count} $regions {list $region $count}] ", "] \
  $spare_area [expr {100.0 * $spare_area / $function_area}]]

# check the spares
# Every input must be tied and every flip-flop must sit on clk.
set problems 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ($pin eq "CLK") != ([$net getId] == [$clock_net getId])} {
      puts "spares: ERROR [$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      incr problems
    }
  }
}
if {$problems} {
  error "spares: $problems spare inputs wrongly connected"
}

check_database spares 1
finish_stage spares $build/4_spares.odb
