Run r16: release 1.1 attempt from a clean checkout
==================================================

Run r16 is ``make -j2 signoff NUM_CORES=8 ROUTE_CORES=14 ECO_CORES=7
SIGNOFF_RECORD=--record`` from a clean checkout of commit 58a6ccf with an
empty ``build`` folder, started at 07:08 on a machine of 15 cores and
47 GB. Commit 58a6ccf has release 1.0's RTL and third clock tree (the
clock tree stage is byte for byte 350c12e's), the ``back_to_back`` bench
run, and the stitching stage's buffers on the eight scan inputs (ded20a4).
It was meant as release 1.1. The base's sign-off failed on one SRAM output
over its capacitance limit, which the route repair's check had not listed;
make was then stopped by its process ids during the B stepping's sign-off,
and r16 is not a release. Run r17 repeats it from the route repair on, with
the check mended.

The base: stages
----------------

The scan input buffers move the placement from release 1.0's, so the
figures differ from r13's from the stitching stage on. The run reached GDS
in 1 hour 43 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS (ns)
     - Hold (ns)
     - Figures
   * - synthesis, floorplan, grid, scan, placement, stitching
     - 07:13
     - -21.48 after global placement
     - +0.14
     - 45% at the floorplan, 47% placed; ``8 scan inputs buffered``
   * - repair after placement
     - 07:20
     - +1.02
     - +0.12
     - 50%
   * - designed clock tree and its repair
     - 07:26
     - +0.84
     - +0.05
     - 50%
   * - global route and its repair
     - 07:44
     - +0.60
     - +0.05
     - 0 overflow, 32.72% of the resources; 51%
   * - detailed route
     - 08:26
     -
     -
     - 74,488 violations after the first pass, then 0; antenna rounds of
       104 nets (160 diodes), 6 (14) and 1 (3) left 0
   * - extraction, slow and fast
     - 08:27
     -
     -
     - OpenRCX, maximum and minimum rules
   * - route repair
     - 08:50
     - +0.730 before, +0.731 after
     - -0.003 before (1 endpoint), fast corner
     - 106 drivers one size up, 3 split buffers, 39 hold buffers; two
       antenna rounds (14 and 1 diodes); ``0 buffers at macro outputs
       over their capacitance limit``
   * - final and GDS
     - 08:51
     -
     -
     - GDS of 234 MB; 6.95 m of wire

Slack up to global route is the flow's, at 12.594 ns on its estimates.
The route repair's after figures read one extraction with the maximum
rules at both corners (``after hold fast: worst -0.050 ns``, 50
endpoints); sign-off's fast corner read +0.048 ns.

The base: sign-off
------------------

``signoff run signoff/ace.toml -j 8 --record`` from make, 08:51 to
09:44::

  SIGNOFF FAIL ace (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
  FAIL  electrical   17 of 19 items passed, 2186 s
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_engine/u_grid_bank_0.u_macro/dout1[10] 27.69 fF (at most 27.56)
          fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_engine/u_grid_bank_0.u_macro/dout1[10] 27.69 fF (at most 27.56)

Every other check passed: bench 16 of 16, coverage 100% of lines and
branches, mutants 26 of 30 (19 of 20 in control logic), gatesim 24 of 24,
routing 6 of 6, antenna, DRC (0 violations), LVS 11 of 11, slack 36 of 36
(setup +0.780 ns at the slow corner, +3.734 ns typical, +4.685 ns fast;
hold +0.048 ns fast, +0.085 ns typical, +0.238 ns slow), clocks 16 of 16,
IR drop 0.558% (10.0 mV), power 157.9 mW. The mean clock arrival of
core_clk at the slow corner was 3.157 ns (r13: 3.122 ns).

Cause
-----

The route repair and the ECO round buffer each SRAM output over its
capacitance limit, and they listed the pins from ``report_check_types
-max_capacitance -violators``. On r16's databases that report listed no
pin, while ``report_check_types -max_capacitance -net`` on the same net,
in the same session, read ``dout1[10]`` of ``u_grid_bank_0`` as
violated. Read net by net on the routed database before the route repair,
with the repair's own extraction, the pin was already over (27.64 fF; a
diode of the detailed route on the net), and ``dout1[11]`` stood at
25.06 fF; the route repair's antenna rounds then added three diodes to
``dout1[10]``'s net. Release 1.0's worst SRAM output was 19.94 fF, so the
report's gap had not mattered there.

Commit 8c3af03 reads each of the 640 SRAM output nets on its own, writes
every pin with its limit and load to the stage's report, stops the stage
when a pin reads nothing, and buffers each pin from 15% under its limit in
both the route repair and the ECO round. Run on r16's routed database and
its extraction, it buffered ``dout1[10]`` and ``dout1[11]``; on the final
database with sign-off's extraction at no margin, it buffered
``dout1[10]`` alone, the pin that sign-off failed.

The B stepping
--------------

The ECO round (``eco/eco.tcl``, sign-off's extraction) ran beside the
base's sign-off: before it, setup +0.307 ns at 12.121 ns and hold
+0.048 ns at the fast corner. It sized one driver up, added two hold
buffers and, by the same report, no SRAM output buffer (share 3 of
158,321, 0.002%, PASS). Its sign-off had started when make was stopped, and
it has no verdict; the slack at 12.121 ns and the own checks of the base
had not run.

.. image:: r16_routed.png

The final database of the base (``flow/picture.tcl`` on the run's final
database, reduced to 24 colors).
