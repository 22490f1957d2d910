Run r10: both revisions from a clean checkout by make signoff
============================================================

``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7`` in a clean clone
of commit 9321dbb, with ``build`` linked to an empty folder: synthesis to
GDS of the base, the whole sign-off of the base, and beside it the B
stepping's ECO round and its sign-off. The checkout took three later commits
while the base was routed, before make reached them, each touching only
the ECO and the pending list: ca93d64 (the ECO reads sign-off's extraction
of the base), 3ad8dc3 and 0dbec0f (a buffer at each macro input that the
base's antenna check fails), and e2f91fc (pending rows, read by the B
stepping's sign-off only). No stage of the base was built from them; the
stamps of every base stage name the files of 9321dbb.

.. image:: r10_routed.png

The picture is the final database of the base (``flow/picture.tcl``,
reduced to 24 colors).

The base: stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis
     - 22:34
     -
     -
     - 136,862 cells, 11,483 flops, 3,987 buffers, 10 macros (805,803 um2)
   * - floorplan, grid, scan, global placement, stitch, detailed placement
     - 22:38
     - -21.48 (ideal clocks, before repair)
     - 0.14
     - 61,794 taps; 47% utilization
   * - repair after placement
     - 22:48
     - +1.02
     - +0.07
     - 50%
   * - designed clock tree and its repair
     - 23:03
     - +0.79
     - +0.05
     - 1 root, 1 trunk, 2 + 4 H-tree buffers, 16 taps, 192 sub-taps, 1,791 leaves (1,408 of them cloned clock gates); axil_clk raised from 1.04 to 3.68 ns by 13 delay cells against a core_clk mean of 3.66 ns; 87 hold buffers
   * - global route and its repair
     - 23:34
     - +0.72
     - +0.05
     - 0 overflow, 32.70% of the resources, 9.09 m; 1,585 then 70 slew repairs; 32 hold buffers; 9,251 diodes in seven antenna rounds; 51%
   * - detailed route
     - 01:09
     -
     -
     - first pass 74,314, then 40,169, 37,998, 5,893, 629, 113, 8 and 0 violations; 6.94 m of wire, 1,074,326 vias; three antenna rounds (102, 2 and 2 nets, 217 diodes) left 1
   * - final
     - 01:11
     -
     -
     - 496,081 fill cells, GDS of 234 MB

Slack is at 12.594 ns, setup at the slow corner and hold at the fast one,
with the flow's estimates of the wires; the stages repair setup to a 0.5 ns
margin (plan, section Repair margins). Synthesis to GDS took 2 h 42 min,
of which detailed routing took 1 h 35 min on 14 threads.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8`` from make, at 9321dbb's
configuration and pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, equiv, bench, coverage, mutants, gatesim, placement, crossings, parasitics, corners, lvs, grid, macros, exceptions, constrained, sdc, power, ir, routing
     - pass
     - bench 16 of 16; gatesim 24 of 24; equiv 6 of 6; lvs 11 of 11; routing 6 of 6
   * - rtl, slack, clocks
     - pass, reported FAIL
     - each check's own items all passed; the one failing item is the pending row that r07 had left for it ("nothing fails under the pending row: remove the row"). Commit e2f91fc removes the three rows.
   * - antenna
     - open
     - 1 net: ``u_engine/u_grid_bank_1.p1_addr_q[3]`` on met3 into the SRAM pin ``addr1[3]``, ratio 8,765.87 against 8,694.44 (0.8% over) after three repair rounds
   * - electrical
     - open
     - 236 pins over the 0.75 ns slew limit at the slow corner in both modes: 181 sub-tap buffer inputs (worst ``clk_sub_buffer_71/A`` at 0.962 ns) , 15 tap buffer outputs and one H-tree buffer input of the designed tree, 7 repair wire buffers, 5 antenna diodes and the rest engine logic pins and one SRAM csb0 pin; no capacitance or fanout miss
   * - lock, frozen, rebuilt
     - not applicable
     - the clone has no lock folder beside it (``signoff lock`` in the main checkout: LOCK PASS, 0 of 1 locked files missing or changed); nothing frozen in the base; no committed view to rebuild

The slack run at the B stepping's period on the base database
(``signoff run signoff/ace.toml -D period=12.121 --only parasitics,slack``,
from make) passed, 36 of 36 items: setup +0.202 ns at the slow corner, hold
+0.026 ns at the fast corner, both modes.

Timing of the base, read from the sign-off run's reports (routed and
extracted, both modes):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ss, 100 C, 1.60 V
     - +0.675
     - +0.182
   * - tt, 25 C, 1.80 V
     - +3.666
     - +0.046
   * - ff, -40 C, 1.95 V
     - +4.785
     - +0.026

The clock tree check of sign-off (150 ps at typical at every register
clock pin, port registers within 0.5 ns of the mean) passes on the
designed tree. The slew misses sit where the budget did not look: a tap
buffer drives twelve sub-taps spread over its column of the band, and the
routed met3 wires between them read 0.94 to 0.96 ns at the slow corner.

