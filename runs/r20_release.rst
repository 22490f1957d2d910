Run r20: release 1.2, both revisions from a clean checkout
==========================================================

Run r20 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in a fresh clone of commit ad553d8, its ``build``
a link to an empty folder, started at 23:52 on a machine of 15 cores and
47 GB. It is the release run of release 1.2: every verdict below comes from
that one make command, and no step was run again by hand. Commit ad553d8
holds release 1.1's RTL, macros, pins, outline and power grid. Against
release 1.1 (d7448bd, run r18) it adds:

- the fifth clock tree in ``flow/cts.tcl`` (e1dfe12): a trunk inverter for
  each column pair, the second and first levels spread between their
  places and their loads, ``clkinv_16`` above the leaves in the five
  columns with more sinks than the mean;
- twice the default met3 spacing (``tree_spacing``) on the 144 tree nets
  from the root to the taps, in the detailed router's first pass only
  (``flow/detail_route.tcl``);
- the tree trim stage, ``flow/tree_trim.tcl`` (d67fdbc), between detailed
  routing and extraction;
- each corner extracted with its own rules in the route repair and the ECO
  rounds (d353011).

The run used the route repair and ECO scripts as they stood at ad553d8,
before the port-reference change of commit 7a6fae7 (run r21), so its
route repair and ECO round read the SDC before the parasitics.

``SIGNOFF_RECORD=--record`` makes the whole sign-off runs of both revisions
write their figures to ``runs/signoff.csv``; the record check is then not
applicable in that run. The file committed with this record holds the
figures as r20's sign-off runs wrote them.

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
     - 23:56
     -
     -
     - 136,862 cells synthesized
   * - repair after placement
     - 00:04
     - +1.02
     - +0.12
     - 50%
   * - fifth clock tree and its repair
     - 00:12
     - +0.91
     - +0.05
     - 1 root, 4 trunk, 9 first-level and 29 second-level inverters, 101 taps, 337 sub-taps, 1,919 leaves (1,570 clock gates); 74 hold buffers; 50%
   * - global route and its repair
     - 00:31
     - +0.64
     - +0.06
     - 0 overflow, 32.91% of the resources; 51%
   * - detailed route
     - 01:22
     -
     -
     - ``tree_spacing`` on 144 nets; 78,694 violations after the first pass, then 0; three antenna rounds (101 nets, 158 diodes; 3 nets, 4 diodes; 0 nets)
   * - tree trim
     - 01:40
     -
     -
     - two rounds routed; round 1 kept (below)
   * - extraction, slow and fast
     - 01:41
     -
     -
     - OpenRCX, maximum and minimum rules
   * - route repair
     - 02:02
     - +0.570 before, +0.576 after
     - see below
     - one SRAM output buffered
   * - final and GDS
     - 02:03
     -
     -
     - GDS of 236 MB

The base reached its GDS in 2 h 11 min (r18: 2 h 10 min). Slack up to
global route is the flow's, at 12.594 ns on its estimates.

Tree trim
---------

``build/flow/reports/tree_trim.txt``, core_clk at the slow corner on each
round's own max-rule extraction::

  round earliest     mean   latest     skew SRAM min SRAM max worst slew changed
  0        2.366    2.781    3.008    0.641    2.366    2.852     0.507       0
  1        2.408    2.785    3.008    0.600    2.408    2.852     0.507      10
  2        2.464    2.801    3.015    0.551    2.469    2.863     0.517       2
  round 2 raised the latest sink or the skew, so the stage ends with tree_trim_round_1.odb
  result: tree_trim_round_1.odb, core_clk 2.408 to 3.008 ns, skew 0.600 ns, SRAM pins 2.408 to 2.852 ns

Round 1 sized ten inverters down to ``clkinv_8`` (a second-level inverter,
four sub-taps and five taps) and round 2 two sub-taps (``clkinv_16`` to
``clkinv_8`` and ``clkinv_8`` to ``clkinv_4``). Round 2's what-if timing
predicted 2.433 to 3.008 ns; routed, it read 7 ps later at the latest sink,
and the stage dropped it, as its rule says. This is the first run in which
that rule acted; the trial run r19 kept both its rounds. As in r19, round 2
rerouted all 144 spaced tree nets though only four nets had changed pins;
the cause is still not known.

The routed tree before the trim, 2.366 to 3.008 ns, is within 1 ps of the
trial's 2.366 to 3.009 ns (r19, routed at 8 threads).

