# SLVT share check

if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  puts "check_slvt: no database given (DATABASE)"
  puts "CHECK_SLVT FAIL"
  exit 1
}
set database $::env(DATABASE)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]

if {![file exists $database]} {
  puts "check_slvt: $database not found"
  puts "CHECK_SLVT FAIL"
  exit 1
}
puts "check_slvt: reading $database"
read_db $database

# count logic instances by flavour
# Macros, well taps, fillers and decaps carry no threshold voltage choice and
# are left out of the base.
set counts [dict create SL 0 L 0 R 0 other 0]
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "check_slvt: no logic instances in $database"
  puts "CHECK_SLVT FAIL"
  exit 1
}

# report shares
puts [format "check_slvt: %d logic instances (%d macros and physical cells left out)" $total $skipped]
foreach {flavour name} {SL SLVT L LVT R RVT other other} {
  set count [dict get $counts $flavour]
  puts [format "check_slvt: %-5s %6d  %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "check_slvt: SLVT share %.1f%% is above the limit of %.1f%%" $share $limit]
  puts "CHECK_SLVT FAIL"
  exit 1
}
puts [format "check_slvt: SLVT share %.1f%% is within the limit of %.1f%%" $share $limit]
puts "CHECK_SLVT PASS"
