# Picture of the core_clk tree over the floorplan, as ImageMagick drawing
# commands (render with: convert MVG:FILE out.png)
# env TREE_DB: database with the tree; TREE_DRAW: output file
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 0.3
set height [expr {[$die dy] / double($dbu) * $scale}]

proc x {value} {
  return [format %.1f [expr {$value / double($::dbu) * $::scale}]]
}

proc y {value} {
  return [format %.1f [expr {$::height - $value / double($::dbu) * $::scale}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set draw [open $::env(TREE_DRAW) w]
puts $draw [format "viewbox 0 0 %s %s" [x [$die xMax]] [y 0]]
puts $draw [format "fill white stroke black rectangle 0,0 %s,%s" [x [$die xMax]] [y 0]]

# macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $draw [format "fill '#d0d0d0' stroke '#808080' stroke-width 1 rectangle %s,%s %s,%s" \
      [x [$box xMin]] [y [$box yMax]] [x [$box xMax]] [y [$box yMin]]]
  }
}

# tree levels by the name of the driving cell, drawn from the leaves up
set levels {
  {clk_leaf_buffer_* "#4a7fc0" 0.0}
  {*_leaf_* "#4a7fc0" 0.0}
  {clk_sub_buffer_* "#3a9a3a" 0.8}
  {clk_tap_buffer_* "#e08000" 1.5}
  {clk_h2_buffer_* "#c00000" 2.5}
  {clk_h1_buffer_* "#c00000" 2.5}
  {clk_trunk_buffer_* "#c00000" 2.5}
  {clk_root_buffer "#c00000" 2.5}
}
set drawn [dict create]
foreach level $levels {
  lassign $level pattern colour width
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $drawn $name] || ![string match $pattern $name]} {
      continue
    }
    dict set drawn $name 1
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [centre $inst] x0 y0
    # Leaves are drawn as dots, without their registers.
    foreach load [expr {$width > 0 ? [[$output getNet] getITerms] : {}}] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [centre [$load getInst]] x1 y1
      puts $draw [format "fill none stroke '%s' stroke-width %s line %s,%s %s,%s" \
        $colour $width [x $x0] [y $y0] [x $x1] [y $y1]]
    }
    puts $draw [format "fill '%s' stroke none circle %s,%s %s,%s" $colour [x $x0] [y $y0] \
      [x $x0] [expr {[y $y0] + $width + 0.8}]]
  }
}
close $draw
