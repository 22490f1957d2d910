# Bosna-ACE, level ace, B stepping: the base database after timing ECO rounds
include = ["signoff/ace.limits.toml", "build/eco/frozen_except.toml"]
name = "ace-eco"
design = "design.json"

# Both clocks come from one root outside the block, with rising edges aligned.
related_clocks = [["core_clk", "axil_clk"]]

[vars]
period = "12.121"

# The ECO changes no function, so the base synthesis stays the reference.
[files]
synth = "build/flow/synth/ace.v"
odb = "build/eco/ace.odb"
gds = "build/eco/ace.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Everything of the routed base but the cells that the rounds touched. The
# except list is written by scripts/eco_share.tcl into the build folder, with
# every resized, moved, removed or added cell, fill included.
[frozen]
start = "build/flow/final/ace.odb"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "The timing ECO of the B stepping resizes, buffers and moves cells and places fill again around them. Macros, pins, outline, power grid and clock tree stay as routed in the base. Only the grid uses met5 and via4."

[[goal]]
figure = "period_ns"
max = 12.121

# The workload runs clk at the B stepping's period (the bench reads
# +period_ns, and axil_clk follows at twice it). Run r10's ECO sign-off
# failed power, and so ir, with the base's 12.594 ns.
[power]
workload = "test=workload +period_ns=12.121"

# ports that the locked limits leave out, functional mode
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
input_ns = [0, 0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The flow reads run-time copies of the SRAM LEFs with antenna gate areas on the
# input pins, so that the router protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside resets, each taken by a two-flop synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "after synthesis the flow replaces every flop by a scan flop, with SCE on scan_en, and after global placement stitches eight chains from scan_in to scan_out, seven in the clk domain and one in the axil_clk domain, each leaving through an AND gate with test_mode so that scan_out is 0 in functional use; the clock gates take test_mode on their scan enable in the RTL"

# inputs and outputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
  "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
  "s_axil_awprot", "s_axil_arprot", "s_axil_wdata[16]", "s_axil_wdata[17]",
  "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
  "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[30]", "s_axis_tdata[31]"
]
reason = "registers sit at word addresses, ignore the protection bits and have no writable field above bit 15, so the byte address, the upper write half and its strobes are unread; the sign-extension bits of the input cells are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every write and read response is OKAY"

# design.json already holds twelve runs, the most that a bench may have, so the
# ten symbols back to back that alternate the store halves are a bench of their own
[[extra_bench]]
top = "ace_tb"
files = ["tb/ace_tb.sv"]
plusargs = ["+test=back_to_back"]

# coverage points that no input reaches
[[coverage.exclude]]
module = "ace_sequencer"
text = ["default: state <= IDLE;"]
reason = "the state register only ever holds the seven named codes, so no input reaches the default arm"

[[coverage.exclude]]
module = "ace_tmul_tree"
text = ["return (width < 1) ? 1 : width;"]
reason = "elaboration-time width, and no instance has K - j of at least WA (WA is 16 or more, K at most 11)"

[[coverage.exclude]]
module = "ace_tmul_tree"
text = ["if (row_offset(j) + row_width(j) - 1 < N) begin"]
reason = "elaboration-time constant, and at every width built the top column of each row lies inside the N columns"

[[coverage.exclude]]
module = "ace_update"
text = ["written[l][14*c +: 14] = bound_q[l][c][13] ? 14'sd8191 : bound_q[l][c];"]
reason = "a bound of 8,192 comes only from a cell at -8,192, which lies beyond every extension limit and so never moves, and its value never exceeds the bound"
