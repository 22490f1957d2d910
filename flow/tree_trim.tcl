# Resizing of the core_clk tree's inverters on the routed block
source [file join [file dirname [info script]] common.tcl]

set reports $::env(BUILD)/reports
set logs $::env(BUILD)/logs
file mkdir $reports $logs
set report_file $reports/tree_trim.txt
close [open $report_file w]
set work [file rootname $::env(STAGE_OUT)]
set threads [ord::thread_count]
set max_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set step_times {}

proc say {text} {
  puts $text
  set file [open $::report_file a]
  puts $file $text
  close $file
}

proc step_time {name start} {
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  lappend ::step_times $name $minutes
  puts [format "step %s: %.1f min" $name $minutes]
}

# Each extraction runs in an OpenROAD session of its own, on a database that
# this stage has written. An extraction rewrites the routed wires of its
# session's database, and detailed routing after one stopped with DRT-1010
# in run r07-e2, so this session never extracts.
proc extract_database {database spef} {
  set log $::logs/[file tail [file rootname $spef]]_extract.log
  file delete $spef
  if {[catch {exec env STAGE_IN=$database STAGE_OUT=$spef RCX_RULES=$::max_rules \
      openroad -exit -no_init -no_splash -threads $::threads $::flow_dir/extract.tcl >& $log} message]} {
    utl::error FLW 100 "extraction of $database failed, see $log: $message"
  }
  if {![file exists $spef] || ![file size $spef]} {
    utl::error FLW 101 "extraction of $database wrote no SPEF"
  }
}

# first extraction, before this session holds the database
set start [clock seconds]
extract_database $::env(STAGE_IN) ${work}_round_0.spef
step_time extract_0 $start

set start [clock seconds]
read_db $::env(STAGE_IN)
read_timing_views
# Port delays never reach a clock arrival, so the SDC is read without the
# search for the registers' mean arrival, and the clocks are propagated here.
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The tree is judged at the slow corner alone, so only its SPEF is read.
read_spef -corner slow ${work}_round_0.spef
set slow_scene [sta::find_scene slow]
set core_clock [sta::find_clock core_clk]
set block [ord::get_db_block]
step_time load $start

# tree
# The inverters above the leaves, by level, each with its parent and the
# sinks below it. Leaves and clock gate clones stay as built.
set level_patterns {
  root clk_root_buffer
  trunk clk_trunk_buffer_*
  h1 clk_h1_buffer_*
  h2 clk_h2_buffer_*
  tap clk_tap_buffer_*
  sub clk_sub_buffer_*
}
set levels [dict keys $level_patterns]
set sizes {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}

proc tree_level {name} {
  dict for {level pattern} $::level_patterns {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 102 "tree cell [$inst getName] drives no net"
}

# Walks the tree from one inverter, given the inverters above it.
proc walk {inst above} {
  set name [$inst getName]
  set above [linsert $above 0 $name]
  set net [output_net $inst]
  lappend ::tree_nets [$net getName]
  dict set ::children $name {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set load_name [$load getName]
    set load_level [tree_level $load_name]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    } elseif {$load_level ne ""} {
      dict set ::level $load_name $load_level
      dict set ::parent $load_name $name
      dict lappend ::children $name $load_name
      walk $load $above
    } elseif {[string match clk_leaf_buffer_* $load_name] || [$master findMTerm GCLK] ne "NULL"} {
      set leaf_net [output_net $load]
      lappend ::tree_nets [$leaf_net getName]
      foreach sink [$leaf_net getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          dict set ::chain [[$sink getInst] getName]/[[$sink getMTerm] getName] $above
        }
      }
    } else {
      utl::error FLW 103 "tree net [$net getName] drives $load_name, neither a tree inverter nor a leaf"
    }
  }
}

