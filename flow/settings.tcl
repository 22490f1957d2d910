# Flow settings, by stage

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# floorplan
# The outline of RTL freeze, in um (derived in the plan, section Floorplan):
# the synthesized area of run r05 at 45% in a 2:1 core, a 10 um margin. The
# tool snaps the core to 10.12, 10.88, 3,826.28 and 1,917.60.
set die_area {0 0 3836.62 1929.44}
set core_area {10.0 10.0 3826.62 1919.44}
# The floorplan stage stops if the synthesized cells and macros would fill
# the core outside this band around the planned 45%.
set utilization 0.45
set utilization_band 0.03
set aspect_ratio 0.5
set site_width 0.46
set row_height 2.72
set edge_channel 80.0
set macro_channel 60.0
set macro_halo 10.0
# An SRAM column routes when its top edge lies 0.8 um above a multiple of 6.9 um.
set sram_top_pitch 6.9
set sram_top_offset 0.8
# macro rows from the west, by the name of the wrapper instance
set lower_row {store_bank_0 store_bank_2 grid_bank_0 grid_bank_2 acc_bank_0}
set upper_row {store_bank_1 store_bank_3 grid_bank_1 grid_bank_3 acc_bank_1}
set lower_orient R0
set upper_orient MX
set macro_masters {
  store_bank sky130_sram_2kbyte_1rw1r_32x512_8
  grid_bank sky130_sram_1kbyte_1rw1r_32x256_8
  acc_bank sky130_sram_2kbyte_1rw1r_32x512_8
}

# pins
set pin_sides {
  west {s_axis_*}
  east {m_axis_*}
  south {s_axil_* scan_* test_mode clk rst_n axil_clk axil_rst_n}
}
set centre_pins {clk rst_n axil_clk axil_rst_n}
set south_west_pins {s_axil_*}
set south_east_pins {scan_* test_mode}
set centre_width 60.0
set pin_layer_horizontal met3
set pin_layer_vertical met2

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# power grid
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set supply_pin_length 2.0

# placement
set place_density 0.5
set max_placed_utilization 0.65
set tap_distance 14

# timing repair
set hold_margin 0.05
# Extraction at the slow corner read 3,043 pins over the 0.75 ns slew limit in
# run r07 that the estimates of the last repair had passed, so repair_design
# aims below the limits by these percentages. At 40% the global-route repair
# had not finished its first tenth after 28 minutes.
set slew_margin 20
set cap_margin 10
# Setup is repaired 0.5 ns past the base period, so that the B stepping's
# 0.473 ns shorter period leaves few paths for its ECO (plan, section Repair
# margins).
set setup_margin 0.5
