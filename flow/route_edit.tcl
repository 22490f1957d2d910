# Repair round on a routed database, sourced by the base's route repair stage
# and by each timing ECO round of the B stepping. The caller may set, before
# it sources this script:
#   repair_slew_margin, repair_cap_margin: percent below the limits that
#     repair_design aims at (0 unless set);
#   repair_macro_cap_margin: percent below its capacitance limit over which
#     a macro output gets a buffer beside its pin (0 unless set);
#   repair_all_antennas: 1 to repair until no net fails the antenna check,
#     0 (the default) to stop at the input's count less the buffered pins;
#   repair_design_first: 0 to leave out repair_design, whose new buffers
#     are sized on wire-load estimates, and repair slew by driver sizing and
#     split buffers alone (1 unless set).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slew_fix.tcl]
source [file join [file dirname [info script]] sram_slew.tcl]
if {![info exists repair_slew_margin]} {
  set repair_slew_margin 0
}
if {![info exists repair_cap_margin]} {
  set repair_cap_margin 0
}
if {![info exists repair_macro_cap_margin]} {
  set repair_macro_cap_margin 0
}
if {![info exists repair_all_antennas]} {
  set repair_all_antennas 0
}
if {![info exists repair_design_first]} {
  set repair_design_first 1
}

set round [file rootname [file tail $::env(STAGE_OUT)]]
set reports $::env(BUILD)/reports
set logs $::env(BUILD)/logs
file mkdir $reports $logs

proc step_time {name start} {
  puts [format "step %s: %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
}

# Worst slack, total negative slack and failing endpoints: setup at the slow
# corner, hold at both. Each list of failing endpoints goes to its own report.
proc report_round_timing {label} {
  global reports round
  foreach {corner check} {slow max slow min fast min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set file $reports/${round}_${label}_${name}_${corner}.txt
    report_checks -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -digits 3 -format end > $file
    set failing 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[string match {*(VIOLATED)} [string trimright $line]]} {
        incr failing
      }
    }
    close $channel
    puts [format "%s %s %s: worst %.3f ns, total %.3f ns, %d failing endpoints" $label $name $corner \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check] $failing]
  }
}

# Each corner on the kit's OpenRCX rules for it, as in the extraction stage,
# written to PREFIX_slow.spef and PREFIX_fast.spef and read. Each extraction
# runs in an OpenROAD session of its own (flow/extract.tcl), on a database
# that has been written: an extraction rewrites the routed wires of its
# session's database, and detailed routing after one stopped with DRT-1010
# (non-orthogonal wires) in run r07-e2 and in a trial of this round on run
# r23's route repair database, which an earlier version of the round had
# written after extracting in its own session.
set rcx_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
proc extract_round {database prefix} {
  global rcx_rules logs flow_dir
  dict for {corner rules} $rcx_rules {
    set spef ${prefix}_$corner.spef
    set log $logs/[file tail $prefix]_${corner}_extract.log
    file delete $spef
    if {[catch {exec env STAGE_IN=$database STAGE_OUT=$spef RCX_RULES=$rules \
        openroad -exit -no_init -no_splash -threads [ord::thread_count] $flow_dir/extract.tcl >& $log} message]} {
      utl::error FLW 73 "extraction of $database failed, see $log: $message"
    }
    if {![file exists $spef] || ![file size $spef]} {
      utl::error FLW 74 "extraction of $database wrote no SPEF for the $corner corner"
    }
    read_spef -corner $corner $spef
  }
}

# Master, place and orientation of every standard cell, fill and taps left out
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Pins of every signal net, each with its cell's master, place and orientation
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Antenna misses at macro input pins, read from a check_antennas report: a
# list of {pin net} for each violated pin whose cell is a macro.
proc macro_antenna_pins {file} {
  set block [ord::get_db_block]
  set found {}
  set pin ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin $name
      set is_macro [[[ord::get_db] findMaster $master] isBlock]
    } elseif {$pin ne "" && $is_macro && [string match {*(VIOLATED)*} $line]} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 71 "antenna report names pin $pin, whose cell is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [lsearch -exact $found $iterm] >= 0} {
        continue
      }
      lappend found $iterm
    }
  }
  close $channel
  return $found
}

