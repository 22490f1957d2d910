# Floorplan: outline, macros, blockages, rows, taps and pins
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $::env(STAGE_IN)
link_design ace
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline is the frozen one of the settings. A synthesis that would fill
# it far from the planned utilization stops the stage.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
set planned [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "synthesized area %.0f um2, %.2f%% of the frozen core" $cell_area [expr {100.0 * $planned}]]
if {abs($planned - $utilization) > $utilization_band} {
  utl::error FLW 15 [format "synthesized area fills %.1f%% of the frozen core, outside %.0f%% +- %.0f points" \
    [expr {100.0 * $planned}] [expr {100.0 * $utilization}] [expr {100.0 * $utilization_band}]]
}

initialize_floorplan -site unithd -die_area $die_area -core_area $core_area
# The tool snaps the core to the rows and sites, so we read it back.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by query
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(store_bank|grid_bank|acc_bank)_(\d+)} [$inst getName] -> kind number]} {
    utl::error FLW 10 "macro [$inst getName] belongs to no bank"
  }
  set expected [dict get $macro_masters $kind]
  if {[[$inst getMaster] getName] ne $expected} {
    utl::error FLW 11 "[$inst getName] is a [[$inst getMaster] getName], not a $expected"
  }
  if {[dict exists $macros ${kind}_$number]} {
    utl::error FLW 12 "two macros for ${kind}_$number"
  }
  dict set macros ${kind}_$number $inst
}
foreach name [concat $lower_row $upper_row] {
  if {![dict exists $macros $name]} {
    utl::error FLW 13 "no macro found for $name"
  }
}
if {[dict size $macros] != [llength [concat $lower_row $upper_row]]} {
  utl::error FLW 14 "[dict size $macros] macros found, the rows hold [llength [concat $lower_row $upper_row]]"
}

# macro rows
# Both rows hold the same masters, so one spacing serves both. The end channels
# keep their minimum and the rest of the width goes between the macros.
set row_width 0.0
set row_height_max 0.0
foreach name $lower_row {
  set master [[dict get $macros $name] getMaster]
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
  set row_height_max [expr {max($row_height_max, double([$master getHeight]) / $dbu)}]
}
set gap [expr {($core_width - 2 * $edge_channel - $row_width) / ([llength $lower_row] - 1)}]
set gap [expr {floor($gap / $site_width) * $site_width}]
if {$gap < $macro_channel} {
  utl::error FLW 15 [format "macro channel of %.1f um, under %.1f" $gap $macro_channel]
}

# Top edges on the SRAM grid: the lower row as low as its channel allows, the
# upper row as high.
set lower_top [expr {ceil(($core_y0 + $edge_channel + $row_height_max - $sram_top_offset) / $sram_top_pitch) \
                     * $sram_top_pitch + $sram_top_offset}]
set upper_top [expr {floor(($core_y1 - $edge_channel - $sram_top_offset) / $sram_top_pitch) \
                     * $sram_top_pitch + $sram_top_offset}]

foreach row [list $lower_row $upper_row] top [list $lower_top $upper_top] orient [list $lower_orient $upper_orient] {
  set x [expr {ceil(($core_x0 + $edge_channel) / $site_width) * $site_width}]
  foreach name $row {
    set inst [dict get $macros $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($top - $height) * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
  }
}

foreach name [concat $lower_row $upper_row] {
  set box [[dict get $macros $name] getBBox]
  puts [format "%-14s %-34s %s %9.2f %9.2f %9.2f %9.2f" $name [[dict get $macros $name] getName] \
    [[dict get $macros $name] getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# blockages
# A hard blockage covers each macro and its halo. The channels between the
# macros of a row get soft blockages, so that only buffers go there and the
# channel mouths stay free for routing.
set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $lower_row $upper_row] {
  set box [[dict get $macros $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach row [list $lower_row $upper_row] {
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set west [[dict get $macros [lindex $row $index]] getBBox]
    set east [[dict get $macros [lindex $row [expr {$index + 1}]]] getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] \
      [expr {max([$west yMin], [$east yMin])}] [expr {[$east xMin] - $halo}] \
      [expr {min([$west yMax], [$east yMax])}]]
    $blockage setSoft
  }
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# pins
# Clocks and resets take the middle of the south edge, the register port the
# part west of them and the test ports the part east of them.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set centre [expr {($core_x0 + $core_x1) / 2}]
set centre_west [expr {$centre - $centre_width / 2}]
set centre_east [expr {$centre + $centre_width / 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides west]] -region left:*
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides east]] -region right:*
set_io_pin_constraint -pin_names [port_names $centre_pins] \
  -region [format "bottom:%.2f-%.2f" $centre_west $centre_east]
set_io_pin_constraint -pin_names [port_names $south_west_pins] \
  -region [format "bottom:%.2f-%.2f" $core_x0 [expr {$centre_west - $edge_channel}]]
set_io_pin_constraint -pin_names [port_names $south_east_pins] \
  -region [format "bottom:%.2f-%.2f" [expr {$centre_east + $edge_channel}] $core_x1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
save_stage
