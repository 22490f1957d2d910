# Power grid: met1 rails, met4 and met5 straps, met5 over the SRAMs
source [file join [file dirname [info script]] common.tcl]

load_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
  -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The SRAMs bring vccd1 and vssd1 up as met4 bars along their sides. The core
# met5 straps run on over them, and this grid joins them to the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply pins
# The chip grid meets ours where our straps end, so each strap gets a pin at
# both of its ends on the die edge: met5 on the west and east, met4 on the
# south and north.
set die [$block getDieArea]
set length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set ends {}
      if {$layer eq "met5"} {
        if {[$shape xMin] == [$die xMin]} {
          lappend ends [list [$shape xMin] [$shape yMin] [expr {[$shape xMin] + $length}] [$shape yMax]]
        }
        if {[$shape xMax] == [$die xMax]} {
          lappend ends [list [expr {[$shape xMax] - $length}] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } elseif {$layer eq "met4"} {
        if {[$shape yMin] == [$die yMin]} {
          lappend ends [list [$shape xMin] [$shape yMin] [$shape xMax] [expr {[$shape yMin] + $length}]]
        }
        if {[$shape yMax] == [$die yMax]} {
          lappend ends [list [$shape xMin] [expr {[$shape yMax] - $length}] [$shape xMax] [$shape yMax]]
        }
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$shape getTechLayer] {*}$end
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "$net_name: $pins pins on the die edge"
  if {$pins == 0} {
    utl::error FLW 20 "$net_name has no strap that reaches the die edge"
  }
}

# checks
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
