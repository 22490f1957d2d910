# Scan chain stitching by location
source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a flop, through any clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# scan flops by domain
set domains [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 40 "[$inst getName] is clocked from '$root'"
  }
  set location [$inst getLocation]
  dict lappend domains $root [list $inst [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}]]
}

# Each chain takes a strip of equal flop count and runs through it in
# horizontal bands, alternating direction.
set band_height 40.0
proc order_strip {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc split_strips {flops count} {
  set sorted [lsort -real -index 1 $flops]
  set total [llength $sorted]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

set chains {}
foreach strip [split_strips [dict get $domains clk] 7] {
  lappend chains [order_strip $strip $band_height]
}
lappend chains [order_strip [dict get $domains axil_clk] $band_height]

# A chain must not end on a synchronizer's first stage, where the tester would
# read an unsynchronized capture.
set first_stage {u_core_reset_sync/stages\[0\]* u_axil_reset_sync/stages\[0\]*}
for {set c 0} {$c < [llength $chains]} {incr c} {
  set chain [lindex $chains $c]
  set last [lindex $chain end]
  foreach pattern $first_stage {
    if {[string match $pattern [$last getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      lset chains $c $chain
    }
  }
}

# The net that a flop's Q drives, made where Q is unused
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The net behind a port, past its port buffer if it has one
proc port_inner_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "*buf*" [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# The input pin that drives a scan output port: its port buffer's input
proc port_driver_input {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match "*buf*" [[$inst getMaster] getName]]} {
    return [$inst findITerm A]
  }
  return ""
}

# stitching
# The last flop of a chain may have no reset, so each scan_out goes through an
# AND gate with test_mode and stays low in functional use.
set test_mode_net [port_inner_net test_mode]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set removed_ties 0
for {set c 0} {$c < [llength $chains]} {incr c} {
  set chain [lindex $chains $c]
  set previous [port_inner_net "scan_in\[$c\]"]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  set buffer_input [port_driver_input "scan_out\[$c\]"]
  if {$buffer_input eq ""} {
    utl::error FLW 41 "scan_out\[$c\] has no port buffer"
  }
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$c]
  $gate setLocation {*}[[$buffer_input getInst] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$c]
  [$gate findITerm X] connect $gated
  $buffer_input connect $gated

  # the tie cell that held the port low
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match "*conb*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr removed_ties
    }
  }
  puts [format "chain %d: %d flops, %s to %s" $c [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts "removed $removed_ties tie cells"

# scan input buffers
# A scan input has no load when the port buffers go in, so it gets its
# buffer here, inside the core beside its pin. In run r15 three scan inputs
# reached their first flop with no buffer, which the sign-off's port buffer
# check fails; in release 1.0 hold buffers had stood there by chance.
set core [$block getCoreArea]
set scan_in_buffers 0
for {set c 0} {$c < [llength $chains]} {incr c} {
  set name "scan_in\[$c\]"
  set port [$block findBTerm $name]
  if {[port_inner_net $name] ne [$port getNet]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min([$core xMax] - 10 * $dbu, max([$core xMin] + 10 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {min([$core yMax] - 10 * $dbu, max([$core yMin] + 10 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [sta::find_net [[$port getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_in_buffer_$c -net_name scan_in_buffered_$c
  incr scan_in_buffers
}
puts "$scan_in_buffers scan inputs buffered"

# every scan flop on a chain
set unstitched 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  if {[$scan_data getNet] eq [[$inst findITerm Q] getNet]} {
    incr unstitched
  }
}
if {$unstitched} {
  utl::error FLW 42 "$unstitched scan flops are not on a chain"
}

save_stage
