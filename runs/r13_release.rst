Run r13: release 1.0, both revisions from a clean checkout
==========================================================

Run r13 is ``make signoff`` from a clean checkout of commit 350c12e with an
empty ``build`` folder: synthesis to GDS of the base, its whole sign-off in
both modes, the slack at 12.121 ns, the own checks and the hand-off views,
and beside them the B stepping's ECO round, its sign-off and its views.
It is the first routed run of the route repair's ``buf_16`` split buffers
and closing slew report (1e885d1) and of the ECO round without
``repair_design`` (6e4352d). Commit 350c12e differs from run r12's 3734efe
in the scripts of those two changes (``flow/slew_fix.tcl``,
``flow/route_edit.tcl``, ``eco/eco.tcl``), in run records and documents, in
``runs/signoff.csv`` and in ``signoff/pending``, whose electrical rows of
both revisions it drops.

How it ran
----------

``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in a fresh clone, its ``build`` a link to an
empty folder, started at 16:22 on a machine of 15 cores and 47 GB.
``SIGNOFF_RECORD=--record`` makes the whole sign-off runs of both revisions
write their figures to ``runs/signoff.csv``; the record check is then not
applicable in that run ("figures were written, not compared"). The file
committed with this record holds the figures as r13's sign-off runs wrote
them.

The base: stages
----------------

Every stage up to the route repair's slew pass gave the same figures as
runs r11 and r12, from the same scripts at the same thread counts. The
stages ran faster than r12's on this machine: 1 hour 59 minutes to GDS
against 3 hours 9 minutes, detailed routing 53 minutes against 85.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis, floorplan, grid, scan, placement, stitching
     - 16:28
     - -21.48 after global placement
     - +0.14
     - 45% at the floorplan, 47% placed
   * - repair after placement
     - 16:35
     - +1.02
     - +0.07
     - 50%
   * - designed clock tree and its repair
     - 16:43
     - +0.84
     - +0.05
     - 50%
   * - global route and its repair
     - 17:05
     - +0.58
     - +0.05
     - 0 overflow, 32.72% of the resources; 51%
   * - detailed route
     - 17:58
     -
     -
     - 74,289 violations after the first pass, then 0; two antenna rounds (97 nets, 171 diodes; 4 nets, 12 diodes) left 0
   * - extraction, slow and fast
     - 17:59
     -
     -
     - OpenRCX, maximum and minimum rules
   * - route repair
     - 18:19
     - +0.711 before, +0.520 after
     - +0.040 before, +0.021 after
     - see below
   * - final and GDS
     - 18:21
     -
     -
     - GDS of 234 MB; 6.94 m of wire

Slack up to global route is the flow's, at 12.594 ns on its estimates.

Route repair
------------

``flow/route_repair.tcl`` (14 threads) on the routed database and its two
extractions (``build/flow/logs/route_repair.log``)::

  before setup slow: worst 0.711 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.194 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.040 ns, total 0.000 ns, 0 failing endpoints
  [INFO ANT-0002] Found 0 net violations.
  slew repair: 107 drivers swapped, 10 buffers, 0 pins left over 0.675 ns
  route_repair: 1 buffers at macro outputs over their capacitance limit
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 5 hold buffers.
  route_repair: 0 buffers at macro pins against antenna misses
  route_repair: 105 resized, 16 added, 0 removed, 0 moved of 158190 cells
  route_repair: 329 nets to route
  step detailed_route: 8.1 min
  [INFO ANT-0002] Found 1 net violations.
  [INFO GRT-0015] Inserted 2 diodes.
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.520 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.239 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.021 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

The slew pass made the same choices as in r12 (107 drivers one size up,
the same ten nets split, among them ``net253`` and, in its second pass,
the ``scan_enable`` branch), now with ``buf_16`` split buffers, and the
``dout1[0]`` output buffer. The closing report, new in 1e885d1, read no
pin over 0.75 ns on the round's own extraction. The after figures read
one extraction with the maximum rules at both corners, so the fast hold
figure is not the fast corner's; sign-off's is below.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 18:21 to
19:19::

  SIGNOFF PASS ace: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass
     - bench 16 of 16 (latency 45,000 cycles, 43,429 a symbol); coverage 100% of lines and branches; mutants 26 of 30, 19 of 20 in control logic; gatesim 24 of 24; rtl 7 of 7; routing 6 of 6 (0 router violations); antenna 1 of 1; drc 0 violations (236 KLayout rules); lvs 11 of 11 (716,039 instances, 151,449 nets, 206 ports); slack 36 of 36; clocks 16 of 16 (worst clock pin 145.6 ps at typical); electrical 19 of 19; goals 5 of 5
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
     - r13
     - r12
   * - setup slack, slow corner, functional mode
     - +0.933 ns
     - +0.932 ns
   * - setup slack, typical and fast
     - +3.691 ns, +4.798 ns
     - +3.691 ns, +4.798 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.054, +0.099, +0.234 ns
     - +0.054, +0.099, +0.234 ns
   * - pins over the slew limit (slow corner)
     - none; worst ``u_engine/u_grid_bank_1.u_macro/addr0[6]`` 0.610 ns
     - 14, worst 0.877 ns
   * - pins over the capacitance or fanout limit
     - none; worst ``dout1[28]`` of ``u_grid_bank_0`` 19.94 fF against 27.56 fF
     - none
   * - placed standard cells, utilization
     - 158,208, 50.66%
     - 158,209, 50.66%
   * - wire
     - 6.94 m, 1,073,603 vias
     - 6.94 m, 1,073,707 vias
   * - power at typical on the workload
     - 157.8 mW (74.7 mW SRAMs, 24.6 mW clock)
     - 157.8 mW
   * - static IR drop, VDD and VSS
     - 0.558% (10.0 mV), 0.555%
     - 0.558%, 0.555%
   * - clock skew figure of the clocks check, slow corner
     - 0.792 ns
     - 0.795 ns
   * - mean clock arrival, slow corner: core_clk, axil_clk
     - 3.122 ns, 2.808 ns
     -

