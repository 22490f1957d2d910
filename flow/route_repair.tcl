# Route repair of the base: one repair round on the routed database, on the
# parasitics that the extraction stage wrote from its wires.
# In run r10 the routed block read 39 pins outside the designed clock tree
# over the 0.75 ns slew limit at the slow corner (at most 0.86 ns: repair wire
# buffers, antenna diodes and engine logic), which the estimates of the
# global-route repair had passed, and one net into an SRAM address pin over
# the antenna ratio after three diode rounds. The round sizes drivers 10%
# below the slew limit on the extracted wires, buffers each SRAM output over
# its capacitance limit and each SRAM input that fails the antenna check
# beside its pin, and repairs antennas until no net fails.
set repair_slew_margin 10
set repair_cap_margin 10
# SRAM outputs are buffered from 15% under their capacitance limit: the
# round's antenna diodes come after the check, about 1 fF each (three
# joined one read data net in run r16, 11% of its 27.56 fF limit).
set repair_macro_cap_margin 15
set repair_all_antennas 1
# In run r11, two buffers that repair_design inserted here, sized on
# wire-load estimates, read 0.84 and 1.05 ns once routed, so the stage sizes
# drivers and splits nets on the extracted wires alone.
set repair_design_first 0
source [file join [file dirname [info script]] route_edit.tcl]
