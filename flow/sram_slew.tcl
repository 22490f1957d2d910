# SRAM address and mask pins against their Liberty limit
# The flow's copy of the SRAM view leaves out the 0.04 ns limit on these pins,
# since it stops repair_design, so the stages read the pins' slews here. Each
# line of the report gives the pin, its worst slew over the loaded corners and
# its driver; the result is the number of driven pins over the limit.
proc sram_pin_slews {file {limit 0.04}} {
  set report [open $file w]
  puts $report "SRAM address and mask pins, worst slew (ns) against $limit ns, driver"
  set over 0
  set count 0
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![regexp {/(addr0|addr1|wmask0)\[\d+\]$} [get_full_name $pin]]} {
        continue
      }
      set driver "none"
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
          set driver [get_property [get_cells -of_objects $other] ref_name]
        }
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double $slew]} {
        utl::error FLW 95 "no slew on [get_full_name $pin]"
      }
      set verdict ""
      if {$slew > $limit} {
        set verdict " over"
        incr over
      }
      incr count
      set worst [expr {max($worst, $slew)}]
      puts $report [format "%s %.4f %s%s" [get_full_name $pin] $slew $driver $verdict]
    }
  }
  close $report
  if {!$count} {
    utl::error FLW 96 "no SRAM address or mask pin found"
  }
  puts [format "SRAM address and mask pins: %d, worst %.4f ns, %d over %.2f ns" $count $worst $over $limit]
  return $over
}
