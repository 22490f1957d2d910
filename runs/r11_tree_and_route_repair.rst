Run r11: the doubled tree and the route repair stage
====================================================

Run r10 left the base with 236 pins over the 0.75 ns slew limit (197 of
them in the designed clock tree) and one antenna net into an SRAM address
pin. Run r11 rebuilt the base from the clock tree stage on with two changes
and signed it off:

- the clock tree stage doubles the trunk, the second level and the taps of
  the designed tree in place, so that no tree inverter drives more than six
  ``clkinv_16`` inputs (commit f5f4cb9, plan, section Clock tree);
- a route repair stage follows detailed routing: extraction with the kit's
  OpenRCX rules, one repair round on it, routing of the changed nets and
  antenna repair to zero (f5f4cb9, with the driver sizing of 1ed1627; plan,
  section Repair margins).

How it ran
----------

``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7`` in the checkout
of run r10, its ``build`` folder holding r10's stages. make compares the
content stamps of each stage's inputs, so it kept r10's synthesis,
floorplan, grid, scan, placement and repair (their files did not change)
and rebuilt from the clock tree stage on. The first start, at f5f4cb9,
was stopped as the route repair stage began, and the checkout was moved to
f5f4cb9 with 1ed1627's four files applied (the branch ``r11`` of that
checkout, commit 4438f06); make then rebuilt only the route repair stage
and what follows it. 6a1512c's new stamp format was left out of that
checkout, since it would have changed every stamp and rebuilt r10's stages.
A first start in a fresh clone beside a copy of r10's folder was stopped
after a minute: its stamps named files by their full path, so synthesis
started again; 6a1512c names them without folders.

This is not a clean-checkout run: the release run has yet to be made.

.. image:: r11_clock_tree.png

The tree of the clock tree stage over the floorplan
(``scripts/tree_picture.tcl``): root and trunk in red, the second level at
the four places between column pairs, tap inverters in orange, sub-taps
and leaves in green.

The base: stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis to repair after placement
     - r10's
     - +1.02
     - +0.07
     - unchanged: 136,862 cells synthesized, 50% after repair
   * - designed clock tree and its repair
     - 05:22
     - +0.84
     - +0.05
     - 1 root, 2 trunk, 2 + 8 H-tree inverters, 32 taps at 16 places, 192 sub-taps, 1,791 leaves (1,408 cloned clock gates); axil_clk raised from 1.04 to 2.87 ns by 9 delay cells against a core_clk mean of 2.96 ns; 52 hold buffers
   * - global route and its repair
     - 05:54
     - +0.58
     - +0.05
     - 0 overflow, 32.72% of the resources; 1,598 then 69 slew repairs; 3 setup and 7 hold buffers; 9,045 diodes; 51%
   * - detailed route
     - 07:29
     -
     -
     - 74,289 violations after the first pass, then down to 0; two antenna rounds (97 then 4 nets, 183 diodes) left 0; 6.95 m of wire, 1,073,165 vias; 1 h 34 min on 14 threads
   * - extraction, slow and fast
     - 07:31
     -
     -
     - 149,718 nets each, about 2 minutes
   * - route repair
     - 08:18
     - +0.711 before, +0.148 after
     - +0.040 before, +0.021 after
     - see below
   * - final
     - 08:20
     -
     -
     - GDS of 234 MB

Slack up to global route is the flow's, at 12.594 ns on its estimates.

Clock tree, judged before routing
---------------------------------

``scripts/clock_tree.sh`` on estimates, core_clk over all 11,368 sinks:

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk (ns)
     - skew (ns)
     - axil_clk to the core mean (ns)
   * - r10's tree on r10's placement, met3 estimates (plan)
     - 3.21 to 3.87
     - 0.66
     -
   * - r11's tree stage, placement estimates
     - 2.775 to 3.332
     - 0.557
     - -0.090
   * - r11's global route, its estimates
     - 2.846 to 3.516
     - 0.670
     - -0.114
   * - r10, routed and extracted
     - 3.547 to 4.610
     - 1.063
     - -0.402
   * - r11, routed and extracted
     - 2.849 to 3.677
     - 0.828
     - -0.324

