# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Routed layout, run r24 (release 1.3): store, grid and accumulator macros in two rows, logic in the band](runs/r24_routed.png)

Release 1.3 is run r24 (`runs/r24_release.rst`): `make -j2 signoff` from a
clean checkout with an empty build folder, every verdict from that one make
command. The checkout was of commit 84d3c81 and moved to commit 08631ee
during detailed routing, before the route repair, the first stage whose
scripts 08631ee changes; every database of the run is 08631ee's (the run record gives the
details). Both revisions have SIGNOFF PASS from the project's sign-off
command:

- the base revision at 79.4 MHz, `signoff run signoff/ace.toml`: SIGNOFF
  PASS with 28 checks passed, setup +0.876 ns at the slow corner, hold
  +0.053 ns at the fast corner, no pin over the slew, capacitance or fanout
  limits, the SRAM address pins within their Liberty's 0.04 ns, DRC and
  LVS clean;
- the B stepping at 82.5 MHz, `signoff run signoff/ace_eco.toml`
  (`ace-eco`): SIGNOFF PASS with 29 checks passed, setup +0.403 ns at
  12.121 ns, hold +0.053 ns; its ECO round found no failing path and
  changed no cell, and the frozen check read no change.

Paths into and out of the ten SRAMs are timed on the macros' only view
(typical, 1.8 V, 25 C) with a 10% derate at the slow and fast corners, so
the setup and hold figures are estimates for those paths, and so are the
hand-off Liberty models at the slow and fast corners.

The clock tree meets the specification's insertion delay and skew at the
slow corner in both revisions, as the project's own `scripts/clock_tree.sh`
measures them: core_clk 2.419 to 3.087 ns (skew 0.668 ns) against 3.3 ns
and 0.7 ns, axil_clk 2.520 to 2.559 ns. No item is left on
`signoff/pending`.

Release 1.3 against release 1.2 (commit ad553d8, run r20):

- The RTL, macros, pins, outline, power grid and clock tree are release
  1.2's.
- Each of the 172 driven SRAM address pins is driven by a chain of
  `buf_16`, `clkinv_16` and `clkinv_16` in the rows just outside the
  macro's halo (`flow/sram_drivers.tcl`; plan, section Memories), so that
  the pins meet the 0.04 ns slew limit of the macros' Liberty view, and
  sign-off holds them to that limit. Release 1.2 waived it as a limit that
  no cell meets, held the pins to the SDC's 0.75 ns and read 0.612 ns at
  an SRAM address pin. In r24 the worst pin reads 0.03998 ns, so the
  margin is 0.02 ps.
- The route repair and the ECO rounds split a net whose driver is the
  largest of its family by groups of loads, with a repeater chain to each
  far group, and after routing repair pins still over 0.75 ns in up to two
  further passes, each extraction in sessions of its own (plan, section
  Repair margins). In run r23 one buffer halfway to three scan
  enable branch buffers far apart left 0.855 ns at the farthest in the
  base and 0.988 ns in the B stepping, and both failed sign-off; in r24
  that branch reads 0.230 ns.
- The route repair, the ECO rounds, the global route and the tree stage
  read the SDC again once the wire parasitics are loaded, so that the port
  delays count from the same reference register as in sign-off (run r21).
  The route repair read hold at the fast corner +0.054 ns, sign-off
  +0.053 ns (r20: +0.061 against +0.030 ns).
