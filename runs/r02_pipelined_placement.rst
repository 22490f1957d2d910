Run r02: placement after pipelining, two clipper lanes
======================================================

The RTL of commit c2b32ef, with the arithmetic stages of run r01 split
across registers and ``CLIP_LANES`` at 2, taken through the same stages to
timing repair after detailed placement. It meets the placed timing goal at
12.594 ns.

.. image:: r02_placed.png

.. list-table::
   :header-rows: 1

   * - Period
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - 12.594
     - slow
     - 0.009
     - 0
     - 0.546
   * - 12.594
     - fast
     - 4.200
     - 0
     - 0.146
   * - 12.121
     - slow
     - -0.275
     - -9.13
     - 0.546
   * - 12.121
     - fast
     - 3.939
     - 0
     - 0.146

Before and after the pipelining, at the slow corner and 12.594 ns:

.. list-table::
   :header-rows: 1

   * -
     - r01
     - r02
   * - WNS (ns)
     - -3.714
     - 0.009
   * - TNS (ns)
     - -852.5
     - 0
   * - synthesized cells
     - 93,120 (four lanes)
     - 136,979 (two lanes)
   * - flip-flops
     - 9,088
     - 11,458
   * - core (um)
     - 3,769 x 1,882
     - 3,816 x 1,907
   * - utilization after repair
     - 49.3%
     - 48.9%
   * - cycles a symbol (testbench)
     - 39,856 (four lanes)
     - 43,429

The worst paths are now the cell input's port budget into the settings copy
and the output queue to ``m_axis_tdata``::

   0.009  depth 17  s_axis_tvalid -> u_sequencer/clip_level[12]
   0.059  depth 20  u_output/read_pointer[0] -> m_axis_tdata[30]

Both start or end at a port whose budget (40% and 45% of the period) leaves
only about 6 ns, so they are the first to fix for the B stepping, where the
slack at 12.121 ns is -0.275 ns. The register stages added about 2,400
flip-flops, and the carry-save registers and the split adds most of the
other new cells. Cells per unit at synthesis (sky130_fd_sc_hd, tt mapping)::

  unit            cells    area um2   flops  buffers  macros
  u_engine        64509      357425    4374     2000       4
  u_projector     48161      264401    3248     1138       2
  u_sequencer     20277      144487    2622      576       0
  (top level)      1232        8671     217       74       0
  u_output          997       12874     331       86       0
  u_regs            850        6354     133       36       0
  u_store_banks     484        9429     468        0       4
  u_classifier      454        3039      61        7       0
  total          136979      806816   11458     3917      10

The synthesized netlist is 1.9 times the 72,000 cells of the locked limits,
over the 1.5 times that the size check allows, so that check stands open.
The synthesis maps for delay at 6.45 ns, which costs cells, and the
projector's sixteen truncated products per cycle are the next place to save
area. Global routing, and so overflow and DRC, were not run; the clock tree
is not built, so the slack is with ideal clocks.
