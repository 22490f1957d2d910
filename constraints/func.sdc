# Bosna-ACE, functional mode
source /opt/signoff/sdc.tcl

# PERIOD is 12.594 for the base revision and 12.121 for the B stepping
set core_period $::env(PERIOD)
set axil_period [expr {2 * $core_period}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axil_clk
# The register clock is the core clock divided by two outside the block, from the
# same root and with rising edges aligned, so we declare it on its own port with
# that phase and time every path between the two clocks as a single-cycle path.
create_clock -name axil_clk -period $axil_period -waveform [list 0 $core_period] [get_ports axil_clk]
set_clock_uncertainty -setup 0.3 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view alone, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# test controls
# Tied low in functional use. The flow leaves it free (TEST_MODE_FREE), since
# repair does not buffer a net under case analysis, and this one reaches the
# clock gates and reset synchronizers all over the die.
if {![info exists ::env(TEST_MODE_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
}
# Tied low in functional use. The flow leaves it free (SCAN_EN_FREE) so that
# repair also sees the shift paths, which the shift mode then signs off.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The SRAM address and mask pins keep the 0.04 ns limit of their Liberty view,
# which sign-off applies. The flow reads them in flow/sram_slew.tcl.
set_max_transition 0.75 [current_design]

# cell input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] $stream_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $stream_in
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports s_axis_tready]

# cell output stream
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.45 * $core_period}] $stream_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $stream_out
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.45 * $core_period}] [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports m_axis_tready]

# AXI4-Lite registers
set register_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                            s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}[at_mean_arrival axil_clk] -max [expr {0.55 * $axil_period}] $register_in
set_input_delay {*}[at_mean_arrival axil_clk] -min 0 $register_in
set_output_delay {*}[at_mean_arrival axil_clk] -max [expr {0.55 * $axil_period}] $register_out
set_output_delay {*}[at_mean_arrival axil_clk] -min 0 $register_out

# scan ports
# Chain 7 runs in the register domain, the others in the core domain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival axil_clk] -max [expr {0.40 * $axil_period}] [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival axil_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival axil_clk] -max [expr {0.40 * $axil_period}] [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival axil_clk] -min 0 [get_ports {scan_out[7]}]
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $core_period}] [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
}
# test_mode is static in use, so its delay only gives the timer a start point
# and repair a net to buffer.
if {[info exists ::env(TEST_MODE_FREE)]} {
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports test_mode]
}

# resets
# rst_n and axil_rst_n are asynchronous to our clocks and enter only the first
# stage of their two-flop synchronizers. A zero input delay lets the timer see
# the path, and a bound of one period of their own clock replaces the
# single-cycle check, with no hold check.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency $axil_period -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
