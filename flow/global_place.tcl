# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use

# tie cells, one for each load
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# SRAM read capture registers beside their pins
# A dout1 pin drives its capture register alone. Left to the placer, a
# register could sit far into the band, and in run r07 u_store_bank_0 dout1[28]
# drove 31 fF against its 27.56 fF limit. Each capture register is put in the
# first row outside the macro's halo, under its pin, and held there through
# global placement; detailed placement then legalizes it with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set pin_name [$macro getName]/[[$iterm getMTerm] getName]
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      utl::error FLW 20 "$pin_name drives [llength $loads] inputs, not one register's D"
    }
    set register [$loads getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set edge [expr {[$macro_box yMax] + round($macro_halo * $dbu)}]
      set y [expr {[$core yMin] + (($edge - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
    } elseif {[$pin_box yMin] <= [$macro_box yMin]} {
      set edge [expr {[$macro_box yMin] - round($macro_halo * $dbu)}]
      set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_step - 1) * $row_step}]
    } else {
      utl::error FLW 21 "$pin_name is on neither the north nor the south edge"
    }
    $register setLocation $x $y
    $register setPlacementStatus LOCKED
    lappend captures $register
  }
}
puts "SRAM read capture registers placed under their pins: [llength $captures]"

# Timing-driven placement spent over half an hour in its first repair_design
# at this size, so we place for wire length and repair in the next stages.
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach register $captures {
  $register setPlacementStatus PLACED
}
# scan enable tree
# repair_design stalls for over half an hour on a net with one load per flop,
# so scan_en gets a tree of buffers by location first: one buffer for each
# 120 um bin of scan pins, then one for each 600 um bin of those buffers.
set scan_enable_net [get_full_name [get_nets -of_objects [lindex [get_pins -hierarchical */SCE] 0]]]
puts "scan enable leaves: [buffer_by_bins $scan_enable_net 120 sky130_fd_sc_hd__buf_4 scan_enable_leaf]"
puts "scan enable branches: [buffer_by_bins $scan_enable_net 600 sky130_fd_sc_hd__buf_8 scan_enable_branch]"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage
