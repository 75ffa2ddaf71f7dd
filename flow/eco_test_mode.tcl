# Release 1.2 ECO: no bank read while test_mode is high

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

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst_name} {
  [[find_inst $inst_name] getMaster] getName
}

proc rewire {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# the change
# The patched RTL registers test_mode once in the output stage
# (test_mode_held), adds ~test_mode_held to room, the read decision's term
# that comes straight from flip-flops, and gives the same copy to the two
# output banks' enables. In release 1.1's netlist, AO221 cell_102 of the
# output stage gives ~room | conflict and takes skid_valid on its input C. C
# is moved to skid_valid | test_mode_held, which a spare NAND2 makes from the
# QN outputs of the skid_valid flip-flop and of a spare flip-flop that takes
# test_mode. That QN, through a spare buffer, also replaces the inverted
# test_mode at the four AND2 gates of the banks' chip and write enables, whose
# inverters are left without load.
set read_gate u_output.cell_102
set read_gate_pin C
set skid_valid_flop {u_output.skid_valid$_SDFFE_PP0P_}
set bank_inverters {{u_output.g_bank\[0\].u_bank.cell_0} {u_output.g_bank\[1\].u_bank.cell_0}}
set group spare_g53
set gate_spare ${group}_nand2
set flop_spare ${group}_dff
set blocked_net_name u_output.skid_valid_or_test_mode
set bank_buffer ${group}_buf
set held_net_name u_output.test_mode_held_n
set bank_held_net_name u_output.test_mode_held_banks_n

# check the netlist against what the change assumes
puts "eco: checking the release 1.1 netlist around $read_gate"
if {![string match AO221x* [master_of $read_gate]]} {
  fail "$read_gate is [master_of $read_gate], not an AO221"
}
set skid_valid_n [net_of $skid_valid_flop QN]
set skid_valid_net [net_of $read_gate $read_gate_pin]
set skid_inverter [driver_of $skid_valid_net]
if {$skid_inverter eq "NULL" || ![string match INVx* [[[$skid_inverter getInst] getMaster] getName]]
    || [[[$skid_inverter getInst] findITerm A] getNet] ne $skid_valid_n} {
  fail "$read_gate/$read_gate_pin is not the inverted QN of $skid_valid_flop"
}
puts "eco: $read_gate/$read_gate_pin takes [$skid_valid_net getName] = ~[$skid_valid_n getName] (skid_valid QN)"

# the banks' inverted test_mode and its loads
set test_mode_buffered ""
set bank_enable_pins {}
set bank_test_mode_n {}
foreach inverter $bank_inverters {
  if {![string match INVx* [master_of $inverter]]} {
    fail "$inverter is [master_of $inverter], not an inverter"
  }
  set input [net_of $inverter A]
  if {$test_mode_buffered eq ""} {
    set test_mode_buffered $input
  } elseif {$input ne $test_mode_buffered} {
    fail "the output banks' inverters take different nets"
  }
  set output [net_of $inverter Y]
  lappend bank_test_mode_n $output
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      if {![string match AND2x* [[$load getMaster] getName]] || ![string match u_output.g_bank* [$load getName]]} {
        fail "$inverter drives [$load getName], not a bank enable gate"
      }
      lappend bank_enable_pins [list [$load getName] [[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $bank_enable_pins] != 4} {
  fail "the output banks' inverters drive [llength $bank_enable_pins] pins, 4 expected"
}

# trace the inverters' input back through buffers to the port
set net $test_mode_buffered
while {[llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    fail "the output banks' inverters are not fed from test_mode through buffers"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "test_mode"} {
  fail "the output banks' inverters are fed from port [[lindex [$net getBTerms] 0] getName]"
}
puts "eco: [$test_mode_buffered getName] is test_mode, and the output banks' enables take its inverse on [join [lmap pin $bank_enable_pins {join $pin /}] {, }]"

# pick the spares
# The nearest free spare of the role is taken, and the script stops if that
# is not the one named above, so the choice stays visible here.
proc nearest_spare {role near_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near [[find_inst $near_name] getBBox]
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_g*_$role [$inst getName]]} continue
    if {[[output_of $inst] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [$near xMin]) + abs([$box yMin] - [$near yMin])) / double($dbu)}]
    if {$distance < $nearest_distance} {
      set nearest [$inst getName]
      set nearest_distance $distance
    }
  }
  set box [[find_inst $nearest] getBBox]
  puts [format "eco: nearest free %s spare is %s at (%.3f, %.3f) um, %.2f um from %s" $role $nearest \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $nearest_distance $near_name]
  return $nearest
}

