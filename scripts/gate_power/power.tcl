# Power per instance from net activity

foreach name {SIGNOFF_RUN DATABASE SPEF ACTIVITY OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "gate_power: $name is not set"
        exit 1
    }
}
foreach name {DATABASE SPEF ACTIVITY} {
    if {![file exists $::env($name)]} {
        puts "gate_power: $::env($name) not found"
        exit 1
    }
}
set signoff $::env(SIGNOFF_RUN)
file mkdir $::env(OUT)

# read the TT libraries that the sign-off power step lists
set channel [open $signoff/power/power.tcl]
set found [regexp {set ::so::libs \[list (.*?)\]\n} [read $channel] -> libraries]
close $channel
if {!$found} {
    puts "gate_power: $signoff/power/power.tcl has no Liberty list"
    exit 1
}
foreach library [regsub -all {"} $libraries {}] {
    read_liberty $library
}

# read the design, its parasitics and the port loads
puts "gate_power: reading $::env(DATABASE) and $::env(SPEF)"
read_db $::env(DATABASE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# read the net activity
set channel [open $::env(ACTIVITY)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name density duty
    set activity($name) [list $density $duty]
}
close $channel
puts "gate_power: [array size activity] nets in $::env(ACTIVITY)"

# annotate the input ports and every connected pin by net name
set ports 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr ports
    }
}
set pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr pins
}
puts "gate_power: annotated $ports input ports and $pins pins"
if {[llength $missing] > 0} {
    puts "gate_power: FAIL [llength $missing] pins on nets without activity, first [lindex $missing 0]"
    exit 1
}

# write the power of every instance
report_power -digits 6 > $::env(OUT)/report_power.txt
set table [open $::env(OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set user 0
set all 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr all
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr user
        }
    }
}
close $table
puts "gate_power: $user of $all connected pins carry the annotated activity"
if {$user != $all} {
    puts "gate_power: FAIL [expr {$all - $user}] pins left at the default activity"
    exit 1
}
puts "gate_power: wrote $::env(OUT)/instances.tsv"
