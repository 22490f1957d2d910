# Clock tree level by level at the slow corner: a table of every tree cell and sink for tree_levels.py
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set root [file dirname $flow_dir]

read_db $::env(TREE_DB)
read_timing_views
set ::env(PERIOD) [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 12.594}]
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set source "SPEF $::env(TREE_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  if {[info exists ::env(TREE_GLOBAL_ROUTE)]} {
    estimate_parasitics -global_routing
    set source "estimates from global routing"
  } else {
    estimate_parasitics -placement
    set source "estimates from placement"
  }
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# Net load in pF: pins and wire, at the slow corner.
proc net_load {name} {
  set net [sta::find_net $name]
  set scene [sta::find_scene slow]
  return [list [expr {[$net pin_capacitance $scene max] * 1e12}] [expr {[$net wire_capacitance $scene max] * 1e12}]]
}

proc transition {parity} {
  return [expr {$parity ? "fall" : "rise"}]
}

# Times of the rising clk edge at a pin whose path has parity inversions.
proc pin_times {pin_name parity} {
  set pin [get_pins $pin_name]
  set edge [transition $parity]
  return [list [get_property $pin arrival_max_$edge] [get_property $pin slew_max_$edge]]
}

set out [open $::env(TREE_TABLE) w]
puts $out "# parasitics: $source"
puts $out [join {kind inst master in_net depth parity in_arrival in_slew out_arrival out_slew net fanout pin_cap wire_cap x y} \t]

# Walk down from the clk port. Each driver records its input and output
# times; each register or SRAM clock pin records its arrival.
set queue [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth parity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *diode* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set pin_name $name/[[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set output NULL
    if {![$master isBlock]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
          set output $candidate
        }
      }
    }
    lassign [pin_times $pin_name $parity] in_arrival in_slew
    if {$output eq "NULL"} {
      set kind [expr {[$master isBlock] ? "sram" : "flop"}]
      puts $out [join [list $kind $name [$master getName] [$net getName] $depth $parity $in_arrival $in_slew - - [$net getName] - - - $x $y] \t]
      continue
    }
    set inverting [string match *inv* [$master getName]]
    set out_parity [expr {$parity ^ $inverting}]
    set out_net [$output getNet]
    lassign [pin_times $name/[[$output getMTerm] getName] $out_parity] out_arrival out_slew
    lassign [net_load [$out_net getName]] pin_cap wire_cap
    set fanout [expr {[llength [$out_net getITerms]] - 1}]
    puts $out [join [list cell $name [$master getName] [$net getName] $depth $parity $in_arrival $in_slew $out_arrival $out_slew \
      [$out_net getName] $fanout $pin_cap $wire_cap $x $y] \t]
    lappend queue [list $out_net [expr {$depth + 1}] $out_parity]
  }
}
close $out
puts "tree table written to $::env(TREE_TABLE)"
