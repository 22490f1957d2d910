# Fill, supply connections and the final database, DEF and netlist
source [file join [file dirname [info script]] common.tcl]

load_stage

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# Cells added by repair, the trees and fill join the supplies by the rules
# that the power grid stage stored.
global_connect

set final_dir [file dirname $::env(STAGE_OUT)]
file mkdir $final_dir
write_db $::env(STAGE_OUT)
write_def $final_dir/ace.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $final_dir/ace.v
