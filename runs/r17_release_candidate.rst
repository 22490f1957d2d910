Run r17: both revisions on r16's routed base, the route repair mended
=====================================================================

Run r17 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in run r16's clone and build folder, brought to
commit 8c3af03, started at 09:46. Commit 8c3af03 differs from r16's 58a6ccf
in ``flow/slew_fix.tcl``, ``flow/route_edit.tcl``,
``flow/route_repair.tcl`` and ``eco/eco.tcl``: each SRAM output's net is
read on its own, and a pin is buffered from 15% under its capacitance limit
(run r16, Cause). The stamps, which hash each stage's inputs, found every
stage up to the extraction unchanged, so make started at the route repair
and took the databases before it from r16, a clean checkout's run of the
same scripts at the same thread counts. r17 is therefore not a run from an
empty build folder, which a release asks for, and it is not release 1.1;
it gives every verdict of both revisions from make itself.

The base: route repair to GDS
-----------------------------

``flow/route_repair.tcl`` (14 threads), 09:46 to 10:13
(``build/flow/logs/route_repair.log``)::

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
  step detailed_route: 9.5 min
  [INFO GRT-0015] Inserted 15 diodes.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.731 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.242 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst -0.050 ns, total -1.025 ns, 51 failing endpoints
  after slew slow: 0 pins over 0.750 ns

The stage's report (``build/flow/reports/route_repair_macro_capacitance.txt``)
lists all 640 SRAM outputs with their limit and load; the two buffered
pins read 27.64 and 25.06 fF, the next 17.66 fF. As in r16, the after
figures read one extraction with the maximum rules at both corners, so the
fast hold figure is not the fast corner's; sign-off's is below. The final
database and GDS were written at 10:14.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 10:14 to
11:19::

  SIGNOFF PASS ace: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass
     - bench 16 of 16 (latency 45,000 cycles, 43,429 a symbol); coverage 100% of lines and branches; mutants 26 of 30, 19 of 20 in control logic; gatesim 24 of 24; routing 6 of 6; antenna 1 of 1; drc 0 violations; lvs 11 of 11 (716,257 instances, 151,507 nets, 206 ports); slack 36 of 36; clocks 16 of 16 (worst clock pin 145.86 ps at typical); electrical 19 of 19 (worst slew 0.640 ns at an SRAM address input, worst SRAM output load 17.53 fF of 27.56 fF); goals 5 of 5
   * - record
     - not applicable
     - 15 figures written to ``runs/signoff.csv`` by this run, not compared
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - no lock folder beside the clone; nothing frozen in the base; no committed view to rebuild; no hardened block; no fault listed

