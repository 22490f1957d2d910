# Libraries, corners and constraints shared by the stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set views $::env(VIEWS)

proc read_physical_views {} {
  global platform_dir srams views
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $views/$sram.lef
  }
}

proc read_timing_views {} {
  global slow_lib fast_lib srams views
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach sram $srams {
    read_liberty -corner slow $views/${sram}_TT_1p8V_25C.lib
    read_liberty -corner fast $views/${sram}_TT_1p8V_25C.lib
  }
}

# The functional SDC with scan_en and test_mode free. A name that matches nothing, an
# unconstrained endpoint or an unclocked register stops the stage.
proc read_constraints {{period ""}} {
  global platform_dir flow_dir
  if {$period ne ""} {
    set ::env(PERIOD) $period
  }
  set ::env(SCAN_EN_FREE) 1
  set ::env(TEST_MODE_FREE) 1
  utl::teeStringBegin
  read_sdc $flow_dir/../constraints/func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(STA-\d+).*not found.*$} $messages line]} {
    utl::error FLW 1 "constraint matches nothing: $line"
  }
  source $platform_dir/setRC.tcl

  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set problems [string trim [utl::teeStringEnd]]
  if {$problems ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc load_stage {} {
  read_db $::env(STAGE_IN)
  read_timing_views
  read_constraints
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
}

# After the clock tree, port delays count from the registers' mean clock
# arrival, so the clock tree stage reads the SDC again before timing repair.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

# Drives the inputs on a net from buffers, one for each square bin of the given
# size, each placed at the centre of its loads. Returns the number of buffers.
proc buffer_by_bins {net_name bin_size buffer_cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bins [dict create]
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend bins "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]" [list $pin $x $y]
  }
  set count 0
  dict for {key loads} $bins {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}
