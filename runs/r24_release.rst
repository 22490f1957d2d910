Run r24: release 1.3, both revisions from a clean checkout
==========================================================

Run r24 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in a fresh clone of commit 84d3c81, its
``build`` a link to an empty folder, started at 21:30 on a machine of 15
cores and 47 GB. At 22:44, during detailed routing, the clone was moved to
commit 08631ee (section The clone moved to 08631ee); the route repair, the
first stage that reads a file that 08631ee changes, started after that, so
every database of the run is 08631ee's. Every verdict below comes from that
one make command, and no step was run again by hand.

Commit 08631ee holds release 1.2's RTL, macros, pins, outline, power grid
and clock tree. Against release 1.2 (ad553d8, run r20) it adds:

- a driver chain at each of the 172 driven SRAM address pins
  (``flow/sram_drivers.tcl``, 6ec92ae), and sign-off holds those pins to
  the 0.04 ns of the macros' Liberty view, with the macro-pin waiver gone
  from both sign-off configurations;
- in the route repair and the ECO rounds (``flow/slew_fix.tcl``,
  ``flow/route_edit.tcl``, 84d3c81 and 08631ee): a net whose driver is the
  largest of its family is split by groups of loads, with a ``buf_16``
  repeater chain to each group more than 150 um from the driver; after
  routing, the round extracts its own wires in separate sessions and, while
  pins read over 0.75 ns, runs up to two further passes;
- the SDC read again once the parasitics are loaded, in the route repair,
  the ECO rounds, the global route and the tree stage (7a6fae7, run r21);
- the floorplan check on the B stepping's database in ``make signoff``
  (d46b121).

.. image:: r24_routed.png
   :alt: Routed base of run r24, macros in two rows, logic in the band

The clone moved to 08631ee
--------------------------

84d3c81 extracted each pass of the route repair and ECO rounds in the
round's own OpenROAD session and then wrote the round's database. A trial
of 84d3c81's route repair on r23's trimmed routed database and its
extraction (``openroad -threads 6``, outside make) read 0 pins over 0.75 ns after routing, but a second trial,
which ran the round again on that trial's database, stopped in the
detailed router with DRT-1010 (non-orthogonal wires) on nets that it had
not touched: an extraction rewrites the routed wires of the database in its
session, as the tree trim stage's comments record for run r07-e2. 08631ee
writes each pass's routed database first and extracts it in separate
sessions (``flow/extract.tcl``), as the tree trim does, and adds
``flow/extract.tcl`` to the stamps of the route repair and the ECO rounds.

``git pull`` in the clone at 22:44 took it to 08631ee while make was in
detailed routing. Of the files that 08631ee changes, ``flow/route_edit.tcl``
is read only by the route repair and the ECO rounds, and ``Makefile`` and
``eco/eco.mk`` change only those stages' stamps; the plan is not read by
the flow. Make had already
read the old Makefile, so the top-level make ran the route repair (23:06
to 23:29) with the old stamp list; the sub-make of the B stepping read the
new one, found the route repair's stamp changed by the added file, and ran
the stage again (23:30 to 23:57), beside the base's sign-off. The second
run wrote a byte-identical ``route_repair.odb``: its SHA-256
(``fec6cf5e...``) is the one in the final stage's stamp, so the final stage
and the GDS were not made again, and the base's sign-off judged the same
database. The log of the first run was overwritten by the second.

