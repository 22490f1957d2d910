# Floorplan and scan targets on a placed database (PLACED), against the flow settings
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc judge {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# utilization and outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$cell_area / $core_area}]
judge "utilization [format %.3f $placed_utilization] within $utilization to $max_placed_utilization" \
  [expr {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= $max_placed_utilization}] \
  "outside the range"
set ratio [expr {double([$core dy]) / [$core dx]}]
judge "core aspect [format %.4f $ratio] is $aspect_ratio" \
  [expr {abs([um [$core dy]] - $aspect_ratio * [um [$core dx]]) <= $row_height}] "not within a row"

# macros by query
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {(store_bank|grid_bank|acc_bank)_(\d+)} [$inst getName] -> kind number]} {
      dict set macros ${kind}_$number $inst
    } else {
      judge "macro [$inst getName] named by bank" 0 "no bank in its name"
    }
  }
}
set expected [concat $lower_row $upper_row]
set missing {}
foreach name $expected {
  if {![dict exists $macros $name]} {
    lappend missing $name
  }
}
judge "all [llength $expected] macros present" [expr {![llength $missing] && [dict size $macros] == [llength $expected]}] \
  "missing $missing, found [dict keys $macros]"

# macro orientation, order, channels and grid
foreach row [list $lower_row $upper_row] orient [list $lower_orient $upper_orient] side {lower upper} {
  set previous ""
  foreach name $row {
    if {![dict exists $macros $name]} {
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    judge "$name orientation $orient" [expr {[$inst getOrient] eq $orient}] "is [$inst getOrient]"
    judge "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "is [$inst getPlacementStatus]"
    judge "$name master" [expr {[[$inst getMaster] getName] eq [dict get $macro_masters [regsub {_\d+$} $name {}]]}] \
      "is [[$inst getMaster] getName]"
    set top [um [$box yMax]]
    set offset [expr {fmod($top - $sram_top_offset, $sram_top_pitch)}]
    judge "$name top edge [format %.3f $top] on the SRAM grid" \
      [expr {$offset < 0.006 || $sram_top_pitch - $offset < 0.006}] "off by [format %.3f $offset]"
    if {$side eq "lower"} {
      set edge [um [expr {[$box yMin] - [$core yMin]}]]
      judge "$name south channel [format %.1f $edge]" [expr {$edge >= $edge_channel}] "under $edge_channel"
    } else {
      set edge [um [expr {[$core yMax] - [$box yMax]}]]
      judge "$name north channel [format %.1f $edge]" [expr {$edge >= $edge_channel}] "under $edge_channel"
    }
    if {$previous eq ""} {
      set edge [um [expr {[$box xMin] - [$core xMin]}]]
      judge "$name west channel [format %.1f $edge]" [expr {$edge >= $edge_channel}] "under $edge_channel"
    } else {
      set gap [um [expr {[$box xMin] - [[[dict get $macros $previous] getBBox] xMax]}]]
      judge "$previous to $name channel [format %.1f $gap]" [expr {$gap >= $macro_channel}] "under $macro_channel"
    }
    set previous $name
  }
  if {$previous ne ""} {
    set edge [um [expr {[$core xMax] - [[[dict get $macros $previous] getBBox] xMax]}]]
    judge "$previous east channel [format %.1f $edge]" [expr {$edge >= $edge_channel}] "under $edge_channel"
  }
}
if {[dict exists $macros [lindex $lower_row 0]] && [dict exists $macros [lindex $upper_row 0]]} {
  set lower_top 0
  set upper_bottom [$core yMax]
  foreach name $lower_row {
    set lower_top [expr {max($lower_top, [[[dict get $macros $name] getBBox] yMax])}]
  }
  foreach name $upper_row {
    set upper_bottom [expr {min($upper_bottom, [[[dict get $macros $name] getBBox] yMin])}]
  }
  judge "rows apart" [expr {$upper_bottom > $lower_top}] "the rows overlap"
}

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders "[$inst getName] at $name"
    }
  }
}
judge "no cell within $macro_halo um of a macro" [expr {![llength $intruders]}] \
  "[llength $intruders] cells, such as [lrange $intruders 0 4]"

