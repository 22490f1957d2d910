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

# A driver that is already the largest of its family gets a buf_16 halfway
# to its loads, which it then drives, diodes included. In run r12 the split
# buffers were buf_8, sized before their nets had wires: two of them read
# 0.877 and 0.765 ns at their far loads once routed and extracted by
# sign-off, and 0.649 and 0.565 ns as buf_16 on the same wires (scratch run
# of r12's final database on sign-off's slow extraction). Up to three passes; returns
# {swapped buffered left}, left being the pins still over
# the target afterwards (clock nets, ports, macro outputs, the largest
# sizes).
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
      set loads {}
      set sum_x 0
      set sum_y 0
      set driver_xy {}
      set counted 0
      foreach pin [get_pins -quiet -of_objects $net] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        if {[get_property $pin direction] eq "output"} {
          set driver_xy [list $x $y]
        } else {
          # Diodes go with the loads, since they lie along the far wire
          # that they protect, but do not pull the buffer towards them.
          lappend loads $pin
          if {[get_property $pin lib_pin_name] ne "DIODE"} {
            incr sum_x $x
            incr sum_y $y
            incr counted
          }
        }
      }
      if {$driver_xy eq {} || !$counted} {
        lappend left $net_name
        continue
      }
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {([lindex $driver_xy 0] + $sum_x / double($counted)) / 2.0 / $dbu}]
      set y [expr {([lindex $driver_xy 1] + $sum_y / double($counted)) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads -location [list $x $y] \
        -buffer_name ${prefix}_slew_buffer_$buffered -net_name ${prefix}_slew_net_$buffered
      puts [format "slew pass %d: buffer %s_slew_buffer_%d at (%.1f, %.1f) on %s" $pass $prefix $buffered $x $y $net_name]
      incr buffered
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
