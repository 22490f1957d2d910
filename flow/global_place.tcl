# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage
set_dont_use $dont_use

# tie cells, one for each load
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# SRAM registers beside their pins
# Left to the placer, the registers at the SRAM ports sat far into the band.
# In run r07 u_store_bank_0 dout1[28] drove 31 fF against its 27.56 fF limit,
# and long met4 runs into csb0 and addr0 pins broke the antenna ratio where
# no diode could reach. Each register that drives a macro input (directly or
# through one inverter) or that a macro output drives alone is put in the
# first row or site outside the macro's halo, beside its pin, and held there
# through global placement; detailed placement then legalizes it with the
# rest. A register on the pins of two macros stands beside the first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The register behind a macro pin: the driver of an input pin, directly or
# through one inverter or buffer, or the one register that an output pin
# drives; else NULL.
proc pin_register {iterm} {
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
    if {[llength $loads] == 1 && [is_register [lindex $loads 0]]} {
      return [lindex $loads 0]
    }
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return $inst
  }
  if {![regexp {__(inv|buf|clkinv|clkbuf)_} [[$inst getMaster] getName]]} {
    return "NULL"
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    return "NULL"
  }
  set inst [[[$input getNet] getFirstOutput] getInst]
  return [expr {[is_register $inst] ? $inst : "NULL"}]
}

set held {}
set skipped 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk0 clk1} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [pin_register $iterm]
    if {$register eq "NULL" || $register in $held} {
      incr skipped
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] + $halo + $row_step - 1}]
    } elseif {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - $halo - $row_step}]
    } elseif {[$pin_box xMin] <= [$macro_box xMin]} {
      set x [expr {[$macro_box xMin] - $halo - $width - $site_step}]
    } else {
      set x [expr {[$macro_box xMax] + $halo + $site_step}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
    $register setLocation $x $y
    $register setPlacementStatus LOCKED
    lappend held $register
  }
}
puts "SRAM port registers placed beside their pins: [llength $held], pins without a register of their own: $skipped"

# Timing-driven placement spent over half an hour in its first repair_design
# at this size, so we place for wire length and repair in the next stages.
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach register $held {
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
