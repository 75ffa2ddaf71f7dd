# RF valid pin moved along the west edge

# deliberate test bug: rf_valid moves 10 um south on its own edge and layer,
# which the pin table check must report as a moved pin.
set database $::env(DATABASE)
set output $::env(OUTPUT)

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# find the pin and its shape
set box [lindex [[lindex [[$block findBTerm rf_valid] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set width [expr {double([$box getDX]) / $dbu}]
set height [expr {double([$box getDY]) / $dbu}]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - 10.0}]

# move it and write the copy
place_pin -pin_name rf_valid -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
file mkdir [file dirname $output]
write_db $output
puts "pin_moved: rf_valid moved from [format %.4f [expr {$y + 10.0}]] to about [format %.4f $y] um in $output"
