# Global route of the placed database, to judge congestion
source [file join [file dirname [info script]] common.tcl]

load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/reports/congestion.rpt
