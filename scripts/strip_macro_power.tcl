# Macro Liberty without power

# Sign-off adds the specification's macro power to what the Liberty file
# charges, so the copy that sign-off reads must charge nothing itself.

if {[llength $argv] != 2} {
    puts stderr "usage: strip_macro_power.tcl SOURCE.lib TARGET.lib"
    exit 2
}
lassign $argv source target

set input [open $source r]
set lines [split [read $input] "\n"]
close $input

# drop power groups and leakage attributes
set kept {}
set depth 0
set removed_groups 0
set removed_attributes 0
foreach line $lines {
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*(internal_power|leakage_power|power_lut_template|switching_power|pg_pin)\s*\(} $line]} {
        incr removed_groups
        set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr removed_attributes
        continue
    }
    lappend kept $line
}

# refuse a file whose layout this script does not know
if {$depth != 0} {
    puts stderr "strip_macro_power: unbalanced braces in $source"
    exit 1
}
if {$removed_groups == 0} {
    puts stderr "strip_macro_power: no power group found in $source"
    exit 1
}
set text [join $kept "\n"]
if {[regexp {(internal_power|leakage_power|rise_power|fall_power)\s*\(} $text]} {
    puts stderr "strip_macro_power: a power group is left in $target"
    exit 1
}

file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output $text
close $output
puts "strip_macro_power: [file tail $target]: $removed_groups power groups and $removed_attributes leakage attributes removed"
