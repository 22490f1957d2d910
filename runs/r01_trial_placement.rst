Run r01: first full-size placement
==================================

The first pass of the whole block through the project's own stages, from
the ORFS synthesis at 12.594 ns to timing repair after detailed placement,
with four clipper lanes. It decided the clipper width and showed that the
RTL's arithmetic stages are too deep for the clock.

.. image:: r01_placed.png

Synthesis gave 93,120 cells (tt mapping, buffers included), far above the
36,000 of the plan. Most of it is the engine (49,695) and the projector
(30,092), whose sixteen truncated products per cycle and the seven twiddle
table ports dominate. Two clipper lanes save about 6,000 cells, so
``CLIP_LANES`` is 2 from this run on.

The floorplan held: 3,769 by 1,882 um core at 2:1, 49.3% utilization after
repair, both macro rows on the core edges with the band between them.

.. list-table::
   :header-rows: 1

   * - Period
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - 12.594
     - slow
     - -3.714
     - -852.5
     - 0.511
   * - 12.594
     - fast
     - 3.982
     - 0
     - 0.135
   * - 12.121
     - slow
     - -4.187
     - -1108.9
     - 0.511

The worst endpoints, with their logic depth in cells::

  -3.714  depth 24  u_engine/u_clipper.g_lane[0].product[29]
  -3.678  depth 23  u_engine/u_clipper.g_lane[3].power[31]
  -3.162  depth 29  u_engine/g_output_multiplier[2].u_cmul.yi[9]
  -3.093  depth 23  u_engine/butterfly_imag[34]
  -3.008  depth 31  u_sequencer/u_update.entry[0][4]

At about 1.2 ns for a full adder at the slow corner, a stage must stay
within seven or eight levels. The clipper's exact squares and its factor
product, the complex multiplier's final add with saturation, the butterfly
sum and the update's limit logic each put a carry-propagate adder behind a
carry-save tree in one cycle. The fix is in the RTL: registers between the
trees and the adders, which run r02 checks. Global routing, and so overflow
and DRC, were not run.