set start [clock seconds]
set root [$block findInst clk_root_buffer]
if {$root eq "NULL"} {
  utl::error FLW 104 "the database has no clk_root_buffer"
}
set level [dict create clk_root_buffer root]
set parent [dict create clk_root_buffer ""]
set children [dict create]
set chain [dict create]
set tree_nets [list [[[$root findITerm A] getNet] getName]]
walk $root {}
set branch [dict create]
dict for {label above} $chain {
  foreach name $above {
    dict lappend branch $name $label
  }
}
set counts {}
foreach name [dict keys $level] {
  dict incr counts "[dict get $level $name] [[[$block findInst $name] getMaster] getName]"
}
puts "tree: [dict size $level] inverters ([join [lsort [dict keys $counts]] {, }]), [dict size $chain] sinks"
dict for {name -} $level {
  if {[[[$block findInst $name] getMaster] getName] ni $sizes} {
    utl::error FLW 105 "tree inverter $name is a [[[$block findInst $name] getMaster] getName], not one of $sizes"
  }
}

# sinks
# Arrivals are read as scripts/clock_tree.tcl reads them, as the latest
# arrival of the active edge at the slow corner counted from the clock's
# edge. Its own sink list (every SRAM and register clock pin, the clock gates
# left out) must give core_clk exactly the sinks that the walk found.
proc sink_arrival {pin transition} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
        continue
      }
      if {$corner ne "slow" || $name ne "core_clk"} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [$::core_clock time $edge]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

set listed {}
set sram_labels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach name {clk0 clk1} {
      lappend listed [$inst getName]/$name rise
      lappend sram_labels [$inst getName]/$name
    }
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    continue
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    lappend listed [$inst getName]/CLK rise
  } elseif {[$master findMTerm CLK_N] ne "NULL"} {
    lappend listed [$inst getName]/CLK_N fall
  }
}
sta::worst_slack_cmd max
set sink_pins {}
set strays {}
foreach {label transition} $listed {
  set pin [sta::find_pin $label]
  set time [sink_arrival $pin $transition]
  if {$time ne ""} {
    lappend sink_pins $label $pin $transition
    if {![dict exists $chain $label]} {
      lappend strays "$label has a core_clk arrival outside the tree"
    }
  } elseif {[dict exists $chain $label]} {
    lappend strays "$label has no core_clk arrival"
  }
}
if {[llength $strays] || [llength $sink_pins] / 3 != [dict size $chain]} {
  utl::error FLW 106 "[expr {[llength $sink_pins] / 3}] core_clk sinks timed, [dict size $chain] in the tree: [lrange $strays 0 4]"
}
step_time tree $start

# A path iterator reads the arrivals as they stand, so a property query
# brings them up to date after each change.
proc arrivals {} {
  set times [dict create]
  foreach {label pin transition} $::sink_pins {
    get_property $pin arrival_max_rise
    set time [sink_arrival $pin $transition]
    if {$time eq ""} {
      utl::error FLW 107 "$label lost its core_clk arrival"
    }
    dict set times $label $time
  }
  return $times
}

proc span {times labels} {
  set low 1e9
  set high -1e9
  foreach label $labels {
    set time [dict get $times $label]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list $low $high]
}

# earliest, mean, latest, skew, and the SRAM pins' earliest and latest
proc spread {times} {
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}] {*}[span $times $::sram_labels]]
}

proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set value [sta::Vertex_slew_scenes_string $vertex $transition [list $::slow_scene] max 0 4]
      if {![string is double -strict $value]} {
        utl::error FLW 108 "unreadable slew '$value' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# slew at every pin of the tree's nets, as {pin slew}
proc tree_slews {} {
  set slews [dict create]
  foreach name $::tree_nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      dict set slews [get_full_name $pin] [pin_slew $pin]
    }
  }
  return $slews
}

proc worst_slew {slews} {
  set worst {"" 0.0}
  dict for {name slew} $slews {
    if {$slew > [lindex $worst 1]} {
      set worst [list $name $slew]
    }
  }
  return $worst
}

# A change may give an inverter output at most 0.45 ns and any tree pin at
# most the SDC's 0.75 ns, both at the slow corner, and a pin already over
# its limit may not get worse. Returns {inverter pin slew} for each pin of
# the given inverters' nets that misses.
proc slew_misses {names} {
  set misses {}
  foreach name $names {
    set net [output_net [$::block findInst $name]]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set pin_name [get_full_name $pin]
      set limit [expr {$pin_name eq "$name/Y" ? 0.45 : 0.75}]
      set slew [pin_slew $pin]
      set before 0.0
      if {[dict exists $::base_slews $pin_name]} {
        set before [dict get $::base_slews $pin_name]
      }
      if {$slew > $limit && $slew > $before + 0.001} {
        lappend misses [list $name $pin_name [format %.3f $slew]]
      }
    }
  }
  return $misses
}

