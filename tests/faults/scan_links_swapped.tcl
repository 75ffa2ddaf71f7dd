# Scan links swapped between two chains

# deliberate test bug: the scan inputs of the 400th flops of chains 1 and 2
# are exchanged, so both chains keep their length but carry each other's
# data, which check_scan_shift.py must reject.
set database $::env(DATABASE)
set output $::env(OUTPUT)
set position 400

read_db $database
set block [ord::get_db_block]

# find the scan input pin of a chain's flop
proc scan_input {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 1} {$index <= $position} {incr index} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "scan_links_swapped: chain $chain ends before flop $index"
    }
    set net [[[$next getInst] findITerm QN] getNet]
  }
  return $next
}

# swap the two links
set first [scan_input $block 1 $position]
set second [scan_input $block 2 $position]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan_links_swapped: SI of [[$first getInst] getName] and [[$second getInst] getName] exchanged"

write_db $output
puts "scan_links_swapped: wrote $output"
