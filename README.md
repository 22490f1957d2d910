# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Routed layout, run r10: store, grid and accumulator macros in two rows, logic in the band](runs/r10_routed.png)

The block is not signed off. Run r10 (`runs/r10_clean_signoff.rst`) built
both revisions from a clean checkout of commit 9321dbb with `make -j2
signoff`: synthesis to GDS in 2 h 42 min, the whole sign-off of the base in
both modes, and the B stepping's ECO round with its own sign-off. The base
meets setup and hold at every corner in both modes (+0.675 ns setup at the
slow corner, +0.026 ns hold at the fast one), passes the clocks check with
the clock tree designed by script, and passes DRC, LVS, routing, IR drop and
the function checks. Its sign-off verdict was SIGNOFF FAIL: three rows of
the pending list had nothing left under them (rtl, slack and clocks, now
removed) and the recorded figures had moved since r07 (record). Open are
one antenna net into an SRAM address pin (0.8% over) and 236 pins over the
slew limit, 197 of them on the tap, sub-tap and H-tree nets of the clock tree; the clock
tree's own targets (insertion 3.3 ns, skew 0.7 ns) are missed on the third
attempt (4.61 ns, 1.06 ns). The B stepping's ECO touched 68 cells (0.043%)
and buffered the antenna net at its pin; its sign-off passed slack at
82.5 MHz and 21 other checks before the machine ran out of memory and
ended it. Every open item is in `signoff/pending` with its figure and
cause.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | +0.675 ns routed and extracted, both modes; +3.666 ns typical, +4.785 ns fast | r10, 9321dbb, whole sign-off run |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | +0.202 ns routed and extracted at the slow corner, both modes; hold +0.050 ns at the fast corner; the base alone already read +0.202 ns at 12.121 ns, and the ECO round fixed hold margin, slew and the antenna net | r10 ECO round r10-e1, whole `ace-eco` sign-off (slack 36 of 36) |
| hold, every corner | not negative, 50 ps uncertainty | +0.026 ns at the fast corner, +0.046 ns typical, +0.182 ns slow, both modes | r10, whole sign-off run |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run | r10, whole sign-off run (bench) |
| throughput | at most 46,820 cycles a symbol | 43,429 | r10, testbench workload |
| cell count | about 36,000 (plan); 137,000 planned in the limits, the first synthesis at two lanes | 136,862 synthesized at two lanes (132,864 without buffers and ties); the size check passes; 158,469 placed standard cells | r10 |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization; die area 7.36 to 7.44 mm2 | die 3,836.6 x 1,929.4 um (7.40 mm2), core 3,816.2 x 1,906.7 um, fixed in the flow settings; 45% at the floorplan, 50.7% routed | r10 |
| testbench | every run passes | 12 runs, 16 of 16 items; gate-level 24 of 24 on the synthesized and final netlists | r10, whole sign-off run |
| coverage | 90% of lines and branches | 100% of lines (1,737), 100% of branches (993) | r10, whole sign-off run |
| mutants | 85% of 30, and 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | r10, whole sign-off run |
| clock insertion delay | at most 3.3 ns, slow corner | core_clk 4.610 ns (earliest 3.547 ns), SRAM clock pins 3.67 to 4.34 ns; axil_clk 3.817 ns; missed on the third attempt | `scripts/clock_tree.sh`, r10 final |
| clock skew | at most 0.7 ns over every sink | core_clk 1.063 ns; axil_clk 0.040 ns, its mean 0.40 ns before the core mean; missed on the third attempt | `scripts/clock_tree.sh`, r10 final |
| clock slew and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | clocks check passes: worst 148 ps at typical (at most 150); core_clk port registers at most 0.296 ns from the mean at the slow corner in functional mode (at most 0.5), axil_clk 0.018 ns | r10, whole sign-off run |
| electrical | slew 0.75 ns, Liberty capacitance and fanout | 236 pins over the slew limit at the slow corner, 197 of them on tap, sub-tap and H-tree nets of the clock tree (worst 0.962 ns); no capacitance or fanout miss | r10, whole sign-off run |
| scan chains | eight, seven on core_clk and one on axil_clk | eight chains, seven of 1,621 or 1,622 flops on clk and one of 135 on axil_clk; every chain shifts (10 of 10 items) | `scripts/scan_shift.sh`, r10 final netlist |
| known outputs after reset | no control output unknown | all 16 outputs known after both reset lengths and a STATUS read completes, 34 of 34 items, on the synthesized and the final netlist | `scripts/xcheck.sh`, r10 |
| global routing | no overflow | 0 overflow, 32.70% of resources | r10 |
| detailed routing | no violation | 0 router violations; routing 6 of 6; 1 net over the antenna ratio (0.8%, into an SRAM address pin) | r10 |
| DRC and LVS | clean | DRC 0 violations (236 KLayout rules); LVS 716,354 instances, 151,472 nets, 206 ports, 0 faults | r10, whole sign-off run |
| static IR drop | at most 3% per rail | VDD 0.567% (10.2 mV), VSS 0.561% (10.1 mV), typical corner, fed at the 280 met5 supply pin shapes on the west and east edges | r10, whole sign-off run |
| power | reported | 157.5 mW on the workload at typical, 74.7 mW of it in the SRAMs, 24.3 mW in the clock | r10, whole sign-off run |
| instance share of the ECO | at most 3% | 68 of 158,469 standard cells (0.043%): 9 resized, 59 added | `scripts/eco_share.tcl`, r10 ECO |
| sign-off | SIGNOFF PASS in both modes | base: SIGNOFF FAIL on three stale pending rows (rtl, slack, clocks, each passing) and on record; antenna and electrical open. B stepping: no verdict, the `ace-eco` run was killed by the OOM killer after 64 minutes on a crowded machine, with 22 checks passed (slack, clocks, antenna, rtl, lvs among them), frozen failed on its except list and power and ir on the workload's period (both fixed since, each fix seen passing its checks alone: frozen, power at 162.3 mW and ir), electrical open, and routing, drc, goals and record not reached | r10 |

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
