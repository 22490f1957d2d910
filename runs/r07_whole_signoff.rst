Run r07: r06's fixes routed, and the whole sign-off run
========================================================

``make final NUM_CORES=4 ROUTE_CORES=12`` at commit 513d285 in the main
checkout, on the build folder of r06: synthesis and the stages through
repair were reused (the netlist of r05, RTL of 5bc3709), and the clock tree
stage onward ran afresh. The sign-off commands of ``make signoff`` were then
run by hand on its final database (below), since the checkout had moved on
to a4fbd77 and 578c120, whose flow changes make would have rebuilt.

.. image:: r07_routed.png

The picture is the final database (``flow/picture.tcl``, reduced to 24
colors).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - global placement (reused)
     - -28.99 (ideal clocks, before repair)
     - 0.11
     - 47% utilization
   * - repair after placement (reused)
     - +1.08
     - +0.10
     - 49%
   * - clock trees and their repair
     - -0.11
     - +0.05
     - 50%; 201 early-leaf delay cells, core_clk mean 7.50 ns; axil_clk 7.91 ns after 8 delay cells; 1,757 hold buffers
   * - global route and its repair
     - -0.07
     - -0.03
     - 0 overflow, 32.83% of resources, 9.07 m, 12,692 diodes; 1,227 then 102 slew repairs
   * - detailed route
     -
     -
     - first pass 79,778, 43,778, 40,813, 7,494, 706, 83, 14, 13, 13 and 0 violations; 6.99 m of wire, 1,070,172 vias; three antenna rounds (147, 9 and 4 nets) left 3
   * - final
     -
     -
     - 499,786 fill cells, GDS of 235 MB

Slack is at 12.594 ns, setup at the slow corner and hold at the fast one,
with the flow's estimates of the wires. Detailed routing took 2 h 15 min on
12 threads, beside run r08 and a CI rehearsal on 4 threads each.

The early-leaf step (commit 513d285) went in ahead of the register clock
balance. Its measure chased the mean upward: the leaves delayed in each
round raised the mean, so that 87, 40, 31 and 43 leaves were delayed in
four rounds, and it measured with the tree's met4 wire estimate, before
the SDC read set the platform's again, so that the mean read 7.12 ns in the
loop and 7.50 ns just after it. Run r08 replaces the tree (commit a4fbd77),
after which no leaf is early.

Sign-off
--------

``signoff run signoff/ace.toml -j 11 --record --out build/signoff/ace`` on
the final database, beside ``signoff run signoff/ace.toml -j 3 -D
period=12.121 --only parasitics,slack --out build/signoff/ace-12.121``,
both from the main checkout at 578c120, whose sign-off configuration and
constraints are those of 513d285.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, structure, equiv, bench, coverage, gatesim, grid, mutants, placement, crossings, parasitics, corners, power, lvs, macros, exceptions, constrained, sdc, ir, routing, drc, goals
     - pass
     - gatesim 24 of 24; equiv 6 of 6; lvs 11 of 11; routing 6 of 6; IR drop 0.55% on VDD and 0.54% on VSS
   * - frozen, rebuilt
     - N/A
     - nothing frozen, no rebuilt view listed
   * - size
     - open
     - 132,870 cells without buffers and ties, over 108,000
   * - rtl
     - open
     - 4 of 80 outputs, 1,259 register next states and 40 macro inputs; 294 RTL registers without a partner
   * - slack (12.594 ns)
     - open
     - setup -0.799 ns on 54 endpoints; hold -0.011 ns slow, -0.083 ns fast (9 endpoints), both modes
   * - electrical
     - open
     - 3,043 pins over 0.75 ns at the slow corner; one SRAM dout1 pin over its capacitance limit
   * - antenna
     - open
     - 3 nets, two of them long met4 runs into SRAM pins
   * - clocks
     - fail
     - 8,282 of 11,538 clock pins over 150 ps at typical; port registers up to 2.61 ns from the core mean
   * - slack (12.121 ns)
     - open
     - setup -1.272 ns on 110 endpoints, the same paths

drc passed (3 of 3, 5,725 s into the run) and goals passed (3 of 3);
levels and faults had nothing to judge, and record wrote 15 figures to
runs/signoff.csv. The verdict::

  SIGNOFF FAIL ace (not signed off): 23 passed; failed: clocks; open: size, rtl, antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

clocks failed rather than stood open because it was not on the pending list
when the run began; it is now. The shift-mode hold from rst_n that r05
failed by 1.49 ns is gone with the asynchronous treatment of the resets in
shift (commit 513d285).

The worst setup path at both periods runs from ``u_engine/stage[1]``,
clocked at 9.57 ns behind a chain of the tree builder's delay buffers, into
``u_store_bank_0/p1_addr_q[1]``, clocked at 6.89 ns: 2.7 ns of skew against
a data path of 10.2 ns. The output registers, whose leaves the early-leaf
step skipped, stayed the earliest sinks (5.21 ns against a mean of 7.82 ns).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_tree.sh`` (slow SPEF of the sign-off run)
     - fail: core_clk 5.47 to 10.92 ns (skew 5.45 ns), axil_clk 8.25 to 8.30 ns, 0.07 ns after the core mean; stream port registers 1.11 (inputs) and 1.39 ns (outputs) before the core mean on average
   * - ``scripts/scan_shift.sh`` on the final netlist
     - pass: 7 chains of 1,629 flops on clk and one of 135 on axil_clk, no flop off a chain (10 passed, 0 failed)
   * - ``scripts/xcheck.sh`` on the synthesized and the final netlist
     - pass: 34 passed, 0 failed on each
   * - ``scripts/check_floorplan.tcl`` on the final database
     - pass: 82 passed, 0 failed
