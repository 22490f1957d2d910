# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Routed layout, run r18 (release 1.1): store, grid and accumulator macros in two rows, logic in the band](runs/r18_routed.png)

Release 1.1 is run r18 (`runs/r18_release.rst`): `make -j2 signoff` from a
clean checkout of commit d7448bd with an empty build folder, every verdict
from that one make command. Both revisions have SIGNOFF PASS from the
project's sign-off command:

- the base revision at 79.4 MHz, `signoff run signoff/ace.toml`: SIGNOFF
  PASS with 28 checks passed, setup +0.780 ns at the slow corner, hold
  +0.048 ns at the fast corner, no pin over the slew, capacitance or fanout
  limits, DRC and LVS clean;
- the B stepping at 82.5 MHz, `signoff run signoff/ace_eco.toml`
  (`ace-eco`): SIGNOFF PASS with 29 checks passed, setup +0.307 ns at
  12.121 ns, hold +0.051 ns, after one ECO round that added two hold
  buffers to 158,324 cells (0.001%).

One target of the specification is still missed, so the block is not
signed off in full: the clock tree's insertion delay and skew, which the
project's own `scripts/clock_tree.sh` measures (3.806 ns against 3.3 ns and
0.958 ns against 0.7 ns at the slow corner in release 1.1), after four
different attempts. It stands in `signoff/pending` with its figure and
cause. The `clocks` check of the sign-off (clock slew and the port
registers' skew against the mean) passes in both revisions. The plan
(section Clock tree) reads the third and fourth trees level by level.

Release 1.1 against release 1.0 (commit 350c12e, run r13):

- The RTL, macros, pins, outline, power grid and clock tree are release
  1.0's.
- The testbench has one more run, `back_to_back` (ten symbols offered
  without a gap, alternating the store halves, every cell and every
  symbol's latency checked), a bench of its own beside the twelve runs,
  which the sign-off's coverage and mutant checks run.
- The stitching stage buffers every scan input (ded20a4), which release 1.0
  had left to its hold buffers.
- The route repair and the ECO round read each SRAM output's load net by
  net and buffer a pin from 85% of its capacitance limit (8c3af03). Run r16,
  a clean checkout of 58a6ccf, failed `electrical` on one SRAM output
  (27.69 fF against 27.56 fF) that the route repair's list of violators had
  not named (`runs/r16_release_attempt.rst`); in release 1.1 the worst SRAM
  output reads 17.53 fF.
- The Makefile runs the two whole sign-off runs in turn (in r13 the kernel's
  out-of-memory killer ended the B stepping's, which was run again by
  hand), runs the clock tree, scan shift and four-state checks on the B
  stepping's database too, and gives the B stepping's views its sign-off
  SPEF.
- The scan input buffers moved the placement, and on it the same third
  tree reads 0.13 ns later at its latest sink and 0.13 ns wider than in
  release 1.0 (3.677 ns, skew 0.829 ns), limited by the same tap of the
  dense engine columns. Release 1.0's better clock tree figure came with a
  design whose scan inputs relied on hold buffers; release 1.1 keeps the
  buffered scan inputs. The fourth tree, with every level filled and sized
  by load, routed at 2.450 to 3.521 ns with 1.071 ns of skew in run r15
  (commit f27d83f) and was not kept, since the third tree's skew is tighter.

## After release 1.1

Main now builds a fifth clock tree (plan, sections A fifth tree to Outcome
of the fifth tree): a trunk inverter for each column pair, the H-tree's
second and first levels spread between their places and their loads, no
tree cell sized down in the dense engine columns, twice the default met3
spacing on the tree nets from the root to the taps in detailed routing, and
a tree trim stage on the routed block (`flow/tree_trim.tcl`) that resizes
the tree's inverters in damped rounds on the block's own extraction. The
route repair and the ECO rounds read each corner on its own extraction. In
trial run r19, on copies of release 1.1's placed database, the tree reads
core_clk 2.366 to 3.009 ns routed (skew 0.643 ns) and 2.471 to 3.014 ns
after the trim (skew 0.543 ns), and 2.490 to 3.029 ns (skew 0.539 ns) on
its final database, inside both limits (`runs/r19_fifth_tree.rst`). Only
four of the sign-off's checks have run on this flow: parasitics, slack,
clocks and electrical pass on the trial's final database (setup +0.944 ns,
hold +0.029 ns). Release
1.2 will be a clean `make -j2 signoff` of it, and until then the table
below gives release 1.1's figures.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`. Every figure below is from run
r18 (release 1.1) at commit d7448bd unless the row names another run.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | +0.780 ns routed and extracted, functional mode; +3.734 ns typical, +4.672 ns fast; slack 36 of 36 items in both modes | r18 base sign-off |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | +0.307 ns at the slow corner, +3.474 ns typical, +4.435 ns fast; hold +0.051 ns at the fast corner; slack 36 of 36 | r18 `ace-eco` sign-off |
| hold, every corner | not negative, 50 ps uncertainty | base +0.048 ns at the fast corner, +0.086 ns typical, +0.239 ns slow; B stepping +0.051 ns, +0.088 ns and +0.244 ns; both modes | r18 sign-off runs |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run, and on every symbol of `back_to_back` | r18, both sign-off runs (bench, coverage) |
| throughput | at most 46,820 cycles a symbol | 43,429 | r18, testbench workload |
| cell count | about 36,000 (plan); 137,000 planned in the limits, the first synthesis at two lanes | 136,862 synthesized at two lanes (132,864 without buffers and ties); the size check passes; 158,324 placed standard cells | r18 |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization; die area 7.36 to 7.44 mm2 | die 3,836.6 x 1,929.4 um (7.40 mm2), core 3,816.2 x 1,906.7 um, fixed in the flow settings; 45% at the floorplan, 50.7% routed | r18 |
| testbench | every run passes | 12 runs, 16 of 16 items, and the `back_to_back` bench; gate-level 24 of 24 on the synthesized and final netlists | r18, both sign-off runs |
| coverage | 90% of lines and branches | 100% of lines (1,737), 100% of branches (993) | r18 |
| mutants | 85% of 30, and 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | r18 |
| clock insertion delay | at most 3.3 ns, slow corner | core_clk 3.806 ns (earliest 2.849 ns), SRAM clock pins 2.903 to 3.408 ns; axil_clk 2.979 ns; missed on the third attempt and its revisions (r10: 4.610 ns; r13, release 1.0, before the scan input buffers moved the placement: 3.677 ns) and on the fourth, not kept (r15: 3.521 ns); the fifth, in main, 3.014 ns in trial r19, not yet signed off | `scripts/clock_tree.sh`, r18 base and B stepping; r13 |
| clock skew | at most 0.7 ns over every sink | core_clk 0.958 ns; axil_clk 0.038 ns, its mean 0.35 ns before the core mean; missed (r10: 1.063 ns; r13: 0.829 ns; fourth tree, not kept, r15: 1.071 ns); the fifth, in main, 0.543 ns in trial r19, not yet signed off | `scripts/clock_tree.sh`, r18 base and B stepping; r13 |
| clock slew and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | clocks check passes, 16 of 16 items (worst clock pin 145.9 ps); core_clk port registers at most 0.261 ns from the core mean at the slow corner in functional mode (0.439 ns in shift mode, limit 1.5 ns) | r18 sign-off runs |
| electrical | slew 0.75 ns, Liberty capacitance and fanout | no pin over any limit in either revision; worst slew 0.640 ns (an SRAM address input), worst SRAM output load 17.53 fF of 27.56 fF | r18 sign-off runs (r12: 14 slew pins, worst 0.877 ns; r16: one SRAM output at 27.69 fF) |
| scan chains | eight, seven on core_clk and one on axil_clk | eight chains, seven of 1,621 or 1,622 flops on clk and one of 135 on axil_clk; every chain shifts (10 of 10 items) in both revisions | `scripts/scan_shift.sh`, r18 final and ECO netlists |
| known outputs after reset | no control output unknown | all 16 outputs known after both reset lengths and a STATUS read completes, 34 of 34 items, on the synthesized, the final and the ECO netlist | `scripts/xcheck.sh`, r18 |
| global routing | no overflow | 0 overflow, 32.72% of resources | r18 |
| detailed routing | no violation | 0 router violations; antenna check passes (no net over the ratio) | r18, both revisions |
| DRC and LVS | clean | DRC 0 violations (236 KLayout rules); LVS 716,257 instances in both revisions, 151,507 nets (B stepping 151,509), 206 ports compared, 0 faults | r18 sign-off runs |
| static IR drop | at most 3% per rail | base VDD 0.558% (10.0 mV), VSS 0.555%; B stepping VDD 0.577% (10.4 mV), VSS 0.574%; typical corner, fed at the 280 met5 supply pin shapes on the west and east edges | r18 sign-off runs |
| power | reported | base 157.9 mW on the workload at typical (74.7 mW in the SRAMs, 24.6 mW in the clock); B stepping 162.6 mW (76.2 mW in the SRAMs, 25.5 mW in the clock) | r18 sign-off runs |
| instance share of the ECO | at most 3% | 2 of 158,324 standard cells (0.001%): 2 hold buffers added | `scripts/eco_share.tcl`, r18 ECO |
| sign-off | SIGNOFF PASS in both modes | base: SIGNOFF PASS, 28 checks passed. B stepping: SIGNOFF PASS, 29 checks passed | r18, from a clean checkout of d7448bd, every verdict from make |

Both whole sign-off runs covered both modes and every corner. In each,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals passed, and frozen passed in the B stepping's (9 of 9 items: the ECO changed no logic, placement outside its list, clock tree, port, pin, pin order, outline, met5 or via4).
The runs wrote their figures to `runs/signoff.csv` (`SIGNOFF_RECORD=--record`),
so their record check was not applicable; lock is not applicable in a
clone without the locked limits beside it. The own checks on r18's
final databases: the clock tree check fails (above); the scan shift (10 of
10), the four-state check (34 of 34), the floorplan check (82 of 82) and
the view check (42 of 42) pass on both revisions.

## Release 1.1

Release 1.1 is commit d7448bd, whose `make -j2 signoff NUM_CORES=8
ROUTE_CORES=14 ECO_CORES=7 SIGNOFF_RECORD=--record` from a clean checkout
with an empty build folder gave the figures above (run r18, 2 h 10 min to
the base's GDS, 4 h 30 min to the end of make). It consists of:

| item | where `make signoff` writes it |
| --- | --- |
| base database, 79.4 MHz | `build/flow/final/ace.odb`, with `ace.gds`, `ace.def` and `ace.v` beside it |
| B stepping database, 82.5 MHz | `build/eco/ace.odb`, with `ace.gds`, `ace.def` and `ace.v`; the ECO round's own database is `build/eco/eco_1.odb` |
| hand-off views of each revision | `build/handoff/base/` and `build/handoff/b/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supply pins, SPEF of each corner from the sign-off run, SDC of each mode, and `SHA256SUMS` |
| sign-off reports | `build/signoff/ace/` and `build/signoff/ace-eco/` (`report.json` and each tool's log) |

None of these is committed; `make signoff` rebuilds all of them from the
committed files, and the runs repeat only at the same thread counts. The
views and their use are described in `doc/integration.rst`. Commits after
d7448bd change the run records, documents, `runs/signoff.csv` and
`signoff/pending`, and no file that `make signoff` reads to build. Release
1.0, commit 350c12e, is recorded in `runs/r13_release.rst`.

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
(`signoff/ace_eco.toml`, named `ace-eco`) with the instance share, the
clock tree, scan shift and four-state checks on its database, and its
views. It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record`
the two whole sign-off runs write their figures to `runs/signoff.csv`, as
for a release; without it, their record check compares with that file. With `make -j2 signoff` the
base's checks (`signoff-base`) and the B stepping (`signoff-b`) run side by
side once the base is final, except that the two whole sign-off runs take
turns (each holds 12 to 14 GB and its tools as much again); `NUM_CORES` sets the threads of each stage and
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
