# Clock trees: a designed tree for core_clk, the tree builder for axil_clk
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use
# tree settings
# core_clk: an inverter tree from the clk pin through the band centre to
# column places, with as many cells at each level as the load below needs,
# so that every cell of a level drives about the same load (derived in the
# plan, section Clock tree).
set tree_columns 8
set leaf_bin 100.0
set free_leaf_size 12
set gate_leaf_size 8
set leaf_load 0.035
set sub_fanout 6
set sub_load 0.15
set tap_fanout 4
set tap_load 0.25
set second_fanout 4
set first_fanout 4
set tree_cell sky130_fd_sc_hd__clkinv_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_4
set leaf_gate sky130_fd_sc_hd__sdlclkp_4
set sram_leaf_buffer sky130_fd_sc_hd__clkbuf_8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# geometry
# The band holds the logic between the macro rows, the lower row (R0) facing
# it with its north edge and the upper row (MX) with its south edge.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set lower_top $core_y0
set upper_bottom $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    set lower_top [expr {max($lower_top, [um [[$inst getBBox] yMax]])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
set band_y0 [expr {$lower_top + $macro_halo}]
set band_y1 [expr {$upper_bottom - $macro_halo}]
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set column_width [expr {($core_x1 - $core_x0) / $tree_columns}]
puts [format "band %.1f to %.1f um, %d tap columns of %.1f um" $band_y0 $band_y1 $tree_columns $column_width]

# sinks
# Every core_clk sink leaves its net: the registers, the SRAM clock pins and
# the registers behind each clock gate. The gates themselves are rebuilt as
# leaves below.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks [list $iterm sram {*}[box_centre [$iterm getBBox]]]
  } elseif {[string match *dlclkp* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend sinks [list $iterm free {*}[box_centre [$inst getBBox]]]
  }
}
set gate_index 0
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm gate_$gate_index {*}[box_centre [[$iterm getInst] getBBox]]]
    }
  }
  incr gate_index
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
puts "core_clk sinks: [llength $sinks], behind [llength $gates] clock gates"

# Splits items {kind x y ...} into the given number of groups of nearly
# equal size, each cut across the longer extent of the items.
proc split_groups {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {max(1, round([llength $items] * double($first_groups) / $groups))}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $first_groups] \
                 [split_groups [lrange $items $cut end] [expr {$groups - $first_groups}]]]
}

# Groups items into as few groups of at most size items as the count needs.
proc cluster {items size} {
  return [split_groups $items [expr {int(ceil([llength $items] / double($size)))}]]
}

proc centre {items} {
  set count [llength $items]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]]
}