- `make signoff` runs the floorplan check on the B stepping's database too.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`. Every figure below is from run
r24 (release 1.3) at commit 08631ee unless the row names another run.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | +0.876 ns routed and extracted, functional mode; +3.692 ns typical, +4.801 ns fast; slack 36 of 36 items in both modes; on paths into and out of the SRAMs an estimate (typical SRAM view, 10% derate) | r24 base sign-off |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | +0.403 ns at the slow corner, +3.431 ns typical, +4.540 ns fast; hold +0.053 ns at the fast corner; slack 36 of 36; the ECO round found no failing path; on paths into and out of the SRAMs an estimate (typical SRAM view, 10% derate) | r24 `ace-eco` sign-off |
| hold, every corner | not negative, 50 ps uncertainty | +0.053 ns at the fast corner, +0.112 ns typical, +0.295 ns slow, in both revisions and both modes; on paths into and out of the SRAMs an estimate (typical SRAM view, 10% derate) | r24 sign-off runs |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run, and on every symbol of `back_to_back` | r24, both sign-off runs (bench, coverage) |
| throughput | at most 46,820 cycles a symbol | 43,429 | r24, testbench workload |
| cell count | about 36,000 (plan); 137,000 planned in the limits, the first synthesis at two lanes | 136,862 synthesized at two lanes (132,864 without buffers and ties); the size check passes; 159,127 placed standard cells | r24 |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization; die area 7.36 to 7.44 mm2 | die 3,836.6 x 1,929.4 um (7.40 mm2), core 3,816.2 x 1,906.7 um, fixed in the flow settings; 45% at the floorplan, 51.0% routed | r24 |
| testbench | every run passes | 12 runs, 16 of 16 items, and the `back_to_back` bench; gate-level 24 of 24 on the synthesized and final netlists | r24, both sign-off runs |
| coverage | 90% of lines and branches | 100% of lines (1,737), 100% of branches (993) | r24 |
| mutants | 85% of 30, and 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | r24 |
| clock insertion delay | at most 3.3 ns, slow corner | core_clk 3.087 ns (earliest 2.419 ns), SRAM clock pins 2.419 to 2.917 ns; axil_clk 2.559 ns; met by the fifth tree (r20, release 1.2: 3.007 ns), after the third (r18, release 1.1: 3.806 ns; r13: 3.677 ns; r10: 4.610 ns) and the fourth (r15: 3.521 ns) missed | `scripts/clock_tree.sh`, r24 base and B stepping, both modes |
| clock skew | at most 0.7 ns over every sink | core_clk 0.668 ns; axil_clk 0.039 ns, its mean 0.263 ns before the core mean; met (r20: 0.597 ns; r18: 0.958 ns; r13: 0.829 ns; r15: 1.071 ns; r10: 1.063 ns) | `scripts/clock_tree.sh`, r24 base and B stepping, both modes |
| clock slew and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | clocks check passes, 16 of 16 items (worst clock pin 113.5 ps); core_clk port registers at most 0.207 ns from the core mean at the slow corner in functional mode (0.278 ns in shift mode, limit 1.5 ns) | r24 sign-off runs |
| electrical | slew 0.75 ns, Liberty capacitance and fanout | no pin over any limit in either revision; the SRAM address pins held to their Liberty's 0.04 ns, worst 0.03998 ns (`u_engine/u_grid_bank_1.u_macro/addr1[4]`), the worst pin against its limit; worst SRAM output load 14.8 fF of 27.56 fF at typical | r24 sign-off runs (r23: two scan enable pins at 0.855 ns; r20: an SRAM address pin at 0.612 ns, its 0.04 ns waived; r12: 14 slew pins, worst 0.877 ns; r16: one SRAM output at 27.69 fF) |
| scan chains | eight, seven on core_clk and one on axil_clk | eight chains, seven of 1,621 or 1,622 flops on clk and one of 135 on axil_clk; every chain shifts (10 of 10 items) in both revisions | `scripts/scan_shift.sh`, r24 final and ECO netlists |
| known outputs after reset | no control output unknown | all 16 outputs known after both reset lengths and a STATUS read completes, 34 of 34 items, on the synthesized, the final and the ECO netlist | `scripts/xcheck.sh`, r24 |
| global routing | no overflow | 0 overflow, 32.94% of resources | r24 |
| detailed routing | no violation | 0 router violations; antenna check passes (no net over the ratio) | r24, both revisions |
| DRC and LVS | clean | DRC 0 violations (236 KLayout rules); LVS 714,944 instances, 152,404 nets and 206 ports compared in both revisions, 0 faults | r24 sign-off runs |
| static IR drop | at most 3% per rail | base VDD 0.580% (10.4 mV), VSS 0.576%; B stepping VDD 0.600% (10.8 mV), VSS 0.596%; typical corner, fed at the 280 met5 supply pin shapes on the west and east edges | r24 sign-off runs |
| power | reported | base 162.2 mW on the workload at typical (74.7 mW in the SRAMs, 28.5 mW in the clock); B stepping 167.1 mW (76.2 mW in the SRAMs, 29.6 mW in the clock) | r24 sign-off runs |
| instance share of the ECO | at most 3% | 0 of 159,127 standard cells (0%): the round found no failing path at 12.121 ns and changed nothing | `scripts/eco_share.tcl`, r24 ECO |
| sign-off | SIGNOFF PASS in both modes | base: SIGNOFF PASS, 28 checks passed. B stepping: SIGNOFF PASS, 29 checks passed | r24, from a clean checkout (84d3c81, moved to 08631ee during detailed routing), every verdict from make |