if {[nearest_spare nand2 $read_gate] ne $gate_spare} {
  fail "$gate_spare is not the nearest free spare NAND2"
}
if {[nearest_spare dff $read_gate] ne $flop_spare} {
  fail "$flop_spare is not the nearest free spare flip-flop"
}
if {[nearest_spare buf [lindex $bank_enable_pins 0 0]] ne $bank_buffer} {
  fail "$bank_buffer is not the nearest free spare buffer"
}
if {[net_of $bank_buffer A] ne [net_of $flop_spare D]} {
  fail "$bank_buffer is not tied low like $flop_spare"
}
set high_net [net_of $gate_spare A]
if {[net_of $gate_spare B] ne $high_net
    || ![string match TIEHI* [[[[driver_of $high_net] getInst] getMaster] getName]]} {
  fail "$gate_spare inputs are not tied high"
}
set low_net [net_of $flop_spare D]
if {![string match TIELO* [[[[driver_of $low_net] getInst] getMaster] getName]]} {
  fail "$flop_spare input D is not tied low"
}
set flop_clock [net_of $flop_spare CLK]
if {$flop_clock eq "NULL" || [$flop_clock getSigType] ne "CLOCK"} {
  fail "$flop_spare is not on a clock net"
}
puts "eco: $flop_spare is clocked by [$flop_clock getName]"

# the hold fix on test_mode
# test_mode has a 400 ps input budget and a minimum delay of 0 from the mean
# clock arrival. The branch to slot 2's coefficient bank B leaves the input
# buffer straight for the bank's inverter, and release 1.1 misses hold at FF
# there by 19.8 ps (make check-test-mode). A spare buffer and inverter pair of
# the nearest group are put in series ahead of the inverter.
set delay_inverter {g_slot\[2\].u_slot.u_bank_b.cell_0}
set delay_group spare_g46
if {![string match INVx* [master_of $delay_inverter]]} {
  fail "$delay_inverter is [master_of $delay_inverter], not an inverter"
}
set test_mode_branch [net_of $delay_inverter A]
if {[llength [$test_mode_branch getBTerms]] > 0
    || [[[[driver_of $test_mode_branch] getInst] findITerm A] getNet] ne [[$block findBTerm test_mode] getNet]} {
  fail "$delay_inverter is not fed by the buffer of input test_mode"
}
if {[nearest_spare buf $delay_inverter] ne "${delay_group}_buf"} {
  fail "${delay_group}_buf is not the nearest free spare buffer"
}
set delay_cells [list ${delay_group}_buf ${delay_group}_inv0 ${delay_group}_inv1]
set delay_low_net [net_of ${delay_group}_buf A]
foreach name $delay_cells {
  if {[net_of $name A] ne $delay_low_net || [net_of $name Y] ne "NULL"} {
    fail "$name is not a free spare"
  }
}

# release the spares
# Spares and their tie nets are dont_touch so that repair leaves them alone.
# The database refuses to rewire them, so they are released for the change
# and marked again afterwards.
set spares [list $gate_spare $flop_spare $bank_buffer {*}$delay_cells]
set tie_nets [list $high_net $low_net $delay_low_net]
foreach name $spares {
  [find_inst $name] setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# register test_mode
# The banks' enables take the held copy through the group's buffer, because
# straight from the flip-flop the macro pins of bank 0 kept only 3.0 ps of
# hold at FF, under the 5 ps that the release keeps.
set held_net [odb::dbNet_create $block $held_net_name]
set bank_held_net [odb::dbNet_create $block $bank_held_net_name]
rewire $flop_spare D $test_mode_buffered
[[find_inst $flop_spare] findITerm QN] connect $held_net
rewire $bank_buffer A $held_net
[[find_inst $bank_buffer] findITerm Y] connect $bank_held_net
foreach pin $bank_enable_pins {
  rewire {*}$pin $bank_held_net
}
puts "eco: $flop_spare/D <- [$test_mode_buffered getName], $flop_spare/QN -> $held_net_name -> $bank_buffer -> $bank_held_net_name -> [join [lmap pin $bank_enable_pins {join $pin /}] {, }]"

# gate room
set blocked_net [odb::dbNet_create $block $blocked_net_name]
rewire $gate_spare A $skid_valid_n
rewire $gate_spare B $held_net
[[find_inst $gate_spare] findITerm Y] connect $blocked_net
rewire $read_gate $read_gate_pin $blocked_net
puts "eco: $gate_spare/A <- [$skid_valid_n getName], $gate_spare/B <- $held_net_name, $gate_spare/Y -> $blocked_net_name -> $read_gate/$read_gate_pin"

# chain the delay cells
set delay_nets {}
set previous $test_mode_branch
foreach name $delay_cells {
  rewire $name A $previous
  set previous [odb::dbNet_create $block ${name}_test_mode]
  lappend delay_nets $previous
  [[find_inst $name] findITerm Y] connect $previous
}
rewire $delay_inverter A $previous
puts "eco: [$test_mode_branch getName] -> [join $delay_cells { -> }] -> $delay_inverter/A"

foreach name $spares {
  if {![[[find_inst $name] getMaster] isSequential]} {
    [find_inst $name] setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# the nets that the change touches
set touched [list $skid_valid_net $skid_valid_n $test_mode_buffered {*}$bank_test_mode_n $held_net $bank_held_net $blocked_net \
  {*}$tie_nets $test_mode_branch {*}$delay_nets]
foreach net $touched {
  puts "eco: rewired net [$net getName]"
}