Figures of the run (``build/signoff/ace/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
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
     - none
     - none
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

The scan input buffers moved the placement from release 1.0's, and with it
the clock tree's sinks: the clocks check's skew figure grew from 0.792 to
0.916 ns.

The base at 12.121 ns
---------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.307 ns at the slow
corner and hold +0.048 ns at the fast one.

The base: own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` (both modes, slow corner, extracted)
     - fail
     - core_clk 11,368 sinks: 2.849 to 3.806 ns, mean 3.310 ns, skew 0.958 ns; SRAM clock pins 2.903 to 3.408 ns; axil_clk 135 sinks: 2.941 to 2.979 ns (skew 0.038 ns), mean 0.350 ns before the core mean; port registers: stream in -0.084 ns, stream out -0.041 ns from the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed; chains of 1,621 (0 to 5), 1,622 (6) and 135 (7) flops
   * - ``scripts/xcheck.sh``, synthesized and final netlists
     - pass
     - 34 passed, 0 failed on each
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 82 passed, 0 failed

The clock tree
--------------

The tree stage is release 1.0's, but the placement under it moved with the
scan input buffers, and the routed tree reads 0.13 ns later at its latest
sink and 0.13 ns wider than r13's (3.677 and 0.829 ns). Read level by level
(``scripts/tree_levels.tcl`` on the final database with the clock tree
check's extraction, then ``scripts/tree_levels.py``), the latest 1% of
sinks all hang under one tap, ``clk_tap_buffer_2_1_1``, as in r13, and
the levels that make the difference are the same::

  group     level         cell        fanout   pins   wire slew in wire dl cell dl arrives
  earliest  tap           clkinv_16      6.0    245     95   0.332   0.025   0.423   1.911
  earliest  sub-tap       clkinv_16      4.5     19     25   0.343   0.014   0.201   2.348
  earliest  gate clone    sdlclkp_4      6.4     11     10   0.095   0.001   0.381   2.523
  earliest  register pin                                     0.119   0.001           2.905
  latest    second level  clkinv_16      4.0    163    207   0.430   0.053   0.473   1.633
  latest    tap           clkinv_16      6.0    245    373   0.410   0.080   0.656   2.186
  latest    sub-tap       clkinv_16     10.0     42     99   0.633   0.024   0.408   2.867
  latest    gate clone    sdlclkp_4      9.2     16     14   0.231   0.003   0.466   3.273
  latest    register pin                                     0.166   0.001           3.734

The tap of the dense engine column drives 373 fF of wire, and its sub-taps
of ten leaves see a 0.633 ns input slew. ``signoff/pending`` carries this
figure beside release 1.0's.

.. image:: r17_routed.png

The final database of the base (``flow/picture.tcl`` on the run's final
database, reduced to 24 colors).

The B stepping: ECO round r17-e1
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
  eco_1: 0 resized, 2 added, 0 removed, 0 moved of 158324 cells
  eco_1: 4 nets to route
  after setup slow: worst 0.585 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.261 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.005 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

No path failed at 12.121 ns; the two hold buffers went to endpoints inside
the round's 0.05 ns hold margin. Every SRAM output read under 85% of its
limit on sign-off's extraction. The instance share
(``scripts/eco_share.tcl``): 2 of 158,324 standard cells (0.001%), 2
added; ECO share PASS.

The B stepping: sign-off and own checks
---------------------------------------

``signoff run signoff/ace_eco.toml -j 8 --record --out
build/signoff/ace-eco`` from make, after the base's sign-off had released
the turn-taking lock, 11:19 to 12:32::

  SIGNOFF PASS ace-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B stepping, r17
   * - setup slack at 12.121 ns, slow, typical and fast
     - +0.307, +3.474, +4.435 ns
   * - hold slack, fast, typical and slow
     - +0.051, +0.088, +0.244 ns
   * - pins over the slew, capacitance or fanout limits
     - none; worst slew 0.640 ns at an SRAM address input, worst SRAM output 17.53 fF
   * - frozen
     - 9 of 9 items, 0 changes
   * - lvs
     - 11 of 11 (716,257 instances, 151,509 nets, 206 ports)
   * - power at typical on the workload
     - 162.6 mW (76.2 mW SRAMs, 25.5 mW clock)
   * - static IR drop, VDD
     - 0.577% (10.4 mV)

make then ran the own checks on the ECO database: ``scripts/clock_tree.sh``
at 12.121 ns fails with the base's figures (2.849 to 3.806 ns, skew
0.958 ns; the tree is frozen), ``scripts/scan_shift.sh`` passed 10 of 10
and ``scripts/xcheck.sh`` 34 of 34. The base's views (``make views`` with
the sign-off SPEF) passed ``scripts/check_views.sh``, 42 of 42, and so did
the B stepping's, 42 of 42. make ended at 12:54 with ``failed: clock_tree
clock_tree-b``, the clock tree check of each revision; every other step
passed.

What r17 shows
--------------

With the SRAM outputs read net by net, both revisions have SIGNOFF PASS
from make, on r16's stages up to the extraction. A release asks for the
same from an empty build folder; that run of 8c3af03 or later has not been
made.
