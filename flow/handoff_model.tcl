# Liberty timing model of the block at one corner, functional mode
source [file join [file dirname [info script]] handoff_corner.tcl]

# The clock port's driving cell would count into every arc of the model, so
# the model is written from the SDC without driving cells.
read_mode_sdc func 0

report_checks -path_delay min_max -group_path_count 1 -format end
set model $handoff/ace_$corner.lib
write_timing_model -library_name ace_$corner -cell_name ace $model

# The model lists the supply ports as signal inputs and gives the cells' area.
# A top takes them as supply pins and the outline's area, so we rewrite both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [expr {[[$block getDieArea] dx] * double([[$block getDieArea] dy]) / $dbu / $dbu}]
set stream [open $model]
set text [read $stream]
close $stream
set edits 0
foreach {name type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
}
incr edits [regsub {\n(\s*)area : [0-9.]+\s*;?\s*\n} $text "\n\\1area : [format %.4f $area];\n" text]
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  utl::error FLW 33 "$model has no nominal voltage"
}
incr edits [regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]
if {$edits != 4} {
  utl::error FLW 34 "$model: $edits of 4 edits made"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
