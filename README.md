# Bosna-ACE

Bosna-ACE is the active constellation extension (ACE) PAPR reducer of a
DVB-T2 exciter. It sits between the cell mapper and the main IFFT, takes
1K-mode symbols of 853 cells on an AXI4-Stream input, runs up to three
clip-and-project iterations on the four-times oversampled signal, and
returns every symbol exactly 45,000 core cycles after its last cell came
in. It is one flat level, `ace`, in SystemVerilog, taken to GDS in sky130
with the sky130_fd_sc_hd cells and ten of the kit's SRAM macros, at
79.4 MHz in the base revision and 82.5 MHz in the B stepping.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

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
