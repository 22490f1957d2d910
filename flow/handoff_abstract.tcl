# Abstract LEF and netlists of the final database
source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF)
read_db $::env(FINAL)/ace.odb
set block [ord::get_db_block]

write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff/ace.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff/ace.pg.v

# Every layer that the block uses is blocked whole. The top meets the block
# only at its pins.
write_abstract_lef -bloat_occupied_layers $handoff/logs/abstract.lef

# antenna areas of the cell and SRAM pins, from their LEFs
set antenna [dict create]
foreach lef [list $platform_dir/lef/sky130_fd_sc_hd_merged.lef {*}[lmap sram $srams {file join $views $sram.lef}]] {
  set stream [open $lef]
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      dict set antenna $master $pin $kind $area
    }
  }
  close $stream
}

# The abstract has no antenna values, so the top's router would leave the
# nets into the block unprotected. Each signal pin gets the gate and
# diffusion area on its net inside the block.
set areas [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $antenna $master $pin GATE] && [$iterm isInputSignal]} {
      set gate [expr {$gate + [dict get $antenna $master $pin GATE]}]
    }
    if {[dict exists $antenna $master $pin DIFF]} {
      set diff [expr {$diff + [dict get $antenna $master $pin DIFF]}]
    }
  }
  dict set areas [$bterm getName] [list $gate $diff]
}

set stream [open $handoff/logs/abstract.lef]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $handoff/ace.lef w]
set pin ""
set annotated 0
foreach line $lines {
  puts $stream $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*DIRECTION\s} $line] && [dict exists $areas $pin]} {
    lassign [dict get $areas $pin] gate diff
    if {$gate > 0} {
      puts $stream [format "    ANTENNAGATEAREA %.6f ;" $gate]
    }
    if {$diff > 0} {
      puts $stream [format "    ANTENNADIFFAREA %.6f ;" $diff]
    }
    incr annotated
  }
}
close $stream
puts "antenna areas on $annotated of [dict size $areas] signal pins"
if {$annotated != [dict size $areas]} {
  utl::error FLW 32 "abstract LEF: [expr {[dict size $areas] - $annotated}] signal pins not found"
}