# A buffer beside each such pin, a little outside the macro's edge, so that
# the long wire ends at a standard cell's gate and the pin's own net is short.
proc buffer_macro_pins {iterms prefix} {
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] ok x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - 6 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 6 * $dbu}]
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin {}
    foreach candidate [get_pins -of_objects [get_cells -quiet [$inst getName]]] {
      if {[get_full_name $candidate] eq $name} {
        set pin $candidate
      }
    }
    if {$pin eq {}} {
      utl::error FLW 72 "pin $name is not in the timing graph"
    }
    puts "antenna buffer at $name ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) on net [[$iterm getNet] getName]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin \
      -buffer_name ${prefix}_antenna_buffer_$count -net_name ${prefix}_antenna_net_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  return $count
}

# Cells that an edit left alone are locked, so that legalizing moves only
# the new and resized ones. before is a placement_snapshot from ahead of the
# edit.
proc legalize_changed {before} {
  set start [clock seconds]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The base already has antenna diodes against tie cells, which the padding
  # check would fail, so the check runs without padding, as in the final stage.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  step_time detailed_placement $start
}

# New global routes for every net whose pins changed or moved since the
# net_pins list pins_before, inside an incremental global route that the
# caller opened.
proc reroute_changed {pins_before} {
  global round
  set pins_after [net_pins]
  set rerouted 0
  dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "$round: $rerouted nets to route"
  global_route -end_incremental -verbose
}

