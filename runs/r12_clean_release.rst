Run r12: both revisions from a clean checkout
=============================================

Run r12 is ``make signoff`` from a clean checkout of commit 3734efe with an
empty ``build`` folder: synthesis to GDS of the base, its whole sign-off in
both modes, the slack at 12.121 ns, the own checks and the hand-off views,
and beside them the B stepping's ECO round, its sign-off and its views.
It is the first routed run of the route repair as fa3259e makes it
(driver sizing and split buffers on the extracted wires, no
``repair_design``, a buffer beside each SRAM output over its capacitance
limit) and of the slew repair's lookup fix of e94655e.

How it ran
----------

``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in a fresh clone, its ``build`` a link to an
empty folder, started at 10:16. ``SIGNOFF_RECORD=--record`` makes the
whole sign-off runs of both revisions write their figures to
``runs/signoff.csv``; the record check is then not applicable in that run
("figures were written, not compared"). The file committed with this
record holds the base's 15 figures as r12's base sign-off wrote them; the
B stepping's sign-off had not ended, so it wrote none.

The base: stages
----------------

Every stage up to the route repair's first report gave the same figures as
run r11, whose stages ran from the same scripts at the same thread counts
(r11 kept r10's synthesis to placement repair and rebuilt from the tree
stage on); this run rebuilt them all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis, floorplan, grid, scan, placement, stitching
     - 10:24
     - -21.48 after global placement
     - +0.14
     - 45% at the floorplan, 47% placed; 76 port buffers
   * - repair after placement
     - 10:35
     - +1.02
     - +0.07
     - 8,865 buffers in 7,194 nets; 50%
   * - designed clock tree and its repair
     - 10:46
     - +0.84
     - +0.05
     - 52 hold buffers; 50%
   * - global route and its repair
     - 11:15
     - +0.58
     - +0.05
     - 0 overflow, 32.72% of the resources; 51%
   * - detailed route
     - 12:40
     -
     -
     - 74,289 violations after the first pass, then 0; two antenna rounds (97 nets, 171 diodes; 4 nets, 12 diodes) left 0
   * - extraction, slow and fast
     - 12:42
     -
     -
     - OpenRCX, maximum and minimum rules
   * - route repair
     - 13:24
     - +0.711 before, +0.371 after
     - +0.040 before, +0.021 after
     - see below
   * - final and GDS
     - 13:25
     -
     -
     - GDS of 234 MB; 6.94 m of wire, 1,073,707 vias

Slack up to global route is the flow's, at 12.594 ns on its estimates.
From a clean checkout the base took 3 hours 9 minutes to GDS.

Route repair
------------

``flow/route_repair.tcl`` (14 threads) on the routed database and its two
extractions (``build/flow/logs/route_repair.log``)::

  before setup slow: worst 0.711 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.194 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.040 ns, total 0.000 ns, 0 failing endpoints
  [INFO ANT-0002] Found 0 net violations.
  slew pass 1: buffer route_repair_slew_buffer_0 at (1145.0, 299.1) on store_p0_wdata[80]
  ...
  slew repair: 107 drivers swapped, 10 buffers, 0 pins left over 0.675 ns
  macro output buffer at u_engine/u_grid_bank_0.u_macro/dout1[0] (1920.23 517.4) on net u_engine/u_grid_bank_0.p1_dout[0]
  route_repair: 1 buffers at macro outputs over their capacitance limit
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 5 hold buffers.
  route_repair: 0 buffers at macro pins against antenna misses
  route_repair: 105 resized, 16 added, 0 removed, 0 moved of 158190 cells
  route_repair: 329 nets to route
  step detailed_route: 19.8 min
  [INFO ANT-0002] Found 2 net violations.
  [INFO GRT-0015] Inserted 3 diodes.
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.371 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.239 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.021 ns, total 0.000 ns, 0 failing endpoints

