# Test mode flop stitched into a chain

# deliberate test bug: the flop that holds test_mode becomes a scan flop and
# is spliced into chain 3 ahead of its 100th flop, so shift data would reach
# the output banks' enables. check_scan_shift.py must reject it.
set database $::env(DATABASE)
set output $::env(OUTPUT)
set held_name [expr {[info exists ::env(HELD_FLOP)] ? $::env(HELD_FLOP) : "u_output.test_mode_held"}]
set chain 3
set position 100

read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# find the flop
set held ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq $held_name || [string match "$held_name\$*" $name]} {
    set held $inst
  }
}
if {$held eq ""} {
  error "test_mode_held_stitched: no flop named $held_name in $database"
}
set name [$held getName]
set master [[$held getMaster] getName]
if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
  error "test_mode_held_stitched: $name is $master, not a plain DFFHQN"
}

# find the scan input of the chain's flop at the position
# Repair may have put buffers and inverters on the scan path, and they are
# passed, as check_scan_shift.tcl passes them.
proc next_scan_input {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next_front [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next_front
  }
  return ""
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set index 1} {$index <= $position} {incr index} {
  set next [next_scan_input $net]
  if {$next eq ""} {
    error "test_mode_held_stitched: chain $chain ends before flop $index"
  }
  if {$index < $position} {
    set net [[[$next getInst] findITerm QN] getNet]
  }
}

# swap the flop for its scan twin in place
set nets {}
foreach pin {D CLK QN} {
  dict set nets $pin [[$held findITerm $pin] getNet]
}
set location [$held getLocation]
set orient [$held getOrient]
odb::dbInst_destroy $held
set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
$scan setOrient $orient
$scan setLocation {*}$location
$scan setPlacementStatus PLACED
dict for {pin pin_net} $nets {
  if {$pin_net ne "NULL"} {
    [$scan findITerm $pin] connect $pin_net
  }
}
[$scan findITerm SE] connect [[$block findBTerm scan_en] getNet]

# splice it into the chain
set chain_net [$next getNet]
$next disconnect
[$scan findITerm SI] connect $chain_net
$next connect [dict get $nets QN]
puts "test_mode_held_stitched: $name is now [[$scan getMaster] getName] ahead of [[$next getInst] getName] in chain $chain"

write_db $output
puts "test_mode_held_stitched: wrote $output"