The 14 slew pins of r12 lay behind two split buffers, which are now
``buf_16``; sign-off read none over the limit, and the worst slew pin is an
SRAM address input.

The base at 12.121 ns
---------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.460 ns at the slow
corner (+3.431 ns typical, +4.538 ns fast) and hold +0.054 ns at the fast
one, so the base already meets the B stepping's period with no failing
endpoint.

The base: own checks
--------------------

make ran them after the base sign-off, on the final database and netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` (both modes, slow corner, extracted)
     - fail
     - core_clk 11,368 sinks: 2.849 to 3.677 ns, mean 3.272 ns, skew 0.829 ns; SRAM clock pins 2.927 to 3.348 ns; axil_clk 135 sinks: 2.927 to 2.968 ns (skew 0.041 ns), mean 0.324 ns before the core mean; port registers: stream in -0.126 ns, stream out -0.083 ns from the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed; chains of 1,621 (0 to 5), 1,622 (6) and 135 (7) flops
   * - ``scripts/xcheck.sh``, synthesized and final netlists
     - pass
     - 34 passed, 0 failed on each
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 82 passed, 0 failed
   * - ``scripts/check_views.sh`` (``make views``, the sign-off run's SPEF copied)
     - pass
     - 42 passed, 0 failed: the LEF, the Liberty models of the slow, typical and fast corners (each written in a session of its own), both netlists linked, every net annotated from each corner's SPEF, each mode's SDC

The clock tree misses its targets by the same margin as in r11 (3.677 ns
and 0.829 ns); r12's 3.681 ns came from its route repair's diodes. The
target stays open after three attempts (``signoff/pending``).

.. image:: r13_routed.png

The final database of the base (``flow/picture.tcl``, run by hand on the
run's final database with the command of ``make picture``, reduced to 24
colors).

The B stepping: ECO round r13-e1
--------------------------------

``eco/eco.tcl`` on the base's final database at 12.121 ns, seven threads,
reading ``signoff run signoff/ace.toml --only parasitics`` on the same
database (``build/eco/logs/eco_1.log``)::

  before setup slow: worst 0.419 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.234 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.057 ns, total 0.000 ns, 0 failing endpoints
  [INFO ANT-0002] Found 0 net violations.
  slew pass 1: u_engine/_065578_ sky130_fd_sc_hd__nand2_1 -> sky130_fd_sc_hd__nand2_2
  slew repair: 1 drivers swapped, 0 buffers, 0 pins left over 0.712 ns
  eco_1: 0 buffers at macro outputs over their capacitance limit
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  eco_1: 0 buffers at macro pins against antenna misses
  eco_1: 1 resized, 0 added, 0 removed, 0 moved of 158208 cells
  eco_1: 3 nets to route
  step detailed_route: 9.7 min
  [INFO ANT-0002] Found 0 net violations.
  after setup slow: worst 0.551 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.264 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.041 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

No path failed at 12.121 ns on sign-off's extraction, so the round had no
timing to repair. Its slew pass, 5% under the limit, sized up one NAND2
driver; ``repair_design`` no longer runs (6e4352d), and no buffer was
added. The after figures are on the round's own extraction with the
platform's rules, not sign-off's. The round started at 18:34, after sign-off's
extraction of the base; its database was written at 18:48, and its final
database and GDS at 18:51. The instance share
(``scripts/eco_share.tcl``): 1 of 158,208 standard cells (0.001%), 1
resized (one fill cell beside it changed too, and fill is left out of the
share); ECO share PASS.

The B stepping: sign-off
------------------------

The ``ace-eco`` sign-off that make started at 18:51, beside the base's,
did not end: at 19:09 the kernel's out-of-memory killer ended its own
process (14.2 GB resident) while the base's sign-off (11.8 GB), its
KLayout DRC (6.2 GB), Magic and OpenROAD processes of both runs held most
of the machine's 47 GB. make listed ``signoff-eco`` as failed and went on
to the B stepping's views. The orphaned KLayout of the killed run was
stopped by its process id.

The same command, ``signoff run signoff/ace_eco.toml -j 8 --record --out
build/signoff/ace-eco``, was then run by hand in the same clone at 19:25,
once the base's sign-off had ended, on the same ECO database and the same
frozen table, which the instance share had written; it ended at 20:29::

  SIGNOFF PASS ace-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass
     - slack 36 of 36 at 12.121 ns; electrical 19 of 19 (worst slew 0.610 ns at an SRAM address input); frozen 10 of 10 (0 changes of logic, placement outside the except list, clock tree, ports, pins, outline, met5 and via4); lvs 11 of 11 (716,038 instances); drc 0 violations; goals 6 of 6 (period 12.121 ns)
   * - record
     - not applicable
     - 15 figures written to ``runs/signoff.csv``, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - B stepping, r13
   * - setup slack at 12.121 ns, slow, typical and fast
     - +0.460, +3.431, +4.538 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.054, +0.099, +0.234 ns
   * - pins over the slew, capacitance or fanout limits
     - none
   * - power at typical on the workload
     - 162.6 mW (76.2 mW SRAMs, 25.6 mW clock)
   * - static IR drop, VDD and VSS
     - 0.577% (10.4 mV), 0.574% (10.3 mV)
   * - mean clock arrival, slow corner: core_clk, axil_clk
     - 3.122 ns, 2.808 ns
   * - clock skew figure of the clocks check, slow corner
     - 0.792 ns

The one resized NAND2 lies on no worst path, so the B stepping's slack is
the base's at 12.121 ns.

The B stepping: own checks and views
------------------------------------

make's ``signoff-b`` built the B stepping's views after the killed sign-off
run, with each corner's SPEF extracted afresh by the views' fallback
(OpenRCX with the platform's via resistances), since the Makefile of
350c12e gives that step no sign-off parasitics; ``scripts/check_views.sh``
passed 42 of 42. Once the ``ace-eco`` sign-off had passed, the views were
built again by hand from the same database with its SPEF copied (``make
views REVISION=b HANDOFF_FINAL=build/eco HANDOFF_PERIOD=12.121
HANDOFF_PARASITICS=build/signoff/ace-eco/parasitics``, the first views kept
aside), and read back; these are the release's views.

``scripts/clock_tree.sh`` (``CLOCK_TREE_DB`` on the ECO database,
``PERIOD=12.121``), ``scripts/scan_shift.sh`` and ``scripts/xcheck.sh`` on
the ECO netlist were run by hand after make, since the Makefile of 350c12e
runs them on the base alone.

.. list-table::
   :header-rows: 1

   * - Check, B stepping
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` at 12.121 ns (both modes, slow corner, extracted)
     - fail
     - the base's figures, as the tree is frozen: core_clk 2.849 to 3.677 ns, mean 3.272 ns, skew 0.829 ns; axil_clk 2.927 to 2.968 ns, mean 0.324 ns before the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed
   * - ``scripts/xcheck.sh``
     - pass
     - 34 passed, 0 failed
   * - ``scripts/check_views.sh``, fallback SPEF (make)
     - pass
     - 42 passed, 0 failed
   * - ``scripts/check_views.sh``, sign-off SPEF (by hand)
     - pass
     - 42 passed, 0 failed; the LEF is byte for byte the base's

