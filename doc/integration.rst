Bosna-ACE integration
=====================

Bosna-ACE is delivered to the exciter as one hard macro, ``ace``, of
3,836.62 by 1,929.44 um in sky130 with the sky130_fd_sc_hd cells and ten
of the kit's SRAM macros. It sits between the cell mapper (west edge) and
the main IFFT (east edge), and its registers, clocks, resets and test ports
are on the south edge. Signals inside the block route on met1 to met4, and
its power grid uses met4 and met5 straps that end on the outline, where the
chip's grid meets them.

The figures below come from run r07 (``runs/r07_whole_signoff.rst``) and
from run r24, release 1.3 (``runs/r24_release.rst``), built from a clean
checkout of commit 08631ee by ``make signoff``, in the column "Final run".
Both revisions of r24 have SIGNOFF PASS from the project's sign-off
command: timing, electrical limits, DRC, LVS, antenna, IR drop and clock
checks pass, and the final netlists match the RTL (rtl: 7 of 7 items). The
clock tree's insertion delay and skew meet the specification's targets
(below). A field still marked *pending* waits for a figure that no run has
yet given.

Hand-off views
--------------

``make handoff`` writes the views of a revision into
``build/handoff/REVISION/`` and reads each back with
``scripts/check_views.sh``. The base revision is built from the final
folder of the flow. The B stepping is built from the ECO database (see the
last section).

::

  make handoff REVISION=base HANDOFF_PARASITICS=build/signoff/ace/parasitics