Route repair
------------

``flow/route_repair.tcl`` (14 threads, ``build/flow/logs/route_repair.log``)::

  before setup slow: worst 0.570 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.301 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.024 ns, total 0.000 ns, 0 failing endpoints
  slew repair: 115 drivers swapped, 9 buffers, 2 pins left over 0.675 ns
  route_repair: 1 buffers at macro outputs over their capacitance limit
  [INFO RSZ-0032] Inserted 3 hold buffers.
  route_repair: 115 resized, 13 added, 0 removed, 0 moved of 158571 cells
  step detailed_route: 9.0 min
  after setup slow: worst 0.576 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.301 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.061 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

Sign-off reads hold +0.030 ns at the fast corner on the same database: the
route repair's figure is 31 ps better, for the cause found in run r21 (the
SDC read before the parasitics), which commit 7a6fae7 removes after this
run.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 02:03 to
02:55::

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
     - r20 (release 1.2)
     - r18 (release 1.1)
   * - setup slack, slow corner, functional mode
     - +0.931 ns
     - +0.780 ns
   * - setup slack, typical and fast
     - +3.676 ns, +4.786 ns
     - +3.734 ns, +4.672 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.030, +0.092, +0.242 ns
     - +0.048, +0.086, +0.239 ns
   * - pins over the slew, capacitance or fanout limits
     - none; worst slew 0.612 ns at an SRAM address input, worst SRAM output load 16.35 fF of 27.56 fF
     - none; worst slew 0.640 ns, worst SRAM output load 17.53 fF
   * - placed standard cells, utilization
     - 158,589, 50.77%
     - 158,324, 50.66%
   * - wire
     - 6.99 m, 1,081,631 vias
     - 6.95 m, 1,073,281 vias
   * - power at typical on the workload
     - 161.7 mW (74.7 mW SRAMs, 28.4 mW clock)
     - 157.9 mW (74.7 mW SRAMs, 24.6 mW clock)
   * - static IR drop, VDD
     - 0.579% (10.4 mV)
     - 0.558% (10.0 mV)
   * - clock skew figure of the clocks check, slow corner
     - 0.548 ns
     - 0.916 ns
   * - mean clock arrival, slow corner: core_clk, axil_clk
     - 2.660 ns, 2.410 ns
     - 3.158 ns, 2.819 ns
   * - worst register clock pin slew at typical
     - 113.9 ps (limit 150 ps)
     - 145.9 ps
   * - port registers against the core mean, slow corner, functional and shift modes
     - 0.158 ns and 0.294 ns (limits 0.5 and 1.5 ns)
     - 0.261 ns and 0.439 ns
   * - LVS
     - 715,630 instances, 151,896 nets, 206 ports
     - 716,257 instances, 151,507 nets, 206 ports

The fifth tree's 481 inverters and its clkinv_16 sizes took the clock's
share of power from 24.6 to 28.4 mW.

The base at 12.121 ns
---------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.458 ns at the slow
corner and hold +0.030 ns at the fast one (r18: +0.307 ns).

The base: own checks
--------------------

``scripts/clock_tree.sh`` on ``build/flow/final/ace.odb``, slow corner,
its own extraction, both modes::

  clock      sinks  flops srams  min (ns) mean (ns)  max (ns) skew (ns)
  core_clk   11368  11348    20     2.410     2.788     3.007     0.597
  axil_clk     135    135     0     2.508     2.530     2.549     0.041
  limits: insertion delay 3.300 ns, skew 0.700 ns
  core_clk earliest u_engine/u_grid_bank_1.u_macro/clk1 2.410 ns, latest u_sequencer/u_update.entry\[0\]\[66\]$_DFFE_PP_/CLK 3.007 ns
  mean arrival axil_clk - core_clk: -0.259 ns
  clock tree, func mode: PASS
  clock tree, shift mode: PASS

The SRAM clock pins read 2.410 to 2.852 ns. The stream port registers sit
0.012 and 0.038 ns before the core mean, the register port registers
within 0.006 ns of the axil_clk mean.

