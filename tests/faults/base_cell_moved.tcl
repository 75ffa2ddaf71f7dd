# Output stage cell moved by one site

# deliberate test bug: the first ordinary cell of the output stage, by name,
# moves one site east in its row, which the instance table check must report.
set database $::env(DATABASE)
set output $::env(OUTPUT)

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# pick the cell
set candidates {}
foreach inst [$block getInsts] {
    if {[string match u_output.cell_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"
        && [$inst getPlacementStatus] eq "PLACED"} {
        lappend candidates [list [$inst getName] $inst]
    }
}
if {![llength $candidates]} {
    error "base_cell_moved: no placed output stage cell in $database"
}
lassign [lindex [lsort -ascii -index 0 $candidates] 0] name inst

# move it and write the copy
lassign [$inst getOrigin] x y
$inst setOrigin [expr {$x + $site_width}] $y
file mkdir [file dirname $output]
write_db $output
puts [format "base_cell_moved: moved %s from x %.3f to %.3f um in %s" $name \
    [expr {double($x) / $dbu}] [expr {double($x + $site_width) / $dbu}] $output]