Both whole sign-off runs covered both modes and every corner. In each,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals passed, and frozen passed in the B stepping's (9 of 9
items: no change of logic, placement, clock tree, ports, pins, pin order,
outline, met5 or via4). The runs wrote their figures to `runs/signoff.csv`
(`SIGNOFF_RECORD=--record`), so their record check was not applicable; lock
is not applicable in a clone without the locked limits beside it. The rtl
check notes that 25 of its 35,864 compare points, carry registers of the
output multiplier, rest on 20,000 random cycles rather than a proof (also
in r18 and r20). The own checks on r24's final databases pass on both
revisions: the clock tree (above), the scan shift (10 of 10), the
four-state check (34 of 34), the floorplan check (82 of 82) and the view
check (42 of 42).

The worst SRAM address pin, `addr1[4]` of `u_engine/u_grid_bank_1`, reads
0.03998 ns against 0.04 ns in both revisions: it is one of four `addr1`
pins 0.68 um apart on the 1 kbyte macro's south edge, and a change of the
wires there could take it over. The routed clock tree's latest sink is
91 ps later than in r20 (3.099 ns against 3.008 ns before the trim); the
cause was not found, and both tree limits hold.

## Release 1.3

Release 1.3 is commit 08631ee. `make -j2 signoff NUM_CORES=8
ROUTE_CORES=14 ECO_CORES=7 SIGNOFF_RECORD=--record` from a clean checkout
with an empty build folder gave the figures above (run r24, 1 h 59 min to
the base's GDS). The checkout was of 84d3c81 and moved to 08631ee during
detailed routing, before the route repair; the run record says how make
then ran the route repair a second time and got a byte-identical database.
It consists of:

| item | where `make signoff` writes it |
| --- | --- |
| base database, 79.4 MHz | `build/flow/final/ace.odb`, with `ace.gds`, `ace.def` and `ace.v` beside it |
| B stepping database, 82.5 MHz | `build/eco/ace.odb`, with `ace.gds`, `ace.def` and `ace.v`; the ECO round's own database is `build/eco/eco_1.odb` |
| hand-off views of each revision | `build/handoff/base/` and `build/handoff/b/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supply pins, SPEF of each corner from the sign-off run, SDC of each mode, and `SHA256SUMS` |
| sign-off reports | `build/signoff/ace/` and `build/signoff/ace-eco/` (`report.json` and each tool's log) |

None of these is committed; `make signoff` rebuilds all of them from the
committed files, and the runs repeat only at the same thread counts. The
views and their use are described in `doc/integration.rst`. Commits after
08631ee change run records, documents and `runs/signoff.csv`. Release 1.2,
commit ad553d8, is recorded in `runs/r20_release.rst`, release 1.1, commit
d7448bd, in `runs/r18_release.rst`, and release 1.0, commit 350c12e, in
`runs/r13_release.rst`.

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
clock tree, scan shift, four-state and floorplan checks on its database,
and its views. It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record`
the two whole sign-off runs write their figures to `runs/signoff.csv`, as
for a release; without it, their record check compares with that file. With `make -j2 signoff` the
base's checks (`signoff-base`) and the B stepping (`signoff-b`) run side by
side once the base is final, except that the two whole sign-off runs take
turns (each holds 12 to 14 GB and its tools as much again); `NUM_CORES` sets the threads of each stage and
sign-off run, `ROUTE_CORES` those of detailed routing and `ECO_CORES` those
of the ECO round, and results repeat only at the same counts. `make picture` draws the final
layout. A rehearsal of CI on commit 08631ee took 799 s, the bench group
running beside the flow at `nproc - 5` jobs.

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
