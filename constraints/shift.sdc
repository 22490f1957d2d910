# Bosna-ACE, scan shift mode
source /opt/signoff/sdc.tcl

# The tester drives both clock ports in phase at 20 MHz.
set shift_period 50.0

# core_clk
create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axil_clk
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
set_clock_uncertainty -setup 0.3 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view alone, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# test controls
# The tester holds both high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The SRAM address and mask pins keep the 0.04 ns limit of their Liberty view,
# which sign-off applies. The flow reads them in flow/sram_slew.tcl.
set_max_transition 0.75 [current_design]

# scan ports
# Chain 7 runs in the register domain, the others in the core domain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $shift_period}] $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $shift_period}] $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival axil_clk] -max [expr {0.40 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival axil_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival axil_clk] -max [expr {0.40 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival axil_clk] -min 0 [get_ports {scan_out[7]}]

# resets
# With test_mode high the synchronizers are bypassed, and with scan_en high
# every register, the synchronizers' own stages too, loads its scan input, so
# no reset reaches a register during the shift. The resets keep the functional
# treatment of an asynchronous input: a zero input delay lets the timer see
# the path, a bound of one shift period replaces the single-cycle check, and
# there is no hold check. In run r05 the hold check from rst_n into the first
# synchronizer stage's unselected D pin read -1.49 ns.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# cell streams
# The functional ports keep their budgets at the shift period, so that every
# path the tester can see stays timed.
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $shift_period}] $stream_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $stream_in
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.40 * $shift_period}] [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports s_axis_tready]
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.45 * $shift_period}] $stream_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $stream_out
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.45 * $shift_period}] [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports m_axis_tready]

# AXI4-Lite registers
set register_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                            s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}[at_mean_arrival axil_clk] -max [expr {0.55 * $shift_period}] $register_in
set_input_delay {*}[at_mean_arrival axil_clk] -min 0 $register_in
set_output_delay {*}[at_mean_arrival axil_clk] -max [expr {0.55 * $shift_period}] $register_out
set_output_delay {*}[at_mean_arrival axil_clk] -min 0 $register_out
