# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# tie for the scan inputs until the chains are stitched
set vt [lindex $vt_tags 0]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set enable_net [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# The twins have the same D, CLK and QN pins, so only SE and SI are new.
# test_mode_held stays a plain flop outside the chains, because it gates the
# output banks' enables and shift data in it would enable them during scan.
set unscanned {u_output.test_mode_held$_DFF_P_}
set twins [dict create \
  DFFHQNx1_ASAP7_75t_$vt SDFHx1_ASAP7_75t_$vt \
  DFFHQNx2_ASAP7_75t_$vt SDFHx2_ASAP7_75t_$vt]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  if {$name in $unscanned} {
    puts "scan_swap: $name stays outside the chains"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped to SDFH"

# no flop without a scan twin may remain
foreach name $unscanned {
  if {[$block findInst $name] eq "NULL"} {
    error "scan_swap: $name, kept outside the chains, is missing"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getName] in $unscanned} continue
  if {[$master isSequential] && ![$master isBlock]
      && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

check_database scan_swap
finish_stage scan_swap $build/3_scan_swap.odb
