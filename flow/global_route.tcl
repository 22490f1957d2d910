# Global routing, repair on its parasitics and antenna repair
source [file join [file dirname [info script]] common.tcl]

load_stage
read_constraints_after_tree
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity held back per layer, as in the congestion runs, which routed this
# block with no overflow. Holding back 0.6, 0.45 and 0.15 on met1 to met3
# still overflowed after 40 extra iterations of the global router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
pin_access
global_route -verbose -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt

# repair on global route parasitics
estimate_parasitics -global_routing
# The port delays count from the register nearest the mean clock arrival,
# which read_sdc picks on the timing that it finds. Read above, before any
# parasitics, it may pick a register whose arrival is tens of picoseconds off
# the mean on wires (30 ps at the fast corner in the route repair, run r21),
# so the SDC is read again on the global route's parasitics, and they are
# estimated again after it, since a port load set after them is timed wrongly
# until then.
read_constraints_after_tree
estimate_parasitics -global_routing
puts "port reference: [at_mean_arrival core_clk] [at_mean_arrival axil_clk]"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The SRAM LEF copies carry antenna gate areas, so the nets into the macros
# are repaired with the rest.
repair_antennas -iterations 5 -ratio_margin 30

# The diodes load the nets that they protect, which took about 800 diode pins
# past the slew limit, so we repair again and then the antennas of what moved.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

write_guides $::env(BUILD)/global_route.guide
save_stage
