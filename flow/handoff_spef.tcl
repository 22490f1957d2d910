# Parasitics of the final database at one corner
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create \
  ss_100C_1v60 $kit_rules/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $kit_rules/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $kit_rules/rules.openrcx.sky130A.min.calibre]

read_db $::env(FINAL)/ace.odb

# The technology LEF gives the cut layers no resistance. We take the
# platform's values per cut (setRC.tcl), in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.249 via 4.5 via2 3.369 via3 0.377 via4 0.0058} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $::env(HANDOFF)/ace_$corner.spef
