# Timing ECO round of the B stepping on the routed database: the flow's
# repair round, with slew repair 5% under the limit on sign-off's extraction
# (round r10-e1, at the limit itself, left 7 repair wire buffers and a diode
# up to 0.86 ns) and capacitance at the limit
set repair_slew_margin 5
set repair_cap_margin 0
# SRAM outputs are buffered from 15% under their capacitance limit, as in
# the base's route repair, since the round's antenna diodes come after it.
set repair_macro_cap_margin 15
# No repair_design: in round r12-e1 it drove a clkbuf_16 and a diode at the
# end of a long net from a clkbuf_2 that it had sized on wire-load estimates
# (EST-0027), and sign-off read 1.785 ns there. Slew is repaired by driver
# sizing and split buffers on the extracted wires alone, as in the base's
# route repair.
set repair_design_first 0
source [file join [file dirname [info script]] .. flow route_edit.tcl]
