# Instances on clock nets

foreach name {DATABASE CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_cells: $name is not set"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "power_cells: $::env(DATABASE) not found"
    exit 1
}
puts "power_cells: reading $::env(DATABASE)"
read_db $::env(DATABASE)

# write one line per instance
# Names are written as sign-off's power table writes them, without the
# escapes that the database keeps before brackets.
file mkdir [file dirname $::env(CELLS)]
set channel [open $::env(CELLS) w]
puts $channel "instance\tmaster\tmaster_type\tclock_in\tclock_out"
set count 0
set clock_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock_in 0
    set clock_out 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[$iterm isOutputSignal]} {
            set clock_out 1
        } elseif {[$iterm isInputSignal]} {
            set clock_in 1
        }
    }
    puts $channel [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] $clock_in $clock_out] \t]
    incr count
    incr clock_count $clock_out
}
close $channel
puts "power_cells: wrote $::env(CELLS) ($count instances, $clock_count drive a clock net)"
