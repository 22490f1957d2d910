Run r18: release 1.1, both revisions from a clean checkout
==========================================================

Run r18 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in a fresh clone of commit d7448bd, its
``build`` a link to an empty folder, started at 13:11 on a machine of 15
cores and 47 GB. It is the release run of release 1.1: every verdict below
comes from that one make command, and no step was run again by hand.
Commit d7448bd holds the same RTL, macros, pins, outline, power grid and
clock tree as release 1.0 (350c12e, run r13). Against 350c12e it adds:

- the testbench run ``back_to_back`` (ten symbols offered without a gap,
  alternating the store halves, every cell and every symbol's latency
  checked), a bench of its own beside the twelve runs,
  which the sign-off's coverage and mutant checks run;
- buffers on all eight scan inputs in the stitching stage (ded20a4);
- the route repair and the ECO round reading each SRAM output's load net by
  net and buffering a pin from 85% of its capacitance limit (8c3af03, run
  r16's finding);
- the Makefile's turn-taking of the two whole sign-off runs, and the clock
  tree, scan shift and four-state checks and the sign-off SPEF for the B
  stepping's views.

``SIGNOFF_RECORD=--record`` makes the whole sign-off runs of both revisions
write their figures to ``runs/signoff.csv``; the record check is then not
applicable in that run. The file committed with this record holds the
figures as r18's sign-off runs wrote them.

The base: stages
----------------

Every stage gave the figures of runs r16 and r17, which ran the same
scripts at the same thread counts; the base sign-off's report has the same
89 figures as r17's but for the RTL simulation's run time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis
     - 13:15
     -
     -
     - 136,862 cells
   * - floorplan, grid, scan, placement, stitching, detailed placement
     - 13:19
     -
     -
     - 45% at the floorplan, 47% placed; eight scan inputs buffered
   * - repair after placement
     - 13:28
     - +1.02
     - +0.12
     - 50%
   * - designed clock tree and its repair
     - 13:38
     - +0.84
     - +0.05
     - 50%
   * - global route and its repair
     - 14:02
     - +0.60
     - +0.05
     - 0 overflow, 32.72% of the resources; 51%
   * - detailed route
     - 14:53
     -
     -
     - 74,488 violations after the first pass, then 0; three antenna rounds (104 nets, 160 diodes; 6 nets, 14 diodes; 1 net, 3 diodes) left 0
   * - extraction, slow and fast
     - 14:54
     -
     -
     - OpenRCX, maximum and minimum rules
   * - route repair
     - 15:19
     - +0.730 before, +0.731 after
     - see below
     - two SRAM outputs buffered
   * - final and GDS
     - 15:21
     -
     -
     - GDS of 234 MB

Slack up to global route is the flow's, at 12.594 ns on its estimates.

Route repair
------------

``flow/route_repair.tcl`` (14 threads, ``build/flow/logs/route_repair.log``)::

  before setup slow: worst 0.730 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.164 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst -0.003 ns, total -0.003 ns, 1 failing endpoints
  slew repair: 106 drivers swapped, 3 buffers, 0 pins left over 0.675 ns
  macro output buffer at u_engine/u_grid_bank_0.u_macro/dout1[10] (1982.79 517.4) on net u_engine/u_grid_bank_0.p1_dout[10]
  macro output buffer at u_engine/u_grid_bank_0.u_macro/dout1[11] (1988.91 517.4) on net u_engine/u_grid_bank_0.p1_dout[11]
  route_repair: 2 buffers at macro outputs over their capacitance limit
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 39 hold buffers.
  route_repair: 106 resized, 44 added, 0 removed, 0 moved of 158264 cells
  route_repair: 371 nets to route
  step detailed_route: 9.0 min
  [INFO GRT-0015] Inserted 15 diodes.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.731 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.242 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst -0.050 ns, total -1.025 ns, 51 failing endpoints
  after slew slow: 0 pins over 0.750 ns

The after figures read one extraction with the maximum rules at both
corners, so the fast hold figure is not the fast corner's; sign-off's, on
the minimum rules, is +0.048 ns (below).

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 15:21 to
16:16::

  SIGNOFF PASS ace: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass
     - bench 16 of 16 (latency 45,000 cycles, 43,429 a symbol); coverage 100% of lines and branches; mutants 26 of 30, 19 of 20 in control logic; gatesim 24 of 24; rtl 7 of 7; routing 6 of 6 (0 router violations); antenna 1 of 1; drc 0 violations; lvs 11 of 11; slack 36 of 36; clocks 16 of 16; electrical 19 of 19; goals 5 of 5
   * - record
     - not applicable
     - 15 figures written to ``runs/signoff.csv`` by this run, not compared
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - no lock folder beside a fresh clone; nothing frozen in the base; no committed view to rebuild; no hardened block; no fault listed

Figures of the run (``build/signoff/ace/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r13 (release 1.0)
   * - setup slack, slow corner, functional mode
     - +0.780 ns
     - +0.933 ns
   * - setup slack, typical and fast
     - +3.734 ns, +4.672 ns
     - +3.691 ns, +4.798 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.048, +0.086, +0.239 ns
     - +0.054, +0.099, +0.234 ns
   * - pins over the slew, capacitance or fanout limits
     - none; worst slew 0.640 ns at an SRAM address input, worst SRAM output load 17.53 fF of 27.56 fF
     - none; worst slew 0.610 ns, worst SRAM output load 19.94 fF
   * - placed standard cells, utilization
     - 158,324, 50.66%
     - 158,208, 50.66%
   * - wire
     - 6.95 m, 1,073,281 vias
     - 6.94 m, 1,073,603 vias
   * - power at typical on the workload
     - 157.9 mW (74.7 mW SRAMs, 24.6 mW clock)
     - 157.8 mW
   * - static IR drop, VDD
     - 0.558% (10.0 mV)
     - 0.558% (10.0 mV)
   * - clock skew figure of the clocks check, slow corner
     - 0.916 ns
     - 0.792 ns
   * - mean clock arrival, slow corner: core_clk, axil_clk
     - 3.158 ns, 2.819 ns
     - 3.122 ns, 2.808 ns
   * - port registers against the core mean, slow corner, functional and shift modes
     - 0.261 ns and 0.439 ns (limits 0.5 and 1.5 ns)
     - at most 0.300 ns (functional)
   * - LVS
     - 716,257 instances, 151,507 nets, 206 ports
     - 716,039 instances, 151,449 nets, 206 ports

The base at 12.121 ns
---------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.307 ns at the slow
corner (+3.474 ns typical, +4.435 ns fast) and hold +0.048 ns at the fast
one.

The base: own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` (both modes, slow corner, extracted)
     - fail
     - core_clk 11,368 sinks: 2.849 to 3.806 ns, skew 0.958 ns; SRAM clock pins 2.903 to 3.408 ns; axil_clk mean 0.350 ns before the core mean; port registers: stream in -0.084 ns, stream out -0.041 ns from the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed
   * - ``scripts/xcheck.sh``, synthesized and final netlists
     - pass
     - 34 passed, 0 failed on each
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 82 passed, 0 failed
   * - ``scripts/check_views.sh`` (``make views``, the sign-off run's SPEF copied)
     - pass
     - 42 passed, 0 failed

The clock tree is release 1.0's third tree on the placement that the scan
input buffers moved; its latest 1% of sinks hang under the tap
``clk_tap_buffer_2_1_1`` of the dense engine columns, which drives 373 fF
of wire into sub-taps of ten leaves at 0.633 ns input slew (run r17, The
clock tree, read on the same database). The target stays open
(``signoff/pending``).

.. image:: r18_routed.png

The final database of the base (``flow/picture.tcl`` on the run's final
database with the command of ``make picture``, reduced to 24 colors).

The B stepping: ECO round r18-e1
--------------------------------

``eco/eco.tcl`` on the base's final database at 12.121 ns, seven threads,
reading ``signoff run signoff/ace.toml --only parasitics`` on the same
database (``build/eco/logs/eco_1.log``)::

  before setup slow: worst 0.307 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.239 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.048 ns, total 0.000 ns, 0 failing endpoints
  slew repair: 0 drivers swapped, 0 buffers, 0 pins left over 0.712 ns
  eco_1: 0 buffers at macro outputs over their capacitance limit
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco_1: 0 buffers at macro pins against antenna misses
  eco_1: 0 resized, 2 added, 0 removed, 0 moved of 158324 cells
  eco_1: 4 nets to route
  after setup slow: worst 0.585 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.261 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.005 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

No path failed at 12.121 ns; the two hold buffers went to endpoints inside
the round's 0.05 ns hold margin. The instance share
(``scripts/eco_share.tcl``): 2 of 158,324 standard cells (0.001%), 2
added; ECO share PASS.

The B stepping: sign-off, own checks and views
----------------------------------------------

``signoff run signoff/ace_eco.toml -j 8 --record --out
build/signoff/ace-eco`` from make, after the base's sign-off had released
the turn-taking lock, 16:16 to 17:25::

  SIGNOFF PASS ace-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its report has the figures of r17's ``ace-eco`` run but for the RTL
simulation's run time.

.. list-table::
   :header-rows: 1

   * - Figure
     - B stepping, r18
     - B stepping, r13
   * - setup slack at 12.121 ns, slow, typical and fast
     - +0.307, +3.474, +4.435 ns
     - +0.460, +3.431, +4.538 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.051, +0.088, +0.244 ns
     - +0.054, +0.099, +0.234 ns
   * - pins over the slew, capacitance or fanout limits
     - none; worst slew 0.640 ns at an SRAM address input, worst SRAM output 17.53 fF of 27.56 fF
     - none
   * - frozen
     - 9 of 9 items, 0 changes of logic, placement outside the except list, clock tree, ports, pins, pin order, outline, met5 and via4
     - 10 of 10 items
   * - lvs, drc
     - 11 of 11 (716,257 instances, 151,509 nets, 206 ports); 0 violations of 236 KLayout rules
     - 716,038 instances; 0 violations
   * - goals
     - 6 of 6 (period 12.121 ns, latency, symbol rate, die area)
     - 6 of 6
   * - power at typical on the workload
     - 162.6 mW (76.2 mW SRAMs, 25.5 mW clock)
     - 162.6 mW (76.2 mW SRAMs, 25.6 mW clock)
   * - static IR drop, VDD and VSS
     - 0.577% (10.4 mV), 0.574% (10.3 mV)
     - 0.577% (10.4 mV), 0.574% (10.3 mV)

make then ran the own checks on the ECO database and built the B
stepping's views with the ``ace-eco`` sign-off run's SPEF of all three
corners copied:

.. list-table::
   :header-rows: 1

   * - Check, B stepping
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` at 12.121 ns (both modes, slow corner, extracted)
     - fail
     - the base's figures, as the tree is frozen: core_clk 2.849 to 3.806 ns, mean 3.310 ns, skew 0.958 ns; axil_clk 2.941 to 2.979 ns
   * - ``scripts/scan_shift.sh`` on the ECO netlist
     - pass
     - 10 passed, 0 failed
   * - ``scripts/xcheck.sh`` on the ECO netlist
     - pass
     - 34 passed, 0 failed
   * - ``scripts/check_views.sh``
     - pass
     - 42 passed, 0 failed; the LEF is byte for byte the base's (``cmp``)

make's own verdict
------------------

``make -j2 signoff`` ended at 17:41, 4 h 30 min after it started, with::

  failed: clock_tree clock_tree-b

the clock tree check of each revision, the target that stays open
(``signoff/pending``). Every other step passed: both whole sign-off runs,
the base at 12.121 ns, the ECO round and its instance share, the scan
shift, four-state and floorplan checks and the views of both revisions.
The run took 45 minutes longer than r13's 3 h 45 min (2 h 10 min to the
base's GDS against 2 h 0 min; run r16, of 58a6ccf, reached it in 1 h
43 min); the cause of the spread in run time was not looked into.

What r18 shows
--------------

From an empty build folder, ``make signoff`` at d7448bd repeats run r17's
figures in every stage and gives SIGNOFF PASS at ``ace`` and ``ace-eco``
from make itself. This is release 1.1. The clock tree is the one target
still missed: 3.806 ns and 0.958 ns against 3.3 ns and 0.7 ns.