Slew on the tree at the tree stage, slow corner, met3 placement estimates
(a scratch report on each tree stage's database):

.. list-table::
   :header-rows: 1

   * - Level
     - r10 worst input / output (ns)
     - r11 worst input / output (ns)
   * - trunk
     - 0.272 / 0.512
     - 0.311 / 0.269
   * - H-tree 1
     - 0.515 / 0.323
     - 0.272 / 0.377
   * - H-tree 2
     - 0.324 / 0.472
     - 0.378 / 0.413
   * - tap
     - 0.473 / 0.923
     - 0.415 / 0.521
   * - sub-tap
     - 0.925 / 0.398
     - 0.522 / 0.347

A first try that doubled only the taps, with four second-level inverters,
left every tap input at 0.76 ns on the same estimates; the second level
was then doubled too. On r11's routed base, extracted with the kit's
maximum rules, no pin of the tree reads over 0.675 ns at the slow corner.

Route repair
------------

``flow/route_repair.tcl`` (14 threads) on the routed database and its two
extractions::

  before setup slow: worst 0.711 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.194 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.040 ns, total 0.000 ns, 0 failing endpoints
  [INFO RSZ-0034] Found 114 slew violations.
  [INFO RSZ-0039] Resized 85 instances.
  [INFO RSZ-0038] Inserted 2 buffers in 38 nets.
  slew repair: 23 drivers swapped, 6 buffers, 23 pins left over 0.675 ns
  [INFO RSZ-0032] Inserted 5 hold buffers.
  route_repair: 0 buffers at macro pins against antenna misses
  route_repair: 104 resized, 13 added, 0 removed, 0 moved of 158190 cells
  route_repair: 322 nets to route
  step detailed_route: 24.2 min
  [INFO ANT-0002] Found 4 net violations.
  [INFO GRT-0015] Inserted 5 diodes.
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.148 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.239 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.021 ns, total 0.000 ns, 0 failing endpoints

Readings:

- The base's own detailed routing left no antenna net this time, so no
  SRAM pin needed a buffer.
- Of the 23 pins left over 0.675 ns, 17 are one net,
  ``store_p0_wdata[80]``: a ``nand2_8`` (the largest ``nand2``) drives a
  register beyond a macro row, 450 um away, with 16 diodes on the way, at
  0.78 ns. The driver sizing of 1ed1627 looked nets up by name and skipped
  names with brackets, so this net was neither split nor counted. Commit
  e94655e looks them up through OpenSTA's links and lets a split buffer
  take the diodes with the loads; on this run's extraction it leaves no
  pin over 0.675 ns (a scratch run of the sizing alone). That is not in
  this run.
- The after figures are on one extraction with the maximum rules read at
  both corners, so the fast hold figure is not the fast corner's. The
  minimum rules on r10's repaired database read +0.05 ns where that
  reading gave -0.10 ns.
- The setup figure after the round, +0.148 ns, is the flow's
  ``test_mode`` to ``scan_out[7]`` path, which the flow times because it
  leaves ``test_mode`` free and which the sign-off modes hold constant.
  The round split the ``test_mode`` input buffer's net (a ``clkbuf_16``,
  the largest) with a ``buf_8`` that now drives 13 loads at 0.63 ns.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8`` from make, with the pending list of
f5f4cb9 (which still held r10's antenna and electrical rows), 97 minutes::

  SIGNOFF FAIL ace (not signed off): 26 passed; failed: antenna, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Power 157.8 mW on the workload at typical; IR drop 0.558% on VDD and
0.555% on VSS; clocks: worst register clock pin 145.6 ps at typical (at
most 150), core_clk port registers at most 0.300 ns from the mean.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, equiv, bench, coverage, parasitics, placement, gatesim, rtl, grid, lvs, mutants, power, crossings, macros, slack, corners, ir, constrained, exceptions, clocks, sdc, routing, drc, goals
     - pass
     - slack 36 of 36; clocks 16 of 16; gatesim 24 of 24; lvs 11 of 11; rtl 7 of 7; routing 6 of 6 (0 violations, opens or shorts); drc 236 KLayout rules, 0 violations; goals 5 of 5
   * - antenna
     - pass, reported FAIL
     - no net over the ratio; the one failing item is r10's pending row ("nothing fails under the pending row ace:antenna: remove the row"), now removed
   * - electrical
     - open
     - 32 pins over the slew limit at the slow corner in both modes, none in the clock tree; one SRAM output over its capacitance limit at every corner (below)
   * - record
     - fail
     - setup slack +0.931 ns against r10's recorded +0.675 ns, and 1,304 excepted endpoints against 1,244; not recorded again, since r11 is not the release run
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - no lock folder beside the checkout; nothing frozen in the base; no committed view to rebuild

Timing of the base, read from the sign-off run's reports (routed and
extracted, worst over the reported paths of every group):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns), functional mode
     - Hold WNS (ns), both modes
   * - ss, 100 C, 1.60 V
     - +0.931
     - +0.234
   * - tt, 25 C, 1.80 V
     - +3.691
     - +0.099
   * - ff, -40 C, 1.95 V
     - +4.798
     - +0.054

