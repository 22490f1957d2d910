# Clock tree insertion delay, skew and port register arrival at the slow corner
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set root [file dirname $flow_dir]
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting CLOCK_TREE_MODE func]
set report_file [setting CLOCK_TREE_REPORT $root/build/flow/reports/clock_tree.txt]
set max_insertion [setting CLOCK_TREE_MAX_INSERTION 3.3]
set max_skew [setting CLOCK_TREE_MAX_SKEW 0.7]
set clock_ports {core_clk clk axil_clk axil_clk}
set clocks [dict keys $clock_ports]
set problems {}
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc miss {text} {
  lappend ::problems $text
  say "FAIL $::mode: $text"
}

# Each mode appends its section, so the caller empties the report first.
proc write_report {} {
  say "run time [expr {[clock seconds] - $::started}] s"
  if {[llength $::problems]} {
    say "clock tree, $::mode mode: FAIL, [llength $::problems] missed"
  } else {
    say "clock tree, $::mode mode: PASS"
  }
  file mkdir [file dirname $::report_file]
  set file [open $::report_file a]
  puts $file [join $::lines \n]
  puts $file ""
  close $file
  exit [expr {[llength $::problems] > 0}]
}

proc give_up {text} {
  miss $text
  write_report
}

if {$mode ni {func shift}} {
  give_up "CLOCK_TREE_MODE is $mode, not func or shift"
}
if {![info exists ::env(PERIOD)]} {
  give_up "PERIOD is not set"
}
if {![string is double -strict $max_insertion] || ![string is double -strict $max_skew]} {
  give_up "the limits '$max_insertion' and '$max_skew' are not both numbers"
}
set database [setting CLOCK_TREE_DB $root/build/flow/final/ace.odb]
if {![file readable $database]} {
  give_up "no database at $database"
}
read_db $database
read_timing_views
set block [ord::get_db_block]
say "Clock tree of $database, $mode mode, PERIOD $::env(PERIOD) ns"

# constraints
# We record every transition limit that reaches the clock paths as the SDC
# sets it. A -clock_path limit on the design or on no clock is taken for all.
set clock_path_limits {}
rename ::set_max_transition ::clock_tree_set_max_transition
proc ::set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  lassign [lsearch -all -inline -not -glob $args -*] slew objects
  set clocks {}
  if {$objects ne [current_design]} {
    sta::parse_clk_cell_port_args $objects clocks cells ports
  }
  if {"-clock_path" in $flags && ![llength $clocks]} {
    set clocks [all_clocks]
  }
  if {"-clock_path" in $flags || ([llength $clocks] && "-data_path" ni $flags)} {
    set transitions {}
    foreach transition {rise fall} {
      if {"-$transition" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
        lappend transitions $transition
      }
    }
    foreach clock $clocks {
      lappend ::clock_path_limits [list [sta::get_name $clock] $slew $transitions]
    }
  }
  uplevel 1 [list ::clock_tree_set_max_transition {*}$args]
}

# The SDC is read without clock_tree_built, so its port delays count from the
# bare clock. That spares a search of every register for each port group,
# minutes here, and no clock arrival depends on a port delay.
utl::teeStringBegin
read_sdc $root/constraints/$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*STA-\d+.*not found.*$} $messages line]} {
  miss "constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]
foreach {clock_name port} $clock_ports {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock] || [get_full_name [get_property $clock sources]] ne $port} {
    give_up "$mode.sdc defines no $clock_name on the port $port"
  }
}

# parasitics
# They come after the SDC, whose set_load is timed wrongly on parasitics read
# before it. Our own extraction uses the kit's maximum RC rules, which are
# the slow corner's. A SPEF, given or extracted, serves both corners.
set clock_net [[$block findBTerm clk] getNet]
set estimated 0
set spef [setting CLOCK_TREE_SPEF ""]
if {$spef ne ""} {
  if {![file readable $spef] || ![file size $spef]} {
    give_up "no SPEF at '$spef'"
  }
  read_spef $spef
  set parasitics "read from $spef"
} elseif {[$clock_net getWire] ne "NULL"} {
  set spef [file rootname $report_file].spef
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  file mkdir [file dirname $spef]
  file delete $spef
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![file exists $spef]} {
    give_up "extraction wrote no SPEF"
  }
  read_spef $spef
  set parasitics "extracted with [file tail $rules] into $spef"
} elseif {[setting CLOCK_TREE_ESTIMATE 0]} {
  source $platform_dir/setRC.tcl
  if {[llength [$clock_net getGuides]]} {
    estimate_parasitics -global_routing
    set parasitics "ESTIMATED from global routing, not extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement, not extracted"
  }
  set estimated 1
} else {
  give_up "the clock port has no routed wire: give CLOCK_TREE_SPEF, or set CLOCK_TREE_ESTIMATE=1 for estimates"
}
say "parasitics: $parasitics"
sta::worst_slack_cmd max

