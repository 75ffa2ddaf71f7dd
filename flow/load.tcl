# Common set-up for the OpenROAD stages

set top $::env(TOP)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set vt_tags $::env(FLOW_VT)
set stage_start [clock seconds]
if {![info exists corners]} {
  set corners {ss}
}

set_thread_count $::env(THREADS)

# silence the kit Liberty's timing groups on outputs
suppress_message STA 1212

# silence global_connect on each spare cell, which is dont_touch and already
# connected
suppress_message ODB 383

# read the technology and the cell and macro views
set macro_masters {fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# read Liberty for each corner
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt $vt_tags {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt_name}_${kit_corner}_nldm_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
puts "load: [llength $vt_tags] Vt flavours, corners $corners"

# set up timing on the linked design
# The constraints are read with the variables that the sign-off sets. With
# scan_free, scan_en and test_mode are left free so that repair also buffers
# their nets. Clock wires are estimated on M5, whose resistance is well below
# the platform's average clock wire.
proc set_up_timing {mode {scan_free 0}} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]
  set ::env(SCAN_CONTROLS_FREE) $scan_free
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 0
  puts "load: reading $::env(FUNC_SDC) for mode $mode, scan controls [expr {$scan_free ? "free" : "held"}]"
  read_sdc $::env(FUNC_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# fail on unplaced cells, illegal macros and open supply pins
proc check_database {stage {placed 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      set box [$inst getBBox]
      if {![$inst isFixed]} {
        lappend problems "macro [$inst getName] is not fixed"
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] lies outside the core"
      }
    } elseif {$placed && ![$inst isPlaced]} {
      lappend problems "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  if {[llength $problems]} {
    foreach line [lrange $problems 0 19] {
      puts "$stage: ERROR $line"
    }
    error "$stage: [llength $problems] database problems"
  }
  puts "$stage: database check passed ([llength $macros] macros)"
}

proc finish_stage {stage odb} {
  write_db $odb
  puts "$stage: wrote $odb in [expr {[clock seconds] - $::stage_start}] s"
}

# pad the clock cells
# Every buffer, inverter and gate that drives a clock net gets padding of its
# own width on each side before legalization, so that no two clock drivers
# abut. The first routed IR analysis found its worst drops at abutting macro
# clock buffers and lane leaf buffers, whose switching current shares the
# same rail segment. Padding is not kept in the database: each stage that
# legalizes calls this first, and afterwards with 0, which clears the padding
# and reports the cells that the legalizer could not pad.
proc pad_clock_cells {{apply 1}} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set clock_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} continue
    set sites [expr {int(ceil(double([[$inst getMaster] getWidth]) / $site_width))}]
    lappend clock_cells [list $inst $sites]
  }
  set count 0
  if {!$apply} {
    if {[catch {check_placement -verbose}]} {
      puts "load: the padding of some clock cells is not met, see the DPL-0011 lines above"
    }
  }
  # The database objects go straight to the legalizer, because names with
  # escaped brackets (every gated branch) do not match as cell patterns.
  foreach entry $clock_cells {
    lassign $entry inst sites
    set padding [expr {$apply ? $sites : 0}]
    dpl::set_padding_inst $inst $padding $padding
    incr count
  }
  if {$apply} {
    puts "load: $count clock cells padded by their own width on each side"
  }
  return $count
}

# scan inputs fed from a flop on the same clock leaf
# The path may pass through buffers. Release 1.0's routed database lost at
# most 3.8 ps of hold slack on such links after global routing, against up
# to 17 ps on paths between branches, so hold repair gives them a margin of
# their own.
proc same_leaf_scan_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          lappend pins [get_pins "[$inst getName]/SI"]
        }
        break
      }
      if {![regexp {^BUF} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return $pins
}

# repair hold at the macro inputs with the kit's delay cells
# The macros need about 50 ps of hold at every input, which took about five
# buffers an input in release 1.1. This pass offers the HB delay cells, which
# the platform otherwise bars, and hides every other endpoint behind a hold
# exception, so that only the macro inputs get them. HOLD_DELAY_CELLS = 0
# leaves the macro inputs to the ordinary passes.
proc repair_macro_input_hold {margin setup_margin} {
  if {![info exists ::env(HOLD_DELAY_CELLS)] || !$::env(HOLD_DELAY_CELLS)} {
    return
  }
  set others [all_outputs]
  foreach pin [all_registers -data_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      lappend others $pin
    }
  }
  set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  puts "load: repairing hold at the macro inputs with [llength $delay_cells] delay cells, $margin ps"
  set_false_path -hold -to $others
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  set_dont_use $delay_cells
  unset_path_exceptions -hold -to $others
}