proc spanning_length {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set total 0.0
  while {[llength $outside]} {
    set best_index 0
    set best 1e30
    set index 0
    foreach point $outside {
      foreach other $inside {
        set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    set total [expr {$total + $best}]
    lappend inside [lindex $outside $best_index]
    set outside [lreplace $outside $best_index $best_index]
  }
  return $total
}

# leaves
# The sinks of one kind (free registers, one gate's registers) in one bin
# are split by bisection into near-equal groups of at most the leaf size, so
# that leaf loads in a bin differ by about one register. Free leaves are
# clkbuf_4, whose delay follows the clock gate's within about 0.05 ns at
# these loads, where a clkbuf_8 ran 0.1 ns early. Each SRAM pin has a leaf
# of its own.
proc part_of {y} {
  if {$y < $::band_y0 - $::row_height} {
    return below
  }
  if {$y > $::band_y1 + $::row_height} {
    return above
  }
  return band
}

# Groups of at most size items, split further while a group's estimate
# (item_cap for each item and 0.2 fF a micron of spanning length from the
# centre) is over limit. For the leaves, release 1.0's gate leaves of up to
# 0.047 pF read 145.6 ps of clock slew at typical against the limit of
# 150 ps.
proc load_groups {members size item_cap limit} {
  set groups {}
  foreach group [cluster $members $size] {
    set points [concat [list [centre $group]] [lmap member $group {lrange $member 1 2}]]
    set load [expr {$item_cap * [llength $group] + 0.0002 * [spanning_length $points]}]
    if {$load > $limit && [llength $group] > 1} {
      foreach half [split_groups $group 2] {
        lappend groups {*}[load_groups $half $size $item_cap $limit]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

set pools [dict create]
foreach sink $sinks {
  lassign $sink iterm kind x y
  if {$kind eq "sram"} {
    dict lappend pools "sram,[dict size $pools]" [list $iterm $x $y]
    continue
  }
  set bin_x [expr {int(($x - $core_x0) / $leaf_bin)}]
  set bin_y [expr {int(($y - $core_y0) / $leaf_bin)}]
  dict lappend pools "$kind,[part_of $y],$bin_x,$bin_y" [list $iterm $x $y]
}
set leaves {}
dict for {key members} $pools {
  set kind [lindex [split $key ,] 0]
  set size [expr {$kind eq "free" ? $free_leaf_size : $gate_leaf_size}]
  foreach group [load_groups $members $size 0.002 $leaf_load] {
    lassign [centre $group] x y
    # An SRAM pin's leaf stands just outside the halo, opposite the pin.
    if {$kind eq "sram"} {
      set macro_box [[[lindex $group 0 0] getInst] getBBox]
      set step [expr {$macro_halo + 2.0}]
      if {abs($y - [um [$macro_box yMax]]) < 2.0} {
        set y [expr {$y + $step}]
      } elseif {abs($y - [um [$macro_box yMin]]) < 2.0} {
        set y [expr {$y - $step}]
      } elseif {abs($x - [um [$macro_box xMin]]) < 2.0} {
        set x [expr {$x - $step}]
      } else {
        set x [expr {$x + $step}]
      }
    }
    lappend leaves [list $kind $x $y $group]
  }
}
puts "leaves: [llength $leaves]"

# cells and nets
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Places a cell and connects its pins, given as {pin net ...}.
proc clock_cell {name master x y connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc output_pin {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
}

# regions
# The band part of each column is a region, and so are the sinks beyond the
# macro row at either end of it, so that no sub-tap or tap sits across a
# macro from half of its loads.
set regions [dict create]
set column_sinks [dict create]
foreach leaf $leaves {
  lassign $leaf kind x y members
  set column [expr {min($tree_columns - 1, max(0, int(($x - $core_x0) / $column_width)))}]
  dict lappend regions "$column,[part_of $y]" $leaf
  dict incr column_sinks $column [llength $members]
}

# dense columns
# Routing grew the tree most where the engine packs its registers, so the
# cells above the leaves of a column with more sinks than the mean keep the
# largest inverter and are never sized down.
set dense_columns {}
set mean_sinks [expr {[llength $sinks] / double($tree_columns)}]
for {set column 0} {$column < $tree_columns} {incr column} {
  set count [expr {[dict exists $column_sinks $column] ? [dict get $column_sinks $column] : 0}]
  if {$count > $mean_sinks} {
    lappend dense_columns $column
  }
  puts [format "column %d: %d sinks%s" $column $count [expr {$count > $mean_sinks ? ", dense" : ""}]]
}
set cell_column [dict create]

# sub-taps and taps
# Sub-taps take up to sub_fanout leaves and taps up to tap_fanout sub-taps,
# as many as each region needs, and fewer where the estimated load would
# pass sub_load or tap_load. A tap for the sinks beyond the macros stands
# at the band edge facing them, so that its run through the macro row loads
# no tap of the band.
set column_taps [dict create]
set sub_count 0
set tap_count 0
set leaf_count 0
set gate_clones 0
dict for {key members} $regions {
  lassign [split $key ,] column part_name
  set subs {}
  foreach group [load_groups $members $sub_fanout 0.004 $sub_load] {
    lappend subs [list sub {*}[centre $group] $group]
  }
  set part 0
  foreach tap_group [load_groups $subs $tap_fanout 0.0383 $tap_load] {
    lassign [centre $tap_group] x y
    set y [expr {min($band_y1 - $row_height, max($band_y0 + $row_height, $y))}]
    set tap_net [clock_net clk_tap_${column}_${part_name}_$part]
    set tap [clock_cell clk_tap_buffer_${column}_${part_name}_$part $tree_cell $x $y [list [output_pin $tree_cell] $tap_net]]
    dict set cell_column [$tap getName] $column
    dict lappend column_taps $column [list tap $x $y $tap]
    incr part
    incr tap_count
    foreach sub $tap_group {
      lassign $sub - sub_x sub_y group
      set sub_net [clock_net clk_sub_$sub_count]
      clock_cell clk_sub_buffer_$sub_count $tree_cell $sub_x $sub_y [list A $tap_net [output_pin $tree_cell] $sub_net]
      dict set cell_column clk_sub_buffer_$sub_count $column
      incr sub_count
      foreach leaf $group {
        lassign $leaf kind x y members
        set leaf_net [clock_net clk_leaf_$leaf_count]
        if {$kind eq "sram"} {
          clock_cell clk_leaf_buffer_$leaf_count $sram_leaf_buffer $x $y [list A $sub_net X $leaf_net]
        } elseif {$kind eq "free"} {
          clock_cell clk_leaf_buffer_$leaf_count $leaf_buffer $x $y [list A $sub_net X $leaf_net]
        } else {
          set gate [lindex $gates [string range $kind 5 end]]
          clock_cell [$gate getName]_leaf_$gate_clones $leaf_gate $x $y [list CLK $sub_net \
            GATE [[$gate findITerm GATE] getNet] SCE [[$gate findITerm SCE] getNet] GCLK $leaf_net]
          incr gate_clones
        }
        foreach sink $members {
          [lindex $sink 0] connect $leaf_net
        }
        incr leaf_count
      }
    }
  }
}

# root and trunk
# The root inverter stands at the clk pin on the south edge and drives a
# trunk inverter for each column pair at the band centre. In run r15 one
# trunk inverter for each half drove 0.485 pF routed, and its far
# first-level input read 0.603 ns of slew. A second root inverter on the
# port added 0.13 ns at the roots' inputs on placement estimates.
lassign [box_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set root_net [clock_net clk_root]
clock_cell clk_root_buffer $tree_cell $pin_x [expr {$core_y0 + $row_height}] [list A $clock_net [output_pin $tree_cell] $root_net]
set trunk_x [expr {$core_x0 + 4 * $column_width}]

# H-tree
# Each trunk inverter drives the first-level inverters of its column pair
# at a quarter of the width, and those the second-level inverters between
# the pair's columns. The second level has one inverter for every
# second_fanout taps of its column, and the first level one for every
# first_fanout second-level inverters of its column pair.
set first_count 0
set second_count 0
for {set side 0} {$side < 2} {incr side} {
  set first_x [expr {$core_x0 + (4 * $side + 2) * $column_width}]
  for {set pair [expr {2 * $side}]} {$pair < 2 * $side + 2} {incr pair} {
    set trunk_net [clock_net clk_trunk_$pair]
    clock_cell clk_trunk_buffer_$pair $tree_cell [expr {$trunk_x + 20.0 * $pair - 30.0}] $band_mid \
      [list A $root_net [output_pin $tree_cell] $trunk_net]
    set place_x [expr {$core_x0 + (2 * $pair + 1) * $column_width}]
    set seconds {}
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      if {![dict exists $column_taps $column]} {
        continue
      }
      set part 0
      foreach tap_group [cluster [dict get $column_taps $column] $second_fanout] {
        # Each cell stands halfway between the place and its taps. With
        # every second-level cell of a pair at the place, ten of their nets
        # crossed one met3 gcell of about nine tracks.
        lassign [centre $tap_group] taps_x taps_y
        set x [expr {($place_x + $taps_x) / 2}]
        set y [expr {($band_mid + $taps_y) / 2}]
        set second_net [clock_net clk_h2_${column}_$part]
        set second [clock_cell clk_h2_buffer_${column}_$part $tree_cell $x $y \
          [list [output_pin $tree_cell] $second_net]]
        dict set cell_column [$second getName] $column
        foreach tap $tap_group {
          [[lindex $tap 3] findITerm A] connect $second_net
        }
        lappend seconds [list second $x $y $second]
        incr part
        incr second_count
      }
    }
    set part 0
    foreach second_group [cluster $seconds $first_fanout] {
      lassign [centre $second_group] seconds_x seconds_y
      set first_net [clock_net clk_h1_${pair}_$part]
      clock_cell clk_h1_buffer_${pair}_$part $tree_cell [expr {($first_x + $seconds_x) / 2}] \
        [expr {($band_mid + $seconds_y) / 2}] [list A $trunk_net [output_pin $tree_cell] $first_net]
      set columns {}
      foreach second $second_group {
        [[lindex $second 3] findITerm A] connect $first_net
        lappend columns [dict get $cell_column [[lindex $second 3] getName]]
      }
      # A first-level cell counts as dense if any column that it serves is.
      set dense_column [lindex $columns 0]
      foreach column $columns {
        if {$column in $dense_columns} {
          set dense_column $column
        }
      }
      dict set cell_column clk_h1_buffer_${pair}_$part $dense_column
      incr part
      incr first_count
    }
  }
}
puts "designed tree: 1 root, 4 trunk, $first_count first-level and $second_count second-level inverters, $tap_count taps,\
 $sub_count sub-taps, $leaf_count leaves of which $gate_clones clock gates"

# sizing by load
# A cell below the trunk with few or near loads would run early, so each
# takes the inverter whose delay at its load comes nearest the level's
# target, the delay of a clkinv_16 at the 90th percentile of the level's
# loads. Delay and
# output slew are straight-line fits to the slow Liberty at 0.3 ns input
# slew with the 5% derate (ns and pF), and the load is the inputs plus
# 0.2 fF a micron of the spanning length, the routed rate of run r13's
# trunk. The levels go from the sub-taps up, since each level's inputs load
# the level above.
set inverter_models {
  sky130_fd_sc_hd__clkinv_16 {0.0383 0.16 0.82 0.04 0.98}
  sky130_fd_sc_hd__clkinv_8 {0.0204 0.17 1.35 0.03 1.80}
  sky130_fd_sc_hd__clkinv_4 {0.0103 0.21 2.40 0.02 3.30}
}
set input_caps {
  sky130_fd_sc_hd__clkbuf_4 0.0021 sky130_fd_sc_hd__clkbuf_8 0.0039 sky130_fd_sc_hd__sdlclkp_4 0.0040
}
set size_slew 0.45
set wire_cap 0.0002

proc cell_load {inst} {
  set points [list [box_centre [$inst getBBox]]]
  set pins 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[dict exists $::inverter_models [$master getName]]} {
      set pins [expr {$pins + [lindex [dict get $::inverter_models [$master getName]] 0]}]
    } else {
      set pins [expr {$pins + [dict get $::input_caps [$master getName]]}]
    }
    lappend points [box_centre [[$iterm getInst] getBBox]]
  }
  return [expr {$pins + $::wire_cap * [spanning_length $points]}]
}

proc model_delay {master load} {
  lassign [dict get $::inverter_models $master] - base slope
  return [expr {$base + $slope * $load}]
}

proc model_slew {master load} {
  lassign [dict get $::inverter_models $master] - - - base slope
  return [expr {$base + $slope * $load}]
}

foreach pattern {clk_sub_buffer_* clk_tap_buffer_* clk_h2_buffer_* clk_h1_buffer_*} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells [list $inst [cell_load $inst]]
    }
  }
  set loads [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set target [model_delay $tree_cell [lindex $loads [expr {int(0.9 * ([llength $loads] - 1))}]]]
  set resized 0
  set kept 0
  foreach cell $cells {
    lassign $cell inst load
    if {[dict get $::cell_column [$inst getName]] in $dense_columns} {
      incr kept
      continue
    }
    set best $tree_cell
    set best_gap [expr {abs($target - [model_delay $tree_cell $load])}]
    dict for {master model} $inverter_models {
      set gap [expr {abs($target - [model_delay $master $load])}]
      if {[model_slew $master $load] <= $size_slew && $gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    if {$best ne $tree_cell} {
      $inst swapMaster [$db findMaster $best]
      incr resized
    }
  }
  puts [format "sizing %s: %d of %d cells smaller, %d kept in dense columns, target %.3f ns" $pattern $resized \
    [llength $cells] $kept $target]
}


# The clones take over each gate's registers, so the gates and their
# output nets go.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# axil_clk
# Its 135 registers sit beside the register port, so the tree builder serves.
# Given the one net, it leaves the core_clk tree as it is.
clock_tree_synthesis -clk_nets [list [[[$block findBTerm axil_clk] getNet] getName]] \
  -sink_clustering_enable -dont_use_dummy_load -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
detailed_placement

# The port delays count from the register nearest the mean arrival, which
# read_sdc picks on the timing that it finds, so the built trees' wires are
# estimated before it, and again after it, since a port load set after them
# is timed wrongly until then.
estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement
puts "port reference: [at_mean_arrival core_clk] [at_mean_arrival axil_clk]"

# register clock balance
# The register clock comes from the same root outside the block, so its tree
# gets delay cells at its root until its mean arrival is that of core_clk.
set core_arrival [mean_clock_arrival core_clk slow]
set axil_arrival [mean_clock_arrival axil_clk slow]
puts [format "mean arrival before balance: core_clk %.3f ns, axil_clk %.3f ns" $core_arrival $axil_arrival]
# A clkdlybuf4s50_2 moved the mean by 0.86 to 1.09 ns a cell and left
# axil_clk 0.32 ns past core_clk in run r09, so the steps are clkbuf_4s.
set delay_cell sky130_fd_sc_hd__clkbuf_4
set port_net [get_nets [[[$block findBTerm axil_clk] getNet] getName]]
# A cell goes in while the gap is over half the last cell's step, so that the
# balance ends within half a step of core_clk rather than a whole one past it.
set count 0
set step 0.0
while {$core_arrival - $axil_arrival > max(0.15, $step / 2.0) && $count < 30} {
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
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage
