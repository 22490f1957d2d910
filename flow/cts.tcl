# Clock trees, SRAM clock pins and timing repair on the propagated clocks
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well ahead of their registers. We take their clock pins off
# the tree and hang each on the leaf of the registers at its own port.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# The register behind a pin, through buffers and inverters
proc register_behind {iterm direction} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
    if {$direction eq "up"} {
      set next [$net getFirstOutput]
      set candidates [list $next]
    } else {
      set candidates {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend candidates $load
        }
      }
    }
    foreach candidate $candidates {
      if {$candidate eq "NULL"} {
        continue
      }
      set inst [$candidate getInst]
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        return $inst
      }
    }
    set inst [[lindex $candidates 0] getInst]
    if {$direction eq "up"} {
      set iterm [$inst findITerm A]
    } else {
      set iterm [$inst findITerm X]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Y]
      }
    }
    if {$iterm eq "NULL"} {
      return "NULL"
    }
  }
  return "NULL"
}

# Each clock gate drives the root of a large tree, so it gets the strongest size.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $strong_gate
  }
}

# trees
# Dummy loads stop the tree builder here (CTS-0118, no physical master for
# inv_6), so we build without them.
set_wire_rc -clock -layer met4
# A leaf buffer meets the 150 ps clock slew at typical up to about 130 fF,
# and clusters of 50 within 150 um reached 170 fF, so clusters are kept to 20
# registers within 80 um.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size 20 -sink_clustering_max_diameter 80 -branching_point_buffers_distance 500 \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The clock port would drive a long wire to the tree's root at the centre of
# its sinks (1 ns and a 1.3 ns slew at the slow corner), so a root buffer
# stands at the pin. It goes in after the tree, since the tree builder skips
# a clock net that already has a buffer (CTS-0105) and left the 1,641
# ungated registers on one repaired wire.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu) + 5.0}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
  -location [list $pin_x $pin_y] -buffer_name clk_port_buffer -net_name clk_root

# Registers on tree branches
# The tree builder leaves a register that no cluster took on the branch net
# itself, whose long wire gave it up to 0.6 ns of clock slew at typical, so
# each such register gets a small buffer of its own.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[dict exists $register_pins $iterm] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match *buf* [$master getName]]} {
      incr branches
    }
  }
  if {!$branches} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [dict get $register_pins $iterm] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name branch_register_buffer_$count -net_name branch_register_$count
    incr count
  }
}
puts "registers on branches: $count buffered"

# Clock gates
# The tree builder drives the clock gates like macros, three at a time from
# one branch up to 900 um long, so each gate gets a buffer beside it too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_gate_buffer_$gates -net_name clock_gate_clock_$gates
  incr gates
}
puts "clock gates: $gates buffered"

# SRAM clocks on their register leaves: clk0 with the port 0 launch
# registers of the address, clk1 with the port 1 read capture. Synthesis
# drops the capture of a read bit that nothing uses, so we take the first
# bit that has one.
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set register "NULL"
  for {set bit 0} {$bit < 8 && $register eq "NULL"} {incr bit} {
    if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm clk0]} {
      set register [register_behind [$inst findITerm "addr0\[$bit\]"] up]
    } else {
      set register [register_behind [$inst findITerm "dout1\[$bit\]"] down]
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 50 "no register found for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set leaf [[$register findITerm CLK] getNet]
  $iterm connect $leaf
  puts "[$inst getName]/[[$iterm getMTerm] getName] on [$leaf getName] with [$register getName]"
}

# A leaf can lie a few hundred um from the SRAM pin that it now drives, which
# gave up to 1.2 ns of clock slew at the slow corner, so each SRAM clock pin
# gets a buffer halfway along. repair_clock_nets at 300 um mended that too,
# but its 270 buffers over the whole tree added 1.8 ns of insertion delay.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach iterm $sram_clock_pins {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
  set box [$iterm getBBox]
  set x [expr {($driver_x + ([$box xMin] + [$box xMax]) / 2) / 2.0 / $dbu}]
  set y [expr {($driver_y + ([$box yMin] + [$box yMax]) / 2) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name sram_clock_buffer_$count -net_name sram_clock_$count
  incr count
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The clock arrivals below count on propagated clocks.
set ::clock_tree_built 1
estimate_parasitics -placement

# early leaves
# The tree builder matches the free branches only coarsely to the gated ones:
# in run r05 the registers near the root, the output stage among them, were
# clocked up to 1.7 ns before the mean arrival that the port budgets count
# from, and m_axis_tready missed setup into them by 1.06 ns. A delay cell goes
# in ahead of each leaf buffer whose registers' mean arrival lies more than
# 0.6 ns (about 0.7 of the cell's step) before the clock's mean. Only a buffer
# or inverter that drives registers alone is delayed, never a branch or a gate.
proc early_leaves {clock corner threshold} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set leaves [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [dict get $corners $corner]
  }
  set early {}
  set skipped 0
  dict for {net_name times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean - $leaf_mean <= $threshold} {
      continue
    }
    set net [[ord::get_db_block] findNet $net_name]
    set driver [$net getFirstOutput]
    set input "NULL"
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    set registers_only 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
        set registers_only 0
      }
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([$master isBlock] || [string match *dlclkp* [$master getName]])} {
        set registers_only 0
      }
    }
    if {$input eq "NULL" || !$registers_only} {
      incr skipped
      continue
    }
    lappend early [list [[$driver getInst] getName]/A [expr {($mean - $leaf_mean) * 1e9}]]
  }
  return [list $early $skipped]
}
set early_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set delayed 0
for {set round 0} {$round < 4} {incr round} {
  lassign [early_leaves core_clk slow 0.6e-9] early skipped
  puts [format "early leaves, round %d: %d to delay, %d skipped (no buffer driver or not only registers)" \
    $round [llength $early] $skipped]
  if {![llength $early]} {
    break
  }
  foreach leaf $early {
    lassign $leaf pin gap
    insert_buffer -buffer_cell $early_cell -load_pins [get_pins $pin] \
      -buffer_name early_leaf_delay_$delayed -net_name early_leaf_$delayed
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "early leaves: %d delay cells, core_clk mean %.3f ns" $delayed [mean_clock_arrival core_clk slow]]

# The port delays count from a register at the mean arrival, chosen once the
# early leaves have moved it.
read_constraints_after_tree
estimate_parasitics -placement

# register clock balance
# The register clock comes from the same root outside the block, so its tree
# gets delay cells at its root until its mean arrival is that of core_clk.
set core_arrival [mean_clock_arrival core_clk slow]
set axil_arrival [mean_clock_arrival axil_clk slow]
puts [format "mean arrival before balance: core_clk %.3f ns, axil_clk %.3f ns" $core_arrival $axil_arrival]
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set port_net [get_nets [[[$block findBTerm axil_clk] getNet] getName]]
# A cell goes in while the gap is over half the last cell's step, so that the
# balance ends within half a step of core_clk rather than a whole one past it.
set count 0
set step 0.0
while {$core_arrival - $axil_arrival > max(0.15, $step / 2.0) && $count < 20} {
  insert_buffer -buffer_cell $delay_cell -net $port_net \
    -buffer_name axil_clk_delay_$count -net_name axil_clk_delayed_$count
  incr count
  detailed_placement
  estimate_parasitics -placement
  set before $axil_arrival
  set axil_arrival [mean_clock_arrival axil_clk slow]
  set step [expr {$axil_arrival - $before}]
  puts [format "delay cell %d: axil_clk %.3f ns, step %.3f ns" $count $axil_arrival $step]
}

# timing repair on the built trees
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage
