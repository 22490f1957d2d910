# Scan flop replacement
source [file join [file dirname [info script]] common.tcl]

load_stage

# The chains are stitched after placement, eight of them with no clock mixing.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Until the chains are stitched, each scan flop takes scan_en on SCE and its
# own output on SCD, so that no scan pin floats or goes untimed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set select [$inst findITerm SCE]
  if {$select eq "NULL" || [$select getNet] ne "NULL"} {
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  $select connect $scan_enable
  [$inst findITerm SCD] connect [$output getNet]
}

# every flop a scan flop
set plain {}
set flops 0
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "$flops flops, [llength $plain] without a scan input"
if {[llength $plain]} {
  puts [join [lrange $plain 0 19] "\n"]
  utl::error FLW 30 "[llength $plain] flops have no scan input"
}
report_cell_usage

save_stage
