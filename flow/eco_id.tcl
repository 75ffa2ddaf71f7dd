# Release 1.5 ECO: ID from the slot count

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
  error "eco: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc net_of {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  return [$iterm getNet]
}

proc master_of {inst_name} {
  [[find_inst $inst_name] getMaster] getName
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc rewire {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc expect_gate {inst_name pattern} {
  if {![string match $pattern [master_of $inst_name]]} {
    fail "$inst_name is [master_of $inst_name], not $pattern"
  }
}

# the change
# The patched RTL reads ID as {16'h5BD0, 8'h00, 8'(SLOTS)}, so in the
# derivative bits 0 and 1 of the register read data lose the ID term and bit
# 2 gains it. In release 1.4's netlist the ID term reaches the three bits at
# these gates of the register block:
# - bit 0: AO32 cell_1434 ANDs it on inputs A1 to A3, A3 being the address
#   decode that only the ID term uses there, so A3 is tied low;
# - bit 1: AO21 cell_1420 ORs select_id (AND4 cell_1285) in on input B, which
#   is tied low;
# - bit 2: AO22 cell_1415 takes the register value on input B2, which becomes
#   that value OR select_id through a spare NOR2 and inverter.
# select_id is exclusive of every other register and of the kernel window, so
# each bit changes only in a read of ID.
set bit0_gate u_cfg_regs.cell_1434
set bit0_pin A3
set bit1_gate u_cfg_regs.cell_1420
set bit1_pin B
set bit2_gate u_cfg_regs.cell_1415
set bit2_pin B2
set select_gate u_cfg_regs.cell_1285
set or_group spare_g63
set tie_group spare_g65
set or_nor ${or_group}_nor2
set or_inv ${or_group}_inv0
set tie_low ${tie_group}_tielo
set nor_net_name u_cfg_regs.id_bit2_n
set or_net_name u_cfg_regs.id_bit2

# check the netlist against what the change assumes
puts "eco: checking the release 1.4 netlist of the register block"
expect_gate $bit0_gate AO32x*
expect_gate $bit1_gate AO21x*
expect_gate $bit2_gate AO22x*
expect_gate $select_gate AND4x*
set select_id [net_of $select_gate Y]
if {[net_of $bit1_gate $bit1_pin] ne $select_id} {
  fail "$bit1_gate/$bit1_pin is not on select_id ([$select_id getName])"
}
set bit0_term [net_of $bit0_gate $bit0_pin]
set bit2_value [net_of $bit2_gate $bit2_pin]
if {[llength [$bit2_value getITerms]] != 2} {
  fail "[$bit2_value getName] at $bit2_gate/$bit2_pin has other loads"
}
puts "eco: select_id is [$select_id getName], bit 0 term [$bit0_term getName], bit 2 value [$bit2_value getName]"

# pick the spares
# The nearest free spare of each role is taken, and the script stops if that
# is not the one named above, so that the choice stays visible here.
proc nearest_spare {role near_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near [[find_inst $near_name] getBBox]
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_g*_$role [$inst getName]]} continue
    if {$role ne "tielo" && [[output_of $inst] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [$near xMin]) + abs([$box yMin] - [$near yMin])) / double($dbu)}]
    if {$distance < $nearest_distance} {
      set nearest [$inst getName]
      set nearest_distance $distance
    }
  }
  set box [[find_inst $nearest] getBBox]
  puts [format "eco: nearest free %s spare to %s is %s at (%.3f, %.3f) um, %.2f um away" $role $near_name \
    $nearest [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $nearest_distance]
  return $nearest
}

if {[nearest_spare nor2 $bit2_gate] ne $or_nor} {
  fail "$or_nor is not the nearest free spare NOR2"
}
if {[nearest_spare inv0 $bit2_gate] ne $or_inv} {
  fail "$or_inv is not the nearest free spare inverter"
}
foreach gate [list $bit0_gate $bit1_gate] {
  if {[nearest_spare tielo $gate] ne $tie_low} {
    fail "$tie_low is not the nearest tie-low cell to $gate"
  }
}
set or_low [net_of $or_nor A]
set low [net_of $tie_low L]
foreach {name pin} [list $or_nor A $or_nor B $or_inv A] {
  if {[net_of $name $pin] ne $or_low} {
    fail "$name/$pin is not tied low like the rest of $or_group"
  }
}
foreach name [list $or_nor $or_inv] {
  if {[net_of $name Y] ne "NULL"} {
    fail "$name is in use"
  }
}
if {![string match TIELO* [[[[driver_of $or_low] getInst] getMaster] getName]]} {
  fail "[$or_low getName] is not driven by a tie-low cell"
}

# release the spares
# Spares and their tie nets are dont_touch so that repair leaves them alone.
# The database refuses to rewire them, so they are released for the change
# and marked again afterwards.
set spares [list $or_nor $or_inv $tie_low]
set tie_nets [list $or_low $low]
foreach name $spares {
  [find_inst $name] setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# drop the ID term from bits 0 and 1
rewire $bit0_gate $bit0_pin $low
rewire $bit1_gate $bit1_pin $low
puts "eco: $bit0_gate/$bit0_pin and $bit1_gate/$bit1_pin <- [$low getName] ($tie_low)"

# OR select_id into bit 2
set nor_net [odb::dbNet_create $block $nor_net_name]
set or_net [odb::dbNet_create $block $or_net_name]
rewire $or_nor A $bit2_value
rewire $or_nor B $select_id
[[find_inst $or_nor] findITerm Y] connect $nor_net
rewire $or_inv A $nor_net
[[find_inst $or_inv] findITerm Y] connect $or_net
rewire $bit2_gate $bit2_pin $or_net
puts "eco: $or_nor <- [$bit2_value getName], [$select_id getName]; $or_nor -> $nor_net_name -> $or_inv -> $or_net_name -> $bit2_gate/$bit2_pin"

foreach name $spares {
  [find_inst $name] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# the nets that the change touches
set touched [list $bit0_term $select_id $bit2_value $low $or_low $nor_net $or_net]
foreach net $touched {
  puts "eco: rewired net [$net getName]"
}
