Run r05: clean checkout to GDS and sign-off
===========================================

``make signoff NUM_CORES=4 ROUTE_CORES=8`` in a fresh clone of commit
33398ad (RTL of 5bc3709, the flow of r04 with the register clock balance
that stops within half a delay cell) and an empty build folder. The own
check scripts were pulled into the clone while it ran (up to 0957937); they
are not inputs of any stage.

.. image:: r05_routed.png

The picture is the final database, with the placement density over the
band and the signal wires (``make picture``, reduced to 24 colors).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis
     -
     -
     - 136,815 cells, 11,538 flops
   * - global placement
     - -28.56 (ideal clocks, before repair)
     - 0.11
     - 47% utilization
   * - repair after placement
     - +1.04
     - +0.08
     - 49%
   * - clock trees and their repair
     - -0.22
     - +0.05
     - 50%, core_clk mean arrival 6.61 ns, axil_clk 6.19 ns after 6 delay cells
   * - global route and its repair
     - +0.03
     - -0.01
     - 0 overflow, 32.90% of resources, 9.08 m, 11,438 diodes
   * - detailed route, first attempt
     -
     -
     - 0 violations after 1 h 29 min, then stopped in the antenna repair
   * - detailed route, second attempt
     -
     -
     - 0 violations, 6.99 m of wire, 1,068,245 vias; 2 antenna nets left after three repair rounds
   * - final
     -
     -
     - fill, 50% utilization, GDS of 235 MB

Slack is at 12.594 ns, setup at the slow corner and hold at the fast one,
with the flow's estimates of the wires.

Detailed routing
----------------

The router took 1 h 29 min on 8 threads to reach zero violations
(82,217 after the first pass, then 44,990, 41,169, 7,684 and on to 0). Two
thirds of the violations after the third pass were met1 shorts among the
cell pins (26,995 of 41,169). The antenna check that follows found 165 nets
over the ratio, and its repair stopped in the incremental global route::

  [INFO GRT-0015] Inserted 426 diodes.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_sequencer\/u_update.datapath_clk
  [ERROR GRT-0183] Net u_projector/net3071: heap underflow during 3D maze routing.

The stage wrote no database, so the routing was lost. The stage now takes
the tree's non-default rules off the 26 clock nets that have them before
routing and writes the database after the first pass (commit 7f5595e). The
route was restarted from this run's global-route database with that stage
script alone (branch r05 of the clone, commit aa00213, the flow of 0957937
with ``flow/detail_route.tcl`` of 7f5595e) on 12 threads. The first pass
took about 70 minutes (81,432 violations, then 44,640, 41,086, 7,639, 782,
63, 4 and 0), and each of the three antenna rounds rerouted in 5 to 15
minutes::

  [INFO ANT-0002] Found 159 net violations.    (407 diodes)
  [INFO ANT-0002] Found 9 net violations.      (57 diodes)
  [INFO ANT-0002] Found 3 net violations.      (33 diodes)
  [INFO ANT-0002] Found 2 net violations.

The two nets left end on SRAM pins (``u_grid_bank_2.u_macro/csb0`` over a
long met3 and met4 run among them), which three rounds did not clear.

Findings for the next run
-------------------------

The clock tree check read core_clk from 5.54 to 8.73 ns after the tree
(3.19 ns of skew) and 5.76 to 9.59 ns on the global-route estimate (3.83 ns),
against 3.3 and 0.7 ns. axil_clk, balanced to the core mean, spans 0.05 ns.

The slew after the tree, at the slow corner, was over the SDC's 0.75 ns on
175 pins, and on 1,094 pins after global routing. 786 of those are antenna
diode pins that were added after the last slew repair, 23 are on the
test_mode net (2.4 to 3.3 ns), which repair leaves alone under case
analysis, and the SRAM clock pins reached up to 1.2 ns on the long leaf wires
that the flow hangs them on.

The four-state check found scan_out[0..2, 4..6] unknown after reset in the
stitched netlists, since those chains end on SRAM interface registers
without a reset. The scan shift simulation passed on every chain of the
stitched, repaired, tree and global-route netlists.

Each finding has a change in the flow since, tried on the next run up to
global routing.

Sign-off
--------

``make signoff`` was stopped after the GDS, and its sign-off commands were
run by hand on the final database of the clone, the whole run with
``-j 10`` and the B-stepping slack run beside it, to finish sooner. The
whole run had not finished when it was stopped. Its reported
checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (16 of 16), coverage, mutants, equiv (6 of 6), gatesim (24 of 24), power, placement, parasitics
     - pass
   * - rtl
     - fail: 4 of 80 outputs, 1,259 of 11,685 register next states and 40 macro inputs differ; 294 RTL registers have no partner in the netlist
   * - size
     - open: 132,870 cells without buffers and ties, at most 108,000
   * - structure
     - fail: 32 unread inputs and 4 constant outputs that the interface specifies; listed under [[allow]] since, and a rerun of structure alone passes (7 of 7)
   * - crossings
     - fail: the shift-mode reset entry matched nothing, since the shift mode is not searched; removed since
   * - antenna
     - fail: 2 nets into SRAM pins
   * - macros, grid, routing, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions
     - not reported before the stop

At 12.121 ns (``-D period=12.121 --only parasitics,slack``)::

  fail setup/func/ss_100C_1v60: -1.0577 ns (at least 0), m_axis_tready to u_output/m_axis_tdata[17]$_SDFFE_PP0P_/D; 73 of 25033 endpoints miss
  fail hold/func/ss_100C_1v60: -0.14957 ns (at least 0), u_store_bank_1/p1_rdata[10]$_DFF_P_/Q to u_engine/slot_sample[42]$_DFF_P_/D; 6 of 25029 endpoints miss
  fail hold/func/ff_n40C_1v95: -0.048444 ns (at least 0), u_sequencer/u_update.component[1][9]$_DFF_P_/Q to u_engine/sample_delay[552]$_DFF_P_/SCD; 27 of 25029 endpoints miss
  fail hold/shift/ss_100C_1v60: -1.4945 ns (at least 0), rst_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 10 of 25031 endpoints miss

The timing reports of that run also list 4,010 pins over the slew limit at
the slow corner, the worst on the test_mode net (3.55 ns).

The own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_tree.sh`` (sign-off's slow-corner SPEF)
     - fail: core_clk 5.83 to 9.73 ns, skew 3.90 ns; axil_clk 6.48 to 6.52 ns; axil_clk mean 1.0 ns before core_clk's
   * - ``scripts/scan_shift.sh``
     - pass: 10 passed, 0 failed, 7 x 1,629 and 135 flops
   * - ``scripts/xcheck.sh``
     - fail: 22 passed, 12 failed, scan_out[0..2, 4..6]
   * - ``scripts/check_floorplan.tcl``
     - pass: 82 passed, 0 failed, after a fix to its routed-layer test
