# Constraints of one mode as read on the final database, names resolved
source [file join [file dirname [info script]] handoff_corner.tcl]

set mode $::env(MODE)
read_mode_sdc $mode
write_sdc -no_timestamp $handoff/ace_$mode.sdc
