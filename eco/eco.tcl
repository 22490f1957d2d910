# Timing ECO round of the B stepping on the routed database: the flow's
# repair round, with slew repair 5% under the limit on sign-off's extraction
# (round r10-e1, at the limit itself, left 7 repair wire buffers and a diode
# up to 0.86 ns) and capacitance at the limit
set repair_slew_margin 5
set repair_cap_margin 0
source [file join [file dirname [info script]] .. flow route_edit.tcl]