# tree cells and parasitics on the clock nets
proc clock_nets {clock_name} {
  set nets {}
  foreach net [sta::find_clk_nets [sta::find_clock $clock_name]] {
    lappend nets [get_nets [$net getName]]
  }
  return $nets
}

# A clock whose nets no buffer or inverter drives has no tree. Estimated
# parasitics are made on demand and never show as annotated.
if {$estimated} {
  say "parasitics on the clock nets: not checked for estimates"
}
foreach clock_name $clocks {
  set nets [clock_nets $clock_name]
  set tree_cells 0
  set bare {}
  foreach net $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach driver $drivers {
      set cell [[$driver instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        incr tree_cells
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend drivers [sta::get_port_pin $port]
    }
    foreach driver $drivers {
      if {!$estimated && ![sta::parasitics_annotated $driver [sta::find_scene slow]]} {
        lappend bare [get_full_name $net]
      }
    }
  }
  say "$clock_name tree: [llength $nets] nets, $tree_cells buffers and inverters"
  if {!$tree_cells} {
    miss "$clock_name has no clock tree: no buffer or inverter drives its nets"
  }
  if {[llength $bare]} {
    miss "[llength $bare] of [llength $nets] $clock_name nets have no parasitics, such as [lrange $bare 0 4]"
  }
}

# clock path transitions
# Any limit found is checked at every pin of the clock's nets, at both corners.
if {![llength $clock_path_limits]} {
  say "clock path transition: $mode.sdc sets no set_max_transition -clock_path or on a clock, so no slew is checked here"
}
foreach limit $clock_path_limits {
  lassign $limit clock_name slew transitions
  set worst 0.0
  set over {}
  set pins 0
  foreach net [clock_nets $clock_name] {
    set net_pins [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend net_pins [sta::get_port_pin $port]
    }
    foreach pin $net_pins {
      incr pins
      foreach vertex [$pin vertices] {
        foreach corner {slow fast} {
          foreach transition $transitions {
            set value [sta::Vertex_slew_scenes_string $vertex $transition [list [sta::find_scene $corner]] max 0 4]
            if {![string is double -strict $value]} {
              miss "unreadable slew '$value' at [get_full_name $pin]"
              continue
            }
            set worst [expr {max($worst, $value)}]
            if {$value > $slew} {
              lappend over "[get_full_name $pin] $corner $transition $value"
            }
          }
        }
      }
    }
  }
  say [format "clock path transition: %s limit %.3f ns, worst %.3f ns on %d pins" $clock_name $slew $worst $pins]
  if {!$pins} {
    miss "$clock_name has no tree pins for its transition limit"
  }
  if {[llength $over]} {
    miss "[llength $over] $clock_name tree pins over $slew ns, such as [lrange $over 0 4]"
  }
}

# sinks
# Register and SRAM clock pins are the sinks. The clock gates sit inside the
# tree, so they are counted and not measured.
set sinks {}
set gates 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    foreach name {clk0 clk1} {
      lappend sinks [list $inst $name rise sram]
    }
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    incr gates
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    lappend sinks [list $inst CLK rise flop]
  } elseif {[$master findMTerm CLK_N] ne "NULL"} {
    lappend sinks [list $inst CLK_N fall flop]
  }
}
if {$macros != 10} {
  miss "$macros SRAM macros with [expr {2 * $macros}] clock pins, not 10 with 20"
}

# The latest arrival of the active edge at the slow corner, from each
# clock's port, in ns: {clock ns}
proc clock_arrivals {pin transition} {
  set latest {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
        continue
      }
      if {$corner ne "slow" || $name ni $::clocks} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $name] time $edge]) * 1e9}]
      if {![dict exists $latest $name] || $time > [dict get $latest $name]} {
        dict set latest $name $time
      }
    }
    $paths finish
  }
  return $latest
}

# arrival by clock and kind: {clock {kind {pin ns}}}
set arrivals {}
set unclocked {}
set sram_pins {}
foreach sink $sinks {
  lassign $sink inst name transition kind
  set label [$inst getName]/$name
  if {$kind eq "sram"} {
    lappend sram_pins $label
  }
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend unclocked "$label is not connected"
    continue
  }
  set found [clock_arrivals [sta::find_pin $label] $transition]
  if {![dict size $found]} {
    lappend unclocked "$label has no clock"
  }
  dict for {clock_name time} $found {
    dict set arrivals $clock_name $kind $label $time
  }
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 4]"
}

# Returns count, min, mean and max of the times in {label ns}, then the
# earliest and the latest label.
proc spread {times} {
  set count [dict size $times]
  if {!$count} {
    return {0 {} {} {} {} {}}
  }
  set ranked [lsort -real -stride 2 -index 1 $times]
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / $count}]
  return [list $count [lindex $ranked 1] $mean [lindex $ranked end] [lindex $ranked 0] [lindex $ranked end-1]]
}