A third trial ran 08631ee's round, in a scratch copy with the check's
threshold lowered to 0.55 ns, on r23's route repair database, to exercise the further passes: the
first pass's extraction in separate sessions read 8,672 pins over 0.55 ns,
the second pass sized 1,762 drivers and inserted 200 split buffers, and
its detailed route of 5,696 nets passed its first optimization iteration with no
DRT-1010. The kernel then stopped it for want of memory (15.6 GB, beside
the release run's sign-off), so a second extraction after a further pass
and the end of the loop were not exercised. In r24 neither round needed a
further pass.

The base: stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis, floorplan, grid, scan, placement, stitching, detailed placement
     - 21:35
     -
     -
     - 136,862 cells synthesized
   * - repair after placement, with the SRAM address pin chains
     - 21:42
     -
     -
     - 172 chains
   * - fifth clock tree and its repair
     - 21:48
     -
     -
     -
   * - global route and its repair
     - 22:06
     - +0.73
     - -0.01
     - 0 overflow
   * - detailed route
     - 22:47
     -
     -
     - 0 violations, 0 antenna nets
   * - tree trim
     - 23:06
     -
     -
     - two rounds routed; round 1 kept; core_clk 2.427 to 3.099 ns, skew 0.671 ns
   * - route repair
     - 23:29
     - +0.757 before, +0.752 after
     - +0.024 before, +0.054 after (fast)
     - 108 drivers resized, 18 cells added (9 slew buffers, 6 hold buffers, 3 diodes); 0 pins over 0.75 ns after routing
   * - final and GDS
     - 23:29
     -
     -
     -

The base reached its GDS in 1 h 59 min (r23: 2 h 15 min). Every database
up to the tree trim has the size of r23's, whose inputs were the same, and
the trim's table repeats r23's figures. Slack up to global route is the
flow's, at 12.594 ns on its estimates.

Route repair (``build/flow/logs/route_repair.log``, the second run)::

  before setup slow: worst 0.757 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.024 ns, total 0.000 ns, 0 failing endpoints
  split: route_repair_slew_buffer_010134 at (638.8, 1636.3) for 2 loads 971 um from the driver at (906.6, 1418.7)
  split: route_repair_slew_buffer_110135 at (618.3, 1411.7) for 1 loads 591 um from the driver at (906.6, 1418.7)
  slew repair: 108 drivers swapped, 9 buffers, 2 pins left over 0.675 ns
  step detailed_route: 10.4 min
  step antennas: 6.2 min
  after slew slow, pass 0: 0 pins over 0.750 ns
  step extract_0: 4.9 min
  route_repair: 108 resized, 18 added, 0 removed, 0 moved of 159109 cells
  after setup slow: worst 0.752 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.054 ns, total 0.000 ns, 0 failing endpoints
  SRAM address and mask pins: 212, worst 0.0400 ns, 0 over 0.04 ns

The two ``split`` lines are r23's failing net: the scan enable driver
``load_slew9506`` (``buf_16``) and its three branch buffers. The branch
buffer 26 um from the driver stays on it; each of the other two gets its
own ``buf_16``. The legalizer put ``route_repair_slew_buffer_010134`` at
(789.8, 1638.6), 151 um east of the place asked. On sign-off's slow SPEF
(``build/signoff/ace/parasitics/ss_100C_1v60.spef``) with the kit's
Liberty views, one OpenROAD session of 2 threads after make read:

.. list-table::
   :header-rows: 1

   * - Pin, slow corner
     - r23
     - r24
   * - ``u_store_bank_1/scan_enable_branch_24650/A``
     - 0.855 ns (sign-off)
     - 0.230 ns, its buffer driving 0.105 pF of wire
   * - ``scan_enable_branch_6632/A``
     - 0.609 ns (route repair's extraction)
     - 0.120 ns
   * - driver net ``net9505``, worst load
     - 0.091 ns (route repair's extraction)
     - 0.243 ns

The round's six other split nets each had one group of loads.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 23:29 to
00:40::

  SIGNOFF PASS ace: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass
     - bench 16 of 16 (latency 45,000 cycles, 43,429 a symbol); coverage 100% of lines (1,737) and branches (993); mutants 26 of 30, 19 of 20 in control logic; gatesim 24 of 24; rtl 7 of 7; routing 6 of 6 (0 router violations); antenna 1 of 1; drc 0 violations (236 rules); lvs 11 of 11 (714,944 instances, 152,404 nets, 206 ports); slack 36 of 36; clocks 16 of 16; electrical 19 of 19; goals 5 of 5
   * - record
     - not applicable
     - figures written by this run to ``runs/signoff.csv``
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - no lock folder beside a fresh clone; nothing frozen in the base; no committed view to rebuild; no hardened block; no fault listed

Figures of the run (``build/signoff/ace/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r20 (release 1.2)
   * - setup slack, slow corner, functional mode
     - +0.876 ns
     - +0.931 ns
   * - setup slack, typical and fast
     - +3.692 ns, +4.801 ns
     - +3.676 ns, +4.786 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.053, +0.112, +0.295 ns
     - +0.030, +0.092, +0.242 ns
   * - worst slew against its limit, slow corner
     - ``u_engine/u_grid_bank_1.u_macro/addr1[4]`` 0.03998 ns of 0.04 ns
     - an SRAM address input, 0.612 ns of 0.75 ns (macro limit waived)
   * - worst SRAM output load, typical
     - 14.8 fF of 27.56 fF
     - 16.35 fF of 27.56 fF
   * - placed standard cells, utilization
     - 159,127, 50.98%
     - 158,589, 50.77%
   * - wire
     - 6.99 m, 1,082,903 vias
     - 6.99 m, 1,081,631 vias
   * - power at typical on the workload
     - 162.2 mW (74.7 mW SRAMs, 28.5 mW clock)
     - 161.7 mW (74.7 mW SRAMs, 28.4 mW clock)
   * - static IR drop, VDD and VSS
     - 0.580% (10.4 mV), 0.576%
     - 0.579% (10.4 mV), 0.575%
   * - mean clock arrival, slow corner: core_clk, axil_clk
     - 2.675 ns, 2.420 ns
     - 2.660 ns, 2.410 ns
   * - worst register clock pin slew at typical
     - 113.5 ps
     - 113.9 ps
   * - core_clk port registers from the mean, slow corner, functional and shift
     - 0.207 ns, 0.278 ns
     - 0.158 ns, 0.294 ns

The route repair read hold +0.054 ns at the fast corner on its own
extraction, sign-off +0.053 ns.

The base: own checks
--------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.403 ns at the slow
corner and hold +0.053 ns at the fast one (r20: +0.458 ns).

``scripts/clock_tree.sh`` on ``build/flow/final/ace.odb``, slow corner,
its own extraction, both modes::

  clock      sinks  flops srams  min (ns) mean (ns)  max (ns) skew (ns)
  core_clk   11368  11348    20     2.419     2.803     3.087     0.668
  axil_clk     135    135     0     2.520     2.540     2.559     0.039
  limits: insertion delay 3.300 ns, skew 0.700 ns
  clock tree, func mode: PASS
  clock tree, shift mode: PASS

Both limits hold, the skew by 32 ps (r20: 0.597 ns). The scan shift (10
of 10, eight chains, 11,483 flops, none off a chain), the four-state check
on the synthesized and final netlists (34 of 34 each), the floorplan check
(82 of 82) and the view check of the base's hand-off views (42 of 42)
pass.

The B stepping
--------------

The ECO round (``eco/eco.tcl``, 7 threads) read sign-off's SPEF of the
base at 12.121 ns (``build/eco/logs/eco_1.log``)::

  before setup slow: worst 0.403 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.052 ns, total 0.000 ns, 0 failing endpoints
  slew repair: 0 drivers swapped, 0 buffers, 0 pins left over 0.712 ns
  eco_1: 0 nets to route
  step detailed_route: 6.8 min
  after slew slow, pass 0: 0 pins over 0.750 ns
  eco_1: 0 resized, 0 added, 0 removed, 0 moved of 159127 cells
  after setup slow: worst 0.400 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.054 ns, total 0.000 ns, 0 failing endpoints
  SRAM address and mask pins: 212, worst 0.0400 ns, 0 over 0.04 ns

The base meets 12.121 ns, so the round found nothing to repair and changed
no cell. ``scripts/eco_share.tcl`` reads 0 of 159,127 standard cells
touched (0%, limit 3%): PASS.

``signoff run signoff/ace_eco.toml -j 8 --record`` from make, after the
base's sign-off, 00:40 to 01:30::

  SIGNOFF PASS ace-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.403 ns at the slow corner, +3.431 ns typical, +4.540 ns fast;
hold +0.053 ns fast, +0.112 ns typical, +0.295 ns slow, in both modes;
slack 36 of 36; electrical 19 of 19, the worst pin again
``addr1[4]`` at 0.03998 ns of 0.04 ns; frozen 9 of 9 (0 changes of
logic, placement, clock tree, ports, pins, pin order, outline, met5 and
via4); LVS 11 of 11; DRC 0 violations; IR drop VDD 0.600% (10.8 mV), VSS
0.596% (10.7 mV); 167.1 mW on the workload at typical (76.2 mW SRAMs,
29.6 mW clock). The round changed no cell, so the higher power and drop
than the base's come from the workload at the faster clock.

On ``build/eco/ace.odb`` at 12.121 ns, ``scripts/clock_tree.sh`` reads the
base's figures (core_clk 2.419 to 3.087 ns, skew 0.668 ns; axil_clk 2.520
to 2.559 ns) and passes in both modes. The scan shift on the ECO netlist
(10 of 10), the four-state check (34 of 34), the floorplan check (82 of
82) and the view check of the B stepping's hand-off views (42 of 42) pass,
and its LEF abstract is identical to the base's (``cmp`` after make).

Make ended at 01:40, 4 h 10 min after it started (r20: 4 h 14 min), with
nothing in ``build/signoff/failed-base`` or ``failed-b``. The figures of
both whole sign-off runs are in ``runs/signoff.csv``, copied from the
clone.

Notes and open points
---------------------

- The SRAM address pins meet 0.04 ns in sign-off, but the worst reads
  0.03998 ns at ``u_engine/u_grid_bank_1.u_macro/addr1[4]``, one of four
  ``addr1`` pins 0.68 um apart, with 0.02 ps of margin.
- The routed clock tree reads 91 ps later at its latest sink than r20's
  (3.099 ns before the trim, against 3.008 ns), as in r23; the cause was
  not found. Both tree limits hold, the skew by 32 ps.
- The further slew passes after routing were exercised up to the detailed
  route of the second pass only (section The clone moved to 08631ee).
- The legalizer may move a split buffer well away from the place asked
  (151 um in r24); the round reads the result after routing, but does not
  choose a free place itself.
- The rtl check again notes that 25 of 35,864 compare points, carry
  registers of the output multiplier, rest on 20,000 random cycles.
- The ECO round ran the detailed router for 6.8 minutes though it changed
  no cell.
