Run r15: the fourth clock tree from a clean checkout
====================================================

Run r15 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` from a clean checkout of commit f27d83f with an
empty ``build`` folder, started at 03:48 on a machine of 15 cores and
47 GB. Commit f27d83f differs from release 1.0 (350c12e) in the clock tree
stage (the fourth tree, plan, section A fourth tree), in the
``back_to_back`` bench run, in the tree reading scripts and in records and
documents. It was meant as release 1.1. The tree missed at global route and
routed worse in skew than release 1.0's, so the flow went back to the third
tree (61383c8) and r15 is not a release.

The base: stages
----------------

Synthesis to the repair after placement gave release 1.0's figures, and the
tree stage gave the figures of version h of run r14, built on the same
database. The run reached GDS in 1 hour 34 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis to repair after placement
     - 03:58
     - +1.02
     - +0.07
     - 50%, as r13
   * - designed clock tree and its repair
     - 04:03
     - +0.90
     - +0.05
     - 1,919 leaves (1,570 gate clones), 337 sub-taps, 101 taps, 29 and 9
       inverters at the second and first levels; core_clk 2.322 to
       2.918 ns on estimates
   * - global route and its repair
     - 04:19
     - +0.58
     - -0.00
     - 0 overflow, 32.90% of the resources, first pass 2 min 26 s;
       core_clk 2.408 to 3.185 ns (skew 0.777 ns) on estimates
   * - detailed route
     - 05:02
     -
     -
     - 75,757 violations after the first pass, then 0; antenna rounds of
       94 nets (167 diodes), 5 (16) and 1 (11) left one net into an SRAM
       ``csb1`` pin
   * - route repair
     - 05:19
     - +0.235 before, +0.230 after
     - -0.027 before (1 endpoint), -0.063 after (35 endpoints), fast
       corner
     - 111 cells resized, 22 added, an antenna buffer at the SRAM pin;
       ``after slew slow: 2 pins over 0.750 ns``
   * - final and GDS
     - 05:22
     -
     -
     -

At global route the tree read 3.185 ns and 0.777 ns, over the plan's stop
of about 3.1 ns and 0.55 ns. make ran on into detailed routing, since the
stages run in one go, and the run was left to finish because only the
routed tree could decide which tree the flow keeps.

The routed tree
---------------

``scripts/clock_tree.sh`` on the final database, with its own extraction:

.. code-block:: text

   clock      sinks  flops srams  min (ns) mean (ns)  max (ns) skew (ns)
   core_clk   11368  11348    20     2.450     3.011     3.521     1.071
   FAIL func: core_clk insertion delay 3.521 ns is over the 3.300 ns limit
   FAIL func: core_clk skew 1.071 ns is over the 0.700 ns limit
   axil_clk     135    135     0     2.526     2.543     2.560     0.034

Release 1.0's third tree read 2.849 to 3.677 ns, a skew of 0.829 ns. The
SRAM clock pins read 2.591 to 3.110 ns, and the port registers lay 0.11 ns
before the core mean. ``scripts/tree_levels.tcl`` on the same extraction,
means over the earliest and latest 1% of sinks:

.. code-block:: text

   group     level         cell                fanout   pins   wire slew in wire dl cell dl arrives
   earliest  first level   clkinv_16              3.0    103    100   0.452   0.094   0.369   1.124
   earliest  tap           clkinv_16,clkinv_4     3.1    101     66   0.264   0.027   0.287   1.869
   earliest  sub-tap       clkinv_16,clkinv_4     5.6     19     44   0.210   0.008   0.178   2.164
   earliest  register pin                                          0.107   0.001           2.667
   latest    trunk         clkinv_16              5.0    204    281   0.387   0.077   0.448   0.574
   latest    first level   clkinv_16              3.0     84    214   0.603   0.200   0.518   1.222
   latest    tap           clkinv_16,clkinv_8     2.0     56    140   0.449   0.088   0.399   2.335
   latest    sub-tap       clkinv_16,clkinv_8     5.3     20     57   0.369   0.080   0.256   2.814
   latest    register pin                                          0.153   0.001           3.478

The latest sinks sit under two taps of column 2 in the dense engine
columns, and grew by 0.58 ns from the tree stage against 0.14 ns for the
earliest. The plan (section Outcome of the fourth tree) gives the cause:
wire delay into every level about doubled there, behind a trunk inverter
that drove 0.485 pF, and the taps and sub-taps sized down on placement
estimates took the growth hardest.

.. image:: r15_routed.png

The routed base of run r15 (``flow/picture.tcl``).

Base sign-off
-------------

``signoff run signoff/ace.toml`` gave SIGNOFF FAIL, 27 checks passed and
``electrical`` failed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1893 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_engine/_060387_/A 0.8386 ns (at most 0.75), u_engine/_060367_/Y 0.8386 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst u_engine/_060387_/A 0.8386 ns (at most 0.75), u_engine/_060367_/Y 0.8386 ns (at most 0.75)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[2], scan_in[5], scan_in[7]
   PASS  slack        36 of 36 items passed, 1896 s
   PASS  clocks       16 of 16 items passed, 2157 s
   SIGNOFF FAIL ace (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (fourth tree)
     - r13 (release 1.0)
   * - setup, slow corner
     - +0.600 ns
     - +0.933 ns
   * - hold, fast corner
     - +0.009 ns
     - +0.054 ns
   * - clock slew at typical, worst register pin
     - 109.1 ps
     - 145.6 ps
   * - sign-off's clock skew figure
     - 1.029 ns
     -
   * - IR drop, VDD
     - 0.574%
     - 0.558%
   * - power
     - 160.3 mW
     - 157.8 mW
   * - placed cells
     - 158,754
     - 158,208
   * - DRC, LVS
     - 0, clean
     - 0, clean

The bench with the ``back_to_back`` run passed in every check that runs
it: bench 16 of 16, coverage 7 of 7, mutants 2 of 2. The route repair's
own hold report (-0.063 ns on its extraction) read 0.07 ns below the
sign-off's +0.009 ns; in r13 the gap was 0.03 ns (+0.021 against
+0.054 ns).

The two slew pins are one net in the engine, whose driver the route
repair's slew pass had already sized up. ``port_buffers`` fails because
the scan inputs ``scan_in[2]``, ``scan_in[5]`` and ``scan_in[7]`` reach
their first flops with no buffer between. The flow never buffers these
three ports: in release 1.0 the hold repair happened to put a buffer behind
each (``u_sequencer/hold9835``, ``u_engine/hold10084``, ``u_regs/hold9836``),
and with the fourth tree's clock arrivals it did not. That is a weakness of
the flow that release 1.0's pass hid. Commit ded20a4 buffers every scan
input in the stitching stage, beside its pin. On release 1.0's global
placement the stage then buffered all eight; no full run has been made
with it.

Trial of a trim at global route
-------------------------------

On a copy of r15's global-route database, a prototype script (not in the
repository) resized the early sub-taps by their measured mean arrival, on
global-route estimates, in three damped rounds, each moving a branch at
most halfway to 0.12 ns below the latest branch mean. The earliest sink
went from 2.408 to 2.519 ns and the latest stayed at 3.185 ns (skew 0.777
to 0.666 ns). A first version that tried each size on all early branches
at once raised the latest sink to 3.279 ns, since the branches share their
taps' load. Neither was routed.

What was not run
----------------

``make`` went on. Beside the base's checks, by the time of this record:

- the base at 12.121 ns: ``slack`` 36 of 36, setup +0.127 ns;
- the base's own checks: ``scripts/clock_tree.sh`` failed on the figures
  above, scan shift passed 10 of 10, the four-state check 34 of 34 on the
  synthesized and on the final netlist, and the floorplan check 82 of 82;
- the B stepping's ECO round resized 3 cells and added 2, and the instance
  share passed.

The B stepping's sign-off and both revisions' views were still running
when this record was written, and their results are not recorded. They
concern a tree that the flow no longer builds.
``runs/signoff.csv`` in main keeps release 1.0's figures, since r15 is not
a release. No CI rehearsal ran on f27d83f. On 61383c8, with the third tree
back, a rehearsal of ``.ci/run`` on a clean clone with an empty HOME passed
in 1,155 s at the lowest priority beside r15's sign-off: lock (not
applicable there), design, bench 16 of 16, coverage, mutants, the flow
through detailed placement, the early sign-off and the floorplan check
(82 passed, 0 failed).
