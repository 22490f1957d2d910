# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Routed layout, run r12: store, grid and accumulator macros in two rows, logic in the band](runs/r12_routed.png)

The block is not signed off. Run r12 (`runs/r12_clean_release.rst`) is
`make signoff` from a clean checkout of commit 3734efe with an empty build
folder: synthesis to GDS of the base in 3 hours 9 minutes, its whole
sign-off in both modes, the own checks and views, and the B stepping's ECO
round and sign-off beside them. The base's sign-off gave SIGNOFF FAIL with
27 checks passed and one failed: electrical, with 14 pins over the 0.75 ns
slew limit (worst 0.877 ns), all on two nets behind `buf_8` split buffers
that the route repair placed before the nets had wires. slack (+0.932 ns
setup at the slow corner, +0.054 ns hold at the fast one), clocks, DRC,
LVS, antenna, routing, IR drop, power and the function checks pass, and
no pin is over its capacitance limit any more. The route repair now splits
with `buf_16`, which reads 0.649 and 0.565 ns on the same extracted wires;
no routed run has used it yet. The base already meets the B stepping's
12.121 ns (+0.459 ns setup, +0.054 ns hold); the ECO round r12-e1 found
no failing path and touched 3 cells (0.002%), but its `repair_design`
buffered the same two nets on wire-load estimates and made them worse
(1.785 ns), so the B stepping's sign-off failed electrical too; it had not
reached its verdict line when the run was cut off, its DRC still running, and every
other check that had ended passed. The ECO round now leaves `repair_design`
out (6e4352d), not yet run through sign-off. Release 1.0 is not made.
The clock tree's own
targets (insertion 3.3 ns, skew 0.7 ns) stay missed after three attempts:
3.681 ns and 0.832 ns routed. Every open item is in `signoff/pending` with
its figure and cause.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | +0.932 ns routed and extracted, functional mode; +3.691 ns typical, +4.798 ns fast; slack 36 of 36 items in both modes | r12 sign-off (r11: +0.931 ns) |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | base alone: +0.459 ns at 12.121 ns at the slow corner, hold +0.054 ns at the fast corner, slack 36 of 36; after ECO round r12-e1: slack 36 of 36 in the `ace-eco` sign-off, whose electrical check failed (15 slew pins, worst 1.785 ns) | r12: base at 12.121 ns, `ace-eco` sign-off (no verdict line when the run was cut off) |
| hold, every corner | not negative, 50 ps uncertainty | +0.054 ns at the fast corner, +0.099 ns typical, +0.234 ns slow, both modes | r12 sign-off |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run | r12, whole sign-off run (bench) |
| throughput | at most 46,820 cycles a symbol | 43,429 | r12, testbench workload |
| cell count | about 36,000 (plan); 137,000 planned in the limits, the first synthesis at two lanes | 136,862 synthesized at two lanes (132,864 without buffers and ties); the size check passes; 158,209 placed standard cells | r12 |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization; die area 7.36 to 7.44 mm2 | die 3,836.6 x 1,929.4 um (7.40 mm2), core 3,816.2 x 1,906.7 um, fixed in the flow settings; 45% at the floorplan, 50.7% routed | r12 |
| testbench | every run passes | 12 runs, 16 of 16 items; gate-level 24 of 24 on the synthesized and final netlists | r12, whole sign-off run |
| coverage | 90% of lines and branches | 100% of lines (1,737), 100% of branches (993) | r12, whole sign-off run |
| mutants | 85% of 30, and 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | r12, whole sign-off run |
| clock insertion delay | at most 3.3 ns, slow corner | core_clk 3.681 ns (earliest 2.849 ns), SRAM clock pins 2.93 to 3.35 ns; axil_clk 2.968 ns; missed on the third attempt and its revision (r10: 4.610 ns) | `scripts/clock_tree.sh`, r12 final |
| clock skew | at most 0.7 ns over every sink | core_clk 0.832 ns; axil_clk 0.041 ns, its mean 0.32 ns before the core mean; missed (r10: 1.063 ns) | `scripts/clock_tree.sh`, r12 final |
| clock slew and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | clocks check passes, 16 of 16 items (worst clock pin 145.6 ps); core_clk stream port registers at most 0.126 ns from the core mean at the slow corner | r12 sign-off; `scripts/clock_tree.sh`, r12 final |
| electrical | slew 0.75 ns, Liberty capacitance and fanout | 14 pins over the slew limit at the slow corner, none in the clock tree, all on two nets behind `buf_8` split buffers of the route repair (worst 0.877 ns); no pin over its capacitance or fanout limit (r11: 32 slew pins and one SRAM output at 50.4 fF) | r12 sign-off |
| scan chains | eight, seven on core_clk and one on axil_clk | eight chains, seven of 1,621 or 1,622 flops on clk and one of 135 on axil_clk; every chain shifts (10 of 10 items) | `scripts/scan_shift.sh`, r12 final netlist |
| known outputs after reset | no control output unknown | all 16 outputs known after both reset lengths and a STATUS read completes, 34 of 34 items, on the synthesized and the final netlist | `scripts/xcheck.sh`, r12 |
| global routing | no overflow | 0 overflow, 32.72% of resources | r12 |
| detailed routing | no violation | 0 router violations; antenna check passes (no net over the ratio) | r12 |
| DRC and LVS | clean | DRC 0 violations (236 KLayout rules); LVS 716,052 instances, 151,449 nets, 206 ports compared, 0 faults | r12, whole sign-off run |
| static IR drop | at most 3% per rail | VDD 0.558% (10.0 mV), VSS 0.555% (10.0 mV), typical corner, fed at the 280 met5 supply pin shapes on the west and east edges | r12, whole sign-off run |
| power | reported | 157.8 mW on the workload at typical, 74.7 mW of it in the SRAMs, 24.6 mW in the clock | r12, whole sign-off run |
| instance share of the ECO | at most 3% | 3 of 158,209 standard cells (0.002%): 1 resized, 2 added | `scripts/eco_share.tcl`, r12 ECO |
| sign-off | SIGNOFF PASS in both modes | base: SIGNOFF FAIL, 27 checks passed, electrical failed (14 slew pins, worst 0.877 ns, behind two split buffers of the route repair). B stepping: electrical failed (15 slew pins, worst 1.785 ns, behind the ECO round's `repair_design` buffers); the run had no verdict line when the run was cut off | r12, from a clean checkout of 3734efe |

The whole `signoff run signoff/ace.toml` ran on run r12's final database
in both modes and at every corner, from `make -j2 signoff` in a clean
checkout (`runs/r12_clean_release.rst`). design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
sdc, constrained, exceptions and goals passed; electrical failed on the 14
slew pins above. The run wrote its figures to `runs/signoff.csv`
(`SIGNOFF_RECORD=--record`), so its record check was not applicable. The
own checks on r12's final database: the clock tree check fails (core_clk
2.849 to 3.681 ns, skew 0.832 ns); the scan shift passes on all chains (10
of 10), the four-state check passes (34 of 34) on the synthesized and
final netlists, and the floorplan check passes (82 of 82).

