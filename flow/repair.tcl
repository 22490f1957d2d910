# Timing repair at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] sram_slew.tcl]
estimate_parasitics -placement
sram_pin_slews $::env(BUILD)/reports/placed_sram_slew.txt
source [file join [file dirname [info script]] sram_drivers.tcl]

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# setup and hold
# Repair after legalizing, so that the few cells it changes move little.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
sram_pin_slews $::env(BUILD)/reports/repair_sram_slew.txt
report_design_area

save_stage
