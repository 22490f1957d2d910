# Clock trees: a designed tree for core_clk, the tree builder for axil_clk
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use
# tree settings
# core_clk: an inverter H-tree from the clk pin to sixteen tap places in the
# band, two tap inverters a place, twelve sub-taps a place, and leaves of at most 12 registers in 50 um bins, a
# clock gate standing in for a leaf buffer (derived in the plan, section
# Clock tree). Leaves of 20 registers in 80 um bins left 7,546 register clock
# pins over 150 ps at the typical corner on run r09's placement.
set tree_columns 8
set tap_fanout 12
set taps_per_place 2
set leaf_bin 50.0
set leaf_size 12
set root_cell sky130_fd_sc_hd__clkinv_16
set tree_cell sky130_fd_sc_hd__clkinv_16
set sub_cell sky130_fd_sc_hd__clkinv_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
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

# leaves
# Sinks of one kind (free, one gate's, an SRAM pin) in one bin share a leaf,
# split along x into groups of at most leaf_size.
set bins [dict create]
foreach sink $sinks {
  lassign $sink iterm kind x y
  if {$kind eq "sram"} {
    dict lappend bins "sram,[llength [dict keys $bins]]" $sink
    continue
  }
  set bin_x [expr {int(($x - $core_x0) / $leaf_bin)}]
  set bin_y [expr {int(($y - $core_y0) / $leaf_bin)}]
  dict lappend bins "$kind,$bin_x,$bin_y" $sink
}
set leaves {}
dict for {key members} $bins {
  set kind [lindex [split $key ,] 0]
  set groups [expr {int(ceil([llength $members] / double($leaf_size)))}]
  set per_group [expr {int(ceil([llength $members] / double($groups)))}]
  set members [lsort -real -index 2 $members]
  for {set first 0} {$first < [llength $members]} {incr first $per_group} {
    set group [lrange $members $first [expr {$first + $per_group - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 2]}]
      set sum_y [expr {$sum_y + [lindex $sink 3]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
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

# taps
# Sixteen taps, one in each half of each column of the band. A leaf takes
# the tap of its column and of the nearer half.
set taps [dict create]
foreach leaf $leaves {
  lassign $leaf kind x y
  set column [expr {min($tree_columns - 1, max(0, int(($x - $core_x0) / $column_width)))}]
  set half [expr {$y < $band_mid ? 0 : 1}]
  dict lappend taps "$column,$half" $leaf
}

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

# root and trunk
# The root buffer stands at the clk pin on the south edge and drives the
# trunk to the centre of the band.
lassign [box_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set root_net [clock_net clk_root]
clock_cell clk_root_buffer $root_cell $pin_x [expr {$core_y0 + $row_height}] [list A $clock_net [output_pin $root_cell] $root_net]
# Two trunk inverters at the band centre, one for each half of the core: a
# single one drove both first-level cells over 1,908 um of met3, and the far
# input read 0.76 ns of slew at the slow corner in run r10.
set trunk_nets {}
for {set half 0} {$half < 2} {incr half} {
  set trunk_net [clock_net clk_trunk_$half]
  clock_cell clk_trunk_buffer_$half $tree_cell [expr {$core_x0 + 4 * $column_width}] $band_mid \
    [list A $root_net [output_pin $tree_cell] $trunk_net]
  lappend trunk_nets $trunk_net
}

# H-tree
# The trunk drives two first-level inverters at a quarter of the width, each
# two places between column pairs with two second-level inverters a place,
# and each of those the tap inverters of its column.
set gate_clones 0
set leaf_count 0
set sub_count 0
set tap_count 0
set band_height [expr {$band_y1 - $band_y0}]
for {set first 0} {$first < 2} {incr first} {
  set first_net [clock_net clk_h1_$first]
  clock_cell clk_h1_buffer_$first $tree_cell [expr {$core_x0 + (4 * $first + 2) * $column_width}] $band_mid \
    [list A [lindex $trunk_nets $first] [output_pin $tree_cell] $first_net]
  for {set second [expr {2 * $first}]} {$second < 2 * $first + 2} {incr second} {
    # Two second-level inverters at each place between a column pair, one
    # for the four tap inverters of each column: one for all eight read
    # 0.76 ns of slew at the tap inputs on placement estimates.
    foreach column [list [expr {2 * $second}] [expr {2 * $second + 1}]] {
      set second_net [clock_net clk_h2_${second}_[expr {$column % 2}]]
      clock_cell clk_h2_buffer_${second}_[expr {$column % 2}] $tree_cell \
        [expr {$core_x0 + (2 * $second + 1) * $column_width}] $band_mid \
        [list A $first_net [output_pin $tree_cell] $second_net]
      foreach half {0 1} {
        if {![dict exists $taps $column,$half]} {
          continue
        }
        set tap_x [expr {$core_x0 + ($column + 0.5) * $column_width}]
        set tap_y [expr {$band_y0 + (2 * $half + 1) * $band_height / 4}]

        # Leaves in the band and leaves beyond the macros take separate
        # sub-taps, so that no sub-tap sits between them across a macro.
        set inside {}
        set outside {}
        foreach leaf [dict get $taps $column,$half] {
          if {[lindex $leaf 2] >= $band_y0 - $row_height && [lindex $leaf 2] <= $band_y1 + $row_height} {
            lappend inside $leaf
          } else {
            lappend outside $leaf
          }
        }
        # Every tap drives the same number of sub-taps, shared between the
        # band and beyond the macros by their leaves, so that the taps see
        # like loads whatever the register density of their part.
        set outside_groups 0
        if {[llength $outside]} {
          set outside_groups [expr {max(1, round($tap_fanout * double([llength $outside]) / ([llength $inside] + [llength $outside])))}]
        }
        set groups {}
        if {[llength $inside]} {
          set groups [split_groups $inside [expr {min([llength $inside], $tap_fanout - $outside_groups)}]]
        }
        if {[llength $outside]} {
          set groups [concat $groups [split_groups $outside [expr {min([llength $outside], $outside_groups)}]]]
        }
        # Each place holds two tap inverters, each driving the sub-taps of
        # one half of the tap's region and standing between them and the
        # place. One inverter for all twelve left 181 sub-tap inputs over
        # the 0.75 ns slew limit at the slow corner, routed, in run r10.
        set subs {}
        foreach group $groups {
          set sub_x [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / [llength $group]}]
          set sub_y [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 2}]] / [llength $group]}]
          lappend subs [list sub $sub_x $sub_y $group]
        }
        set tap_parts [split_groups $subs [expr {min([llength $subs], $taps_per_place)}]]
        set part 0
        foreach tap_part $tap_parts {
          set part_x [expr {[tcl::mathop::+ {*}[lmap sub $tap_part {lindex $sub 1}]] / [llength $tap_part]}]
          set part_y [expr {[tcl::mathop::+ {*}[lmap sub $tap_part {lindex $sub 2}]] / [llength $tap_part]}]
          set x [expr {($tap_x + $part_x) / 2}]
          set y [expr {min($band_y1 - $row_height, max($band_y0 + $row_height, ($tap_y + $part_y) / 2))}]
          set tap_net [clock_net clk_tap_${column}_${half}_$part]
          clock_cell clk_tap_buffer_${column}_${half}_$part $tree_cell $x $y [list A $second_net [output_pin $tree_cell] $tap_net]
          incr part
          incr tap_count
          foreach sub $tap_part {
            lassign $sub - sub_x sub_y group
            set sub_net [clock_net clk_sub_$sub_count]
            clock_cell clk_sub_buffer_$sub_count $sub_cell $sub_x $sub_y [list A $tap_net [output_pin $sub_cell] $sub_net]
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
    }
  }
}
puts "designed tree: 1 root, 2 trunk, 2 + 8 H-tree inverters, $tap_count taps at [dict size $taps] places, $sub_count sub-taps,\
 $leaf_count leaves of which $gate_clones clock gates"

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

# The port delays count from a register at the mean arrival.
read_constraints_after_tree
estimate_parasitics -placement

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
