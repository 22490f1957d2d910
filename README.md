# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Routed layout, run r11: store, grid and accumulator macros in two rows, logic in the band](runs/r11_routed.png)

The block is not signed off. Run r11 (`runs/r11_tree_and_route_repair.rst`)
rebuilt the base from the clock tree stage on, on run r10's placement, with
the designed clock tree's trunk, second level and taps doubled and a route
repair stage after detailed routing (commit f5f4cb9 with the slew repair of
1ed1627). Its sign-off in both modes gave SIGNOFF FAIL with 26 checks
passed, among them slack (+0.931 ns setup at the slow corner, +0.054 ns
hold at the fast one), clocks, DRC, LVS, routing, IR drop, power and the
function checks. antenna failed only on r10's pending row (no net fails;
the row is now removed), record on two figures that moved since r10, and
electrical stands open with 32 slew pins, none of them in the clock tree
(r10: 236), and one SRAM read data pin over its capacitance limit; the causes and the fixes made since
(e94655e and fa3259e, not yet run through routing) are in the run record. The clock tree's own targets
(insertion 3.3 ns, skew 0.7 ns) stay missed: 3.677 ns and 0.828 ns routed
(r10: 4.610 ns and 1.063 ns). The last whole sign-off with a verdict is run
r10's (`runs/r10_clean_signoff.rst`), SIGNOFF FAIL. The B stepping's ECO
round on r11's base (r11-e1) found no failing path at 12.121 ns on
sign-off's extraction and touched 4 cells; its sign-off was still running
at the stop. Every open item is in `signoff/pending` with its figure and
cause.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | +0.931 ns routed and extracted, functional mode; +3.691 ns typical, +4.798 ns fast; slack 36 of 36 items in both modes | r11 sign-off (r10: +0.675 ns) |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | +0.202 ns routed and extracted at the slow corner, both modes; hold +0.050 ns at the fast corner; the base alone already read +0.202 ns at 12.121 ns, and the ECO round fixed hold margin, slew and the antenna net | r10 ECO round r10-e1, whole `ace-eco` sign-off (slack 36 of 36) |
| hold, every corner | not negative, 50 ps uncertainty | +0.054 ns at the fast corner, +0.099 ns typical, +0.234 ns slow, both modes | r11 sign-off (r10: +0.026 ns fast) |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run | r10, whole sign-off run (bench) |
| throughput | at most 46,820 cycles a symbol | 43,429 | r10, testbench workload |
| cell count | about 36,000 (plan); 137,000 planned in the limits, the first synthesis at two lanes | 136,862 synthesized at two lanes (132,864 without buffers and ties); the size check passes; 158,469 placed standard cells | r10 |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization; die area 7.36 to 7.44 mm2 | die 3,836.6 x 1,929.4 um (7.40 mm2), core 3,816.2 x 1,906.7 um, fixed in the flow settings; 45% at the floorplan, 50.7% routed | r10 |
| testbench | every run passes | 12 runs, 16 of 16 items; gate-level 24 of 24 on the synthesized and final netlists | r10, whole sign-off run |
| coverage | 90% of lines and branches | 100% of lines (1,737), 100% of branches (993) | r10, whole sign-off run |
| mutants | 85% of 30, and 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | r10, whole sign-off run |
| clock insertion delay | at most 3.3 ns, slow corner | core_clk 3.677 ns (earliest 2.849 ns), SRAM clock pins 2.93 to 3.35 ns; axil_clk 2.968 ns; missed on the third attempt and its revision (r10: 4.610 ns) | `scripts/clock_tree.sh`, r11 final |
| clock skew | at most 0.7 ns over every sink | core_clk 0.828 ns; axil_clk 0.041 ns, its mean 0.32 ns before the core mean; missed (r10: 1.063 ns) | `scripts/clock_tree.sh`, r11 final |
| clock slew and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | clocks check passes, 16 of 16 items; core_clk stream port registers at most 0.126 ns from the core mean at the slow corner | r11 sign-off; `scripts/clock_tree.sh`, r11 final |
| electrical | slew 0.75 ns, Liberty capacitance and fanout | 32 pins over the slew limit at the slow corner, none in the clock tree (worst 1.05 ns, on a scan_enable branch behind a buffer of the route repair); one SRAM read data pin at 50.4 fF against 27.56 fF; no fanout miss (r10: 236 slew pins, 197 in the clock tree) | r11 sign-off |
| scan chains | eight, seven on core_clk and one on axil_clk | eight chains, seven of 1,621 or 1,622 flops on clk and one of 135 on axil_clk; every chain shifts (10 of 10 items) | `scripts/scan_shift.sh`, r11 final netlist |
| known outputs after reset | no control output unknown | all 16 outputs known after both reset lengths and a STATUS read completes, 34 of 34 items, on the synthesized and the final netlist | `scripts/xcheck.sh`, r10 |
| global routing | no overflow | 0 overflow, 32.72% of resources | r11 (r10: 32.70%) |
| detailed routing | no violation | 0 router violations; no net over the antenna ratio, the antenna check passing on every item but r10's stale pending row | r11 |
| DRC and LVS | clean | DRC 0 violations (236 KLayout rules); LVS 716,354 instances, 151,472 nets, 206 ports, 0 faults; r11: DRC 0 violations, LVS passes (11 of 11 items) | r10, whole sign-off run; r11 |
| static IR drop | at most 3% per rail | VDD 0.567% (10.2 mV), VSS 0.561% (10.1 mV), typical corner, fed at the 280 met5 supply pin shapes on the west and east edges; r11: VDD 0.558%, VSS 0.555% | r10, whole sign-off run; r11 |
| power | reported | 157.5 mW on the workload at typical, 74.7 mW of it in the SRAMs, 24.3 mW in the clock; r11: 157.8 mW | r10, whole sign-off run; r11 |
| instance share of the ECO | at most 3% | 68 of 158,469 standard cells (0.043%): 9 resized, 59 added | `scripts/eco_share.tcl`, r10 ECO |
| sign-off | SIGNOFF PASS in both modes | r11 base: SIGNOFF FAIL, 26 checks passed, antenna failed only on r10's stale pending row (0 nets fail), record on two moved figures, electrical open (32 slew pins, one SRAM pin over capacitance). r10 base: SIGNOFF FAIL on three stale pending rows and on record; antenna and electrical open. B stepping: no verdict yet; r10's `ace-eco` run was killed by the OOM killer, and r11's was still running at the stop | r11, r10 |

