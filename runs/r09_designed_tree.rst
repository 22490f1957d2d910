Run r09: the designed clock tree, to global routing
==================================================

A fresh synthesis (commit 578c120's mapping) through placement by
``make place NUM_CORES=4`` at commit c864864, with the frozen outline and
the SRAM ``dout1`` capture registers under their pins, then the clock tree
stage of commit 3a1f7ba by ``make``. The global-route stage ran by hand
(``openroad -threads 10``) from a copy of the flow taken at commit 6cfc15e.
It judges the third clock tree attempt at the tree stage and at global
routing. It was not routed in detail.

What changed
------------

The stock tree builder's trees were eleven to seventeen ``clkbuf_16``
stages deep (plan, section Clock tree). The tree of this run is built by
script: an inverter H-tree from the ``clk`` pin to sixteen taps, nine
sub-taps a tap, leaves of at most 20 registers, and each clock gate cloned
once for each of its leaves, so that every register sees seven cells. The
taps early by more than 0.15 ns stepped one inverter size down.

Figures
-------

Synthesis gave 136,862 cells, which fill 44.95% of the frozen core, and
the size check passes against the new limits. Placement repair ended at
+1.06 ns setup and +0.12 ns hold. ``scripts/clock_tree.sh`` on the tree
stage's database, placement estimates with the platform's RC (clocks on
met3), slow corner with the SDC's derates:

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk min / mean / max (ns)
     - Skew (ns)
     - SRAM pins (ns)
     - axil_clk (ns)
     - Setup / hold (ns)
     - Hold buffers
   * - r08 tree stage (stock builder, a4fbd77), met4 estimates
     - 4.12 / 4.77 / 5.22
     - 1.10
     - not measured
     - 4.8
     - +0.22 / +0.05
     - 818
   * - r09 tree stage (3a1f7ba)
     - 3.320 / 3.738 / 3.959
     - 0.639
     - 3.426 to 3.762
     - 4.041 to 4.080
     - +0.67 / +0.05
     - 90
   * - r09 global route (flow of 6cfc15e), estimates from the guides
     - 3.455 / 3.874 / 4.239
     - 0.783
     - inside the registers' spread
     - 4.079 to 4.126
     - +0.55 / +0.05
     - 9

The stream port registers lie within 0.07 ns of the core mean at the tree
stage and within 0.08 ns at global route. Global routing had no overflow
(32.2% of the resources, 8.93 m of wire before repair). Its repair, 20%
under the slew limit, fixed 4,802 slew misses with 4,489 resized cells and
755 buffers. Setup repair at its 0.5 ns margin found 4 endpoints (3 cells
resized, 5 buffers), and the antenna repair inserted 11,864 diodes. The tap
trim resized one tap (``clk_tap_buffer_7_1``, 0.178 ns early). The
``axil_clk`` balance took three ``clkdlybuf4s50_2`` of 0.86 to 1.09 ns each
and stopped 0.32 ns past the core mean, 0.23 ns at global route.

Against the targets, at the tree stage skew passes on estimates and
insertion does not (3.96 against 3.3 ns). At global route the skew grows to
0.78 ns, since the guides take the trunk and the sub-taps beyond the macro
rows around the macros, which the placement estimates cross. Measured on
the same placement with the typical Liberty, 7,546 of 11,503 register clock
pins of this tree are over the 150 ps slew limit of the ``clocks`` check.

Diagnosis and fixes
-------------------

The tree was reviewed (design review, section Clock tree review). The
fixes are in commit 7188ccd and were tried at the tree stage on this run's
placement, in a scratch build:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 150 ps at typical
     - core_clk on met3 (ns)
     - core_clk on met4 (ns)
   * - this run's (leaves of 20 in 80 um, ``clkbuf_4``, nine sub-taps)
     - 7,546
     - 3.054 / 3.554 / 3.750
     - 2.555 / 2.989 / 3.131
   * - commit 7188ccd (leaves of 12 in 50 um, ``clkbuf_8``, twelve sub-taps)
     - 171
     - 3.206 / 3.654 / 3.868
     - 2.698 / 3.076 / 3.244

The scratch builds have no ``axil_clk`` tree, so its 135 registers are
among the 171 pins. Both lines are without the trim.

The fixed tree, to global route
-------------------------------

The tree of commit 7188ccd and the flow of commit 423f10e (repair margins
included) ran by hand on this run's placement, ``openroad -threads 4`` for
the tree stage and 6 for the global route:

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk min / mean / max (ns)
     - Skew (ns)
     - axil_clk (ns)
     - Setup / hold (ns)
     - Hold buffers
   * - tree stage
     - 3.366 / 3.837 / 4.061
     - 0.695
     - 3.855 to 3.894
     - +0.75 / +0.05
     - 103
   * - global route, estimates from the guides
     - 3.398 / 3.945 / 4.243
     - 0.846
     - 3.997 to 4.047
     - +0.47 / +0.05
     - 40

At global route, with the typical Liberty and the guides' estimates, 164 of
11,503 register clock pins of this tree are over the 150 ps slew limit
(worst 169 ps, ``u_projector/correction[0][23]``), against 7,546 for the
first tree at its tree stage.

The ``axil_clk`` balance, now in ``clkbuf_4`` steps of 0.20 ns, ends
0.04 ns past the core mean at the tree stage and 0.08 ns at global route.
The stream port registers lie within 0.06 ns of the mean. Global routing
had no overflow (32.4% of the resources). The stage's own last report read
-1.01 ns of setup, on wires estimated before the last antenna repair had
rerouted its nets; the saved database with its guides reads +0.47 ns and
no negative slack. The spread grows from the tree stage to global route in
both trees (0.64 to 0.78 ns, and 0.70 to 0.85 ns), since the guides take the
trunk and the sub-taps beyond the macro rows around the macros.

Failed attempts
---------------

- The first global-route run stopped at its end with ``invalid command name
  "ng"``: its script was edited in the checkout while the stage ran. Stages
  run by hand now read a copy of the flow.
- Sizing the leaves and sub-taps by their count (``clkbuf_2`` to
  ``clkbuf_8``, ``sdlclkp_1`` to ``sdlclkp_4``, ``clkinv_4`` to
  ``clkinv_16``), to slow the light ones, widened the spread at the tree
  stage in a scratch build: 3.013 to 3.908 ns on met3 (skew 0.895 ns), with
  411 register pins over 150 ps at typical. The smaller sub-taps lightened
  their taps, which then ran earlier. It was dropped.
- With ``repair_design`` 40% under the slew limit, the repair at global
  route had not finished its first tenth of the nets after 28 minutes, and
  the run was stopped. The margin is now 20%.

Not run
-------

Detailed routing, extraction, the sign-off run, and the own checks other
than ``scripts/clock_tree.sh``, on either tree.

.. figure:: r09_clock_tree.png

   The tree of the tree stage over the floorplan (``scripts/tree_picture.tcl``
   on its database): root, trunk and H-tree in red, taps and their nets in
   orange, sub-taps and their nets in green, leaves as blue dots; the macros
   in grey.
