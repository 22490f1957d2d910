# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

![Placed layout, run r02: store, grid and accumulator macros in two rows, logic in the band](runs/r02_placed.png)

The block is not signed off yet: it is placed, and the clock tree, routing, GDS and the whole sign-off run are the next milestone. The open items are in `signoff/pending`.

## Targets and results

Targets are the specification's. Figures come from the commit and run named
beside them; runs are recorded in `runs/`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, base revision | 79.4 MHz (12.594 ns), setup slack not negative at ss, 100 C, 1.60 V | +0.009 ns after placement, ideal clocks | r02, c2b32ef |
| core clock, B stepping | 82.5 MHz (12.121 ns) by ECO | -0.275 ns after placement, before any ECO | r02, c2b32ef |
| hold, ff corner | not negative, 50 ps uncertainty | +0.146 ns after placement | r02, c2b32ef |
| fixed latency | exactly 45,000 cycles, every symbol | 45,000 in every testbench run | `signoff run --only bench`, c2b32ef |
| throughput | at most 46,820 cycles a symbol | 43,429 | testbench workload, c2b32ef |
| cell count | about 36,000 (plan), 72,000 in the limits | 136,979 synthesized at two lanes | r02, c2b32ef |
| clipper lanes | 4 planned, 2 to 4 accepted | 2, the width nearest the cell estimate | r01 |
| outline | 2:1 at 45% starting utilization | 3,816 x 1,907 um, 45% at floorplan, 48.9% after repair | r02, c2b32ef |
| testbench | every run passes | 12 runs, 16 of 16 items | `signoff run --only bench`, c2b32ef |
| mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30 (open), control passes | `signoff run --only mutants`, c2b32ef |
| clock insertion and skew | at most 3.3 ns and 0.7 ns | not built yet | |
| static IR drop | at most 3% per rail | not analysed yet | |
| sign-off | SIGNOFF PASS in both modes | not run yet | |

The design is one flat level, so there is no hierarchy to time flat.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/ace.toml --only lock,design,bench`,
the flow through global placement, `signoff run signoff/ace.toml --early`
on the placed database, and the floorplan check. CI calls it through
`.ci/run`, which installs what it needs first.

## Tools

| tool | used for |
| --- | --- |
| `signoff` | the project's sign-off: testbench, coverage, mutants, timing, layout, DRC and LVS |
| Verilator | the testbench, through `signoff` |
| Yosys with read_slang, OpenROAD-flow-scripts | synthesis |
| OpenROAD | floorplan, power grid, placement, timing repair |
| KLayout | layout pictures |
| Python 3 with NumPy, pytest | the reference model and the vector generator |
| sky130A PDK | sky130_fd_sc_hd cells and sky130_sram_macros |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python model, its tests, the PAPR study and the vector generator |
| `tests/cases/` | generated vectors; `tests/models/` the SRAM simulation models |
| `constraints/` | SDC per mode |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run records |