proc resize {name master} {
  [$::block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc size_index {name} {
  return [lsearch -exact $::sizes [[[$::block findInst $name] getMaster] getName]]
}

# Master, place and orientation of every instance
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Pins of every signal net, each with its cell's master, place and orientation
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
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

# Only the tree's inverters may change, and only to another clkinv size.
# Fill may come and go.
proc check_changes {start} {
  set now [placement_snapshot]
  set strays {}
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      if {[[[ord::get_db] findMaster [lindex $entry 0]] getType] ne "CORE_SPACER"} {
        lappend strays "$name ([lindex $entry 0]) removed"
      }
    } elseif {[dict get $now $name] ne $entry} {
      if {![dict exists $::level $name] || [lindex [dict get $now $name] 0] ni $::sizes} {
        lappend strays "$name [dict get $now $name], was $entry"
      }
    }
  }
  dict for {name entry} $now {
    if {![dict exists $start $name]
        && [[[ord::get_db] findMaster [lindex $entry 0]] getType] ne "CORE_SPACER"} {
      lappend strays "$name ([lindex $entry 0]) added"
    }
  }
  if {[llength $strays]} {
    utl::error FLW 109 "[llength $strays] cells outside the clock tree changed, such as [lrange $strays 0 4]"
  }
}

proc report_round {round times slews changes} {
  lassign [spread $times] low mean high skew sram_low sram_high
  lassign [worst_slew $slews] pin slew
  set row [format "%-5s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %7d  %s" $round $low $mean $high $skew \
    $sram_low $sram_high $slew [dict size $changes] $pin]
  lappend ::rows $row
  say $row
  set ranked [lsort -real -stride 2 -index 1 $times]
  say [format "  round %s: earliest %s %.3f ns, latest %s %.3f ns" $round {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]]
}

# Cells changed in a round, by level and new size
proc report_changes {round changes} {
  set counts [dict create]
  dict for {name sizes} $changes {
    lassign $sizes old new
    dict incr counts "[dict get $::level $name] [string map {sky130_fd_sc_hd__ {}} $old] to [string map {sky130_fd_sc_hd__ {}} $new]"
  }
  foreach key [lsort [dict keys $counts]] {
    say [format "  round %s: %-5s %-10s %2s %-10s %4d" $round {*}$key [dict get $counts $key]]
  }
}

# round 0, the routed input
set start [clock seconds]
set start_snapshot [placement_snapshot]
set base_antennas [check_antennas -report_file $reports/tree_trim_base_antennas.txt]
set times [arrivals]
set base_slews [tree_slews]
say "Clock tree trim of $::env(STAGE_IN), core_clk at the slow corner, PERIOD $::env(PERIOD) ns"
say "[dict size $level] inverters above [dict size $chain] sinks, [dict size $base_slews] pins on [llength $tree_nets] tree nets"
say ""
set header [format "%-5s %8s %8s %8s %8s %8s %8s %9s %7s  %s" round earliest mean latest skew "SRAM min" "SRAM max" "worst slew" changed "at pin"]
set rows {}
say $header
report_round 0 $times $base_slews {}
step_time measure_0 $start

# How far a group's latest sink lies over the late target plus how far its
# earliest lies under the window's bottom
proc window_miss {low high} {
  return [expr {max(0.0, $high - $::late_target) + max(0.0, $::bottom - $low)}]
}

proc group_sinks {group} {
  if {$group eq ""} {
    return [dict keys $::chain]
  }
  return [dict get $::branch $group]
}