The whole `signoff run signoff/ace.toml` ran on run r10's final database
in both modes and at every corner, from `make -j2 signoff`
(`runs/r10_clean_signoff.rst`). design, size, structure, equiv, bench,
coverage, mutants, gatesim, placement, crossings, parasitics, corners, lvs,
grid, macros, exceptions, constrained, sdc, power, ir, routing, drc and goals
passed. rtl (80 of 80 outputs, every macro input and 11,853 of 11,878
register next states proved, the rest over 64 random runs of 20,000
cycles), slack and clocks passed every item of their own and failed only on
the pending rows that r07 had left for them, which the run showed to be
stale; the rows are now removed. record failed because five figures had
moved since r07's record by more than 2% (setup slack, cell area, power and
the endpoint counts); the figures of r10 are recorded in `runs/signoff.csv`
by a `--record` run of the checks that give them. antenna and electrical
stand open on the pending list. The own checks on r10's final database:
the clock tree check fails (core_clk 3.547 to 4.610 ns, skew 1.063 ns),
the scan shift passes on all chains (10 of 10), and the four-state check
passes (34 of 34) on the synthesized and final netlists, the floorplan
check passes (82 of 82), and the base's hand-off views read back (42 of
42).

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
views. It takes hours and runs outside CI. With `make -j2 signoff` the
base's checks (`signoff-base`) and the B stepping (`signoff-b`) run side by
side once the base is final; `NUM_CORES` sets the threads of each stage and
sign-off run, `ROUTE_CORES` those of detailed routing and `ECO_CORES` those
of the ECO round, and results repeat only at the same counts. `make picture` draws the final
layout. A CI rehearsal on a clean clone with an empty HOME took 1,077 s at
commit c864864, the bench group running beside the flow at `nproc - 5`
jobs.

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
