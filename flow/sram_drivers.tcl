# SRAM address pin drivers
# Each driven address pin of the SRAMs gets a chain of buf_16, clkinv_16 and
# clkinv_16 just outside the macro's halo. The pin's 0.04 ns limit is a 10 to
# 90% slew and the cells' tables give 20 to 80%, so the last inverter must
# give 0.030 ns at the slow corner, which only a clkinv_16 with a sharp input
# does. The buffer takes the slow edge of the long net. The inverters and the
# chain's nets are dont_touch, so that repair neither sizes them nor buffers
# the short nets. The buffer stays free, since repair_design stops on a net
# whose load it may not buffer.
set drive_cells {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
set drive_pins {addr0 addr1}
set row_height 2.72

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters {}
foreach name $drive_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 90 "no master $name"
  }
  lappend masters $master
}

set drive_report [open $::env(BUILD)/reports/sram_drivers.txt w]
puts $drive_report "SRAM pin, edge, chain (buffer, inverter, final inverter)"
set chains 0
set tied 0
set chain {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch -exact $drive_pins [regsub {\[\d+\]$} $pin_name ""]] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 91 "[$inst getName]/$pin_name is not connected"
    }

    # A pin on a tie cell's net has no edge to repair.
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [[[$other getInst] getMaster] getName]
      }
    }
    if {[string match *conb_1 $source]} {
      incr tied
      continue
    }

    # The final inverter sits just outside the halo, level with the pin, and
    # the two stages before it in the rows behind it.
    lassign [$iterm getAvgXY] ok x y
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    set outside [expr {round(($macro_halo + 0.5) * $dbu)}]
    set row [expr {round($row_height * $dbu)}]

    # buffer, inverter and final inverter
    $iterm disconnect
    set input $net
    set names {}
    foreach master $masters stage {buffer inverter final} distance {2 1 0} {
      set cell [odb::dbInst_create $block $master sram_drive_${stage}_$chains]
      set output [odb::dbNet_create $block sram_drive_net_${stage}_$chains]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        set term [$cell findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
          $term connect $input
        } else {
          $term connect $output
        }
      }
      set width [$master getWidth]
      switch $edge {
        west {
          set cell_x [expr {[$box xMin] - $outside - $width}]
          set cell_y [expr {$y + $distance * $row}]
        }
        east {
          set cell_x [expr {[$box xMax] + $outside}]
          set cell_y [expr {$y + $distance * $row}]
        }
        south {
          set cell_x [expr {$x - $width / 2}]
          set cell_y [expr {[$box yMin] - $outside - ($distance + 1) * $row}]
        }
        north {
          set cell_x [expr {$x - $width / 2}]
          set cell_y [expr {[$box yMax] + $outside + $distance * $row}]
        }
      }
      $cell setLocation $cell_x $cell_y
      $cell setPlacementStatus PLACED
      set input $output
      lappend names [$cell getName]
      lappend chain $output
      if {$stage ne "buffer"} {
        lappend chain $cell
      }
    }
    $iterm connect $input
    puts $drive_report "[$inst getName]/$pin_name $edge [join $names { }]"
    incr chains
  }
}
close $drive_report
puts "sram drivers: $chains chains, $tied pins on tie cells"
if {!$chains} {
  utl::error FLW 92 "no SRAM address pin found"
}

# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach object $chain {
  $object setDoNotTouch 1
}