The base: own checks
--------------------

Run by hand on the final database with make's commands, while make was
still in the base sign-off, each into a folder of its own; make runs them
again after the sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scripts/clock_tree.sh`` (both modes, slow corner, extracted)
     - fail
     - core_clk 11,368 sinks: 3.547 to 4.610 ns, mean 4.200 ns, skew 1.063 ns; SRAM clock pins 3.673 to 4.338 ns; axil_clk 135 sinks: 3.777 to 3.817 ns (skew 0.040 ns), mean 0.402 ns before the core mean; port registers: stream in -0.088 ns, stream out -0.044 ns from the core mean
   * - ``scripts/scan_shift.sh``
     - pass
     - 10 passed, 0 failed; 3,308 shift cycles
   * - ``scripts/xcheck.sh``, synthesized and final netlists
     - pass
     - 34 passed, 0 failed on each
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 82 passed, 0 failed

Excerpt of the clock tree report (functional mode)::

  clock      sinks  flops srams  min (ns) mean (ns)  max (ns) skew (ns)
  core_clk   11368  11348    20     3.547     4.200     4.610     1.063
  FAIL func: core_clk insertion delay 4.610 ns is over the 3.300 ns limit
  FAIL func: core_clk skew 1.063 ns is over the 0.700 ns limit
  axil_clk     135    135     0     3.777     3.798     3.817     0.040
  FAIL func: axil_clk insertion delay 3.817 ns is over the 3.300 ns limit
  core_clk earliest u_projector/u_acc_bank_1.p0_wdata_q\[31\]$_DFF_P_/CLK 3.547 ns, latest u_engine/diff_02_real\[2\]$_DFF_P_/CLK 4.610 ns

At global route the same tree read 3.398 to 4.243 ns (skew 0.846 ns, run
r09 on 7188ccd): routing added about 0.37 ns at the latest sink and 0.15 ns
at the earliest. This was the third attempt at the insertion and skew
targets; both stay on the pending list with these figures. axil_clk was
balanced to the core mean at the tree stage (3.66 ns), which routing then
moved to 4.20 ns.

The B stepping: ECO round r10-e1
--------------------------------

``eco/eco.tcl`` of commit 0dbec0f on the base's final database at
12.121 ns, seven threads, reading the parasitics of ``signoff run
signoff/ace.toml --only parasitics`` on the same database (18 minutes,
beside the base sign-off).

Before the round, at 12.121 ns on sign-off's extraction::

  before setup slow: worst 0.202 ns, total 0.000 ns, 0 failing endpoints
  before hold slow: worst 0.182 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.026 ns, total 0.000 ns, 0 failing endpoints

The base already met 12.121 ns: the 0.5 ns setup margin of the stages
(plan, section Repair margins) left 0.675 ns at 12.594 ns, and the port
budgets move with the period. The round therefore fixed electrical and
antenna misses, not paths:

- ``repair_design`` added 2 buffers (``load_slew``, ``wire``) and resized
  9 cells on logic nets; it does not touch the clock nets, whose tap and
  sub-tap slew misses stay (pending ``ace-eco:electrical``);
- hold repair to the flow's 0.05 ns hold margin added 55 hold buffers,
  since the fast corner's worst hold slack was +0.026 ns, under the margin;
- the base's antenna miss into ``u_grid_bank_1.u_macro/addr1[3]`` got a
  ``buf_2`` just outside the macro's edge, so that the long met3 wire now
  ends at a standard cell's gate::

    antenna buffer at u_engine/u_grid_bank_1.u_macro/addr1[3] (2258.53, 1842.2) on net u_engine/u_grid_bank_1.p1_addr_q\[3\]
    eco_1: 1 buffers at macro pins against antenna misses
    eco_1: 9 resized, 58 added, 0 removed, 0 moved of 158469 cells
    eco_1: 147 nets to route

- detailed routing of the 147 nets took 22.9 minutes (231, 33, 24 and 0
  violations); one antenna round (1 net, one diode) and its routing took
  21 minutes, after which ``check_antennas`` found 0 nets.

After the round, on the round's own extraction with the flow's OpenRCX
rules (which read r07's setup 0.32 ns better than sign-off's did)::

  after setup slow: worst 0.510 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.242 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.012 ns, total 0.000 ns, 0 failing endpoints

Instance share (``scripts/eco_share.tcl``)::

  standard cells in the base, without fill, decap and tap: 158469
  resized       9   fill, decap and tap: 24
  added        59   fill, decap and tap: 68
  removed       0   fill, decap and tap: 110
  moved         0   fill, decap and tap: 0
  touched      68   0.043% of the base, limit 3.0%
  ECO share PASS

The 59 added cells are 55 hold buffers, 2 slew buffers, the antenna buffer
and one diode.

The ECO sign-off's frozen check failed on the first except list, which
named every touched cell::

  FAIL  frozen       9 of 10 items passed, 1069 s
          fail listed: 198 frozen.except names that match no change: ANTENNA_9469, FILLER_281_4149, FILLER_284_4498, FILLER_284_4506, FILLER_284_4514 and 193 more

