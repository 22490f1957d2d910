Run r14: the fourth clock tree on release 1.0's placement
=========================================================

Release 1.0 (run r13) missed the clock tree targets with 2.849 to 3.677 ns
and 0.829 ns of skew. Run r14 read that tree level by level and then tried
the fourth tree at the clock tree stage, and two of its versions at global
route, on r13's own placement. Nothing was routed in detail. The plan
(section Clock tree) holds the reading, the fourth tree and its budget.

How it ran
----------

Each trial ran ``flow/cts.tcl`` by hand from a copy of the flow scripts,
with r13's ``repair.odb`` (the clean-checkout build of 350c12e) as its
input and 8 threads, as make runs the stage. Stages up to the repair after
placement did not change, so the release run that follows starts its tree
from the same database. The trees were read with ``scripts/clock_tree.sh``
on estimates (``CLOCK_TREE_ESTIMATE=1``), with ``scripts/tree_levels.tcl``
and ``scripts/tree_levels.py``, and with a scratch OpenSTA script that
loaded the typical Liberty alone and read the slew at the 11,483 register
clock pins. That script is not in the repository. Release 1.0's routed
tree was read with its own extraction from the clock tree check
(``build/flow/reports/clock_tree.spef`` of r13).

Release 1.0's tree
------------------

.. code-block:: text

   parasitics: SPEF .../r13/build/flow/reports/clock_tree.spef
   sinks 11368: min 2.849 mean 3.272 max 3.677 skew 0.829 ns
   group     level         cell        fanout   pins   wire slew in cell dl arrives
   latest    tap           clkinv_16      6.0    245    327   0.403   0.620   2.072
   latest    sub-tap       clkinv_16     12.0     51    110   0.585   0.408   2.706
   latest    gate clone    sdlclkp_4     10.9     19     18   0.238   0.494   3.119
   latest    register pin                                  0.199           3.615
   earliest  tap           clkinv_16      6.0    245     99   0.336   0.423   1.941
   earliest  sub-tap       clkinv_16      4.2     17     25   0.347   0.200   2.377

The same tree at its own tree stage read 2.775 to 3.332 ns. The top four
levels bring the clock to the taps at about 2.0 ns in both groups, and
the tap, sub-tap and leaf levels of the dense engine columns make the
rest.

Trials at the tree stage
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk (ns)
     - Skew (ns)
     - Outcome
   * - release 1.0
     - the third tree
     - 2.775 to 3.332
     - 0.557
     - routed 2.849 to 3.677
   * - a
     - levels filled by load (sub-taps of up to eight leaves, taps of up
       to five, second level of up to four), ``clkbuf_8`` free leaves of
       16, a non-default rule of double spacing on met1 to met4
     - 2.259 to 2.996
     - 0.737
     - free leaves and light taps early
   * - b
     - a, with ``clkbuf_4`` free leaves of 10 and a trim that resized
       early branches by measured arrival
     - 2.311 to 3.138
     - 0.827
     - dropped: ``replace_cell`` leaves the touched nets without
       estimates, and the trim read branches up to 0.09 ns early
   * - c
     - leaves by bisection over each kind's whole pool, regions per
       column
     - 2.398 to 3.449
     - 1.050
     - leaves spread over hundreds of microns (up to 0.2 pF)
   * - d
     - leaves by bisection in 100 um bins, sub-taps and taps sized down
       by load
     - 2.455 to 2.988
     - 0.532
     -
   * - e
     - d with gate leaves of 8, free leaves of 12, sub-taps of 6, taps of
       4
     - 2.379 to 2.924
     - 0.545
     -
   * - f
     - e with the first and second levels sized too
     - 2.412 to 2.924
     - 0.512
     - 78 register clock pins over 150 ps at typical (worst 0.174 ns),
       found by the tree's review
   * - g
     - f with each leaf split under 0.035 pF
     - 2.447 to 3.033
     - 0.586
     - worst register clock pin 0.110 ns at typical
   * - h
     - g with sub-taps under 0.15 pF and taps under 0.25 pF
     - 2.322 to 2.918
     - 0.596
     - the release tree, commit f27d83f; worst register clock pin
       0.110 ns at typical, SRAM clock pins 2.509 to 2.690 ns

One start of trial c was lost because its script was edited while
OpenROAD read it. It stopped at its last line (``Ambiguous command name
"t"``) without writing its database, and was run again from a copy. Trial
b's first start resized and read branches with no new estimates at all,
read the core mean 0.46 ns early, and was stopped.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Rule
     - First pass
     - Result
   * - a
     - double spacing, met1 to met4
     - 34 min 31 s, 0 overflow
     - rule dropped from four nets, stopped by hand in the repair
   * - d
     - double spacing, met3 and met4
     - not ended after 16 min and 73 extra iterations
     - rule dropped from ``clk_trunk_0``, stopped by hand
   * - f
     - none
     - 2 min 18 s, 19 extra iterations, 0 overflow
     - 2.463 to 3.164 ns, skew 0.701 ns on global-route estimates; setup
       +0.61 ns, hold +0.05 ns

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_h1_1_0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_h1_1_1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_sub_78
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_2_0_1_0
   [INFO GRT-0303] Global routing runtime = 00:34:31

Release 1.0's global route took 3 min 33 s. The router could not honour
the rule where the nets it was meant for cross the band centre and the
macro channels, so the rule was taken off. On tree f the skew grew by
0.19 ns from the tree stage to global route, most of it under the taps of
the dense engine columns, where the latest tap's wire went from 0.10 to
0.22 pF, and on one first-level net, whose wire delay went from 0.05 to
0.14 ns. Tree h, the release tree, was not routed here. Its global route
is the release run's own (run r15).

.. image:: r14_clock_tree.png

Tree h over the floorplan (``scripts/tree_picture.tcl``): root, trunk and
the first and second levels in red, taps in orange, sub-taps and leaves in
green. Lines are drawn straight from driver to load.
