# Release 1.2 ECO: no bank read while test_mode is high

set corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
  error "eco: $message"
}

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  return [$iterm getNet]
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
  [[[ord::get_db_block] findInst $inst_name] getMaster] getName
}

# the change
# The patched RTL adds ~test_mode to room, the read decision's term that
# comes straight from flip-flops. In release 1.1's netlist, AO221 cell_102 of
# the output stage gives ~room | conflict and takes skid_valid on its input C.
# C is moved to skid_valid | test_mode, which a spare NAND2 makes from the
# skid_valid flip-flop's QN and the inverted test_mode that output bank 0
# already makes for its chip and write enables.
set read_gate u_output.cell_102
set read_gate_pin C
set skid_valid_flop {u_output.skid_valid$_SDFFE_PP0P_}
set test_mode_inverter {u_output.g_bank\[0\].u_bank.cell_0}
set spare spare_g53_nand2
set blocked_net_name u_output.skid_valid_or_test_mode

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
if {![string match INVx* [master_of $test_mode_inverter]]} {
  fail "$test_mode_inverter is [master_of $test_mode_inverter], not an inverter"
}
set test_mode_n [net_of $test_mode_inverter Y]

# trace the inverter's input back through buffers to the port
set net [net_of $test_mode_inverter A]
while {[llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    fail "$test_mode_inverter is not fed from test_mode through buffers"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "test_mode"} {
  fail "$test_mode_inverter is fed from port [[lindex [$net getBTerms] 0] getName]"
}
puts "eco: $read_gate/$read_gate_pin takes [$skid_valid_net getName] = ~[$skid_valid_n getName] (skid_valid QN)"
puts "eco: [$test_mode_n getName] from $test_mode_inverter is ~test_mode"

# pick the spare
# The nearest free spare of the role is taken, and the script stops if that
# is not the one named above, so the choice stays visible here.
proc nearest_spare {role near_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near [[$block findInst $near_name] getBBox]
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_g*_$role [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [$near xMin]) + abs([$box yMin] - [$near yMin])) / double($dbu)}]
    if {$distance < $nearest_distance} {
      set nearest [$inst getName]
      set nearest_distance $distance
    }
  }
  set box [[$block findInst $nearest] getBBox]
  puts [format "eco: nearest free %s spare is %s at (%.3f, %.3f) um, %.2f um from %s" $role $nearest \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $nearest_distance $near_name]
  return $nearest
}

if {[nearest_spare nand2 $read_gate] ne $spare} {
  fail "$spare is not the nearest free spare NAND2"
}
set spare_inst [$block findInst $spare]
set tie_net [net_of $spare A]
if {[net_of $spare B] ne $tie_net || [driver_of $tie_net] eq "NULL"
    || ![string match TIEHI* [[[[driver_of $tie_net] getInst] getMaster] getName]]} {
  fail "$spare inputs are not tied high"
}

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
set delay_tie_net [net_of ${delay_group}_buf A]
foreach name $delay_cells {
  if {[net_of $name A] ne $delay_tie_net || [net_of $name Y] ne "NULL"} {
    fail "$name is not a free spare"
  }
}

# open the global routes for incremental change
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# rewire
# Spares and their tie nets are dont_touch so that repair leaves them alone.
# The database refuses to rewire them, so both are released for the change
# and marked again afterwards.
puts "eco: $spare/A <- [$skid_valid_n getName], $spare/B <- [$test_mode_n getName], $spare/Y -> $blocked_net_name -> $read_gate/$read_gate_pin"
set blocked_net [odb::dbNet_create $block $blocked_net_name]
$spare_inst setDoNotTouch 0
$tie_net setDoNotTouch 0
foreach pin {A B} {
  [$spare_inst findITerm $pin] disconnect
}
[$spare_inst findITerm A] connect $skid_valid_n
[$spare_inst findITerm B] connect $test_mode_n
[$spare_inst findITerm Y] connect $blocked_net
set gate_iterm [[$block findInst $read_gate] findITerm $read_gate_pin]
$gate_iterm disconnect
$gate_iterm connect $blocked_net
$spare_inst setDoNotTouch 1
$tie_net setDoNotTouch 1

# chain the delay cells
set delay_nets {}
set previous $test_mode_branch
$delay_tie_net setDoNotTouch 0
foreach name $delay_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block ${name}_test_mode]
  lappend delay_nets $previous
  [$inst findITerm Y] connect $previous
  $inst setDoNotTouch 1
}
$delay_tie_net setDoNotTouch 1
set inverter_iterm [[$block findInst $delay_inverter] findITerm A]
$inverter_iterm disconnect
$inverter_iterm connect $previous
puts "eco: [$test_mode_branch getName] -> [join $delay_cells { -> }] -> $delay_inverter/A"

# strip the touched nets
set touched [list $skid_valid_net $skid_valid_n $test_mode_n $tie_net $blocked_net \
  $test_mode_branch $delay_tie_net {*}$delay_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: rerouting [$net getName]"
}

# route the touched nets
global_route -end_incremental
detailed_route \
  -output_drc $reports/eco_drt_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router markers"
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "eco: [$net getName] is left with one pin and no wire"
  } elseif {[$net getWire] eq "NULL"} {
    fail "[$net getName] has no wire after routing"
  }
}

# write the ECO's database and views
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
puts "eco: wrote $eco_build/6_final.odb, .def and .v"

# extract and time the change at SS and FF
set_up_timing func
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_build/6_final.spef
}
read_sdc $::env(FUNC_SDC)
report_checks -path_delay max -through [get_pins $spare/Y] -corner ss -fields {slew cap} > $reports/eco_path_setup_ss.txt
report_checks -path_delay max -through [get_pins $spare/Y] -corner ff -fields {slew cap} > $reports/eco_path_setup_ff.txt
report_checks -path_delay min -through [get_pins $spare/Y] -corner ss -fields {slew cap} > $reports/eco_path_hold_ss.txt
report_checks -path_delay min -through [get_pins $spare/Y] -corner ff -fields {slew cap} > $reports/eco_path_hold_ff.txt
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
