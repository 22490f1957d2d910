# Detailed routing and antenna repair on the routed wires
source [file join [file dirname [info script]] common.tcl]

load_stage
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# The incremental global route of the antenna repair stopped with GRT-0183
# (heap underflow) just after it had to drop a clock net's non-default rule,
# so the clock nets route with the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules cleared on $cleared nets"

set route_args [list -output_drc $::env(BUILD)/reports/detail_route_drc.rpt \
  -output_maze $::env(BUILD)/logs/maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db $::env(BUILD)/detail_route_first_pass.odb

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(BUILD)/reports/antennas.txt

if {![design_is_routed]} {
  utl::error FLW 60 "the design has unrouted nets"
}
report_design_area

save_stage
