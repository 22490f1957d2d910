# Timing ECO round of the B stepping on the routed database: the flow's
# repair round, with repair_design at the limits themselves
set repair_slew_margin 0
set repair_cap_margin 0
source [file join [file dirname [info script]] .. flow route_edit.tcl]
