# Reports after placement: slack at both corners and periods, area, cells, picture
source [file join [file dirname [info script]] common.tcl]

load_stage
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(BUILD)/reports
set summary [open $reports/placed.txt w]

proc say {text} {
  global summary
  puts $summary $text
  puts $text
}

# First-level instance of a pin, which is its unit
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^/]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

set started [clock seconds]
proc elapsed {step} {
  global started
  puts "reports: $step after [expr {[clock seconds] - $started}] s"
}

# slack
say [format "%-8s %-6s %9s %11s %9s %11s" period corner "wns (ns)" "tns (ns)" "hold (ns)" "hold tns"]
foreach period $::env(REPORT_PERIODS) {
  read_constraints $period
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    say [format "%-8s %-6s %9.3f %11.2f %9.3f %11.2f" $period $corner \
      $setup $setup_total $hold $hold_total]
  }

  # worst paths at the slow corner, with their depth and the units they cross
  set paths [open $reports/paths_$period.txt w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                      -sort_by_slack -scenes slow] {
    set pins [lreverse [[$path_end path] pins]]
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set pins [lrange $pins $index end]
        break
      }
    }
    set units {}
    set depth 0
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
      set unit [unit_of $pin]
      if {[lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    puts $paths [format "%8.3f  depth %3d  %s -> %s  units %s" [expr {[$path_end slack] * 1e9}] \
      [expr {$depth - 1}] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [join $units ","]]
  }
  close $paths
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/checks_slow_$period.txt
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    > $reports/checks_fast_hold_$period.txt
}
read_constraints
estimate_parasitics -placement
elapsed timing

# area
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
say ""
say [format "core %.1f x %.1f um, %.3f mm2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
  [expr {$core_area / 1e6}]]
say [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cells $cell_area \
  $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_cell_usage -verbose -file $reports/cell_usage.txt

elapsed area

# unit cell counts
set per_unit [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_[^/]+)/} [$inst getName] -> unit]} {
    dict incr per_unit $unit
  } else {
    dict incr per_unit top
  }
}
say ""
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $per_unit] {
  say [format "%-24s %8d" $unit $count]
}
close $summary

elapsed units

# picture
# The cells are too small to draw at this scale, so their density is shown.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $reports/placed.png
elapsed picture
