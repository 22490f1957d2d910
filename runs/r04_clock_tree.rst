Run r04: first clock trees and global route
===========================================

The first pass past placement: RTL of commit 5bc3709 (registered stream
output, delayed settings copy, deadline counters from the accepted last
cell) and the flow of commit 64f26c7, with the chains stitched, the clock
trees built, the register clock balanced and the design globally routed.
Detailed routing was started and did not finish, since the machine was shut
down, and the databases and logs of this run were lost with it. The
figures below were copied from the stage reports while the run was alive.
It decided the clock tree settings of ``flow/cts.tcl`` and showed that the
insertion delay and skew targets cannot be met on this floorplan.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 136,832 cells
   * - repair after placement, 12.594 ns, slow
     - WNS +0.075 ns (RTL of a46982a)
   * - repair after placement, 12.121 ns, slow
     - WNS -0.209 ns, only the deadline counters' age paths, fixed in 5bc3709
   * - repair after placement, fast
     - hold +0.085 ns
   * - after the tree and its repair, slow
     - worst slack -0.22 ns, hold +0.05 ns
   * - global route
     - 0 overflow, 32.93% of resources (met1 39.6%, met2 39.5%, met3 29.2%, met4 19.7%)
   * - global route, wire
     - 9.09 m over 147,809 nets
   * - antenna repair after global route
     - 67 violations, 458 diodes
   * - repair after global route
     - worst setup and hold slack 0.00 ns, 50% utilization

Clock tree settings
-------------------

Four trials on the placed database of the earlier RTL compared the spread
of core_clk arrivals at the registers (``report_clock_skew``, setup, slow
corner):

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew (ns)
   * - stock ``clock_tree_synthesis``
     - 5.43
   * - buffer at the clock port, strong clock gates, clusters of 30 within 100 um
     - 5.33
   * - clusters of 50 within 150 um, branch buffers every 500 um
     - 5.25
   * - as above with ``-no_insertion_delay``
     - 5.71

The third setting went into ``flow/cts.tcl``. On the RTL of 5bc3709 it gave
a mean core_clk arrival of 6.61 ns. Sink arrivals per group:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - ungated registers
     - 5.56 to 8.73
   * - engine, behind its clock gate (3,996 sinks)
     - 7.00 to 7.92
   * - projector, behind its gates
     - 5.98 to 6.94
   * - clock gate CLK pins
     - 2.2 to 5.0

``report_clock_skew`` gave 4.73 ns on core_clk and 0.39 ns on axil_clk.
The insertion delay is more than twice the 3.3 ns target and the skew more
than six times the 0.7 ns target. The engine's gated tree alone is about
3.8 ns deep, because its 3,996 registers are spread over the whole
3.8 mm band, and the tree builder then lengthens the free branches with
chains of 10 to 20 delay buffers to balance them against it. The die, which
is set by the cell count, puts a floor of about 4 to 4.5 ns under any
balanced tree from one root at the south edge. Both targets stand on the
pending list.

The register clock balance added seven delay cells to ``axil_clk`` while
the gap was over 0.15 ns, and overshot to 7.04 ns against 6.61 ns. The loop
now stops within half a cell's step (commit 33398ad).

What was not run
----------------

Detailed routing, fill, GDS and sign-off did not run in r04. They were
redone from a clean checkout in the next run.
