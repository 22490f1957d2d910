# Extraction of a routed database with the kit's OpenRCX rules for one corner
# (RCX_RULES), written as SPEF to STAGE_OUT. It runs in an OpenROAD session of
# its own: detailed routing after an extraction in the same session stopped
# with DRT-1010 (non-orthogonal wires) in run r07-e2.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_IN)
read_timing_views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(STAGE_OUT)]
write_spef $::env(STAGE_OUT)
if {![file size $::env(STAGE_OUT)]} {
  utl::error FLW 80 "extraction wrote no SPEF"
}