The design is one flat level, so there is no hierarchy to time flat.
The block's supply pins are the ends of its met5 straps on the west and east
edges and of its met4 straps on the south and north edges, where the chip's
grid meets them, so the IR-drop analysis feeds the grid there and not at
every strap.

## Own checks

`signoff` judges the block. These scripts cover what it does not measure,
and `make signoff` runs them after it on the final database and netlists.

| script | checks |
| --- | --- |
| `scripts/clock_tree.sh` | insertion delay (3.3 ns) and skew (0.7 ns) over every register and SRAM clock pin, per clock and mode, at the slow corner on extracted wires, and the clock arrival at the port registers |
| `scripts/scan_shift.sh` | traces the eight chains and shifts a pattern through each in Verilator |
| `scripts/xcheck.sh` | four-state simulation in Icarus: no handshake output or `scan_out` is unknown after reset, and a STATUS read completes |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of a placed or routed database |
| `scripts/check_views.sh` | reads the hand-off views back: LEF and each Liberty model, both netlists linked, every loaded net annotated from each SPEF, each mode's SDC |
| `scripts/eco_share.tcl` | the share of standard cells that the B stepping's ECO resized, added, removed or moved against the base (fill, decap and taps left out), at most 3% |

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/ace.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
(scan stitching included), `signoff run signoff/ace.toml --early` on the
placed database, and the floorplan check. CI calls it through `.ci/run`,
which installs what it needs first.

`make signoff` rebuilds the block to GDS (`make final`), runs the whole
`signoff run signoff/ace.toml` in both modes, the slack at the B stepping's
12.121 ns (`-D period=12.121 --only parasitics,slack`), the own checks
above and the hand-off views (`make views`), then the B stepping: the
timing ECO on the routed base (`make eco`), its sign-off
(`signoff/ace_eco.toml`, named `ace-eco`) with the instance share, and its
views. It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record`
the two whole sign-off runs write their figures to `runs/signoff.csv`, as
for a release; without it, their record check compares with that file. With `make -j2 signoff` the
base's checks (`signoff-base`) and the B stepping (`signoff-b`) run side by
side once the base is final; `NUM_CORES` sets the threads of each stage and
sign-off run, `ROUTE_CORES` those of detailed routing and `ECO_CORES` those
of the ECO round, and results repeat only at the same counts. `make picture` draws the final
layout. CI took 916 s on commit 5009704, the bench group running beside
the flow at `nproc - 5` jobs.

## Tools

| tool | used for |
| --- | --- |
| `signoff` | the project's sign-off: testbench, coverage, mutants, gate simulation, equivalence, timing, layout, power, IR drop, DRC and LVS |
| Verilator | the testbench, through `signoff`, and the scan shift simulation |
| Icarus Verilog | the four-state reset simulation |
| Yosys with read_slang, OpenROAD-flow-scripts | synthesis |
| OpenROAD | floorplan, power grid, scan stitching, placement, clock trees, routing, timing repair, the ECO, the hand-off views, the clock tree and view checks |
| ImageMagick | the clock tree picture (`scripts/tree_picture.tcl` writes its drawing commands) |
| KLayout | GDS streaming from the final DEF |
| Python 3 with NumPy, pytest | the reference model, the vector generator and the chain tracer |
| sky130A PDK | sky130_fd_sc_hd cells and sky130_sram_macros |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python model, its tests, the PAPR study and the vector generator |
| `tests/cases/` | generated vectors; `tests/models/` the SRAM simulation models |
| `constraints/` | SDC per mode |
| `flow/` | synthesis settings, the Tcl stages and the hand-off views |
| `eco/` | the B stepping's timing ECO round and its make rules |
| `scripts/` | the own checks and the table generator |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run records |