# insertion delay and skew
say "sinks: register and SRAM clock pins; $gates clock gates inside the trees are not sinks"
say "arrivals: latest arrival of the active edge at the slow corner, with the SDC's derates"
say ""
say [format "%-9s %6s %6s %5s %9s %9s %9s %9s" clock sinks flops srams "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set means {}
set extremes {}
foreach clock_name $clocks {
  set counts {}
  set times {}
  foreach kind {flop sram} {
    set pins {}
    if {[dict exists $arrivals $clock_name $kind]} {
      set pins [dict get $arrivals $clock_name $kind]
    }
    lappend counts [dict size $pins]
    set times [dict merge $times $pins]
  }
  lassign [spread $times] count low mean high earliest latest
  if {!$count} {
    say [format "%-9s %6d" $clock_name 0]
    miss "$clock_name has no sinks"
    continue
  }
  dict set means $clock_name $mean
  set skew [expr {$high - $low}]
  dict set extremes $clock_name [list $earliest $low $latest $high]
  say [format "%-9s %6d %6d %5d %9.3f %9.3f %9.3f %9.3f" $clock_name $count {*}$counts $low $mean $high $skew]
  if {$high > $max_insertion} {
    miss [format "%s insertion delay %.3f ns is over the %.3f ns limit" $clock_name $high $max_insertion]
  }
  if {$skew > $max_skew} {
    miss [format "%s skew %.3f ns is over the %.3f ns limit" $clock_name $skew $max_skew]
  }
}
say [format "limits: insertion delay %.3f ns, skew %.3f ns" $max_insertion $max_skew]
dict for {clock_name ends} $extremes {
  say [format "%s earliest %s %.3f ns, latest %s %.3f ns" $clock_name {*}$ends]
}

# SRAM clock pins
say ""
say [format "%-42s %-9s %9s" "SRAM clock pin" clock "late (ns)"]
foreach label $sram_pins {
  set shown 0
  foreach clock_name $clocks {
    if {[dict exists $arrivals $clock_name sram $label]} {
      say [format "%-42s %-9s %9.3f" $label $clock_name [dict get $arrivals $clock_name sram $label]]
      set shown 1
    }
  }
  if {!$shown} {
    say [format "%-42s %-9s %9s" $label - -]
  }
}

# port registers
# A port register is the first register on a timed path from or to one of the
# ports. Nearly every register has a synchronous reset gate ahead of its D, so
# we follow the timing paths rather than buffers alone.
set groups {
  "stream in"    core_clk input  {s_axis_* m_axis_*}
  "stream out"   core_clk output {s_axis_* m_axis_*}
  "register in"  axil_clk input  {s_axil_*}
  "register out" axil_clk output {s_axil_*}
}
say ""
set port_extremes {}
say [format "%-14s %-9s %6s %9s %9s %9s %13s" "port registers" clock count "min (ns)" "mean (ns)" "max (ns)" "to mean (ns)"]
foreach {group clock_name direction patterns} $groups {
  set ports [get_ports -quiet $patterns -filter "direction == $direction"]
  if {![llength $ports]} {
    miss "no $direction ports match $patterns"
    continue
  }
  if {$direction eq "input"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  set registers {}
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    foreach name {CLK CLK_N} {
      if {[$master findMTerm $name] ne "NULL"} {
        dict set registers [$inst getName]/$name 1
      }
    }
  }
  set times {}
  set strays {}
  foreach label [dict keys $registers] {
    if {[dict exists $arrivals $clock_name flop $label]} {
      dict set times $label [dict get $arrivals $clock_name flop $label]
    } else {
      lappend strays $label
    }
  }
  # Registers of the other clock are reported and left out.
  if {[llength $strays]} {
    say "$group: [llength $strays] registers not on $clock_name left out, such as [lrange $strays 0 4]"
  }
  lassign [spread $times] count low mean high earliest latest
  if {!$count || ![dict exists $means $clock_name]} {
    say [format "%-14s %-9s %6d" $group $clock_name $count]
    miss "no $group registers to measure on $clock_name"
    continue
  }
  set offset [expr {$mean - [dict get $means $clock_name]}]
  say [format "%-14s %-9s %6d %9.3f %9.3f %9.3f %+13.3f" $group $clock_name $count $low $mean $high $offset]
  lappend port_extremes "$group earliest $earliest, latest $latest"
}
foreach line $port_extremes {
  say $line
}

# clock balance
say ""
if {[dict exists $means core_clk] && [dict exists $means axil_clk]} {
  set balance [expr {[dict get $means axil_clk] - [dict get $means core_clk]}]
  say [format "mean arrival axil_clk - core_clk: %+.3f ns" $balance]
} else {
  miss "no mean arrival to compare for the two clocks"
}

write_report
