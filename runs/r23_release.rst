Run r23: SRAM address pin drivers, both revisions from a clean checkout
=======================================================================

Run r23 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` in a fresh clone of commit 6ec92ae, its ``build``
a link to an empty folder, started at 16:45 on a machine of 15 cores and
47 GB, as the release run of a release 1.3. Every verdict below comes from
that one make command, and no step was run again by hand. It did not make
the release: the base's sign-off failed its electrical check on two pins
of the scan enable tree (section The base: sign-off). Commit 6ec92ae
holds release 1.2's RTL, macros, pins, outline, power grid and clock tree.
Against release 1.2 (ad553d8, run r20) it adds:

- a driver chain at each of the 172 driven SRAM address pins
  (``flow/sram_drivers.tcl``, 6ec92ae), and sign-off holds those pins to
  the 0.04 ns of the macros' Liberty view, with the macro-pin waiver gone
  from both sign-off configurations;
- the SDC read again once the parasitics are loaded, in the route repair,
  the ECO rounds, the global route and the tree stage (7a6fae7, run r21);
- the floorplan check on the B stepping's database in ``make signoff``
  (d46b121).

.. image:: r23_routed.png
   :alt: Routed base of run r23, macros in two rows, logic in the band

SRAM address pins
-----------------

Release 1.2 waived the macros' 0.04 ns slew limit on the address and mask
pins as one that no cell meets, and held them to the SDC's 0.75 ns. Its
sign-off read 0.612 ns at an SRAM address input, the worst slew of the
block. That database is not on this machine, so the limit was shown to
fail on a placement of this run instead. A copy of the repair stage as
it stood before 6ec92ae, run on r23's detailed placement with
``sram_pin_slews`` (``flow/sram_slew.tcl``) added at its end, read::

  SRAM address and mask pins: 212, worst 0.5939 ns, 172 over 0.04 ns

Every driven address pin was over, from 0.156 to 0.594 ns (median 0.287
ns), driven by the launch registers (``sdfxtp_1`` to ``_4``) or by repair
buffers. The 40 mask pins are tied high by ``conb_1`` cells and read
0.0007 ns.

The first chain tried, ``buf_8``, ``clkinv_8`` and ``clkinv_16``, read
0.0413 ns at worst and left 141 of 172 pins over at placement, though its
last inverter gave 0.030 ns. The macros' view measures slew from 10 to
90% and the cell library from 20 to 80%, and the timer scales between the
two, so 0.030 ns at the inverter is 0.040 ns at the pin. With a
``clkinv_16`` in the middle stage and a ``buf_16`` at the head (the plan,
section Memories), the repair stage of r23 read::

  SRAM address and mask pins: 212, worst 10.7553 ns, 172 over 0.04 ns   (detailed placement, before the chains)
  sram drivers: 172 chains, 0 pins on tie cells
  SRAM address and mask pins: 212, worst 0.0391 ns, 0 over 0.04 ns      (after repair)

The chains placed 70 on west edges, 42 on east, 30 on south and 30 on
north edges of the macros. After repair the driven pins read 0.0369 to
0.0391 ns (median 0.0379 ns).

Routed, the margin is gone at one pin. ``sram_pin_slews`` run by hand on
the final database with sign-off's own slow-corner SPEF, the kit's Liberty
views and the functional SDC (one OpenROAD session, 4 threads) read the
same figures as the route repair: 0.0400 ns at
``u_engine/u_grid_bank_1.u_macro/addr1[4]``, and 0.0396 ns at the next
two. That pin is one of four ``addr1`` pins 0.68 um apart on the 1 kbyte
macro's south edge, whose final inverters cannot all sit beside their
pins. The chain meets the limit, but with no margin for a change of the
wires.

.. list-table::
   :header-rows: 1

   * - SRAM address pins, slow corner
     - Without the chains
     - With the chains (r23)
   * - after placement repair, estimated wires
     - 0.594 ns worst, 172 of 172 over 0.04 ns
     - 0.0391 ns worst, none over
   * - route repair, its own extraction
     - not run
     - 0.0359 to 0.0400 ns (median 0.0369 ns), none over
   * - sign-off
     - r20: 0.612 ns worst, held to 0.75 ns
     - electrical passes them against the kit view's 0.04 ns; ``sram_pin_slews`` on sign-off's slow SPEF reads 0.0359 to 0.0400 ns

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
     - 16:50
     -
     -
     - 136,862 cells synthesized (as in r20)
   * - repair after placement, with the SRAM address pin chains
     - 16:56
     - +1.02
     - +0.12
     - 172 chains; 50%
   * - fifth clock tree and its repair
     - 17:03
     - +0.92
     - +0.05
     - 75 hold buffers (r20: 74)
   * - global route and its repair
     - 17:23
     - +0.73
     - -0.01
     - 0 overflow, 32.94% of the resources; 51%
   * - detailed route
     - 18:10
     -
     -
     - 78,141 violations after the first pass, then 0; antenna rounds (95 nets, 135 diodes in the first)
   * - tree trim
     - 18:31
     -
     -
     - two rounds routed; round 1 kept
   * - route repair
     - 18:56
     - +0.757 before, +0.587 after
     - +0.024 before, +0.054 after (fast)
     - 108 drivers resized, 13 cells added (6 hold buffers, 7 slew buffers); 2 pins over 0.75 ns after routing
   * - final and GDS
     - 19:00
     -
     -
     -

The base reached its GDS in 2 h 15 min (r20: 2 h 11 min). Slack up to
global route is the flow's, at 12.594 ns on its estimates. The global
route's hold figure of -0.01 ns is read after its antenna diodes, with the
port reference picked on the loaded parasitics since 7a6fae7; the route
repair took the fast corner to +0.054 ns on its own extraction.

The tree reads later than in r20. The trim's table
(``build/flow/reports/tree_trim.txt``), core_clk at the slow corner::

  round 0: earliest u_engine/u_grid_bank_1.u_macro/clk1 2.388 ns, latest u_sequencer/u_update.entry\[0\]\[66\]$_DFFE_PP_/CLK 3.099 ns
  round 1 what-if on the previous extraction: 11 cells changed, 0 undone; 2.427 to 3.099 ns, skew 0.672 ns
  round 2: earliest u_engine/u_grid_bank_1.u_macro/clk1 2.475 ns, latest u_store_bank_2/p0_rdata\[6\]$_DFF_P_/CLK 3.107 ns
  round 2 raised the latest sink or the skew, so the stage ends with tree_trim_round_1.odb
  result: tree_trim_round_1.odb, core_clk 2.427 to 3.099 ns, skew 0.671 ns, SRAM pins 2.427 to 2.937 ns

r20's routed tree read 2.366 to 3.008 ns before the trim and 2.408 to
3.008 ns after it, at the same latest sink. The 516 chain cells beside the
macros and the port-reference change both alter the placement and the
repairs from the tree stage on; which of them moved the latest sink by
91 ps was not found. Both limits (3.3 ns, 0.7 ns) still hold.

Route repair (``build/flow/logs/route_repair.log``)::

  before setup slow: worst 0.757 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.024 ns, total 0.000 ns, 0 failing endpoints
  slew repair: 108 drivers swapped, 7 buffers, 2 pins left over 0.675 ns
  route_repair: 108 resized, 13 added, 0 removed, 0 moved of 159109 cells
  after setup slow: worst 0.587 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.054 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 2 pins over 0.750 ns
  after slew over: u_store_bank_1/scan_enable_branch_24650/A
  after slew over: ANTENNA_7208/DIODE
  SRAM address and mask pins: 212, worst 0.0400 ns, 0 over 0.04 ns

The two pins over 0.75 ns are the cause of the base's failure below.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 19:00 to
19:59::

  SIGNOFF FAIL ace (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - electrical
     - fail
     - 17 of 19 items; slew at the slow corner in both modes: ``u_store_bank_1/scan_enable_branch_24650/A`` 0.8551 ns and ``ANTENNA_7208/DIODE`` 0.855 ns against 0.75 ns. No SRAM address or mask pin is over the macros' 0.04 ns.
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals
     - pass
     - bench 16 of 16 (latency 45,000 cycles, 43,429 a symbol); coverage 100% of lines and branches; mutants 26 of 30, 19 of 20 in control logic; gatesim 24 of 24; rtl 7 of 7; routing 6 of 6; antenna 1 of 1; drc 0 violations; lvs 11 of 11; slack 36 of 36; clocks 16 of 16; goals 5 of 5
   * - record
     - not applicable
     - figures written by this run to the clone's ``runs/signoff.csv``, not committed, as the run made no release
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - no lock folder beside a fresh clone; nothing frozen in the base; no committed view to rebuild; no hardened block; no fault listed

Figures of the run (``build/signoff/ace/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r20 (release 1.2)
   * - setup slack, slow corner, functional mode
     - +0.875 ns
     - +0.931 ns
   * - setup slack, typical and fast
     - +3.691 ns, +4.800 ns
     - +3.676 ns, +4.786 ns
   * - hold slack, fast, typical and slow, both modes
     - +0.053, +0.113, +0.295 ns
     - +0.030, +0.092, +0.242 ns
   * - placed standard cells, utilization
     - 159,126, 50.98%
     - 158,589, 50.77%
   * - wire
     - 6.99 m, 1,082,861 vias
     - 6.99 m, 1,081,631 vias
   * - power at typical on the workload
     - 162.2 mW (74.7 mW SRAMs, 28.5 mW clock)
     - 161.7 mW (74.7 mW SRAMs, 28.4 mW clock)
   * - static IR drop, VDD
     - 0.580% (10.4 mV)
     - 0.579% (10.4 mV)
   * - clock skew figure of the clocks check, slow corner
     - 0.616 ns
     - 0.548 ns
   * - mean clock arrival, slow corner: core_clk, axil_clk
     - 2.675 ns, 2.420 ns
     - 2.660 ns, 2.410 ns
   * - worst register clock pin slew at typical
     - 113.5 ps
     - 113.9 ps
   * - port skew figure
     - 0.278 ns
     - not read

Hold at the fast corner reads +0.053 ns in sign-off against the route
repair's +0.054 ns on its own extraction: with 7a6fae7 the two agree to
1 ps, where r20's differed by 31 ps.

The failing net, read from ``build/flow/final/ace.odb``::

  net route_repair_slew_net_010133
    load  ANTENNA_7208                             sky130_fd_sc_hd__diode_2  367.08 1855.04
    load  u_store_bank_1/scan_enable_branch_24650  sky130_fd_sc_hd__buf_8    370.3  1852.32
    load  scan_enable_branch_6632                  sky130_fd_sc_hd__buf_8    329.36 1403.52
    load  scan_enable_branch_4630                  sky130_fd_sc_hd__buf_12   879.06 1417.12
    drv   route_repair_slew_buffer_010134          sky130_fd_sc_hd__buf_16   783.38 1487.84
  net net9505
    load  route_repair_slew_buffer_010134          sky130_fd_sc_hd__buf_16   783.38 1487.84
    drv   load_slew9506                            sky130_fd_sc_hd__buf_16   900.22 1417.12

``load_slew9506``, a ``buf_16`` that the placement repair put on the scan
enable tree, was the largest of its family and over the route repair's
0.675 ns target, so the round split its net with a ``buf_16`` halfway
between it and the centroid of its loads (``flow/slew_fix.tcl``). The
three branch buffers lie 450 to 550 um apart, in three directions, so the
new buffer still drives about 780 um of wire to the farthest of them, and
the round's own extraction after routing read 0.86 ns there. The round
reports such pins after routing but does not repair them again. In r20 the
same rule happened to leave no such net. A second split by the same rule
does not cure it either: the B stepping's ECO round (below) put another
``buf_16`` halfway on the same net and read three pins over 0.75 ns after
routing. A repair that buffers each far group of loads on its own, or
``repair_design`` on the few nets over the limit with the others held, is
the next step; neither was run.

The base: own checks
--------------------

``signoff run signoff/ace.toml -j 8 -D period=12.121 --only
parasitics,slack`` passed slack 36 of 36: setup +0.402 ns at the slow
corner and hold +0.053 ns at the fast one (r20: +0.458 ns).

``scripts/clock_tree.sh`` on ``build/flow/final/ace.odb``, slow corner,
its own extraction, both modes::

  clock      sinks  flops srams  min (ns) mean (ns)  max (ns) skew (ns)
  core_clk   11368  11348    20     2.419     2.804     3.087     0.668
  axil_clk     135    135     0     2.520     2.540     2.559     0.039
  limits: insertion delay 3.300 ns, skew 0.700 ns
  core_clk earliest u_engine/u_grid_bank_1.u_macro/clk1 2.419 ns, latest u_sequencer/u_update.entry\[0\]\[66\]$_DFFE_PP_/CLK 3.087 ns
  clock tree, func mode: PASS
  clock tree, shift mode: PASS

Both limits hold, the skew by 32 ps (r20: 0.597 ns, 103 ps inside it).
The scan shift (10 of 10), the four-state check on the synthesized and
final netlists (34 of 34 each) and the floorplan check (82 of 82) pass.
The view check of the base's hand-off views passes, 42 of 42.

The B stepping
--------------

The ECO round (``eco/eco.tcl``, 7 threads, beside the base's sign-off)
read sign-off's SPEF of the base at 12.121 ns::

  before setup slow: worst 0.402 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.053 ns, total 0.000 ns, 0 failing endpoints
  slew pass 1: buffer eco_1_slew_buffer_0 at (658.4, 1524.3) on route_repair_slew_net_010133
  slew repair: 0 drivers swapped, 1 buffers, 0 pins left over 0.712 ns
  eco_1: 0 resized, 1 added, 0 removed, 0 moved of 159126 cells
  step detailed_route: 10.7 min
  after setup slow: worst 0.399 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.055 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 3 pins over 0.750 ns
  after slew over: u_store_bank_1/scan_enable_branch_24650/A
  after slew over: ANTENNA_7208/DIODE
  after slew over: scan_enable_branch_6632/A

The round split the base's failing net once more, halfway between the
route repair's buffer and the branch buffers, and its own extraction
after routing read three pins over 0.75 ns. ``scripts/eco_share.tcl``
reads 1 of 159,126 standard cells touched (0.001%, limit 3%): PASS.

``signoff run signoff/ace_eco.toml -j 8 --record`` from make, after the
base's sign-off, failed its electrical check, 17 of 19 items, with three
pins over 0.75 ns at the slow corner in both modes:
``u_store_bank_1/scan_enable_branch_24650/A`` 0.9879 ns,
``ANTENNA_7208/DIODE`` 0.9877 ns and ``scan_enable_branch_6632/A``. The
second split made the base's miss worse. Frozen passed 9 of 9, slack 36 of
36 and LVS 11 of 11; at 12.121 ns the base itself reads setup +0.402 ns.
Its verdict line::

  SIGNOFF FAIL ace-eco (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

On ``build/eco/ace.odb`` at 12.121 ns, ``scripts/clock_tree.sh`` reads the
base's figures (core_clk 2.419 to 3.087 ns, skew 0.668 ns) and passes in
both modes. The scan shift (10 of 10), the four-state check on the ECO
netlist (34 of 34) and the floorplan check (82 of 82) pass. The B
stepping's views were still being written when this record was committed,
and their check is not recorded here.

Notes and open points
---------------------

- The base fails sign-off on the scan enable net above, so r23 makes no
  release, and release 1.2 (r20) stands. ``runs/signoff.csv`` keeps r20's
  figures.
- The SRAM address pins meet 0.04 ns in sign-off, but the worst reads
  0.0400 ns, with no margin.
- The routed clock tree reads 91 ps later at its latest sink than r20's;
  the cause was not found.
- The route repair and the ECO round report pins over the slew limit after
  routing and do not repair them again, and their split buffer is one
  buffer for all the loads of a net, however far apart they lie.
- The rtl check again notes that 25 of 35,864 compare points, carry
  registers of the output multiplier, rest on 20,000 random cycles.
- The ECO round ran the detailed router for 10.7 minutes for two nets.
