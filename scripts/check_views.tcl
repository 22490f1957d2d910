# Reads the hand-off views back, one part per session (CHECK: library,
# netlist, power_netlist, parasitics, func or shift)
source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff $::env(HANDOFF)
set views $::env(VIEWS)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set corner_libs [dict create \
  ss_100C_1v60 $slow_lib \
  tt_025C_1v80 $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $fast_lib]
set failures 0

proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Runs a command and returns its warnings and errors, the error of the command too.
proc messages_of {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} error]
  set text [utl::teeStringEnd]
  set found [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {$failed} {
    lappend found "error: $error"
  }
  return $found
}

proc read_cell_views {} {
  global platform_dir srams views
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $views/$sram.lef
  }
}

proc read_corner_libs {corner} {
  global corner_libs srams views
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach sram $srams {
    read_liberty -corner $corner $views/${sram}_TT_1p8V_25C.lib
  }
}

# The block's ports, bit by bit, from the netlist's declarations: {name direction}
proc netlist_ports {file} {
  set ports [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports $name\[$bit\] $direction
        }
      }
    } elseif {[regexp {^\s*(wire|sky130_|\\)} $line]} {
      break
    }
  }
  close $stream
  return $ports
}

# Names that one side has and the other lacks, or a direction that differs
proc compare_ports {expected found} {
  set differences {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend differences "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend differences "$name is [dict get $found $name], not $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend differences "$name extra"
    }
  }
  return $differences
}

proc summary {differences} {
  set count [llength $differences]
  return "$count differences: [join [lrange $differences 0 9] {, }][expr {$count > 10 ? ", ..." : ""}]"
}

set ports [netlist_ports $handoff/ace.v]
result [expr {[dict size $ports] > 0}] ports "[dict size $ports] port bits in ace.v"

