# Routing at the macro pin edges of a routed database
#
# For each macro, the side that holds its signal pins is found from the pins
# themselves. A band of BAND um outside that side, over the span of the pins,
# is then read: signal wire length per layer from M4 to M7 against the band's
# track length, the part of it on nets that have no pin on the macro, the
# supply straps that cross the band, the cells whose outline comes within
# CELLS um of the edge (clock cells apart), and the router markers on the edge.
#
#   DATABASE  routed .odb
#   MARKERS   router marker report (optional, "none" to skip)
#   REPORT    text report to write
#   BAND      band width in um (default 2.0)
#   CELLS     cell distance in um (default 4.0)

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set band [expr {[info exists ::env(BAND)] ? $::env(BAND) : 2.0}]
set cell_reach [expr {[info exists ::env(CELLS)] ? $::env(CELLS) : 4.0}]
set marker_file [expr {[info exists ::env(MARKERS)] ? $::env(MARKERS) : "none"}]
set layers {M4 M5 M6 M7}

proc um {value} { expr {double($value) / $::dbu} }

# overlap length of two intervals
proc overlap {a0 a1 b0 b1} {
  expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

# router markers as {layer x0 y0 x1 y1}
set markers {}
if {$marker_file ne "none"} {
  if {![file exists $marker_file]} {
    error "pin_edge_report: marker report $marker_file does not exist"
  }
  set channel [open $marker_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $channel
}

# the pin edge of each macro
set edges {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set left 0
  set right 0
  set pin_y0 1e30
  set pin_y1 -1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    if {$centre < ([$box xMin] + [$box xMax]) / 2.0} { incr left } else { incr right }
    set pin_y0 [expr {min($pin_y0, [$pin yMin])}]
    set pin_y1 [expr {max($pin_y1, [$pin yMax])}]
  }
  if {$left && $right} {
    error "pin_edge_report: [$inst getName] has pins on both sides"
  }
  set side [expr {$left ? "west" : "east"}]
  set edge_x [expr {$left ? [$box xMin] : [$box xMax]}]
  set band_x0 [expr {$left ? $edge_x - round($band * $dbu) : $edge_x}]
  set band_x1 [expr {$left ? $edge_x : $edge_x + round($band * $dbu)}]
  dict set edges [$inst getName] [list $side $edge_x $band_x0 $band_x1 $pin_y0 $pin_y1 \
    [expr {$left + $right}] [[$inst getMaster] getName]]
}

# straight segments of a wire as {layer x0 y0 x1 y1}, centre lines
# The decoder gives each path as points on a layer; a via changes the layer.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # path, junction, short, virtual wire: a new path starts
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        set x [lindex $point 0]
        set y [lindex $point 1]
        if {[llength $previous]} {
          lassign $previous px py
          lappend segments [list $layer [expr {min($px, $x)}] [expr {min($py, $y)}] \
            [expr {max($px, $x)}] [expr {max($py, $y)}]]
        }
        set previous [list $x $y]
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
      12 {
        break
      }
    }
  }
  return $segments
}

# signal wire in each band, per layer, own and foreign
set own {}
set foreign {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set macros {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend macros [[$iterm getInst] getName]
    }
  }
  foreach segment [wire_segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer ni $layers} continue
    dict for {name edge} $edges {
      lassign $edge side edge_x bx0 bx1 py0 py1
      # length inside the band along the segment, whichever way it runs
      if {$y0 == $y1} {
        if {$y0 < $py0 || $y0 > $py1} continue
        set length [overlap $x0 $x1 $bx0 $bx1]
      } else {
        if {$x0 < $bx0 || $x0 > $bx1} continue
        set length [overlap $y0 $y1 $py0 $py1]
      }
      if {$length <= 0} continue
      if {$name in $macros} {
        dict set own $name $layer [expr {[dict exists $own $name $layer] ? [dict get $own $name $layer] + $length : $length}]
      } else {
        dict set foreign $name $layer [expr {[dict exists $foreign $name $layer] ? [dict get $foreign $name $layer] + $length : $length}]
      }
    }
  }
}

