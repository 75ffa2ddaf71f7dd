# Fault: flip-flop without scan that is no spare

read_db $::env(DATABASE)
set block [ord::get_db_block]

# rename the first spare flip-flop into the sequencer
set flop ""
foreach inst [$block getInsts] {
  if {[string match spare_*_dff [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "spare_flop_renamed: no spare flip-flop in $::env(DATABASE)"
}
set old_name [$flop getName]
if {![$flop rename u_sequencer.stray_flop]} {
  error "spare_flop_renamed: cannot rename $old_name"
}
puts "spare_flop_renamed: $old_name is now [$flop getName]"
write_db $::env(OUTPUT)