switch $::env(CHECK) {
  library {
    # abstract
    read_cell_views
    set problems [messages_of {read_lef $handoff/ace.lef}]
    result [expr {![llength $problems]}] lef/read "[llength $problems] messages [join [lrange $problems 0 4] { | }]"
    set master [[ord::get_db] findMaster ace]
    if {$master eq "NULL"} {
      result 0 lef/macro "no macro ace"
    } else {
      result [expr {[$master getType] eq "BLOCK"}] lef/macro \
        "class [$master getType], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
      set pins [dict create]
      set supplies {}
      set bare {}
      foreach mterm [$master getMTerms] {
        if {![llength [$mterm getMPins]]} {
          lappend bare [$mterm getName]
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies "[$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]] shapes"
        } else {
          dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
      }
      set differences [compare_ports $ports $pins]
      result [expr {![llength $differences]}] lef/pins "[dict size $pins] signal pins against the netlist, [summary $differences]"
      result [expr {[llength $supplies] == 2 && ![llength $bare]}] lef/supplies "[join $supplies {; }]; without shapes: [join $bare]"
    }

    # timing models
    foreach corner $corners {
      set library ace_$corner
      set problems [messages_of {read_liberty $handoff/$library.lib}]
      result [expr {![llength $problems]}] liberty/$corner/read "[llength $problems] messages [join [lrange $problems 0 4] { | }]"
      set cell [lindex [get_lib_cells -quiet $library/ace] 0]
      if {$cell eq ""} {
        result 0 liberty/$corner/cell "no cell ace in library $library"
        continue
      }
      set pins [dict create]
      foreach pin [get_lib_pins -quiet $library/ace/*] {
        if {[$pin is_bus] || [$pin is_bundle]} {
          set bits [$pin member_iterator]
          while {[$bits has_next]} {
            set bit [$bits next]
            dict set pins [get_name $bit] [get_property $bit direction]
          }
          $bits finish
        } else {
          dict set pins [get_name $pin] [get_property $pin direction]
        }
      }
      set differences [compare_ports $ports $pins]
      result [expr {![llength $differences]}] liberty/$corner/pins "[dict size $pins] pins against the netlist, [summary $differences]"
      set arcs [llength [$cell timing_arc_sets]]
      result [expr {$arcs > 0}] liberty/$corner/arcs "$arcs timing arc sets"
      set stream [open $handoff/$library.lib]
      set text [read $stream]
      close $stream
      set supplies [regexp -all {pg_pin\("(VDD|VSS)"\)} $text]
      set signal_supplies [regexp -all {[^_]pin\("(VDD|VSS)"\)} $text]
      result [expr {$supplies == 2 && $signal_supplies == 0}] liberty/$corner/supplies \
        "$supplies supply pins VDD and VSS, $signal_supplies supplies as signal pins"
    }

    # the block as a cell of a top
    set top [file join [pwd] handoff_top.v]
    set stream [open $top w]
    puts $stream "module handoff_top ([join [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {, }]);"
    set bus_directions [dict create]
    set bus_bits [dict create]
    dict for {name direction} $ports {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict set bus_directions $base $direction
        dict lappend bus_bits $base $bit
      } else {
        puts $stream "  $direction $name;"
      }
    }
    dict for {base direction} $bus_directions {
      set bits [dict get $bus_bits $base]
      puts $stream "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    }
    set connections [lmap base [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {string cat ".$base" "($base)"}]
    puts $stream "  ace u_ace ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    set problems [messages_of {
      read_verilog $top
      link_design handoff_top
    }]
    set linked [get_cells -quiet u_ace]
    set model [expr {$linked ne "" ? [get_name [get_lib_cells -of_objects $linked]] : "none"}]
    result [expr {![llength $problems] && $model eq "ace"}] top/link "u_ace links to cell $model; [llength $problems] messages [join [lrange $problems 0 4] { | }]"
    set signal_pins 0
    set unconnected 0
    foreach pin [get_pins -quiet u_ace/*] {
      if {[regexp {/(VDD|VSS)$} [get_full_name $pin]]} {
        continue
      }
      incr signal_pins
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        incr unconnected
      }
    }
    result [expr {$signal_pins == [dict size $ports] && $unconnected == 0}] top/pins \
      "$signal_pins signal pins of u_ace, $unconnected without a net"
  }

  netlist -
  power_netlist {
    set file [expr {$::env(CHECK) eq "netlist" ? "ace.v" : "ace.pg.v"}]
    read_cell_views
    define_corners ss_100C_1v60
    read_corner_libs ss_100C_1v60
    set problems [messages_of "
      read_verilog $handoff/$file
      link_design ace
    "]
    result [expr {![llength $problems]}] $::env(CHECK)/link "$file: [llength $problems] messages [join [lrange $problems 0 4] { | }]"
    set block [ord::get_db_block]
    set cells [llength [$block getInsts]]
    set srams_found [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_sram_*]]
    result [expr {$cells > 0 && $srams_found == 10}] $::env(CHECK)/cells "$cells instances, $srams_found SRAMs"

    set expected $ports
    if {$::env(CHECK) eq "power_netlist"} {
      dict set expected VDD inout
      dict set expected VSS inout
      set differences [compare_ports $expected [netlist_ports $handoff/$file]]
      result [expr {![llength $differences]}] power_netlist/declared "$file against ace.v and the supplies, [summary $differences]"
    }
    set bterms [dict create]
    foreach bterm [$block getBTerms] {
      dict set bterms [$bterm getName] [string tolower [$bterm getIoType]]
    }
    set differences [compare_ports $expected $bterms]
    result [expr {![llength $differences]}] $::env(CHECK)/ports "linked block, [summary $differences]"

    # Every supply pin of every instance reaches a supply port.
    if {$::env(CHECK) eq "power_netlist"} {
      set open 0
      set joined 0
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open
          } else {
            incr joined
          }
        }
      }
      result [expr {$open == 0 && $joined > 0}] power_netlist/supplies \
        "$joined supply pins on VDD or VSS, $open elsewhere or open"
    }
  }

  parasitics {
    read_cell_views
    define_corners {*}$corners
    foreach corner $corners {
      read_corner_libs $corner
    }
    read_verilog $handoff/ace.v
    link_design ace
    set block [ord::get_db_block]
    foreach corner $corners {
      set problems [messages_of "read_spef -name $corner -corner $corner $handoff/ace_$corner.spef"]
      result [expr {![llength $problems]}] spef/$corner/read "[llength $problems] messages [join [lrange $problems 0 4] { | }]"

      # A driver with no load (an unused Q_N, the spare output of a tie
      # cell, an unread input port) has no wire and stays unannotated. One
      # that can't be found counts as loaded.
      utl::teeStringBegin
      report_parasitic_annotation -name $corner -report_unannotated
      set report [utl::teeStringEnd]
      if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
          || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        result 0 spef/$corner/annotation "report_parasitic_annotation gave no counts"
        continue
      }
      set loaded {}
      set unloaded 0
      foreach line [split $report "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
          continue
        }
        set loads -1
        set bterm [$block findBTerm $name]
        # Names linked from the netlist keep their escapes.
        set divider [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$divider - 1}]]]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        } elseif {$inst ne "NULL" && [set iterm [$inst findITerm [string range $name [expr {$divider + 1}] end]]] ne "NULL"} {
          set net [$iterm getNet]
        } else {
          set net ""
        }
        if {$net eq "NULL"} {
          set loads 0
        } elseif {$net ne ""} {
          set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
          foreach other [$net getBTerms] {
            if {[$other getIoType] eq "OUTPUT"} {
              incr loads
            }
          }
        }
        if {$loads != 0} {
          lappend loaded $name
        } else {
          incr unloaded
        }
      }
      result [expr {![llength $loaded] && $partial == 0}] spef/$corner/annotation \
        "[llength $loaded] loaded drivers unannotated [join [lrange $loaded 0 4]], $partial partially; $unloaded drivers without load and without wire of $unannotated listed"
    }
  }

  func -
  shift {
    set mode $::env(CHECK)
    read_cell_views
    define_corners ss_100C_1v60
    read_corner_libs ss_100C_1v60
    read_verilog $handoff/ace.v
    link_design ace
    set problems [messages_of {read_sdc $handoff/ace_$mode.sdc}]
    result [expr {![llength $problems]}] sdc/$mode/read "[llength $problems] messages [join [lrange $problems 0 4] { | }]"
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    result [expr {$clocks eq {axil_clk core_clk}}] sdc/$mode/clocks "clocks [join $clocks]"
  }

  default {
    result 0 check "unknown part $::env(CHECK)"
  }
}

exit [expr {$failures > 0}]