make's own verdict
------------------

``make -j2 signoff`` ended at 20:07 with ``failed: clock_tree
signoff-eco``: the clock tree check of the base, a target missed after
three attempts, and the killed ``ace-eco`` sign-off, which then passed when
run again by hand. Every other step passed.

Changes after this run
----------------------

- The two whole sign-off runs take turns (``flock`` on a lock file in the
  sign-off folder), while the ECO round, own checks and views still run
  beside them.
- The B stepping's views copy the ``ace-eco`` sign-off run's SPEF, as the
  base's views copy the base's.

The B stepping again, from make at cf0874a
------------------------------------------

To try those changes, the release clone was brought to commit cf0874a
(which adds them and this record) and ran ``make signoff-b NUM_CORES=8
ROUTE_CORES=14 ECO_CORES=7`` at 20:44, without ``--record``, the release's
sign-off folder and B views kept aside. The stamps found the ECO round and
its final database current, so make went straight to the instance share
(1 of 158,208, PASS) and the ``ace-eco`` sign-off behind its lock, which
ended at 21:38::

  SIGNOFF PASS ace-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its record check compared its figures with the ``runs/signoff.csv``
committed above and passed (17 of 17 items). make then ran the clock tree
check on the ECO database (fail, 3.677 ns and 0.829 ns, both modes), the
scan shift (10 passed, 0 failed) and the four-state check (34 passed, 0
failed), and built the B stepping's views with the sign-off SPEF of all three corners
copied: ``scripts/check_views.sh`` 42 passed, 0 failed. make ended at 21:57
with ``clock_tree-b`` as its only failed step, the target that stays open.
The turn-taking lock had no second run to wait for here, so its effect on
memory is not yet shown by a whole ``make -j2 signoff``.