# pin sides
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set window [expr {$centre_width * $dbu / 2}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {wanted patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $wanted
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set layer [[$box getTechLayer] getName]
      if {[edge_of $box] ne $side} {
        lappend misplaced "$name on [edge_of $box]"
      }
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend misplaced "$name on $layer"
      }
      if {$name in $centre_pins && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) > $window} {
        lappend misplaced "$name off the centre"
      }
    }
  }
}
judge "$checked signal pins on their sides" [expr {$checked > 0 && ![llength $misplaced]}] \
  "[llength $misplaced] wrong: [lrange $misplaced 0 9]"

# supply pins at the die edge
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set pins 0
  set inside 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[edge_of $box] eq "inside"} {
          incr inside
        }
      }
    }
  }
  judge "$net_name pins on the die edge" [expr {$pins > 0 && $inside == 0}] "$pins pins, $inside inside"
}

# scan flops
# A flop is a standard cell with a clock pin and no gated clock output.
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master findMTerm CLK] eq "NULL" && [$master findMTerm CLK_N] eq "NULL")
      || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  incr flops
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
judge "$flops flops all scan flops" [expr {$flops > 0 && ![llength $plain]}] \
  "[llength $plain] plain, such as [lrange $plain 0 4]"

# scan chains
# The clock port behind a flop, through clock gates and tree buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set stitched 0
set domain_chains [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set length 0
  set broken ""
  set roots [dict create]
  set last_flop ""
  if {$driver eq "NULL"} {
    set broken "has no driver"
  }
  set seen [dict create]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr length
      if {$last_flop eq ""} {
        set last_flop [$inst getName]
      }
      dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
      set next [[$inst findITerm SCD] getNet]
    } elseif {[string match *__and2_* [$master getName]]
              && [clock_root [[$inst findITerm B] getNet]] eq "test_mode"} {
      set next [[$inst findITerm A] getNet]
    } elseif {[string match *__conb_* [$master getName]]} {
      set broken "is tied off, not stitched"
      break
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)} [$master getName]]} {
      set next [[$inst findITerm A] getNet]
    } else {
      set broken "passes [$inst getName] ([$master getName])"
      break
    }
    if {$next eq "NULL"} {
      set broken "ends unconnected at [$inst getName]"
      break
    }
    if {[llength [$next getBTerms]] && [string match scan_in* [[lindex [$next getBTerms] 0] getName]]} {
      break
    }
    set driver [$next getFirstOutput]
    if {$driver eq "NULL"} {
      set broken "ends at [$next getName], which has no driver"
    }
  }
  if {$broken eq "" && [dict size $roots] != 1} {
    set broken "mixes clocks [dict keys $roots]"
  }
  if {$broken eq "" && [regexp {reset_sync/stages\\?\[0\\?\]} $last_flop]} {
    set broken "ends on the synchronizer stage $last_flop"
  }
  judge "chain to [$bterm getName], $length flops on [dict keys $roots]" [expr {$broken eq "" && $length > 0}] $broken
  incr stitched
  dict incr domain_chains [lindex [dict keys $roots] 0]
}
set core_chains [expr {[dict exists $domain_chains clk] ? [dict get $domain_chains clk] : 0}]
set register_chains [expr {[dict exists $domain_chains axil_clk] ? [dict get $domain_chains axil_clk] : 0}]
judge "eight chains, seven on clk and one on axil_clk" \
  [expr {$stitched == 8 && $core_chains == 7 && $register_chains == 1}] "$domain_chains"

# routing layers
judge "signal layers $signal_layers" [expr {$signal_layers eq "met1-met4"}] "the flow routes on $signal_layers"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getName] ni {li1 met1 met2 met3 met4}} {
      lappend high [$net getName]
      break
    }
  }
}
judge "no signal wire above met4" [expr {![llength $high]}] "[llength $high] nets, such as [lrange $high 0 4]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
