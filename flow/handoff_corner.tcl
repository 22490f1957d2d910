# The final database at one corner, with its parasitics, for the hand-off views
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set corner_libs [dict create \
  ss_100C_1v60 $slow_lib \
  tt_025C_1v80 $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $fast_lib]
set handoff $::env(HANDOFF)
set spef $handoff/ace_$corner.spef

read_db $::env(FINAL)/ace.odb
define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach sram $srams {
  read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_spef $spef

# Reads a mode's SDC on the built trees, with test_mode and scan_en held by
# the SDC and the budgets counted from the mean clock arrival. Without the
# driving cells, the copy read is kept in the logs folder.
proc read_mode_sdc {mode {driving_cells 1}} {
  global flow_dir handoff spef
  unset -nocomplain ::env(TEST_MODE_FREE) ::env(SCAN_EN_FREE)
  set ::clock_tree_built 1
  set sdc $flow_dir/../constraints/$mode.sdc

  if {!$driving_cells} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
    if {$removed == 0 || [string first set_driving_cell $text] >= 0} {
      utl::error FLW 30 "$sdc: set_driving_cell not found on lines of its own"
    }
    set sdc $handoff/logs/${mode}_without_driving_cells.sdc
    set stream [open $sdc w]
    puts -nonewline $stream $text
    close $stream
  }

  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(STA-\d+).*not found.*$} $messages line]} {
    utl::error FLW 31 "constraint matches nothing: $line"
  }

  # A port load set after the parasitics is timed wrongly until they are read again.
  read_spef $spef
}