# Detailed routing of the edited nets, then antenna repair. Rerouted nets can
# break antenna rules again. Repair stops once no more nets fail than
# antenna_target: with repair_all_antennas 0, the base's count less those
# buffered at macro pins, since the base's other misses are ones that its own
# diode rounds had failed to clear.
proc route_and_repair_antennas {} {
  global route_args antenna_target reports round
  set start [clock seconds]
  detailed_route {*}$route_args
  step_time detailed_route $start
  set start [clock seconds]
  set rounds 0
  while {[check_antennas] > $antenna_target && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $reports/${round}_antennas.txt
  if {![design_is_routed]} {
    utl::error FLW 70 "the design has unrouted nets"
  }
  step_time antennas $start
}

set start [clock seconds]
read_db $::env(STAGE_IN)
read_timing_views
read_constraints_after_tree
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
step_time load $start

# parasitics of each corner: sign-off's extraction of the base for the first round,
# the previous round's own extraction after it
set start [clock seconds]
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  set start_spef [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
  dict for {corner spef} $start_spef {
    read_spef -corner $corner $spef
  }
} else {
  extract_round $::env(STAGE_IN) $::env(BUILD)/${round}_start
  set start_spef [dict create slow $::env(BUILD)/${round}_start_slow.spef \
    fast $::env(BUILD)/${round}_start_fast.spef]
}
# The port delays count from the register nearest the mean clock arrival,
# which read_sdc picks on the timing that it finds. Read above, before any
# parasitics, the SDC picked a register whose fast-corner arrival was 30 ps
# after the one that sign-off picks on the same wires (run r21), and this
# stage read hold on the stream inputs 30 ps better than sign-off. So the
# SDC is read again on the parasitics, and they again after it, since a port
# load set after them is timed wrongly until they are read again.
read_constraints_after_tree
dict for {corner spef} $start_spef {
  read_spef -corner $corner $spef
}
puts "port reference: [at_mean_arrival core_clk] [at_mean_arrival axil_clk]"
step_time parasitics $start

# failing paths before repair
set start [clock seconds]
report_checks -path_delay max -corner slow -group_path_count 50 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/${round}_before_paths.txt
report_checks -path_delay min -corner fast -group_path_count 50 -format full_clock_expanded \
  >> $reports/${round}_before_paths.txt
report_round_timing before
step_time report_before $start

# Antenna violations that the base already had, which repair left
set start [clock seconds]
set base_antennas [check_antennas -report_file $reports/${round}_base_antennas.txt]
step_time check_antennas $start

set start [clock seconds]
remove_fillers
global_route -start_incremental
set before [placement_snapshot]
set pins_before [net_pins]
step_time snapshot $start

# slew, capacitance and fanout, then setup and hold
# A buffer limit of 1% of the cells for each repair keeps the round's changes
# well inside the 3% that the ECO may touch.
if {$repair_design_first} {
  set start [clock seconds]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  step_time repair_design $start
}
# What repair_design left over the same target on the extracted wires: the
# drivers one size up, or a buffer halfway where a driver is the largest.
# 0.75 ns is the SDC's set_max_transition.
set start [clock seconds]
upsize_slew_drivers 0.75 $repair_slew_margin slow $reports $round
puts "$round: [buffer_macro_outputs slow $reports $round $repair_macro_cap_margin] buffers at macro outputs over their capacitance limit"
step_time slew_drivers $start
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_buffer_percent 1
step_time repair_setup $start
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
step_time repair_hold $start

# The base's antenna misses at macro inputs, which its diodes did not clear:
# a buffer beside each such pin takes the long wire on a standard cell's gate.
set start [clock seconds]
set antenna_buffers [buffer_macro_pins [macro_antenna_pins $reports/${round}_base_antennas.txt] $round]
puts "$round: $antenna_buffers buffers at macro pins against antenna misses"
step_time antenna_buffers $start

legalize_changed $before

set start [clock seconds]
reroute_changed $pins_before
step_time global_route $start

set route_args [list -output_drc $reports/${round}_drc.rpt -output_maze $logs/${round}_maze.log \
  -verbose 1 -drc_report_iter_step 5]
set antenna_target [expr {$repair_all_antennas ? 0 : max(0, $base_antennas - $antenna_buffers)}]
route_and_repair_antennas

# Slew on the round's own extraction, against the SDC's 0.75 ns, since the
# round's new buffers were sized before their nets had wires. While pins are
# over, up to two further passes size their drivers or split their nets on
# that extraction, at the round's margin, and route again. In run r23 the
# route repair and the B stepping's ECO round each left pins over (0.855
# and 0.988 ns), on nets that they had split, and sign-off failed both.
# Each pass's routed database is written before fill and extracted from
# the file; fill adds no signal wire, so the last extraction serves the
# round's reports and the next round.
set slew_passes 0
while 1 {
  set start [clock seconds]
  write_db $::env(BUILD)/${round}_routed.odb
  extract_round $::env(BUILD)/${round}_routed.odb $::env(BUILD)/${round}
  set slew_after [slew_target_pins 0.75 0.75 slow $reports/${round}_after_slew_slow_$slew_passes.txt]
  puts "after slew slow, pass $slew_passes: [llength $slew_after] pins over 0.750 ns"
  foreach name $slew_after {
    puts "after slew over: $name"
  }
  step_time extract_$slew_passes $start
  if {![llength $slew_after] || $slew_passes >= 2} {
    break
  }
  incr slew_passes
  set start [clock seconds]
  global_route -start_incremental
  set pass_before [placement_snapshot]
  set pass_pins_before [net_pins]
  lassign [upsize_slew_drivers 0.75 $repair_slew_margin slow $reports ${round}_pass_$slew_passes] swapped buffered
  if {$swapped + $buffered == 0} {
    # nothing that sizing or splitting mends: the pins stay over
    global_route -end_incremental
    break
  }
  repair_timing -setup -repair_tns 100 -max_buffer_percent 1
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  step_time slew_pass_$slew_passes $start
  legalize_changed $pass_before
  set start [clock seconds]
  reroute_changed $pass_pins_before
  step_time global_route $start
  route_and_repair_antennas
}
file copy -force $reports/${round}_after_slew_slow_$slew_passes.txt $reports/${round}_after_slew_slow.txt

# cells touched by the round, all passes
set after [placement_snapshot]
set resized 0
set moved 0
set removed 0
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $entry 0]} {
    incr resized
  } elseif {[lrange [dict get $after $name] 1 end] ne [lrange $entry 1 end]} {
    incr moved
  }
}
set added [expr {[dict size $after] - [dict size $before] + $removed}]
puts "$round: $resized resized, $added added, $removed removed, $moved moved of [dict size $before] cells"

set start [clock seconds]
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
write_db $::env(STAGE_OUT)
step_time write $start

# Timing of the routed round on its own extraction, which the next round reads
set start [clock seconds]
report_round_timing after
sram_pin_slews $reports/${round}_after_sram_slew.txt
report_design_area
step_time report_after $start