The slew pass split ``store_p0_wdata[80]``, the net that r11's lookup
missed, and nine more nets, and sized up 107 drivers; on the extraction
it read no pin over 0.675 ns. As in r11, the after figures read one
extraction with the maximum rules at both corners, so the fast hold figure
is not the fast corner's; sign-off's is below.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 13:25 to
15:03::

  SIGNOFF FAIL ace (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals
     - pass
     - bench 16 of 16 (latency 45,000 cycles, 43,429 a symbol); coverage 100% of lines and branches; mutants 26 of 30, 19 of 20 in control logic; gatesim 24 of 24; rtl 7 of 7; routing 6 of 6 (0 router violations); antenna 1 of 1; drc 0 violations; lvs 11 of 11; slack 36 of 36; clocks 16 of 16 (worst clock pin 145.6 ps at typical); goals 5 of 5
   * - electrical
     - fail
     - 14 pins over the 0.75 ns slew limit at the slow corner in both modes, on two nets behind the route repair's split buffers (below); no pin over its capacitance or fanout limit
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
     - r12
     - r11
   * - setup slack, slow corner, functional mode
     - +0.932 ns
     - +0.931 ns
   * - setup slack, typical and fast
     - +3.691 ns, +4.798 ns
     - +3.691 ns, +4.798 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.054, +0.099, +0.234 ns
     - +0.054, +0.099, +0.234 ns
   * - pins over the slew limit (slow corner)
     - 14, worst 0.877 ns
     - 32, worst 1.05 ns
   * - SRAM output over its capacitance limit
     - none
     - ``dout1[0]``, 50.4 fF against 27.56 fF
   * - placed standard cells, utilization
     - 158,209, 50.66%
     - 158,208, 50.66%
   * - wire
     - 6.94 m, 1,073,707 vias
     - 6.95 m, 1,073,791 vias
   * - power at typical on the workload
     - 157.8 mW (74.7 mW SRAMs, 24.6 mW clock)
     - 157.8 mW
   * - static IR drop
     - 0.558% (10.0 mV)
     - 0.558%
   * - clock skew figure of the clocks check, slow corner
     - 0.795 ns
     -

The 14 slew pins (``timing/func/ss_100C_1v60/max_slew.rpt`` of the run)
lie on two nets, each driven by a ``buf_8`` that the route repair's slew
pass had put halfway to the loads of a driver already at its largest size:

- ``route_repair_slew_net_910081`` (buffer ``route_repair_slew_buffer_910082``
  on the ``scan_enable`` branch ``scan_enable_branch_net_23648``, split in
  the second pass): six ``scan_enable_leaf`` inputs and six diodes, at up
  to 0.877 ns;
- ``route_repair_slew_net_510077`` (buffer ``route_repair_slew_buffer_510078``
  on ``net253``, which feeds the ``scan_out`` gates' enable):
  ``wire9490/A`` at 0.765 ns and one diode.

The slew pass judged the new nets before they had wires, and the stage did
not read slew again after routing them. On r12's final database with
sign-off's slow extraction, the same two buffers as ``buf_12`` read 0.701
and 0.611 ns at their worst loads, and as ``buf_16`` 0.649 and 0.565 ns
(a scratch STA run, wires unchanged). The change that follows this run
makes the split buffer a ``buf_16`` and lists, in the round's closing
report, every pin over 0.75 ns on the round's own extraction.

The base at 12.121 ns
---------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.459 ns at the slow
corner and hold +0.054 ns at the fast one, so the base already meets the B
stepping's period with no failing endpoint.

The base: own checks
--------------------

make ran them after the base sign-off; the same commands were also run by
hand on the final database at 13:30, while the sign-off ran, into a folder
of their own, with the same results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` (both modes, slow corner, extracted)
     - fail
     - core_clk 11,368 sinks: 2.849 to 3.681 ns, mean 3.273 ns, skew 0.832 ns; SRAM clock pins 2.927 to 3.348 ns; axil_clk 135 sinks: 2.927 to 2.968 ns (skew 0.041 ns), mean 0.324 ns before the core mean; port registers: stream in -0.126 ns, stream out -0.083 ns from the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed; chains of 1,621 (0 to 5), 1,622 (6) and 135 (7) flops; 3,308 shift cycles
   * - ``scripts/xcheck.sh``, synthesized and final netlists
     - pass
     - 34 passed, 0 failed on each
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 82 passed, 0 failed
   * - ``scripts/check_views.sh`` (``make views``)
     - pass
     - 42 passed, 0 failed: the LEF, the Liberty models of the slow, typical and fast corners (each written in a session of its own), both netlists linked, every net annotated from each corner's SPEF, each mode's SDC

.. image:: r12_routed.png

The final database of the base (``flow/picture.tcl``, reduced to 24
colors).

The B stepping: ECO round r12-e1
--------------------------------

``eco/eco.tcl`` on the base's final database at 12.121 ns, seven threads,
reading ``signoff run signoff/ace.toml --only parasitics`` on the same
database (``build/eco/logs/eco_1.log``)::

  before setup slow: worst 0.271 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.234 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.057 ns, total 0.000 ns, 0 failing endpoints
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  slew repair: 0 drivers swapped, 0 buffers, 0 pins left over 0.712 ns
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  eco_1: 1 resized, 2 added, 0 removed, 0 moved of 158209 cells
  eco_1: 5 nets to route
  step detailed_route: 20.4 min
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.655 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.264 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.042 ns, total 0.000 ns, 0 failing endpoints

No path failed at 12.121 ns on sign-off's extraction, so the round repaired
slew alone: its ``repair_design``, 5% below the limit, found the two nets
behind the base's split buffers, resized ``route_repair_slew_buffer_910082``
and added ``load_slew10089`` and ``load_slew10090``. The after figures are
on the round's own extraction with the platform's rules, not sign-off's.
The instance share (``scripts/eco_share.tcl``): 3 of 158,209 standard
cells (0.002%), 1 resized and 2 added; ECO share PASS.

The B stepping: sign-off
------------------------

``signoff run signoff/ace_eco.toml -j 8 --record`` from make, started
after the instance share at about 14:18. It had not ended when the run was cut off,
its DRC still running after 70 minutes, so it has no verdict line; but its
electrical check had already failed, so the B stepping is not signed off
by this run. Every other check that had ended passed, among them slack (36
of 36 at 12.121 ns), clocks, frozen (10 of 10), antenna, routing, ir, lvs,
rtl, gatesim and mutants.

electrical failed on the two nets that the round had buffered
(``timing/func/ss_100C_1v60/max_slew.rpt`` of the run): 15 pins over the
limit at the slow corner and 3 at typical, in both modes. ``repair_design``
had sized its two buffers on wire-load estimates (EST-0027), since the
round's new nets have no extracted wires:

- ``load_slew10090``, a ``clkbuf_2``, now drives ``wire9490`` (a
  ``clkbuf_16``) and a diode at the far end of the net, at 1.785 ns
  (1.067 ns at typical); the base read 0.765 ns there;
- ``load_slew10089``, a ``buf_6``, took part of the ``scan_enable``
  branch, whose leaves read up to 1.014 ns (base: 0.877 ns).

The same fault was found in the base's route repair after run r11, which
is why fa3259e had left ``repair_design`` out of that round; the ECO round
had kept it.

Changes after this run
----------------------

- 1e885d1: the route repair's split buffers are ``buf_16``, and the round's
  closing report lists every pin over 0.75 ns on the round's own
  extraction.
- 6e4352d: the ECO round leaves ``repair_design`` out and repairs slew by
  driver sizing and ``buf_16`` split buffers on sign-off's extraction.

Both were tried as scratch runs on r12's databases, six threads each, beside
the sign-off runs:

- The route repair of 1e885d1 on r12's routed base and its two
  extractions: the slew pass
  swapped 107 drivers and split 10 nets with ``buf_16``, leaving no pin over
  0.675 ns before routing (the same count as in r12); its detailed route
  and antenna rounds were still running when the runs were cut off, so its closing slew
  list is not yet read.
- The ECO round of 6e4352d on r12's final base and sign-off's extraction:
  the slew pass swapped ``route_repair_slew_buffer_910082`` and
  ``route_repair_slew_buffer_510078`` from ``buf_8`` to ``buf_12`` and left
  no pin over 0.712 ns; 2 cells resized, none added, 4 nets to route.
  Detailed route 22.6 minutes, no antenna net; on the round's own
  extraction (the platform's rules) setup +0.511 ns, hold +0.264 ns slow
  and +0.042 ns fast, and ``after slew slow: 0 pins over 0.750 ns``.

Neither has been through a sign-off run.
