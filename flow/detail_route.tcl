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

# The tree nets above the sub-taps route with twice the default spacing on
# met3, so that no signal wire takes the track beside them. Coupling to the
# signal wires beside them was 39% of their capacitance in run r18's
# extraction. On met4 the track pitch already leaves 0.62 um. The global
# router could not keep the rule (GRT-0273 on nets of the band centre after
# 50 extra iterations, three times over), so the rule is given to the
# detailed router alone, on the global router's guides, and taken off again
# once the tree is routed, before any incremental route.
create_ndr -name tree_spacing -spacing {met3 0.6}
set spaced {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_(root|trunk|h1|h2|tap)(_|$)} [$net getName]]} {
    assign_ndr -ndr tree_spacing -net [$net getName]
    lappend spaced $net
  }
}
puts "tree_spacing on [llength $spaced] nets"

set route_args [list -output_drc $::env(BUILD)/reports/detail_route_drc.rpt \
  -output_maze $::env(BUILD)/logs/maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db $::env(BUILD)/detail_route_first_pass.odb
foreach net $spaced {
  $net setNonDefaultRule NULL
}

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
