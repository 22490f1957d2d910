# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Routed layout, run r07: store, grid and accumulator macros in two rows, logic in the band](runs/r07_routed.png)

The block is not signed off. Run r07 took it to GDS and through the whole
sign-off run in both modes; every check that failed is in `signoff/pending`
with its figure and cause. The RTL is frozen at commit 5bc3709, and the die
outline of that freeze is now fixed in the flow settings. Run r09 took a
fresh synthesis (arrays and ROMs mapped word by word) through placement and
a clock tree designed by script, to global routing; it was not routed in
detail. The fixes that its review found, the SRAM port registers beside
their pins, and repair margins for extraction and the B stepping are
committed and not yet routed. The B stepping's timing ECO is a scripted
stage (`make eco`); its one try, on r07's database, was cut off in its
antenna repair (`runs/r07e1_eco_trial.rst`). The hand-off views (`make
views`) are built and read back by `scripts/check_views.sh`, and
`doc/integration.rst` holds the notes for the chip team.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | -0.799 ns routed and extracted, 54 endpoints, from 2.7 ns of clock skew between engine and store registers; -0.07 ns after global-route repair with estimated wires; +0.12 ns at global route with the reworked tree of a4fbd77 (r08, not routed) | r07, 513d285, whole sign-off run |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | -1.272 ns routed and extracted, slow corner, 110 endpoints on r07's base; one ECO round on that base brought the resizer's estimate to -0.424 ns touching 0.52% of cells, then stopped in its antenna repair | r07, `signoff run -D period=12.121 --only parasitics,slack`; r07-e1 |
| hold, every corner | not negative, 50 ps uncertainty | -0.011 ns at the slow corner (1 endpoint), -0.083 ns at the fast corner (9 scan inputs), the same in both modes | r07, whole sign-off run |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run | `signoff run --only bench`, 7a1a05c |
| throughput | at most 46,820 cycles a symbol | 43,429 | testbench workload, 7a1a05c |
| cell count | about 36,000 (plan); 137,000 planned in the limits, the first synthesis at two lanes | 136,862 synthesized at two lanes; the size check passes | r09, synthesis of 578c120 |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization; die area 7.36 to 7.44 mm2 | die 3,836.6 x 1,929.4 um (7.40 mm2), core 3,816.2 x 1,906.7 um, fixed in the flow settings; r09's synthesis fills 44.95% of the core | r09, c864864 |
| testbench | every run passes | 12 runs, 16 of 16 items | `signoff run --only bench`, 7a1a05c |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | `signoff run --only coverage`, 7a1a05c |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 (86.7%), 19 of 20 in control logic | `signoff run --only mutants`, 7a1a05c |
| clock insertion delay | at most 3.3 ns, slow corner | core_clk 4.24 ns at global route with the designed tree (3.96 ns at its tree stage); 10.92 ns routed with the stock tree of r07; axil_clk 4.05 ns balanced to the core mean | `scripts/clock_tree.sh`, r09 and its fixed tree (7188ccd) at global route; r07 final |
| clock skew | at most 0.7 ns over every sink | core_clk 0.85 ns at global route with the tree of 7188ccd (0.70 ns at its tree stage), 0.78 ns with r09's first tree; SRAM pins inside the spread; stream port registers within 0.06 ns of the mean; 5.45 ns routed in r07 | `scripts/clock_tree.sh`, r09 at global route; r07 final |
| scan chains | eight, seven on core_clk and one on axil_clk | 7 x 1,629 flops on clk, 135 on axil_clk; every chain shifts | `scripts/scan_shift.sh`, r07 final netlist |
| known outputs after reset | no control output unknown | all 16 outputs known after both reset lengths, 34 of 34 items, in the synthesized and the final netlist | `scripts/xcheck.sh`, r07 |
| utilization | 45% at the floorplan | 47% after placement, 50% routed | r07 |
| global routing | no overflow | 0 overflow, 32.83% of resources | r07, 513d285 |
| detailed routing | no violation | 0 router violations; 3 nets left over the antenna ratio by the flow's check after three repair rounds | r07 |
| static IR drop | at most 3% per rail | VDD 0.55% (9.99 mV), VSS 0.54% (9.68 mV), typical corner, fed at the 280 met5 supply pin shapes on the west and east edges | r07, whole sign-off run |
| sign-off | SIGNOFF PASS in both modes | not reached: SIGNOFF FAIL on clocks; 23 checks pass, 5 stand open; see below | r07 |

The whole `signoff run signoff/ace.toml` ran on run r07's final database in
both modes and at every corner (`runs/r07_whole_signoff.rst`). lock,
design, structure, equiv, bench, coverage, gatesim (24 of 24), grid,
mutants, placement, crossings, parasitics, corners, power, lvs, macros,
exceptions, constrained, sdc and ir passed; size, rtl, slack, electrical and
antenna stand open on the pending list; clocks failed (8,282 clock pins over
150 ps at typical, port registers up to 2.61 ns from the core mean) and is
now listed too. Against the locked limits of today, which plan 137,000
cells, size passes on r09's synthesis. routing (6 of 6), drc (3 of 3, 95 minutes) and goals passed; levels, faults and record were not applicable (record wrote 15 figures to `runs/signoff.csv`). The verdict was SIGNOFF FAIL, on clocks alone. The run at 12.121 ns
failed slack by 1.272 ns. The own checks on r07's final database: the clock
tree check fails (core_clk 5.47 to 10.92 ns, skew 5.45 ns), the scan shift
passes on all eight chains, the four-state check passes (34 of 34) on the
synthesized and final netlists, and the floorplan check passes (82 of 82).
Most of the timing, clock and slew misses come from the clock tree, which
commit a4fbd77 rebuilds (run r08, judged at global routing).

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
