# Release 1.5 ECO: final database

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

read_db $build/6_final.odb
source [file join [file dirname [info script]] eco_id.tcl]

# copy a net's wire from the routed scratch database
# Only the rewired nets take new wires, so every other net, the clock nets
# among them, keeps release 1.4's wires exactly.
proc copy_wire {source_net target_net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$target_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$target_net getWire]
  }
  # The decoder gives a patch rectangle only through reference arguments,
  # which Tcl cannot pass, so the patches are read from the wire's raw
  # opcodes (14, the rectangle, then three operands) in their order.
  set source_wire [$source_net getWire]
  set patches {}
  for {set index 0} {$index < [$source_wire length]} {incr index} {
    if {([$source_wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$source_wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  $decoder begin $source_wire
  $encoder begin [odb::dbWire_create $target_net]
  set junctions {}
  set shapes 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_SHORT {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
        incr shapes
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
        incr shapes
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
        incr shapes
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          fail "via [[$decoder getVia] getName] of [$source_net getName] is not in the block"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
        incr shapes
      } \
      $odb::dbWireDecoder_RECT {
        if {![llength $patches]} {
          fail "[$source_net getName] has more patches than its raw opcodes show"
        }
        $encoder addRect {*}[lindex $patches 0]
        set patches [lrange $patches 1 end]
        incr shapes
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        fail "[$source_net getName] has wire opcode $opcode, which this copy does not handle"
      }
  }
  $encoder end
  if {[llength $patches]} {
    fail "[$source_net getName] has [llength $patches] patches that the decoder did not give"
  }
  return $shapes
}

# read the routed scratch copy
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $eco_build/6_5_id_routed.odb
set scratch_block [[$scratch getChip] getBlock]
foreach net $touched {
  set name [$net getName]
  set source [$scratch_block findNet $name]
  if {$source eq "NULL"} {
    fail "net $name is not in $eco_build/6_5_id_routed.odb"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name is left with one pin and no wire"
    continue
  }
  if {[$source getWire] eq "NULL"} {
    fail "net $name has no wire in $eco_build/6_5_id_routed.odb"
  }
  puts "eco: $name takes [copy_wire $source $net] shapes from the routed copy"
}

# write the ECO's database and views
check_placement -verbose
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
puts "eco: wrote $eco_build/6_final.odb, .def and .v"

# extract and time the changed paths at SS and FF
set_up_timing func
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_build/6_final.spef
}
read_sdc $::env(FUNC_SDC)
foreach {name pin} [list bit0 $bit0_gate/Y bit1 $bit1_gate/Y bit2 $or_inv/Y] {
  foreach corner $corners {
    report_checks -path_delay max -through [get_pins $pin] -corner $corner -group_path_count 3 \
      -fields {slew cap} > $reports/eco_${name}_setup_$corner.txt
    report_checks -path_delay min -through [get_pins $pin] -corner $corner -group_path_count 3 \
      -fields {slew cap} > $reports/eco_${name}_hold_$corner.txt
  }
}
report_checks -path_delay max -group_path_count 20 -corner ss > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -corner ff > $reports/final_hold.txt
puts "eco: setup, worst of SS and FF"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "eco: hold, worst of SS and FF"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
