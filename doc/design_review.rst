Design review
=============

The plan was reviewed before design work against the statement of work
alone, by working concrete cases through it. Each fault that could be shown
is listed here with its failing case, its severity, what we changed, and the
testbench run or flow run that shows it fixed. Bench runs are named by their
``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Symbols offered back to back at four lanes: symbol n+1's cells
       start overwriting the half that still holds symbol n-1, which is
       waiting for its output time.
     - serious
     - Each store half has a free flag, set when its last carrier has been
       output. A symbol's first cell waits for it. One deadline per half.
     - ``workload`` (back to back, every cell and latency checked)
   * - Iteration count 0 followed by count 3: the later symbol's update
       writes on store port 0 delay the earlier symbol's output.
     - serious
     - Store port 0 serves output reads first, then update writes, then
       input writes. The update queues refused writes.
     - ``iter0_then3``
   * - Bins 427 to 597 are never written, so their power-up contents leak
       into every phase, the clipper and the step.
     - serious
     - Stage 0 of the inverse pass feeds zero for those bins by index, and
       the projector and update treat them as unused by index, never by
       the stored code.
     - gate simulation from random starts (signoff ``gatesim``), and the
       four-state simulation
   * - The least-squares step of the plain projection is exactly one unless
       a move is limited, and then it overshoots the limit.
     - serious
     - The step is the sum of the squared clipping noise over the real part
       of its product with the projection, capped by a register. The update
       limits outer components after the step.
     - the model's PAPR figures in the specification, and ``edge``
       (``ext_limit`` case)
   * - An update wraps in 14 bits (7,800 plus a step of 2.5 times 200), and
       a zero denominator makes a restoring divider return all ones.
     - serious
     - Every component is saturated to 14 bits after the limit. A zero or
       negative denominator gives a step of zero.
     - ``edge`` (``fullscale`` and ``clip_zero`` cases)
   * - A one-cycle core event launched on an edge that ``axil_clk`` does not
       share is lost, so the symbol counter misses symbols while timing
       passes.
     - serious
     - Core events into the register domain are pulses held for two core
       cycles, so exactly one ``axil_clk`` edge sees each.
     - ``clock_phase``, ``reset_both``
   * - A core reset alone while the mapper is in mid-symbol puts the input
       out of step with the carriers for every later symbol.
     - serious
     - After a core reset the classifier discards cells up to and including
       the next ``tlast``. A ``tlast`` on any cell but the 853rd, or a 853rd
       cell without one, sets the framing flag and drops the symbol.
     - ``reset_core``, ``framing``
   * - Three clipper lanes put two reads on one grid bank, and 1,024 is not
       a multiple of three.
     - minor
     - ``CLIP_LANES`` is 4 or 2, and elaboration stops on any other value.
     - the clip-lanes elaboration check, seen to fail with 3
   * - The SRAM pin sides and clock pins in the plan did not match the
       LEFs, so one clock leaf could not serve both clock pins and the
       ``dout1`` capture registers.
     - minor
     - Pin sides taken from the LEFs. ``clk1`` hangs on the capture
       registers' leaf, ``clk0`` on the port-0 registers' leaf, and the
       store's output reads are captured at ``dout0``.
     - the clock tree script (insertion, skew and slew at both clock pins
       of every SRAM), with the routed design

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One extension limit serves every constellation. With the limit at
       1.00, a 256-QAM outer component at 1.150 would be saturated to 1.00,
       below the next inner level, and decoded as the wrong point.
     - serious
     - The update limits an outer component to the larger of the limit and
       its own level before the update, so a point already beyond the limit
       keeps its level. The model follows the same rule.
     - ``edge`` (``ext_limit`` case, QPSK and 256-QAM with the limit at
       4,096)
   * - An asynchronously asserted reset changes registers between clock
       edges, so a setting can be copied half old and half new, and
       ``s_axis_tready`` can drop inside the mapper's sampling window.
     - serious
     - Both edges of each reset pass through two flip-flops of their own
       clock, and every register is reset synchronously. There is no
       asynchronous clear in the design. The minimum reset length is four
       cycles of the domain's clock.
     - ``reset_core``, ``reset_axil``, ``reset_both``, and the crossing
       check of the final netlist
   * - When the IFFT sets the symbol rate (46,820 cycles) and the mapper
       offers symbols as fast as the block takes them (about 40,500), each
       symbol's output is later than the last, so the latency grows.
     - serious
     - The specification now requires the mapper to release each symbol's
       last cell at the transmitted symbol rate and the IFFT to take each
       symbol within one symbol period. A late start sets the late flag.
     - ``symbol_rate``
