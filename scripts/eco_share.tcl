# Standard cells that an ECO touched, as a share of the base database's
#
# Fill, decap and tap cells are left out, since they carry no logic and fill
# is inserted afresh by every round. Antenna diodes count, because they stand
# in the netlist like any other cell. Every touched cell, fill included, is
# listed in the touched file. The except list of the frozen table names only
# what the sign-off's frozen check counts as a change: a standard cell that
# was removed or now stands elsewhere (moved, or resized and moved), and an
# added flop. Run r10's ECO sign-off failed frozen on a list that also named
# fill, added buffers and cells resized in place, "names that match no
# change".

set limit_pct 3.0

proc load_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [$db getChip]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]}]
}

# name -> {master x y orientation physical sequential}, macros left out
proc cell_table {chip} {
  set cells [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict set cells [$inst getName] \
      [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [physical_only $master] \
        [$master isSequential]]
  }
  return $cells
}

set base [cell_table [load_database $::env(BASE_ODB)]]
set eco [cell_table [load_database $::env(ECO_ODB)]]

# changes by kind, standard cells and fill apart
set touched {}
foreach kind {resized moved removed added} {
  set count($kind) 0
  set fill($kind) 0
}
dict for {name entry} $base {
  set physical [lindex $entry 4]
  set except 1
  if {![dict exists $eco $name]} {
    set kind removed
  } elseif {[lindex [dict get $eco $name] 0] ne [lindex $entry 0]} {
    set kind resized
    set except [expr {[lrange [dict get $eco $name] 1 3] ne [lrange $entry 1 3]}]
  } elseif {[lrange [dict get $eco $name] 1 3] ne [lrange $entry 1 3]} {
    set kind moved
  } else {
    continue
  }
  if {$physical} {
    incr fill($kind)
    lappend touched [list $name $kind fill 0]
  } else {
    incr count($kind)
    lappend touched [list $name $kind cell $except]
  }
}
dict for {name entry} $eco {
  if {![dict exists $base $name]} {
    if {[lindex $entry 4]} {
      incr fill(added)
      lappend touched [list $name added fill 0]
    } else {
      incr count(added)
      lappend touched [list $name added cell [lindex $entry 5]]
    }
  }
}

set cells 0
dict for {name entry} $base {
  if {![lindex $entry 4]} {
    incr cells
  }
}
if {$cells == 0} {
  puts "ECO share: the base database has no standard cells"
  exit 1
}
set total [expr {$count(resized) + $count(moved) + $count(removed) + $count(added)}]
set share [expr {100.0 * $total / $cells}]

# Touched cells, one a line: name, kind, whether it is fill, and whether the
# frozen table excepts it.
set touched [lsort -index 0 $touched]
set channel [open $::env(TOUCHED) w]
foreach row $touched {
  puts $channel [join [lreplace $row 3 3 [expr {[lindex $row 3] ? "except" : "-"}]] " "]
}
close $channel

set excepted 0
set channel [open $::env(EXCEPT) w]
puts $channel "# cells of the ECO that the frozen check counts as changed, written by scripts/eco_share.tcl"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach row $touched {
  if {![lindex $row 3]} {
    continue
  }
  incr excepted
  puts $channel "  \"[string map {\\ \\\\ \" \\\"} [lindex $row 0]]\","
}
puts $channel "\]"
close $channel

puts "base:    $::env(BASE_ODB)"
puts "ECO:     $::env(ECO_ODB)"
puts "standard cells in the base, without fill, decap and tap: $cells"
foreach kind {resized added removed moved} {
  puts [format "%-8s %6d   fill, decap and tap: %d" $kind $count($kind) $fill($kind)]
}
puts [format "touched  %6d   %.3f%% of the base, limit %.1f%%" $total $share $limit_pct]
puts "touched cells listed in $::env(TOUCHED); $excepted of them, removed, moved or added flops, in $::env(EXCEPT)"
if {$share > $limit_pct} {
  puts "ECO share FAIL"
  exit 1
}
puts "ECO share PASS"