# rounds
# The window is 0.6 ns wide, 0.1 ns inside the 0.7 ns skew limit for what
# rerouting the changed nets moves. Late branches aim at the mean plus half
# the window, so that the mean arrival, from which the port delays count,
# stays about where it is. Early branches aim at the window's bottom, which
# is the mean less half the window or, when that is later, 0.6 ns below the
# latest sink, since no change here can be sure to speed the latest sink up.
set window 0.6
set previous_database $::env(STAGE_IN)
set chosen $::env(STAGE_IN)
for {set round 1} {$round <= 3} {incr round} {
  set start [clock seconds]
  lassign [spread $times] - mean latest
  set late_target [expr {$mean + $window / 2}]
  set bottom [expr {max($mean - $window / 2, $latest - $window)}]
  set round_times $times
  set changes [dict create]

  # Each level is tried top down, one move in each group of siblings at a
  # time, the earliest branch first. A move is one size step of a cell, up
  # only for a late branch, or one step down of the cell and its children
  # together, since a smaller cell alone would often pass the slew limit on
  # its children's input load. The first move kept takes the cell's step.
  # Groups under different parents do not see each other's changes, so one
  # trial serves all of a level's groups. A move is kept when it brings its
  # group nearer the window, takes neither end of the group nor its own
  # branch more than halfway (20 ps allowed for the size step), never passes
  # the latest sink, and keeps within the slew limits.
  foreach current $levels {
    set groups [dict create]
    dict for {name name_level} $level {
      if {$name_level eq $current} {
        dict lappend groups [dict get $parent $name] [list $name [lindex [span $times [dict get $branch $name]] 0]]
      }
    }
    dict for {group members} $groups {
      set moves {}
      foreach member [lsort -real -index 1 $members] {
        set name [lindex $member 0]
        set high [lindex [span $times [dict get $branch $name]] 1]
        set index [size_index $name]
        if {$high > $late_target && $index < [llength $sizes] - 1} {
          lappend moves [list $name 1]
        }
        if {$index > 0} {
          lappend moves [list $name -1]
          set family [list $name -1]
          foreach child [dict get $children $name] {
            if {[size_index $child] > 0} {
              lappend family $child -1
            }
          }
          if {[llength $family] > 2} {
            lappend moves $family
          }
        }
      }
      dict set groups $group $moves
    }
    set level_times $times
    set tried 0
    set kept 0
    for {set pass 0} {1} {incr pass} {
      # one move of each group, as {group move}
      set trials {}
      dict for {group moves} $groups {
        while {[llength $moves]} {
          set move [lindex $moves 0]
          set moves [lrange $moves 1 end]
          set free 1
          foreach {name direction} $move {
            if {[dict exists $changes $name]} {
              set free 0
            }
          }
          if {$free} {
            lappend trials $group $move
            break
          }
        }
        dict set groups $group $moves
      }
      if {![llength $trials]} {
        break
      }
      foreach {group move} $trials {
        foreach {name direction} $move {
          resize $name [lindex $sizes [expr {[size_index $name] + $direction}]]
        }
      }
      set trial [arrivals]
      foreach {group move} $trials {
        incr tried
        set name [lindex $move 0]
        set direction [lindex $move 1]
        set sinks [group_sinks $group]
        lassign [span $times $sinks] low high
        lassign [span $level_times $sinks] start_low start_high
        lassign [span $trial $sinks] new_low new_high
        set own_start_low [lindex [span $level_times [dict get $branch $name]] 0]
        set own_low [lindex [span $trial [dict get $branch $name]] 0]
        set checked {}
        foreach {cell -} $move {
          lappend checked $cell
        }
        if {$direction > 0 && $group ne ""} {
          lappend checked $group
        }
        if {[window_miss $new_low $new_high] <= [window_miss $low $high] - 0.005
            && $new_high <= $latest + 0.0005
            && ($start_high <= $late_target || $new_high >= ($start_high + $late_target) / 2 - 0.02)
            && ($start_low >= $bottom || $new_low <= ($start_low + $bottom) / 2 + 0.02)
            && ($own_start_low >= $bottom || $own_low <= ($own_start_low + $bottom) / 2 + 0.02)
            && ![llength [slew_misses $checked]]} {
          foreach {cell direction} $move {
            set new_master [[[$block findInst $cell] getMaster] getName]
            dict set changes $cell [list [lindex $sizes [expr {[size_index $cell] - $direction}]] $new_master]
          }
          incr kept
          foreach label $sinks {
            dict set times $label [dict get $trial $label]
          }
        } else {
          foreach {cell direction} $move {
            resize $cell [lindex $sizes [expr {[size_index $cell] - $direction}]]
          }
        }
      }
    }
    puts "round $round, $current: $kept of $tried moves kept"
  }
  set times [arrivals]

  # The round's changes are then timed together. Those that raise the latest
  # sink or the skew are undone, nearest the sink first, then those that take
  # a tree pin past its slew limit. Undoing can move other sinks, so this
  # repeats.
  lassign [spread $round_times] - - base_high base_skew
  set undone 0
  for {set pass 0} {$pass < 40 && [dict size $changes]} {incr pass} {
    lassign [spread $times] low - high skew
    set culprits {}
    if {$high > $base_high + 0.0005 || $skew > $base_skew + 0.0005} {
      set late [expr {$high > $base_high + 0.0005}]
      set worst_label ""
      dict for {label time} $times {
        if {$worst_label eq "" || ($late ? $time > $worst_time : $time < $worst_time)} {
          set worst_label $label
          set worst_time $time
        }
      }
      set above [dict get $chain $worst_label]
      set near {}
      dict for {name sizes_changed} $changes {
        lassign $sizes_changed old new
        set grown [expr {[lsearch -exact $sizes $new] > [lsearch -exact $sizes $old]}]
        set ancestor [expr {$name in $above}]
        if {!$ancestor && [dict get $parent $name] ni $above} {
          continue
        }
        lappend near $name
        if {$ancestor == ($late ? !$grown : $grown)} {
          lappend culprits $name
        }
      }
      if {![llength $culprits]} {
        set culprits $near
      }
      if {![llength $culprits]} {
        set culprits [dict keys $changes]
      }
    } else {
      set checked [dict keys $changes]
      foreach name [dict keys $changes] {
        if {[dict get $parent $name] ne ""} {
          lappend checked [dict get $parent $name]
        }
      }
      foreach miss [slew_misses [lsort -unique $checked]] {
        set driver [lindex $miss 0]
        foreach name [concat [list $driver] [dict get $children $driver]] {
          if {[dict exists $changes $name]} {
            lappend culprits $name
          }
        }
      }
    }
    if {![llength $culprits]} {
      break
    }
    foreach name [lsort -unique $culprits] {
      resize $name [lindex [dict get $changes $name] 0]
      dict unset changes $name
      incr undone
    }
    set times [arrivals]
  }
  lassign [spread $times] - - high skew
  if {[dict size $changes] && ($high > $base_high + 0.0005 || $skew > $base_skew + 0.0005
      || [llength [slew_misses [dict keys $changes]]])} {
    dict for {name sizes_changed} $changes {
      resize $name [lindex $sizes_changed 0]
      incr undone
    }
    set changes [dict create]
  }
  set times [arrivals]
  lassign [spread $times] low mean high skew
  say [format "  round %d what-if on the previous extraction: %d cells changed, %d undone; %.3f to %.3f ns, skew %.3f ns" \
    $round [dict size $changes] $undone $low $high $skew]
  step_time sizing_$round $start
  if {![dict size $changes]} {
    say "round $round: no change passed the what-if timing, so the stage ends with round [expr {$round - 1}]"
    set times $round_times
    break
  }
  # A round that the what-if timing gives under 10 ps is not routed, because
  # the stop rule would end the stage after it and its routing takes about a
  # quarter of an hour.
  if {$base_high - $high < 0.01 && $base_skew - $skew < 0.01} {
    dict for {name sizes_changed} $changes {
      resize $name [lindex $sizes_changed 0]
    }
    say "round $round: the what-if timing gains under 10 ps, so the round is not routed and the stage ends with round [expr {$round - 1}]"
    set times $round_times
    break
  }

  # routing of what changed
  # The changes are taken back for the snapshot of the nets' pins and the
  # start of the incremental global route, so that both see them being made.
  set start [clock seconds]
  dict for {name sizes_changed} $changes {
    resize $name [lindex $sizes_changed 0]
  }
  remove_fillers
  global_route -start_incremental
  set pins_before [net_pins]
  dict for {name sizes_changed} $changes {
    resize $name [lindex $sizes_changed 1]
  }
  step_time incremental_start_$round $start

  set start [clock seconds]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The base has antenna diodes against tie cells, which the padding check
  # would fail, so the check runs without padding.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  check_changes $start_snapshot
  step_time detailed_placement_$round $start

  set start [clock seconds]
  set rerouted 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "round $round: [dict size $changes] cells resized, $rerouted nets to route"
  global_route -end_incremental -verbose
  step_time global_route_$round $start

  # The rerouted tree nets above the sub-taps get the detailed route stage's
  # spacing rule back for this route alone, after the incremental global
  # route, which could not keep it.
  set start [clock seconds]
  set rule [$block findNonDefaultRule tree_spacing]
  if {$rule eq "NULL"} {
    utl::error FLW 111 "the database has no tree_spacing rule from the detailed route stage"
  }
  set spaced {}
  foreach net [$block getNets] {
    if {[regexp {^clk_(root|trunk|h1|h2|tap)(_|$)} [$net getName]] && [$net getWire] eq "NULL"} {
      $net setNonDefaultRule $rule
      lappend spaced $net
    }
  }
  set route_args [list -output_drc $reports/tree_trim_${round}_drc.rpt \
    -output_maze $logs/tree_trim_${round}_maze.log -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$route_args
  foreach net $spaced {
    $net setNonDefaultRule NULL
  }
  say "  round $round: [llength $spaced] rerouted tree nets with tree_spacing"
  step_time detailed_route_$round $start

  # Antenna misses on the rerouted nets are left to the route repair, which
  # repairs every net: diodes here would be cells outside the tree.
  set start [clock seconds]
  set antennas [check_antennas -report_file $reports/tree_trim_${round}_antennas.txt]
  step_time antennas_$round $start

  # No fill is placed here. The routed input has none, and route repair and
  # the final stage place it. Removing the half million fill cells again at
  # the next round took about ten minutes after detailed routing in the same
  # session.
  set start [clock seconds]
  global_connect
  check_changes $start_snapshot
  if {![design_is_routed]} {
    utl::error FLW 110 "round $round left unrouted nets"
  }
  write_db ${work}_round_$round.odb
  step_time write_$round $start

  # the round on its own extraction
  set start [clock seconds]
  extract_database ${work}_round_$round.odb ${work}_round_$round.spef
  step_time extract_$round $start
  set start [clock seconds]
  read_spef -corner slow ${work}_round_$round.spef
  set times [arrivals]
  set base_slews [tree_slews]
  report_round $round $times $base_slews $changes
  report_changes $round $changes
  say "  round $round: $rerouted nets rerouted, $antennas antenna violations left for the route repair ($base_antennas at the start)"
  step_time measure_$round $start

  # Rerouting moves arrivals by a few picoseconds, so a round may raise the
  # latest sink by up to 5 ps. One that raises it further or raises the skew
  # is dropped, and so is every later round.
  lassign [spread $round_times] - - previous_high previous_skew
  lassign [spread $times] - - high skew
  if {$high > $previous_high + 0.005 || $skew > $previous_skew} {
    say "round $round raised the latest sink or the skew, so the stage ends with [file tail $previous_database]"
    set chosen $previous_database
    set times $round_times
    break
  }
  set chosen ${work}_round_$round.odb
  set previous_database $chosen
  if {$previous_high - $high < 0.01 && $previous_skew - $skew < 0.01} {
    say "round $round gained under 10 ps, so it is the last"
    break
  }
}

file copy -force $chosen $::env(STAGE_OUT)
say "Only tree inverters changed, checked on each round's database before it was written."
lassign [spread $times] low mean high skew sram_low sram_high
say ""
say "rounds (ns), routed and extracted"
say $header
foreach row $rows {
  say $row
}
say [format "result: [file tail $chosen], core_clk %.3f to %.3f ns, skew %.3f ns, SRAM pins %.3f to %.3f ns" \
  $low $high $skew $sram_low $sram_high]
say "The 150 ps register clock slew at the typical corner is not checked here, since the leaves are left as built."
say ""
say "step times (min)"
foreach {name minutes} $step_times {
  say [format "  %-22s %6.1f" $name $minutes]
}
