Run r08: the clock tree reworked, to global routing
===================================================

Run r07's repair database (the netlist of r05, RTL of 5bc3709) taken through
the clock tree stage of commit a4fbd77 and the global-route stage, each with
``openroad -threads 4`` by hand outside make, and stopped there. It judges
the clock tree change before it goes through detailed routing.

What changed
------------

The sign-off run on r05's final database failed ``clocks``: 8,717 of 11,538
register clock pins over the 150 ps slew limit at the typical corner (747 ps
worst), and the port registers up to 1.38 ns from the core mean at the slow
corner against 0.5 ns. Reading r05's and r07's tree databases gave three
causes:

- The root buffer at the clock port went in before the tree builder, which
  skips a clock net that already has a buffer (CTS-0105). The 1,641 ungated
  registers then hung on one wire that ``-repair_clock_nets`` cut with 38
  buf_16, and the balance added 428 delay buffers on the other branches.
  The buffer now goes in after the tree.
- Clusters of 50 registers within 150 um loaded a clkbuf_16 leaf to about
  170 fF. The Liberty tables give 150 ps at typical up to about 130 fF, so
  the clusters are now 20 registers within 80 um.
- The tree builder leaves a register that no cluster took on a branch net,
  and drives the six clock gates from long branches. Each of those 84
  registers and 6 gates now gets a clkbuf_4 beside it.

Figures
-------

Placement estimates of the wires. Slew is the worst register clock pin at
the typical corner; arrival is the register clock pins' at the slow corner
(min, mean and max), from the measurement script of this study, which is not
part of the repository.

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk slew, pins over 150 ps
     - core_clk arrival (ns)
     - Setup / hold (ns)
     - Clock buffers
   * - r07 tree stage (flow of 513d285)
     - 597 ps, 8,353
     - 5.13 / 7.50 / 10.22
     - -0.11 / +0.05
     - 889, 201 early-leaf and 8 axil delay cells, 1,757 hold buffers
   * - r08 tree stage (a4fbd77)
     - 181 ps, 2
     - 4.12 / 4.77 / 5.22
     - +0.22 / +0.05
     - 1,201, no early-leaf and 4 axil delay cells, 818 hold buffers
   * - r07 global route
     - not measured
     - not measured
     - -0.07 / -0.03
     - 0 overflow, 32.83%, 9.07 m, 12,692 diodes
   * - r08 global route
     - 181 ps, 4; SRAM clock pins 171 ps, 2 over
     - 4.13 / 4.78 / 5.24
     - +0.12 / -0.03
     - 0 overflow, 32.94%, 9.09 m, 12,697 diodes

The clock tree check (``scripts/clock_tree.sh`` with ``CLOCK_TREE_ESTIMATE``
on r08's tree database, with the SDC's derates) read core_clk from 4.33 to
5.48 ns (skew 1.15 ns) against 3.3 and 0.7 ns, axil_clk 4.76 to 4.81 ns,
0.22 ns before the core mean, and the stream port registers from 0.60 ns
before to 0.32 ns after the core mean (109 inputs) and 0.37 ns before to
0.10 ns after (78 outputs).

Left for the next run
---------------------

Two register clock pins stay at 181 ps: ``u_projector/u_acc_bank_1.p0_addr_q``
bits 0 and 8, whose leaf also feeds both accumulator SRAMs' clk0 buffers
over 860 um. The insertion delay and skew targets are still missed on these
estimates (5.48 ns against 3.3, 1.15 ns against 0.7). The database was not routed: the
next full run takes it, with the synthesis change of 578c120, from a clean
build to GDS.
