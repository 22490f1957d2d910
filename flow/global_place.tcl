# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use

# tie cells, one for each load
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Timing-driven placement spent over half an hour in its first repair_design
# at this size, so we place for wire length and repair in the next stages.
global_placement -density $place_density -pad_left 1 -pad_right 1
# scan enable tree
# repair_design stalls for over half an hour on a net with one load per flop,
# so scan_en gets a tree of buffers by location first: one buffer for each
# 120 um bin of scan pins, then one for each 600 um bin of those buffers.
set scan_enable_net [get_full_name [get_nets -of_objects [lindex [get_pins -hierarchical */SCE] 0]]]
puts "scan enable leaves: [buffer_by_bins $scan_enable_net 120 sky130_fd_sc_hd__buf_4 scan_enable_leaf]"
puts "scan enable branches: [buffer_by_bins $scan_enable_net 600 sky130_fd_sc_hd__buf_8 scan_enable_branch]"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage
