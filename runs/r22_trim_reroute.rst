Run r22: where the trim's second round loses the tree's wires
=============================================================

In runs r19 and r20 the tree trim's second round routed all 144 tree nets
from the root to the taps again, with the spacing rule, though only two to
four nets had changed pins. Run r22 finds the step that removes their
wires. It is ``flow/tree_trim.tcl`` at commit 9366c96 with one procedure
added for the run alone, which counts the tree nets from the root to the
taps that have no wire and prints the count after each step of a round.
It ran by hand at 6 threads on run r20's ``detail_route.odb`` (release 1.2),
in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Step of the round
     - Round 1: nets without wire
     - Round 2: nets without wire
   * - what-if sizing
     - 0
     - 0
   * - ``global_route -start_incremental``
     - 0
     - 0
   * - resize, ``detailed_placement``
     - 0
     - 0
   * - wires of the nets whose pins changed destroyed
     - 9
     - 2
   * - ``global_route -end_incremental``
     - 9
     - 144
   * - after the round's detailed route and ``write_db``
     - 0
     - 0

The rounds read as r20's to the picosecond (round 1: 2.408 to 3.008 ns,
skew 0.600 ns; round 2: 2.464 to 3.015 ns, skew 0.551 ns, dropped), though
r20 routed at 14 threads and this run at 6.

So the incremental global route's end removes the wires of all 144 nets in
the second round, and of none in the first. Both rounds logged
``GRT-0009 rerouting 0 nets``. The 144 are exactly the nets that the
detailed route stage routed with the ``tree_spacing`` rule and then took
the rule off; the sub-tap and leaf nets of the tree kept their wires. The
difference between the rounds is that the second runs after a detailed
route in the same session. Why OpenROAD's global router does this was not
looked into in its source.

What it costs: the second round's detailed route reroutes the whole upper
tree, so its routed figure includes new routes of every upper net and not
only of the resized cells' nets. In run r20 that round was predicted at
2.433 to 3.008 ns on the what-if timing and read 2.464 to 3.015 ns routed,
7 ps later at the latest sink, and the stage dropped it; round 1, which
rerouted only its 13 changed nets, read as predicted at the latest sink.
The rerouting may be what cost round 2 its 7 ps; that was not measured.

Not changed: the flow keeps the trim as it is. A candidate fix, running
each round in a session of its own or keeping the upper tree's wires
through the incremental route, has not been tried.
