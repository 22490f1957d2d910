# Slew repair on annotated parasitics: the driver of each signal net that
# still has a pin over the slew target after repair_design is swapped for the
# next larger cell of its family. On run r10's routed base, extracted,
# repair_design left repair wire buffers and diodes on nets driven by cells
# such as clkinv_4 at up to 0.82 ns, since it sizes on estimated wires
# (EST-0027) rather than the extracted ones.

# Pins over target_ns at the corner, read from report_check_types with the
# design's slew limit lowered to the target for the report alone.
proc slew_target_pins {limit_ns target_ns corner file} {
  set_max_transition $target_ns [current_design]
  report_check_types -max_slew -violators -corner $corner > $file
  set_max_transition $limit_ns [current_design]
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {[lsearch -exact $pins $name] < 0} {
        lappend pins $name
      }
    }
  }
  close $channel
  return $pins
}

# The next larger cell of a driver's family, such as inv_4 for inv_2, or ""
# where there is none or the cell is not of the form NAME_SIZE.
proc next_size_up {master} {
  global dont_use
  if {![regexp {^(.+)_(\d+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> candidate]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && $candidate > $size && ($best eq "" || $candidate < $best_size)} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

# Splits a net whose driver is the largest of its family. Its loads form
# groups: each load, farthest from the driver first, joins the first group
# whose first load lies within split_group_um of it (Manhattan); diodes go
# with the group of the nearest other load, since they lie along the wire
# that they protect. A group whose centre lies more than split_near_um from
# the driver gets its own chain of buf_16 repeaters on the line from the
# driver to that centre, one every split_segment_um and at least one, evenly
# spaced, and the groups near the driver stay on it. Where no group is far,
# one buf_16 halfway to the centre of all loads takes them all.
# In run r23 the route repair put one buf_16 halfway from a scan enable
# driver to the centre of three branch buffers 450 to 550 um apart; the
# buffer still drove 0.283 pF of wire, and sign-off read 0.855 ns at the
# farthest branch 780 um away.
# Returns the number of buffers inserted, 0 where the net has no driver or
# load with a place.
set split_group_um 150
set split_near_um 150
set split_segment_um 500
proc split_slew_net {net prefix first} {
  global split_group_um split_near_um split_segment_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_xy {}
  set loads {}
  set diodes {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set xy [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[get_property $pin direction] eq "output"} {
      set driver_xy $xy
    } elseif {[get_property $pin lib_pin_name] eq "DIODE"} {
      lappend diodes [list $pin {*}$xy]
    } else {
      lappend loads [list $pin {*}$xy]
    }
  }
  if {$driver_xy eq {} || ![llength $loads]} {
    return 0
  }
  lassign $driver_xy dx dy
  set by_distance {}
  foreach load $loads {
    lassign $load pin x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] {*}$load]
  }
  # groups: {seed_x seed_y pins sum_x sum_y count}
  set groups {}
  foreach load [lsort -real -decreasing -index 0 $by_distance] {
    lassign $load distance pin x y
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] sx sy pins sum_x sum_y count
      if {abs($x - $sx) + abs($y - $sy) <= $split_group_um} {
        lset groups $i [list $sx $sy [linsert $pins end $pin] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
          [expr {$count + 1}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $pin] $x $y 1]
    }
  }
  foreach diode $diodes {
    lassign $diode pin x y
    set nearest -1
    set nearest_distance 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      foreach load_pin [lindex $groups $i 2] {
        lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] ok lx ly
        set distance [expr {abs($x - double($lx) / $dbu) + abs($y - double($ly) / $dbu)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
    }
    set group [lindex $groups $nearest]
    lset groups $nearest 2 [linsert [lindex $group 2] end $pin]
  }
  set far {}
  foreach group $groups {
    lassign $group sx sy pins sum_x sum_y count
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $split_near_um} {
      lappend far [list $cx $cy $distance $pins]
    }
  }
  set added 0
  if {![llength $far]} {
    set all {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load pin x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    foreach group $groups {
      lappend all {*}[lindex $group 2]
    }
    set cx [expr {$sum_x / [llength $loads]}]
    set cy [expr {$sum_y / [llength $loads]}]
    set far [list [list $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}] $all]]
    set single 1
  } else {
    set single 0
  }
  foreach group $far {
    lassign $group cx cy distance pins
    set repeaters [expr {$single ? 1 : max(1, int(ceil($distance / $split_segment_um)) - 1)}]
    set load_pins $pins
    for {set k $repeaters} {$k >= 1} {incr k -1} {
      set fraction [expr {double($k) / ($repeaters + 1)}]
      set x [expr {$dx + ($cx - $dx) * $fraction}]
      set y [expr {$dy + ($cy - $dy) * $fraction}]
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $load_pins -location [list $x $y] \
        -buffer_name ${prefix}_slew_buffer_[expr {$first + $added}] \
        -net_name ${prefix}_slew_net_[expr {$first + $added}]]
      set name [get_full_name $buffer]
      puts [format "split: %s at (%.1f, %.1f) for %d loads %.0f um from the driver at (%.1f, %.1f)" \
        $name $x $y [llength $pins] $distance $dx $dy]
      set load_pins [get_pins $name/A]
      incr added
    }
  }
  return $added
}

