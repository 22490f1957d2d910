Run r06: the fixes for r05's findings, to the clock tree
========================================================

The synthesized netlist of run r05 taken again through the stages with the
changes that r05's findings called for, judged stage by stage and stopped
in global routing. The RTL is unchanged (5bc3709).

Scan outputs
------------

Each scan_out now leaves its chain through an AND gate with test_mode
(commit 5b1406b). On the stitched netlist every output stayed known after
both reset lengths, and every chain still shifts::

  scripts/xcheck.sh       xcheck: 34 passed, 0 failed
  scripts/scan_shift.sh   chain 0  length 1629   of 1629   clk       PASS (1694 bits)
                          ...
                          chain 7  length 135    of 135    axil_clk  PASS (3188 bits)
                          scan shift: 10 passed, 0 failed

The floorplan check traces the chains through the gates (82 passed, 0
failed on the placed database, and in the CI rehearsal below).

test_mode in the flow
---------------------

The flow now leaves test_mode free so that repair buffers its net. Its
first budget, 40% of the period like scan_en's, timed test_mode through the
new gates against the scan_out budgets and failed repair by 3.95 ns on 39
endpoints. Since test_mode is static in use, its flow budget is now zero
from the mean clock arrival (commit 7a1a05c), and repair after placement
ended at +1.08 ns setup and +0.10 ns hold.

SRAM clock pins
---------------

On r05's tree database, at the slow corner with placement estimates:

.. list-table::
   :header-rows: 1

   * - Change
     - SRAM clock pin slew (ns)
     - Pins over 0.75 ns
     - Note
   * - none (r05)
     - 0.38 to 1.21
     - 175
     -
   * - ``repair_clock_nets -max_wire_length 300``
     - 0.15 to 0.29
     - 16
     - 270 buffers on the tree, mean core_clk arrival 6.61 to 8.43 ns
   * - clkbuf_8 at each leaf driver
     - 0.16 to 0.91
     - 55
     - hold -0.58 ns before repair
   * - clkbuf_16 halfway to each pin
     - 0.09 to 0.30
     - 53
     - hold -0.56 ns before repair

The last went into ``flow/cts.tcl`` (commit 9bd9e4f). The pins left over the
limit are the test_mode net, which the change above deals with, and one
clock gate output. On this run's tree the clock tree check read core_clk
from 5.32 to 9.78 ns (skew 4.46 ns, placement estimates), the latest sink
now being an SRAM clock pin, against 5.54 to 8.73 ns in r05; axil_clk was
balanced to 7.06 ns against a core mean of 6.99 ns after seven delay cells.

Global routing
--------------

Holding back 0.6, 0.45 and 0.15 of met1 to met3, to ease the met1 shorts
that made two thirds of r05's detailed-routing violations, left the global
router with overflow for some 50 minutes of extra iterations, and the run
was stopped there. The adjustments are back at 0.45, 0.35 and 0.1. The slew
repair after the antenna diodes (commit 7a90556) has not yet run.