r10 read +0.675 ns setup at the slow corner and +0.026 ns hold at the fast
one.

The 32 slew pins (``timing/func/ss_100C_1v60/max_slew.rpt`` of the run):

- 17 on ``store_p0_wdata[80]`` at 0.78 ns: 16 diodes and the register
  ``u_store_bank_2/p0_wdata_q[16]``, behind a ``nand2_8``. The route
  repair's driver sizing skipped the net (above).
- 12 on the net of ``load_slew10074``, a buffer that the route repair's
  ``repair_design`` inserted on a ``scan_enable`` branch: four
  ``scan_enable_leaf`` inputs and their diodes at up to 1.05 ns.
- 3 on the net of ``u_sequencer/wire10073``, another buffer of that
  ``repair_design``: ``wire3118/A`` and a diode at 0.84 ns.

``repair_design`` sizes the buffers that it inserts on wire-load estimates
(EST-0027: the new nets have no extracted parasitics), and the driver
sizing sees those nets the same way, so neither saw the routed wires of
these two nets.

``u_engine/u_grid_bank_0.u_macro/dout1[0]`` drives 50.4 fF at the slow
corner against its 27.56 fF limit (48.6 fF typical, 43.7 fF fast). Its
capture register sits beside the pin, but the router took the net 120 um
west on met3 along the macro's edge and back on met1 and met2. r10's
final database read at most 16.3 fF on any ``dout1`` pin.

The base: own checks
--------------------

Run by hand on the final database with make's commands, while make was in
the base sign-off, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` (both modes, slow corner, extracted)
     - fail
     - core_clk 11,368 sinks: 2.849 to 3.677 ns, mean 3.273 ns, skew 0.828 ns; SRAM clock pins 2.927 to 3.348 ns; axil_clk 135 sinks: 2.927 to 2.968 ns (skew 0.041 ns), mean 0.324 ns before the core mean; port registers: stream in -0.126 ns, stream out -0.083 ns from the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed; 3,308 shift cycles
   * - ``scripts/xcheck.sh``, final netlist
     - pass
     - 34 passed, 0 failed (the synthesized netlist is r10's, which passed 34 of 34)
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 82 passed, 0 failed

.. image:: r11_routed.png

The final database of the base (``flow/picture.tcl``, reduced to 24
colors).

The B stepping: ECO round r11-e1
--------------------------------

``eco/eco.tcl`` at 4438f06 on the base's final database at 12.121 ns,
seven threads, reading ``signoff run signoff/ace.toml --only parasitics``
on the same database::

  before setup slow: worst 0.048 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.234 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.057 ns, total 0.000 ns, 0 failing endpoints
  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0039] Resized 3 instances.
  [INFO RSZ-0038] Inserted 1 buffers in 5 nets.
  slew pass 1: load_slew10074 sky130_fd_sc_hd__buf_12 -> sky130_fd_sc_hd__buf_16
  slew repair: 1 drivers swapped, 0 buffers, 17 pins left over 0.712 ns
  eco_1: 3 resized, 1 added, 0 removed, 0 moved of 158208 cells
  eco_1: 9 nets to route

The flow's worst setup path at 12.121 ns is again ``test_mode`` to
``scan_out[7]``, which the sign-off modes do not time; nothing failed, so
the round repaired slew alone. The 17 pins left are
``store_p0_wdata[80]``. Detailed routing of the 9 nets took 30 minutes.
The instance share (``scripts/eco_share.tcl``) is 4 of 158,208 standard
cells (0.003%): 3 resized, 1 added. The B stepping's sign-off was still
running at the stop.

Findings
--------

- Doubling the tree's upper levels removed every tree pin from the slew
  report and cut the routed insertion by 0.93 ns at the latest sink and
  the skew from 1.063 to 0.828 ns. The targets (3.3 and 0.7 ns) are still
  missed.
- The route repair stage left no antenna net and cleared r10's wire
  buffers, but its ``repair_design`` inserted two buffers that came out
  worse once routed, and its driver sizing missed a net whose name holds
  brackets. e94655e mends the second. For the first, fa3259e leaves
  ``repair_design`` out of the base's round, which then sizes drivers and
  splits nets on the extracted wires alone; no routed run has used it yet.
- An SRAM read data net can detour along the crowded pin edge after
  routing. A buffer beside the macro output, as the stage already places
  beside failing SRAM inputs, holds the macro's load to the short net:
  fa3259e adds it, and the stage's first steps on r11's database put one
  at ``dout1[0]`` (scratch run, not routed).