The scan shift (10 of 10 items; chains of 1,621 flops on ``scan_out[0]``
to ``[5]``, 1,622 on ``[6]`` and 135 on ``axil_clk``'s ``[7]``), the
four-state check on the synthesized and final netlists (34 of 34 each),
the floorplan check (82 of 82) and the view check (42 of 42) pass.

The B stepping
--------------

The ECO round (``eco/eco.tcl``, 7 threads, from 02:03 beside the base's
sign-off) read sign-off's SPEF of the base at 12.121 ns::

  before setup slow: worst 0.351 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.301 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.061 ns, total 0.000 ns, 0 failing endpoints
  eco_1: 0 resized, 0 added, 0 removed, 0 moved of 158589 cells
  eco_1: 0 nets to route
  after setup slow: worst 0.353 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.061 ns, total 0.000 ns, 0 failing endpoints

It found no failing path and changed no cell, so ``scripts/eco_share.tcl``
reads 0 of 158,589 standard cells (0.000%, limit 3%): PASS. Its fast-corner
hold figure is the same 31 ps better than sign-off's as the route
repair's, for the same cause (run r21). The round still ran the detailed
router (7.8 minutes) on no net.

``signoff run signoff/ace_eco.toml -j 8 --record`` from make, after the
base's sign-off, ending at 03:49::

  SIGNOFF PASS ace-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every check that passed in the base passed here, and frozen passed 9 of 9
items with 0 changes each: logic, placement, clock tree, ports, pins, pin
order, outline, met5 and via4. The except list that run r13 compared as a
tenth item appears only when the round touched cells (run r19, section on
the frozen check); here it touched none.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (release 1.2)
     - r18 (release 1.1)
   * - setup slack at 12.121 ns: slow, typical, fast
     - +0.458, +3.416, +4.525 ns
     - +0.307, +3.474, +4.435 ns
   * - hold slack, fast corner
     - +0.030 ns
     - +0.051 ns
   * - power at typical on the workload
     - 166.6 mW (76.2 mW SRAMs, 29.5 mW clock)
     - 162.6 mW
   * - static IR drop, VDD and VSS
     - 0.599% (10.8 mV), 0.595%
     - 0.577%, 0.574%
   * - LVS
     - 715,630 instances, 151,896 nets, 206 ports, 0 faults
     - 716,257 instances, 151,509 nets, 206 ports

On ``build/eco/ace.odb`` at 12.121 ns, ``scripts/clock_tree.sh`` reads the
base's figures in both modes (core_clk 2.410 to 3.007 ns, skew 0.597 ns;
axil_clk 2.508 to 2.549 ns): PASS. The scan shift (10 of 10), the
four-state check on the ECO netlist (34 of 34) and the view check with the
sign-off run's SPEF (42 of 42) pass. Make does not run the floorplan check
on the B stepping at ad553d8; run by hand after make on
``build/eco/ace.odb``, with the command that make gives the base, it
passed 82 of 82. The Makefile now runs it on both revisions. The base's and the B stepping's LEF
abstracts are identical (``cmp``).

Make ended at 04:06, 4 h 14 min after the start, with an empty list of
failures.

Notes and open points
---------------------

- The rtl check notes that 25 of its 35,864 compare points, carry
  registers of the output multiplier (``u_engine.g_output_multiplier[0].
  u_cmul.carry_q``), rest on 20,000 random cycles and not on a proof, in
  both revisions. Release 1.1's report carries the same note; it was not
  recorded then.
- The route repair's and the ECO round's own fast-corner hold figures read
  31 ps better than sign-off's, since both read the SDC before the
  parasitics. Commit 7a6fae7, after this run, reads it again on them
  (run r21); no whole run has that commit yet.
- The trim stage dropped its second round for a latest sink 7 ps later,
  though that round's skew was 49 ps better. Both figures were inside
  their limits either way.
- As in r19, the trim's second round rerouted all 144 spaced tree nets,
  with four nets changed. Run r22 found the step: the round's
  ``global_route -end_incremental`` leaves all 144 without wire, after a
  detailed route in the same session; why, it did not find.
- Not looked at in this run: the trim's handling of ``axil_clk`` (its mean
  0.259 ns before the core mean, within the port limits) and of the port
  registers, which the trim does not move; the route repair's setup repair
  without the 0.5 ns margin (the base reads +0.458 ns at 12.121 ns, so the
  B stepping needed no repair).

.. image:: r20_routed.png

The routed base of r20 (``flow/picture.tcl`` run as ``make picture``
runs it, reduced to 64 colours with ImageMagick): the store, grid and accumulator SRAMs in two rows, the logic in
the band between them.
