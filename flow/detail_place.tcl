# Detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage

# A tie cell beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage
