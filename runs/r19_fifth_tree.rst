Run r19: the fifth clock tree, trials on release 1.1's database
===============================================================

Run r19 is a set of trials of the fifth ``core_clk`` tree (plan, section A
fifth tree) on copies of release 1.1's database (run r18, commit d7448bd).
Each trial starts from r18's ``repair.odb``, the placed block before the
tree stage, and runs the flow's stage scripts by hand in a folder of its
own with r18's run-time SRAM views. Nothing upstream of the tree stage
changed, so a clean run of the committed flow starts its tree stage from
the same database. The tree stage ran at 4 to 6 threads, the global route
stage at 6, the detailed route stage at 8 (release runs use 14, so their
routing will differ in detail), and the clock tree check, ``scripts/clock_tree.sh``,
at 2 to 8. Every figure is ``core_clk`` at the slow corner with the 5% late
derate, over all 11,368 sinks (11,348 register and 20 SRAM clock pins).

The variants
------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree
     - Spacing rule
   * - four
     - the fourth tree's script (f27d83f), as run r15 built it
     - none
   * - a
     - levels filled by load, two root inverters on the port, a trunk
       inverter for each column pair, ``clkinv_16`` above the leaves in the
       dense columns
     - none, then a global route with a rule that read as no rule
   * - a2
     - as a, one root inverter
     - none; then on 481 nets at global route (a2n); then on 144 (a3)
   * - a5
     - as a2, second- and first-level inverters halfway between their place
       and their loads (commit e1dfe12)
     - on the 144 nets from the root to the taps, for the detailed router's
       first pass alone (a5); none (a5p); at global route (a5g)

The tree stage and global route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Variant and stage
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - four, tree stage
     - 2.322
     - 2.724
     - 2.918
     - 0.596
   * - a, tree stage
     - 2.499
     - 2.821
     - 3.049
     - 0.550
   * - a, global route
     - 2.560
     - 2.973
     - 3.279
     - 0.719
   * - a2, tree stage
     - 2.381
     - 2.709
     - 2.941
     - 0.560
   * - a2, global route
     - 2.447
     - 2.833
     - 3.156
     - 0.709
   * - a5, tree stage
     - 2.349
     - 2.703
     - 2.925
     - 0.576
   * - a5, global route
     - 2.420
     - 2.799
     - 3.006
     - 0.586

The fourth tree's script gave on r18's placement exactly the tree-stage
figures that r15 gave on release 1.0's. Variant a's second root inverter
doubled the load on the ``clk`` port, and the roots' inputs read 0.294 ns
against 0.161 ns with one, so a2 went back to one root. Its global route
read 3.156 and 0.709 ns, over the plan's stop of about 3.1 and 0.55 ns,
with the latest 1% under the tap of the port-0 registers of store bank 2
beyond the lower macro row and under a tap of column 3. All second-level
inverters of a column pair then stood at one place on the band centre
(Fifth clock tree review). With them spread (a5), the global route read
3.006 and 0.586 ns, and detailed routing started on that figure.

The spacing rule at global route
--------------------------------

The first trial wrote the rule as ``create_ndr -spacing {met3:2x met4:2x}``,
which OpenROAD reads with ``ODB-1009 Invalid input in create_ndr cmd`` and
``ODB-1002 Layer 2x not found`` as a spacing of 0; its global route is a
route without a rule. The form ``{met3 0.6 met4 0.6}`` reads back as 0.6 um.
With it, in the flow's global route stage (layer adjustments 0.45, 0.35,
0.1 and 0.1 on met1 to met4):

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets with the rule
     - Router messages
     - Stopped
   * - a2n
     - 481, root to sub-taps
     - ``GRT-0273 Disabled NDR (to reduce congestion) for net: clk_h1_1_2``,
       then ``clk_tap_2_band_6``, each after 50 extra iterations
     - by hand after 24 min and 121 extra iterations, no result
   * - a3
     - 144, root to taps
     - ``GRT-0273`` for ``clk_h2_2_2``, then ``clk_h1_1_2``
     - by hand after 27 min, in its third pass
   * - a5g
     - 144, places spread
     - ``GRT-0273`` for ``clk_h2_2_2`` after 50 extra iterations
     - by hand in its second pass

Without the rule the same trees routed with 0 overflow in 2 min 36 s (a2)
and 2 min 43 s (a5) after about 20 extra iterations. The router could not
keep the rule where the tree nets meet at the band centre, and each pass
that ends by dropping a rule costs about ten minutes. The flow therefore
gives the rule to the detailed router alone (commit e1dfe12): it is set on
the 144 nets after global routing, kept for the first pass of detailed
routing on the global router's guides, and taken off before the antenna
rounds, so that no incremental global route meets it.

The routed tree
---------------

Variant a5 was routed by the detailed route stage with the rule (78,813
violations after the first iteration, 0 after the last; antenna rounds of
100, 7 and 1 nets with 156, 14 and 1 diodes). Variant a5p routed the same
global route without the rule, as a comparison, and was stopped after its
first pass. ``scripts/clock_tree.sh`` on each database, extracted with the
max rules:

.. list-table::
   :header-rows: 1

   * - Database
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - SRAM pins (ns)
   * - a5p, first pass, no rule
     - 2.450
     - 2.857
     - 3.100
     - 0.650
     -
   * - a5, first pass, with the rule
     - 2.354
     - 2.768
     - 2.993
     - 0.639
     -
   * - a5, after the antenna rounds
     - 2.366
     - 2.781
     - 3.009
     - 0.643
     - 2.366 to 2.851
   * - release 1.1 (r18), third tree
     - 2.849
     - 3.310
     - 3.806
     - 0.958
     - 2.903 to 3.408

Both modes pass on a5: ``clock tree, func mode: PASS`` and ``clock tree,
shift mode: PASS``. ``axil_clk`` reads 2.503 to 2.543 ns, 0.26 ns before
the core mean. The fifth tree without the rule also meets both targets
routed. The rule took 0.09 ns off the mean and 0.11 ns off the latest
sink, and left the skew within 0.01 ns, since the earliest sinks moved
with the rest.

The coupling share of the tree nets' wire capacitance on the same
extraction, against r18's (``.spef`` read by net, coupling over ground plus
coupling):

.. list-table::
   :header-rows: 1

   * - Level
     - r18, third tree
     - a5, fifth tree
   * - trunk
     - 41%
     - 27%
   * - first level
     - 41%
     - 26%
   * - second level
     - 27%
     - 24%
   * - tap
     - 39%
     - 31%
   * - sub-tap (no rule)
     - 39%
     - 38%

Level by level (``scripts/tree_levels.tcl`` and ``scripts/tree_levels.py``
on the same extraction), means over the earliest and latest 1%::

  group     level         cell                   fanout   pins   wire slew in wire dl cell dl arrives
  earliest  trunk         clkinv_16                 2.1     87    178   0.467   0.103   0.429   0.633
  earliest  first level   clkinv_16                 3.0    106    120   0.304   0.044   0.326   1.106
  earliest  second level  clkinv_16                 3.1    125     81   0.259   0.022   0.293   1.454
  earliest  tap           clkinv_16                 2.7    111     43   0.223   0.017   0.243   1.763
  earliest  sub-tap       clkinv_16                 4.9     17     29   0.169   0.006   0.142   2.013
  earliest  register pin                                                0.121   0.001           2.484
  latest    trunk         clkinv_16                 2.0     82    311   0.463   0.097   0.452   0.627
  latest    first level   clkinv_16                 3.0    103     82   0.491   0.150   0.373   1.228
  latest    second level  clkinv_16,clkinv_8        3.2    115     87   0.249   0.016   0.361   1.618
  latest    tap           clkinv_16,clkinv_8        4.0    117     50   0.308   0.012   0.355   1.991
  latest    sub-tap       clkinv_16,clkinv_8        6.0     25     41   0.267   0.004   0.222   2.349
  latest    gate clone    sdlclkp_4                 7.6     13     14   0.127   0.002   0.420   2.573
  latest    register pin                                                0.160   0.001           2.993

The latest 1% now hang under the taps of columns 0 and 1
(``clk_tap_buffer_0_band_0`` and ``clk_tap_buffer_1_band_9``), behind the
trunk inverter of the west column pair, whose net runs 311 fF to its
first-level inverters, and no longer in the dense engine columns. The
earliest 1% hang under taps of columns 4 and 2 and beyond the upper macro
row of column 4.

Against the budget, as group means (the groups hold other sinks at each
stage):

.. list-table::
   :header-rows: 1

   * - Input of
     - Latest 1%, tree stage (ns)
     - Latest 1%, routed (ns)
     - Growth (ns)
     - Allowed (ns)
   * - trunk
     - 0.597
     - 0.627
     - 0.030
     - 0.010
   * - first level
     - 1.102
     - 1.228
     - 0.126
     - 0.080
   * - second level
     - 1.479
     - 1.618
     - 0.139
     - 0.150
   * - tap
     - 1.888
     - 1.991
     - 0.103
     - 0.230
   * - sub-tap
     - 2.260
     - 2.349
     - 0.089
     - 0.290
   * - gate clone
     - 2.491
     - 2.573
     - 0.082
     - 0.350
   * - register pin
     - 2.906
     - 2.993
     - 0.087
     - 0.375

The allowance is cumulative down the tree. The trunk and first-level nets
of the west pair grew more than their allowance, and the levels below gave
it back. The earliest 1% grew by 0.04 ns (2.442 to 2.484 ns).

Cell density and routing use by column
--------------------------------------

Cell density is the cell area in the band of each 477 um column over the
band's area, and routing use the global router's guide area on the layer
over the same area (a guide covers whole gcells, so the figure counts
overlapping guides and serves only to compare columns):

.. list-table::
   :header-rows: 1

   * - Column
     - Density, r18
     - Density, a5
     - met3 guides, r18
     - met3 guides, a5
     - met4 guides, r18
     - met4 guides, a5
   * - 0
     - 0.105
     - 0.105
     - 0.62
     - 0.63
     - 0.33
     - 0.32
   * - 1
     - 0.374
     - 0.378
     - 3.55
     - 3.59
     - 1.58
     - 1.64
   * - 2
     - 0.443
     - 0.449
     - 7.13
     - 7.34
     - 2.71
     - 2.77
   * - 3
     - 0.437
     - 0.443
     - 5.92
     - 6.04
     - 2.54
     - 2.59
   * - 4
     - 0.408
     - 0.411
     - 5.22
     - 5.19
     - 2.35
     - 2.39
   * - 5
     - 0.341
     - 0.341
     - 3.92
     - 3.96
     - 1.35
     - 1.41
   * - 6
     - 0.366
     - 0.371
     - 2.42
     - 2.45
     - 0.86
     - 0.89
   * - 7
     - 0.188
     - 0.187
     - 0.76
     - 0.76
     - 0.30
     - 0.29

The fifth tree adds 0.1 to 0.6 points of density (its 481 inverters and
the cells of its repairs) and up to 3% of guide area in the engine
columns. The density of the engine columns was not lowered: the spacing
rule takes the coupling where the tree's nets run, the routed tree met
both targets without it, and a lower density there would move engine
logic outward, on whose paths the B stepping's +0.307 ns at 12.121 ns
stands. That measure was not tried.

The tree trim
-------------

``flow/tree_trim.tcl`` (commit d67fdbc) on a5's routed database, six
threads, 38 minutes. Its report, ``tree_trim.txt``::

  round earliest     mean   latest     skew SRAM min SRAM max worst slew changed  at pin
  0        2.366    2.781    3.009    0.643    2.366    2.851     0.507       0  clk_h1_buffer_0_0/A
  1        2.408    2.785    3.009    0.601    2.408    2.851     0.507      10  clk_h1_buffer_0_0/A
  2        2.471    2.801    3.014    0.543    2.475    2.862     0.517       1  clk_h1_buffer_0_0/A
  round 1: h2    clkinv_16  to clkinv_8      1
  round 1: sub   clkinv_16  to clkinv_8      4
  round 1: tap   clkinv_16  to clkinv_8      5
  round 2: sub   clkinv_8   to clkinv_4      1
  round 3: the what-if timing gains under 10 ps, so the round is not routed and the stage ends with round 2
  result: tree_trim_round_2.odb, core_clk 2.471 to 3.014 ns, skew 0.543 ns, SRAM pins 2.475 to 2.862 ns

The what-if timing on the previous extraction foretold each round within
6 ps (round 1: 2.402 to 3.009 ns, skew 0.607 ns; round 2: 2.432 to
3.009 ns, 0.577 ns). Each round's detailed route took about 15 minutes, and
the incremental global routes logged no GRT-0273 or GRT-0183. Round 1 left
no antenna violation and round 2 one, for the route repair. In round 2 all
144 tree nets above the sub-taps had no wire when the stage set the rule
for its detailed route, though only two nets had changed pins, and the
detailed router routed them again with the rule (4,146 violations in its
first iteration, 0 at the end). The stage's own check that only tree
inverters changed passed on both rounds' databases. Why the wires were gone
was not found; the round's figures come from its own extraction, so they
stand.

A first version of the stage, which rerouted with the default rule and
repaired antennas itself, was tried on release 1.1's routed detailed-route
database (the third tree, every inverter a ``clkinv_16``) at six threads,
45 minutes:

.. list-table::
   :header-rows: 1

   * - Round
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Cells changed
   * - 0
     - 2.849
     - 3.309
     - 3.802
     - 0.952
     -
   * - 1
     - 2.849
     - 3.311
     - 3.718
     - 0.869
     - 25 sub-taps and 2 taps to ``clkinv_8``
   * - 2
     - 2.820
     - 3.285
     - 3.665
     - 0.845
     - 6 sub-taps and a tap to ``clkinv_8``, a sub-tap to ``clkinv_4``

Its third round found no move. On that tree the stage took 0.14 ns off the
latest sink, by the load that smaller sub-taps took off their taps, but the
early column 7 branch could not be slowed within the 0.45 ns output slew
limit, and both targets stayed missed. The same version with the spacing
rule on its rerouted nets read 3.752 ns and 0.903 ns after round 1, worse
than without the rule, on a tree whose nets had been routed without it.
Round 0 matched ``scripts/clock_tree.sh`` on the input to the picosecond.
The check that only tree cells change was seen to fail once: a trial copy
that also changed ``_1702_`` from ``inv_1`` to ``inv_2`` stopped with
``[ERROR FLW-0109] 1 cells outside the clock tree changed`` and wrote no
database. In that run's second round the detailed router also rerouted
``clk_root``, whose pins had not changed (its extracted resistance fell
from 594 to 371 Ohm). Upsizing moves, ``clkinv_2`` and the dropping of a
round that made the tree worse have not yet been exercised.

The route repair and the final database
---------------------------------------

The extraction stage, the route repair stage (with commit d353011) and the
final stage ran on a5's database at eight threads, first without the trim.
The round's own closing report, on its per-corner extraction::

  before setup slow: worst 0.571 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst 0.061 ns, total 0.000 ns, 0 failing endpoints
  route_repair: 117 resized, 8 added, 0 removed, 0 moved of 158580 cells
  after setup slow: worst 0.587 ns, total 0.000 ns, 0 failing endpoints
  after hold slow: worst 0.300 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.061 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

On the final database the clock tree check read 2.366 to 3.009 ns (skew
0.643 ns) in both modes, the routed figure unchanged. The same stages then
ran on the trimmed database at twelve threads::

  before hold fast: worst 0.025 ns, total 0.000 ns, 0 failing endpoints
  route_repair: 117 resized, 11 added, 0 removed, 0 moved of 158580 cells
  after setup slow: worst 0.549 ns, total 0.000 ns, 0 failing endpoints
  after hold fast: worst 0.061 ns, total 0.000 ns, 0 failing endpoints
  after slew slow: 0 pins over 0.750 ns

and the clock tree check on that final database read::

  clock      sinks  flops srams  min (ns) mean (ns)  max (ns) skew (ns)
  core_clk   11368  11348    20     2.490     2.817     3.029     0.539
  axil_clk     135    135     0     2.507     2.528     2.547     0.040
  clock tree, func mode: PASS
  clock tree, shift mode: PASS

The flow's own worst setup path, with ``scan_en`` and ``test_mode`` free,
reads +0.549 ns against +0.731 ns in release 1.1.

Part of the sign-off ran on the untrimmed trial's final database, in a
copy of the checkout whose ``build/flow`` held that database, r18's
synthesized netlist and r18's SRAM views: ``signoff run signoff/ace.toml
-j 4 --only parasitics,slack,clocks,electrical``::

  PASS  electrical   19 of 19 items passed, 684 s
  PASS  parasitics   3 of 3 items passed, 687 s
  PASS  slack        36 of 36 items passed, 687 s
  PASS  clocks       16 of 16 items passed, 992 s
  figures: period_ns=12.594 setup_slack_ns=0.90932 hold_slack_ns=0.028055

Setup reads +0.909 ns (release 1.1: +0.780 ns), hold +0.028 ns at the
fast corner (+0.048 ns), the worst register clock pin 112.7 ps at typical
and the worst slew 0.626 ns. The worst hold path runs from the stream input
``s_axis_tdata[4]`` into ``u_classifier/st_wr_data[4]``, where the route
repair's own timing read +0.061 ns: on this input path the two differ by
33 ps, against 3 ps on release 1.1's worst hold path, a register pair. The
cause was not looked into. The same four checks on the trimmed trial's
final database, at ``-j 8``::

  PASS  electrical   19 of 19 items passed, 689 s
  PASS  parasitics   3 of 3 items passed, 693 s
  PASS  slack        36 of 36 items passed, 694 s
  PASS  clocks       16 of 16 items passed, 951 s
  figures: period_ns=12.594 setup_slack_ns=0.94385 hold_slack_ns=0.029339

with the same worst hold path, the worst register clock pin at 112.7 ps at
typical, and the stream port registers 0.184 ns from the mean (at most
0.5 ns). The base at 12.121 ns, the B stepping and every other check were
not run on a trial database.

.. image:: r19_tree.png

The fifth tree of variant a5 at the tree stage over the floorplan
(``scripts/tree_picture.tcl``, rendered with ImageMagick and reduced to 32
colours): root, trunk and the first and second levels in red, taps in
orange, sub-taps in green, leaves as blue dots. The second-level inverters
stand between their column pair's place and their taps.

The route repair's hold figure
------------------------------

The route repair round read its own closing extraction, made with the max
rules, at both corners, so its fast-corner hold figure read max-rule wire
capacitance: -0.050 ns on release 1.1's final database, where sign-off read
+0.048 ns. Commit d353011 extracts each corner with its own rules (max at
the slow corner, min at the fast), writes one SPEF a corner, and hands
later ECO rounds the previous round's two SPEFs. One OpenROAD session can
extract twice: the second extraction replaces the first's parasitics, and
its fast SPEF matched a separate OpenROAD session's in every line but the date. On
run r18's final database, with the flow's
timing views and constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Per-corner rules (d353011)
     - One max-rule SPEF
     - Sign-off
   * - hold, fast corner
     - +0.051 ns
     - -0.050 ns
     - +0.048 ns
   * - hold, slow corner
     - +0.243 ns
     - +0.243 ns
     - +0.239 ns
   * - setup, slow corner, ``core_clk``
     - +0.780 ns
     - +0.780 ns
     - +0.780 ns
   * - wire capacitance, slow / fast SPEF
     - 1,354.3 / 1,098.2 pF
     - 1,354.3 pF
     - 1,354.3 / 1,098.2 pF

The 3 ps left at the fast corner come from the via resistances. The
capacitances are the same, but the fast SPEFs carry 11.69 MOhm of
resistance against sign-off's 11.78 MOhm: sign-off's extraction sets its
own resistance for each via layer, and the database's via3 and via4
values are about ten and sixty times lower. The flow keeps the kit's
rules as they are. The setup figure above is read with ``scan_en`` and
``test_mode`` held at 0 as sign-off's functional mode holds them. The flow
leaves both free, and its own worst setup path (+0.731 ns, from
``test_mode`` to ``scan_out[7]``) exists only then. The ECO rounds had
extracted with the platform's ``rcx_patterns.rules``; they now use the
kit's max and min rules too. No route repair or ECO round has yet run with
the change.

The B stepping's frozen check
-----------------------------

The ``frozen`` check of ``ace-eco`` listed ten items in run r13 and nine in
run r18, with the same ``[frozen]`` table. Both reports hold the same nine
comparisons (``logic``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline``, ``layer/met5``, ``layer/via4``), each with 0
changes. The tenth item of r13 is ``listed``, "0 frozen.except names that
match no change", with the note "placement: frozen.except allows 1
changes": r13's ECO round resized one cell and moved one (figures
``cells_resized`` 1 and ``cells_moved`` 1), while r18's round only added two
hold buffers (``cells_added`` 2, ``cells_resized`` and ``cells_moved`` 0).
Of the two reports, only the one whose round resized or moved cells
carries the item, which compares the table's exceptions with the changes
found. Nothing frozen went uncompared in r18.

What was not run
----------------

Beyond the four sign-off checks above, no trial
ran sign-off, the B stepping's ECO round, its sign-off or the views, and the
own checks other than the clock tree check were not run on a trial
database. The trials ran from r18's placement with trial copies of
the stage scripts; the tree stage and the global route of variant a5 used
commit e1dfe12's tree, its detailed route the rule on met3 and met4 (met4's
pitch makes the met4 part void, and the commit sets met3 alone), and the
trim the script of commit d67fdbc. The density of the engine columns was
not lowered (section Cell density and routing use by column). A clean run
of the committed flow, both revisions, is the release run that follows.
``runs/signoff.csv`` keeps release 1.1's figures.
