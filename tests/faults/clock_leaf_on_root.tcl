# Clock leaf moved onto the root

# deliberate test bug: the flip-flops of one leaf buffer of clk are taken off
# it and put on the net of the clk port, so they are clocked ahead of the
# rest by the whole insertion delay. check_clock_tree.tcl must reject the skew.
set database $::env(DATABASE)
set output $::env(OUTPUT)

read_db $database
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# find a leaf buffer that drives flip-flops alone
proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

set leaf ""
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set pins [flop_clock_pins $net]
  if {[llength $pins] >= 4} {
    set leaf $inst
    break
  }
}
if {$leaf eq ""} {
  error "clock_leaf_on_root: no clock leaf buffer that drives only flip-flops in $database"
}

# move its flip-flops onto the root
foreach iterm $pins {
  $iterm disconnect
  $iterm connect $root
}
puts "clock_leaf_on_root: [llength $pins] flip-flops of [$leaf getName] moved onto net [$root getName], first [[[lindex $pins 0] getInst] getName]"

write_db $output
puts "clock_leaf_on_root: wrote $output"