# track length in a band per layer from the layer's pitch
proc track_length {layer bx0 bx1 py0 py1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  if {$layer in {M4 M6}} {
    # horizontal: tracks across the pin span, each as long as the band is wide
    return [expr {double($py1 - $py0) / $pitch * ($bx1 - $bx0)}]
  }
  return [expr {double($bx1 - $bx0) / $pitch * ($py1 - $py0)}]
}

# supply straps in each band
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $layers} continue
      dict for {name edge} $edges {
        lassign $edge side edge_x bx0 bx1 py0 py1
        if {[overlap [$sbox xMin] [$sbox xMax] $bx0 $bx1] <= 0} continue
        if {[overlap [$sbox yMin] [$sbox yMax] $py0 $py1] <= 0} continue
        set distance [expr {$side eq "west" ? $edge_x - [$sbox xMax] : [$sbox xMin] - $edge_x}]
        dict lappend straps $name [format "%s %s %.3f" $layer [$net getName] [um [expr {max(0, $distance)}]]]
      }
    }
  }
}

# cells near each edge
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict for {name edge} $edges {
    lassign $edge side edge_x bx0 bx1 py0 py1
    if {[overlap [$box yMin] [$box yMax] $py0 $py1] <= 0} continue
    set distance [expr {$side eq "west" ? $edge_x - [$box xMax] : [$box xMin] - $edge_x}]
    if {$distance < 0 || $distance > round($cell_reach * $dbu)} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    dict lappend cells $name [list [$inst getName] [[$inst getMaster] getName] [um $distance] $clock]
  }
}

# write the report
set report [open $::env(REPORT) w]
puts $report [format "Pin edges of %s: band %.1f um outside each pin side, cells within %.1f um" \
  $::env(DATABASE) $band $cell_reach]
puts $report [format "%-48s %-5s %8s %6s  %-27s  %-27s  %5s %5s %7s" macro side edge_um pins \
  "signal use M4 M5 M6 M7 %" "foreign use M4 M5 M6 M7 %" cells clock markers]
set total_markers 0
dict for {name edge} $edges {
  lassign $edge side edge_x bx0 bx1 py0 py1 pins master
  set use ""
  set foreign_use ""
  foreach layer $layers {
    set capacity [track_length $layer $bx0 $bx1 $py0 $py1]
    set own_length [expr {[dict exists $own $name $layer] ? [dict get $own $name $layer] : 0}]
    set foreign_length [expr {[dict exists $foreign $name $layer] ? [dict get $foreign $name $layer] : 0}]
    append use [format " %5.1f" [expr {100.0 * ($own_length + $foreign_length) / $capacity}]]
    append foreign_use [format " %5.1f" [expr {100.0 * $foreign_length / $capacity}]]
  }
  set near [expr {[dict exists $cells $name] ? [dict get $cells $name] : {}}]
  set clock_cells 0
  foreach entry $near {
    incr clock_cells [lindex $entry 3]
  }
  set count 0
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1
    set mx [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set my [expr {round(($y0 + $y1) / 2 * $dbu)}]
    if {abs($mx - $edge_x) <= round($band * $dbu) && $my >= $py0 - $dbu && $my <= $py1 + $dbu} {
      incr count
    }
  }
  incr total_markers $count
  puts $report [format "%-48s %-5s %8.3f %6d  %-27s  %-27s  %5d %5d %7d" $name $side [um $edge_x] $pins \
    $use $foreign_use [llength $near] $clock_cells $count]
  set strap_list [expr {[dict exists $straps $name] ? [lsort -unique [dict get $straps $name]] : {}}]
  foreach entry $strap_list {
    puts $report "    strap $entry um from the edge"
  }
  foreach entry [lsort -real -index 2 $near] {
    lassign $entry cell master distance clock
    if {$clock || $distance < 1.0} {
      puts $report [format "    cell %-60s %-26s %.3f um%s" $cell $master $distance [expr {$clock ? " clock" : ""}]]
    }
  }
}
puts $report "markers on pin edges: $total_markers of [llength $markers]"
close $report
puts "pin_edge_report: wrote $::env(REPORT) ($total_markers of [llength $markers] markers on pin edges)"