# A driver that is already the largest of its family has its net split by
# split_slew_net, once for each net, since the net's extracted wires no
# longer describe it after the split. Up to three passes; returns
# {swapped buffered left}, left being the pins still over the target
# afterwards (clock nets, ports, macro outputs, the largest sizes).
proc upsize_slew_drivers {limit_ns margin_percent corner reports prefix} {
  set target [expr {$limit_ns * (1.0 - $margin_percent / 100.0)}]
  set block [ord::get_db_block]
  set swapped 0
  set buffered 0
  set split_before {}
  set left {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [slew_target_pins $limit_ns $target $corner $reports/${prefix}_slew_pass_$pass.txt]
    set drivers {}
    set split_nets {}
    set left {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        if {$pin eq ""} {
          utl::error FLW 81 "slew report names $name, which is neither a pin nor a port"
        }
        lappend left $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        lappend left $name
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        lappend left $name
        continue
      }
      set driver ""
      foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        lappend left $name
        continue
      }
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      if {[dict exists $drivers $inst_name]} {
        continue
      }
      set master [get_property $inst ref_name]
      set larger [next_size_up $master]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
        lappend left $name
        continue
      }
      if {$larger eq ""} {
        # The largest size already: a buffer halfway to the loads, once, since
        # the net's extracted wires no longer describe it after the split.
        if {[dict exists $split_before [get_full_name $net]]} {
          lappend left $name
        } else {
          dict set split_nets [get_full_name $net] $net
        }
        continue
      }
      dict set drivers $inst_name [list $master $larger $inst]
    }
    if {![dict size $drivers] && ![dict size $split_nets]} {
      break
    }
    dict for {net_name net} $split_nets {
      dict set split_before $net_name 1
      set added [split_slew_net $net $prefix $buffered]
      if {!$added} {
        lappend left $net_name
        continue
      }
      puts [format "slew pass %d: %d buffers on %s" $pass $added $net_name]
      incr buffered $added
    }
    dict for {inst_name sizes} $drivers {
      replace_cell [lindex $sizes 2] [lindex $sizes 1]
      puts "slew pass $pass: $inst_name [lindex $sizes 0] -> [lindex $sizes 1]"
      incr swapped
    }
  }
  set left [slew_target_pins $limit_ns $target $corner $reports/${prefix}_slew_left.txt]
  puts [format "slew repair: %d drivers swapped, %d buffers, %d pins left over %.3f ns" $swapped $buffered \
    [llength $left] $target]
  foreach name $left {
    puts "slew left: $name"
  }
  return [list $swapped $buffered $left]
}

# Macro outputs over margin_percent below their capacitance limit at the
# corner: a buf_4 beside each such pin, 6 um outside the macro's edge, takes
# the net's loads, so that the macro drives only the short net to it. In run
# r11 the router took an SRAM read data net 120 um along the macro's crowded
# pin edge, and the pin drove 50.4 fF against 27.56 fF. Each macro output's
# net is read on its own: in run r16, report_check_types -violators listed
# no pin, while its report of the net itself read an SRAM output at
# 27.64 fF against 27.56 fF on the route repair's extraction (sign-off read
# 27.69 fF). Every pin read goes to the report with its limit and load, and
# a pin that no report reads stops the stage. Returns the number of buffers.
proc buffer_macro_outputs {corner reports prefix {margin_percent 0}} {
  set file $reports/${prefix}_macro_capacitance.txt
  set report [open $file w]
  puts $report "macro output pins at the $corner corner, margin $margin_percent%: pin, limit, load (pF), buffered"
  set names {}
  set read 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      sta::redirect_string_begin
      report_check_types -max_capacitance -corner $corner -net [[$iterm getNet] getName] -digits 5
      set text [sta::redirect_string_end]
      set found 0
      foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit load]
            && $name eq $pin_name} {
          set found 1
          set over [expr {$load > $limit * (1.0 - $margin_percent / 100.0)}]
          puts $report "$name $limit $load [expr {$over ? "yes" : "no"}]"
          if {$over} {
            lappend names $name
          }
        }
      }
      if {!$found} {
        close $report
        utl::error FLW 90 "no capacitance check read for $pin_name at the $corner corner"
      }
      incr read
    }
  }
  close $report
  if {$read == 0} {
    utl::error FLW 91 "no macro output pin read at the $corner corner"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] ok x y
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - 6 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 6 * $dbu}]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "macro output buffer at $name ($location) on net [get_full_name [get_nets -of_objects $pin]]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -location $location \
      -buffer_name ${prefix}_macro_out_buffer_$count -net_name ${prefix}_macro_out_net_$count
    incr count
  }
  return $count
}