Of its 202 names, 134 were fill, 59 added cells and 5 cells resized in
place; only the 4 cells that were resized and moved counted as changes.
Commit 48be208 writes only removed cells, cells that stand elsewhere and
added flops into the except list. Its list for this ECO database
(4 names), put in the build folder by hand, passed the check alone::

  signoff run signoff/ace_eco.toml -j 2 --only frozen --out build/signoff/ace-eco-frozen
  PASS  frozen       10 of 10 items passed, 369 s
          note: placement: frozen.except allows 4 changes

Findings
--------

- The clock tree's slew misses are the tap nets. Each tap inverter
  (``clkinv_16``) drives twelve sub-tap inverters spread over its column of
  the band (477 um wide) and, for the outer taps, beyond the macro rows; the
  routed met3 wires put 0.94 to 0.96 ns on the sub-tap inputs at the slow
  corner, against 0.75 ns. The budget in the plan counted the sub-taps'
  input load with the placement's wire estimate. Two tap inverters a tap,
  six sub-taps each, or twice the tap columns, would halve each tap net;
  either is judged at the tree stage and at global route before routing.
- The insertion delay grew from 4.24 ns at global route to 4.61 ns routed,
  and the skew from 0.85 to 1.06 ns: the slow tap nets add delay at the
  far sub-taps. The tap fix above is the first thing that shortens the
  tree; the seven stages of about 0.45 ns still do not fit in 3.3 ns.
- The antenna miss is on a register that drives 35 loads, one of them an
  SRAM address pin whose LEF gives a gate area of 0.06 um2: the repair's
  diodes sit on the net but the met3 into the pin still breaks the ratio.
  The ECO's buffer at the pin cleared it in the B stepping; the base needs
  the same fix as a scripted stage after detailed routing.
- The pending rows of rtl, slack and clocks were stale. A sign-off run
  reads the pending list at its start, so a row can only be removed after
  a run shows the check passing; the base's verdict stays FAIL for it until
  the next whole run.
- The ECO round's hold repair worked to the flow's 0.05 ns margin, so it
  added 55 buffers where no endpoint failed; they are within the share.

Recorded figures
----------------

The base's record check failed on five figures that had moved since r07's
record by more than 2%::

  FAIL  record       12 of 17 items passed, 0 s
          fail cell_area_um2: 1.1383e+06, recorded as 1.103e+06 (within 2.21e+04)
          fail excepted_endpoints: 1244, recorded as 1480 (within 0.02)
          fail power_mw: 157.52, recorded as 152.74 (within 3.05)
          fail setup_slack_ns: 0.67523, recorded as -0.79925 (within 0.252)
          fail timed_endpoints: 52795, recorded as 50350 (within 1.01e+03)

``runs/signoff.csv`` now holds r10's figures, written by two runs on the
same final database with ``--record``: ``--only
placement,parasitics,slack,exceptions,constrained,power`` (6 passed) and
``--only size,routing``. The next whole run of the base compares against
them.

The B stepping: sign-off
------------------------

``signoff run signoff/ace_eco.toml -j 8`` from make, beside the end of the
base sign-off. After 64 minutes the kernel's OOM killer ended it (15 GB
resident, ``Out of memory: Killed process 20678 (python3)``): the machine
was also running the base sign-off, the slack run at 12.121 ns, the
``--record`` and frozen runs above, the hand-off views and a CI rehearsal.
It reached no verdict, and make's ``signoff-eco`` failed. What it had
printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, equiv, bench, coverage, antenna, crossings, placement, gatesim, rtl, grid, mutants, lvs, macros, parasitics, slack, corners, constrained, exceptions, clocks, sdc
     - pass
     - slack 36 of 36: setup +0.202 ns at the slow corner, hold +0.050 ns at the fast corner, both modes at 12.121 ns; antenna 1 of 1 (the base's miss buffered); rtl 7 of 7; gatesim 24 of 24; clocks 16 of 16
   * - frozen
     - fail
     - the first except list (above); 48be208's list passes the check alone
   * - power, ir
     - fail, error
     - the workload ran clk at 12.594 ns against the mode's 12.121 ns (``pass the bench that period in power.workload``), so the power, and with it the drop, was not known; commit b65f1d5 runs the workload with ``+period_ns=12.121``
   * - electrical
     - open
     - 205 pins over the slew limit at the slow corner: the frozen clock tree's 197 and 8 repair wire buffers and a diode
   * - routing, drc, goals, record, levels, faults
     - not reached
     - the run was killed first

With b65f1d5's workload, ``signoff run signoff/ace_eco.toml -j 3 --only
power,ir`` on the same ECO database passed power (4 of 4 items, the
workload at 12.121 ns) and ir (2 of 2 items)::

  PASS  power        4 of 4 items passed, 1365 s
  PASS  ir           2 of 2 items passed, 1878 s
  figures: power_mw=162.29

The worst static drop at that power is 0.587% (10.6 mV).