With ``HANDOFF_PARASITICS`` given, the SPEF of the sign-off run are copied,
so that the views carry the parasitics that sign-off timed. They are
copied only if the run's ``report.json`` lists the final database's hash
among its inputs. Without it,
each corner is extracted afresh with the kit's OpenRCX rules (maximum at
the slow corner, nominal at typical, minimum at the fast corner). The run
times below are of r07's views, each session on one thread with two
sessions at a time.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
     - Made by
     - r07 run time (s)
   * - layout
     - ``ace.gds``
     -
     - copy of the final GDS (``flow/gds.sh``)
     - not timed (a copy)
   * - abstract
     - ``ace.lef``
     -
     - ``write_abstract_lef -bloat_occupied_layers``, antenna areas added
     - 51, with both netlists
   * - netlist
     - ``ace.v``
     -
     - ``write_verilog``, fill and tap cells left out
     - in the above
   * - netlist with supplies
     - ``ace.pg.v``
     -
     - ``write_verilog -include_pwr_gnd``, fill and tap cells left out
     - in the above
   * - timing model
     - ``ace_ss_100C_1v60.lib``, ``ace_tt_025C_1v80.lib``, ``ace_ff_n40C_1v95.lib``
     - slow, typical, fast; functional mode
     - ``write_timing_model``, one session a corner
     - 269, 236, 292
   * - parasitics
     - ``ace_ss_100C_1v60.spef`` and the same for the other corners
     - slow (maximum RC), typical, fast (minimum RC)
     - copies of the r07 sign-off run's SPEF
     - not timed (copies); extracted afresh 104, 89, 91
   * - constraints
     - ``ace_func.sdc``, ``ace_shift.sdc``
     - functional, scan shift
     - ``write_sdc`` after reading ``constraints/*.sdc`` on the final database
     - 232, 215
   * - checksums
     - ``SHA256SUMS``
     -
     - ``sha256sum`` of the views above
     -

The timing models are written from the functional SDC without its
``set_driving_cell`` lines, because the tool counts the clock port's
driving cell into every arc. Each corner runs in a session of its own,
since with several corners loaded the fast model takes the slow corner's
clock-to-output. ``test_mode`` and ``scan_en`` are held low by the
functional SDC, so the models have no arcs from them or from
``scan_in``, and the shift mode can only be timed flat, with ``ace.v``,
the SPEF and ``ace_shift.sdc``. The models give the supplies as
``pg_pin`` and the outline's area (7,402,528 um2), where the tool wrote
signal pins and the cell area.

The SDC are written with every name resolved, so they need neither the
flow's environment nor ``/opt/signoff/sdc.tcl``. Their port delays count
from a reference register clock pin near the mean clock arrival, picked at
the slow corner, so they apply to the block's own netlist and not to a top
that uses the timing model.

The abstract blocks every layer that the block uses (nwell, pwell, li1 and
met1 to met5) over the whole outline, so nothing of the chip may route
across the block. Each signal pin carries the gate area
(``ANTENNAGATEAREA``) and diffusion area (``ANTENNADIFFAREA``) of the cells
on its net inside the block, so that the chip's router protects the wires
that it draws to the pin. Unread inputs have neither.

``scripts/check_views.sh`` reads the LEF and each Liberty in OpenROAD,
compares their pins with the netlist's ports, links both netlists against
the cell and SRAM views and a small top against the block's own LEF and
Liberty, annotates every loaded net from each SPEF, and reads each SDC
without an unmatched name. It was seen to fail on a LEF with the pin
``s_axis_tvalid`` removed, on a functional SDC with a reference register
renamed, on a SPEF cut off halfway and on a SPEF without one net. It does
not read the GDS, whose checksum alone is recorded.

.. list-table::
   :header-rows: 1

   * - Check on the views
     - r07
     - Final run
   * - ``scripts/check_views.sh``
     - 42 passed, 0 failed, in 3.5 minutes
     - r24: 42 passed, 0 failed, base and B stepping

Placement and pins
------------------

The block is placed R0, with the cell input facing the mapper on the west
and the cell output facing the IFFT on the east. Its neighbours abut it,
which is why the SDC loads each output with 10 fF and drives each input
with a ``sky130_fd_sc_hd__buf_4``. Every signal pin is on the outline, on
met2 on the south edge and on met3 on the west and east edges, and lies on
the platform's tracks (met2 at 0.23 plus a multiple of 0.46 um, met3 at
0.34 plus a multiple of 0.68 um, from the block's origin). Placed with its
origin at a multiple of 0.46 um in x and of 0.68 um in y, the block keeps
its pins on the chip's tracks. The positions below are pin centres along
the edge, from the block's lower left corner, read from r07's final
database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pin size (um)
     - Pins
     - Span along the edge (um)
   * - west
     - met3, 0.80 x 0.30
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 941.5 to 987.7, at a pitch of 1.36
   * - west
     - met3, 0.80 x 0.30
     - ``s_axis_tdata[14]``, ``[15]``, ``[30]``, ``[31]`` (unread)
     - 1,923.4 to 1,927.5
   * - east
     - met3, 0.80 x 0.30
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 938.7 to 990.4, at a pitch of 1.36
   * - south
     - met2, 0.14 x 0.485
     - unread AXI4-Lite inputs (``araddr[1:0]``, ``awaddr[1:0]``, ``arprot``, ``awprot``, ``wdata[31:16]``, ``wstrb[3:2]``)
     - 10.3 to 35.1
   * - south
     - met2, 0.14 x 0.485
     - the other ``s_axil_`` pins
     - 1,739.0 to 1,808.0, at a pitch of 0.92
   * - south
     - met2, 0.14 x 0.485
     - ``clk``, ``rst_n``, ``axil_rst_n``, ``axil_clk``
     - 1,889.0, 1,917.5, 1,918.4 and 1,919.4
   * - south
     - met2, 0.14 x 0.485
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 2,028.8 to 2,044.5, at a pitch of 0.92

The unread inputs are listed in ``signoff/ace.toml``. They may be tied or
left open at the chip.

Supplies
--------

``VDD`` and ``VSS`` have a pin at both ends of every strap that reaches the
outline: met5 on the west and east edges, met4 on the south and north
edges. Each pin is the last 2 um of the 1.6 um strap. The positions are
strap centres, from run r07's final database.

.. list-table::
   :header-rows: 1

   * - Net
     - Edges and layer
     - Straps per edge
     - First and last strap (um)
     - Pitch (um)
   * - ``VDD``
     - west and east, met5
     - 70
     - 38.08 to 1,914.88
     - 27.20
   * - ``VSS``
     - west and east, met5
     - 70
     - 24.48 to 1,901.28
     - 27.20
   * - ``VDD``
     - south and north, met4
     - 140
     - 37.26 to 3,809.72
     - 27.14
   * - ``VSS``
     - south and north, met4
     - 141
     - 23.69 to 3,823.29
     - 27.14

The chip's grid must meet the strap ends on at least the west and east
edges, since the block's drop was computed with it fed there alone. The
SRAMs' ``vccd1`` and ``vssd1`` are joined to ``VDD`` and ``VSS`` inside the
block.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - Final run
   * - static IR drop, ``VDD``
     - 0.55% (9.99 mV), typical corner
     - r24: 0.580% (10.4 mV), typical corner
   * - static IR drop, ``VSS``
     - 0.54% (9.68 mV), typical corner
     - r24: 0.576% (10.4 mV), typical corner
   * - power, testbench workload
     - 152.7 mW, of which 74.7 mW in the SRAMs and 20.7 mW in the clock
     - r24: 162.2 mW, of which 74.7 mW in the SRAMs and 28.5 mW in the clock

The drop and the power are from the sign-off run of r07, with the block
fed at the 280 met5 pin shapes on the west and east edges. The drops of
the chip's grid and of the block add, so the chip's share of the 3% per
rail is what the block leaves, 2.45% on either rail at r07's figure, up to
the strap ends.

Clocks
------

``clk`` carries ``core_clk`` and ``axil_clk`` carries the register clock,
which must be ``clk`` divided by two from the same root with rising edges
aligned. Every path between the two clocks is timed as a single-cycle path,
so no other phase is allowed. The insertion delays below are the timing
models' clock tree paths (rising edge, minimum and maximum over the block's
sinks), and the skew is their difference. The mean is the mean clock
arrival at the block's registers, which the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max (ns), r07
     - Skew (ns), r07
     - Mean arrival (ns), r07
     - Final run
   * - ``core_clk``
     - slow (ss, 100 C, 1.60 V)
     - 5.10 to 10.29
     - 5.19
     - 7.82
     - r24: mean 2.675; 2.419 to 3.087 (skew 0.668) by ``scripts/clock_tree.sh``
   * - ``core_clk``
     - typical (tt, 25 C, 1.80 V)
     - 2.91 to 5.78
     - 2.87
     - 4.35
     - r24: mean 1.524
   * - ``core_clk``
     - fast (ff, -40 C, 1.95 V)
     - 1.97 to 3.87
     - 1.90
     - 2.88
     - r24: mean 1.042
   * - ``axil_clk``
     - slow
     - 7.81 to 7.86
     - 0.05
     - 7.88
     - r24: mean 2.420; 2.520 to 2.559 (skew 0.039) by ``scripts/clock_tree.sh``
   * - ``axil_clk``
     - typical
     - 4.35 to 4.39
     - 0.03
     - 4.39
     - r24: mean 1.326
   * - ``axil_clk``
     - fast
     - 2.91 to 2.93
     - 0.02
     - 2.93
     - r24: mean 0.880

The mean arrivals are the r07 and r24 sign-off runs' mean clock arrivals
at the registers, at each corner. The
insertion ranges of r24 at the slow corner are ``scripts/clock_tree.sh``'s
over every register and SRAM clock pin (latest arrival with the SDC's
derates); those at the other corners are in the timing models of the
views. The specification limits
insertion delay to 3.3 ns and skew to 0.7 ns at the slow corner, and the
mapper and the main IFFT build their trees to the same insertion delay.
Run r07 misses both by far: ``scripts/clock_tree.sh`` read ``core_clk``
from 5.47 to 10.92 ns (skew 5.45 ns) on the sign-off run's slow SPEF, and
the cell stream port registers sit 1.1 to 1.4 ns before the core mean. The
clock tree has since been reworked, and the final run replaces these
figures. A chip that balances its tree to r07's views would have to be
balanced again.

Run r24's fifth tree meets both: ``core_clk`` 2.419 to 3.087 ns (skew
0.668 ns) and ``axil_clk`` 2.520 to 2.559 ns at the slow corner, with the
stream port registers of ``core_clk`` within 0.04 ns of its mean and those
of ``axil_clk`` within 0.01 ns (``scripts/clock_tree.sh``; sign-off's
clocks check passes). Release 1.2 (run r20) read 2.410 to 3.007 ns (skew
0.597 ns) with the same tree, and release 1.1 (run r18) 2.849 to 3.806 ns
(skew 0.958 ns) with the third tree. The mean clock arrival at the slow
corner is 2.675 ns by the sign-off's measure (``axil_clk`` 2.420 ns,
0.26 ns earlier); the views give the block's figures at each corner, and the chip
balances its trees to them.

Port budgets
------------

The budgets are those of ``constraints/func.sdc``. Each is the time that
the outside may take, as a share of its clock's period, counted from the
mean clock arrival at our registers. The minimum delay is 0 on every port,
so the neighbours must hold their outputs at least until that arrival plus
the 50 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share
     - At 12.594 ns (ns)
     - At 12.121 ns (ns)
   * - ``s_axis_*`` inputs, ``s_axis_tready`` output
     - ``core_clk``
     - 40%
     - 5.038
     - 4.848
   * - ``m_axis_*`` outputs, ``m_axis_tready`` input
     - ``core_clk``
     - 45%
     - 5.667
     - 5.454
   * - ``s_axil_*``
     - ``axil_clk``
     - 55% of 2 x period
     - 13.853
     - 13.333
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 40%
     - 5.038
     - 4.848
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axil_clk``
     - 40% of 2 x period
     - 10.075
     - 9.697
   * - ``rst_n``, ``axil_rst_n``
     - own clock
     - input delay 0, bounded by one period of their clock, no hold check
     - 12.594 and 25.188
     - 12.121 and 24.242

Every net in the block, and so every port, is held to a 0.75 ns slew. The
setup uncertainty is 0.3 ns and the derates are 5% on cells and wires and
10% on the SRAMs, which have only a typical view.

Resets
------

``rst_n`` resets the core domain and ``axil_rst_n`` the register domain.
Both are active low and pass through a two-flip-flop synchronizer of their
own clock on both edges, and every register is reset synchronously by the
synchronizer's output. A reset therefore acts only while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``core_clk`` cycles, with ``clk`` running
     - Abandons the symbols in flight. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low from the second rising edge after the port
       is first sampled low until at least the second rising edge after it
       is first sampled high. The registers keep their values.
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles, with ``axil_clk`` running
     - Returns the registers to their reset values. The AXI4-Lite ready
       and valid outputs are low over the same window, in ``axil_clk``
       cycles. A symbol in flight finishes on the settings that the core
       took at its last cell.

At power-up both resets are held low together, each for at least its
minimum length with both clocks running, and may be released in either
order. A reset of one domain leaves the other running. With ``test_mode`` high the synchronizers are bypassed, and a
reset acts at the first rising edge of its clock at which the port is
sampled low.

Rules on the neighbours
-----------------------

The block returns every symbol exactly 45,000 core cycles after its last
cell was taken. It does not pace its input, so that latency holds only if
both neighbours keep these rules.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Rule
   * - cell mapper
     - releases each symbol's last cell at the transmitted symbol rate
       (589.7 us for a 1K symbol with guard interval 1/16 in a 1.7 MHz
       channel, 46,820 cycles at 79.4 MHz), and never faster than the block
       takes symbols. A symbol offered early is held off by
       ``s_axis_tready``.
   * - cell mapper
     - sends a ``tlast`` after every core reset before the next symbol (a
       single cell is enough), because the block discards input cells up to
       and including the next ``tlast`` after a core reset, without a flag.
   * - cell mapper
     - holds ``tdata`` and ``tuser`` while ``tvalid`` is high and
       ``tready`` low, and puts ``tlast`` on carrier 852 and on no other
       cell. A ``tlast`` elsewhere, or carrier 852 without one, sets the
       framing flag and drops the symbol.
   * - main IFFT
     - takes each symbol's 853 cells within one symbol period of its first
       cell. A slower IFFT makes the next symbol late, which sets the late
       flag, and that symbol no longer keeps the fixed latency.
   * - main IFFT
     - restarts its framing after a core reset. A symbol whose output was
       under way is abandoned with no ``tlast``, and the next cell that
       the block offers is carrier 0 of a whole symbol, at least 45,000
       cycles after the reset ends.
   * - both
     - build their clock trees to the block's insertion delay, since the
       cell streams are single-cycle paths to them.

Scan and test ports
-------------------

Every flip-flop in the block is a scan flip-flop, in eight chains. In
functional use ``test_mode``, ``scan_en`` and ``scan_in`` are tied low,
and each ``scan_out`` leaves its chain through an AND gate with
``test_mode``, so it is 0. For the shift, the tester drives ``clk`` and
``axil_clk`` in phase at 20 MHz with ``test_mode`` and ``scan_en`` high.
The clock gates take ``test_mode`` on their scan enable, so every gated
register shifts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops, r07
     - Final run
   * - 0 to 6
     - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 1,629 each
     - r24: 1,621 each on chains 0 to 5, 1,622 on chain 6
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``axil_clk``
     - 135
     - r24: 135

The lengths are those that ``scripts/scan_shift.sh`` traced and shifted on
r07's final netlist. The block has no compression and no boundary scan.
The shift-mode constraints are ``ace_shift.sdc``.

The B stepping
--------------

The B stepping raises ``core_clk`` to 12.121 ns (82.5 MHz) by ECO on the
routed base database. Function, macros, pins, outline, power grid and
clock tree stay frozen, so the LEF, the pin tables and the supply tables
above hold for both revisions, and only cells are resized, buffered or
moved. Its views are built from the ECO database:

::

  make handoff REVISION=b HANDOFF_FINAL=build/eco HANDOFF_PERIOD=12.121 \
    HANDOFF_PARASITICS=build/signoff/ace-eco/parasitics

.. list-table::
   :header-rows: 1

   * - Figure
     - B stepping
   * - sign-off verdict at 12.121 ns
     - r24: SIGNOFF PASS, 29 checks passed; setup +0.403 ns at the slow corner, hold +0.053 ns at the fast corner, slack 36 of 36
   * - ``scripts/check_views.sh``
     - r24: 42 passed, 0 failed, with the sign-off run's SPEF
   * - insertion delay and mean arrival, each clock and corner
     - r24: the base's, as the tree is frozen: mean ``core_clk`` 2.675, 1.524 and 1.042 ns and ``axil_clk`` 2.420, 1.326 and 0.880 ns at the slow, typical and fast corners; ``core_clk`` 2.419 to 3.087 ns (skew 0.668 ns) at the slow corner by ``scripts/clock_tree.sh`` at 12.121 ns
   * - static IR drop, ``VDD`` and ``VSS``
     - r24: 0.600% (10.8 mV) and 0.596% (10.7 mV), typical corner
   * - power, testbench workload
     - r24: 167.1 mW, of which 76.2 mW in the SRAMs and 29.6 mW in the clock
   * - instances touched by the ECO
     - r24: 0 of 159,127 standard cells (0%); the round found no failing path
   * - LEF and pins unchanged from the base revision
     - r24: the two LEF abstracts are identical (cmp); sign-off's frozen check read 0 changes of logic, placement, ports, pins, pin order, outline, clock tree, met5 and via4

The port budgets at 12.121 ns are in the table above. The base revision's
r07 database failed setup at that period by 1.272 ns on 110 endpoints
(sign-off run at 12.121 ns); r24's base meets it with +0.403 ns, so its ECO
round had no path to repair and changed no cell; the B stepping's LVS
compared the same 714,944 instances and 152,404 nets as the base's.

Limits of the views
-------------------

The timing models cover the functional mode only, with no arcs for
``test_mode``, ``scan_en`` or ``scan_in``, scalar input constraints, and the
SDC's derates built in. The SDC's port budgets count from a register clock
pin of the block's own netlist, so they suit that netlist and not a top
that uses the model. Paths into and out of the ten SRAMs are timed on the
macros' only view (typical, 1.8 V, 25 C) with the SDC's 10% derate at the
slow and fast corners, so the setup and hold figures in these notes and the
slow and fast timing models are estimates for those paths. The abstract
blocks met5 over the whole outline and carries no partial-metal antenna values. Each supply strap end has two
overlapping pin shapes in the database (2.0 and 1.6 um long on met5, 2.0
and 0.3 um on met4). SPEF extracted by the views' own fallback uses the
platform's via resistances, which lie far below the sign-off's for via3
and via4, so the sign-off run's SPEF should be handed off.
