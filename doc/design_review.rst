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

Mutants that change no output
-----------------------------

Two mutants of the sign-off's mutant check (numbers 13 and 27 at the default
seed) pass every bench run, and no input sequence can tell either of them
apart from the design. The check's own proof starts from zeros and gives up
after about a minute, which is too short here, because one argument rests on
the 45,000-cycle latency and the other on the contents of the accumulator
banks. We give the arguments in place of a test.

Output pending flag (mutant 13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts bit 0 of the decoded select of
``pending[out_half] <= 1'b0`` in ``ace_output``. The start of a symbol in
half 0 then clears neither pending flag, and the start of a symbol in half 1
clears both.

After a core reset the classifier writes the accepted symbols into halves 0,
1, 0 and so on, and the output reads them in the same order, because
``write_half`` and ``out_half`` both reset to 0 and each toggles once per
symbol. We call the symbols S0, S1, S2 and so on, so S(k) sits in half
k mod 2. The mutant's ``pending[0]`` differs from the design's only from the
start of an even symbol S(k) to the start of S(k+1), where the mutant holds 1
and the design holds 0. ``pending[0]`` is read only through ``begin_symbol``,
and only while ``out_half`` and ``reading`` are both 0. Within the interval
the output is either reading S(k), with ``reading`` set, or has finished it
and waits for S(k+1) with ``out_half`` at 1, so the extra 1 is never read.
If S(k+1) never comes, the flag stays at 1 unread until the next reset.

At the start of S(k+1) the mutant also clears ``pending[0]``, which would
lose a symbol if ``due[0]`` for S(k+2) had already arrived. It cannot have.
S(k+2) takes its first cell only after S(k) has released half 0, and it is
accepted at least 853 cycles after S(k+1), so its due time lies some 45,000
cycles past the end of S(k) and at least 853 cycles past the due time of
S(k+1). S(k+1) starts one cycle after the later of those two, with
``pending[0]`` at 0 in the design, and the two agree from then on. A core
reset clears ``pending``, ``out_half``, ``reading``, the deadline counters
and the classifier's half pointer in the same cycle. No register setting
reaches the deadline counters, which count from the last cell alone.

Projector beat reset (mutant 27)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant resets ``beat[1]`` of ``ace_projector`` to 1 instead of 0. During
a core reset only that bit is set, and after the release one phantom beat
walks through ``beat[2]`` to ``beat[20]`` in 19 cycles. ``pass_phase`` resets
to 0, so the phantom acts as a beat of phase 0. No projector start can come
within those cycles, because a start needs an accepted symbol (853 cells
after the first ``tlast`` that follows the reset) and then the inverse and
clip passes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Stage
     - Use of the beat flag
     - Effect of the phantom
   * - ``ACC_READ`` (5)
     - accumulator read, phases 1 to 3
     - none
   * - ``STORE_READ`` (6)
     - store read, phase 3
     - none
   * - ``SUMMED`` (10)
     - accumulator write, phases 0 to 2
     - one write to both banks at ``bin[SUMMED]``
   * - ``PROJECTED`` (12)
     - accumulator write, phase 3
     - none
   * - ``SQUARES`` + 3 and ``CROSSES`` + 3 (16, 18)
     - step sums, phase 3
     - none
   * - every stage
     - enable of the datapath clock gate
     - the gate stays open during the reset and for 19 cycles after it

The write into the accumulator banks is the only change that reaches a
macro. Every read of an accumulator address comes from phase 1, 2 or 3 or
from the update pass, and each of these follows the phase 0 pass of its own
iteration, which writes all 512 addresses of both banks (the forward stream
brings bins b and b + 512 for every b from 0 to 511). The phantom value is
therefore overwritten before anything reads it.

The open clock gate moves values through datapath registers that have no
reset. Each of them is a pipeline stage that is read only under the beat
flag of its own stage, or one of the step sums, which every projector start
clears. The divider samples ``sum_n`` and ``sum_d`` only at its own start,
after phase 3. ``done`` comes from ``final_beat``, which the mutant leaves
alone, and ``pass_phase`` and ``beat_count`` do not depend on ``beat``.

Neither argument has been proved by a tool. The ``back_to_back`` run drives
the case that both lean on hardest: ten symbols offered without a gap, with
iteration counts of 0 and 1 in turn, so that the free halves pace the input.
The symbols come in pairs, each symbol's last cell 853 cycles after its
partner's. Each odd symbol leaves in the cycle after the even one before it,
and the next even symbol's first output cell follows about 46,100 cycles
later. Every symbol leaves exactly 45,000 cycles after its last cell, and
both mutants pass the run, as the arguments predict. The run is an extra
bench of the sign-off's configuration, since the design's twelve bench runs
are the most that a bench may hold, so the ``bench`` check itself does not
run it. The coverage and mutant checks run it, and each requires it to
pass.

Clock tree review
-----------------

The scripted ``core_clk`` tree (plan, section Clock tree) was reviewed
before its first routed run, against the statement of work and the plan,
by working cases through a prototype: the tree alone, built on run r07's
placement with three trim rounds, read with the slow, fast and typical
Liberty, clocks on met4 and placement parasitics. Where a row names run
r09, the figure is from that run's clock tree stage. No database was
routed or extracted for the review, so every figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Tap trim. One inverter size moves a tap by about 0.3 ns, twice the
       0.15 ns window, and the round never measures what it changed. In
       the prototype taps swung between ``clkinv_8`` and ``clkinv_16``
       over three rounds and the tree ended at 2.790 to 3.643 ns, worse
       than before the trim (2.529 to 3.237 ns).
     - serious
     - The trim is removed. Every tap drives the same number of sub-taps,
       which already brought the taps' means within 0.6 ns of each other
       in run r09.
     - ``scripts/clock_tree.sh``, signoff ``clocks``
   * - Wire model. The budget and the trim used met4 RC, but every later
       read of the SDC sources the platform's RC, which puts clocks on met3
       with 45% more capacitance. In run r09 the core mean read 2.99 ns at
       the trim and 3.56 ns before the ``axil_clk`` balance, with no change
       to the tree, and the latest register 3.96 ns.
     - serious
     - The tree stage now reports on the platform's RC alone. On met3 RC
       seven stages do not fit in 3.3 ns, so the insertion target stays
       open on this third attempt, with the figure of the routed run.
     - ``scripts/clock_tree.sh`` on the routed and extracted block
   * - Clock pin slew at typical. With 20 registers on a ``sdlclkp_4``
       clone or a ``clkbuf_4``, 7,617 of 11,423 register clock pins were
       over the 150 ps limit of the ``clocks`` check (worst 230 ps).
     - serious
     - Leaves hold at most 12 registers in 50 um bins, free leaves are
       ``clkbuf_8``, and a tap drives twelve sub-taps.
     - signoff ``clocks``
   * - Slew on trimmed taps. A tap cut to ``clkinv_8`` drove 0.55 pF with
       about 1.0 ns of slew at the slow corner, over the 0.75 ns limit, and
       repair does not touch clock nets.
     - serious
     - Removed with the trim.
     - signoff ``electrical``
   * - ``axil_clk`` balance. Each ``clkdlybuf4s50_2`` moved the mean by
       0.86 to 1.09 ns, so the balance stopped 0.31 ns past the core mean
       in run r09, with ``axil_clk`` registers at up to 4.08 ns.
     - serious
     - The balance steps with ``clkbuf_4`` cells (commit 64364f0) and ends
       within 0.15 ns of the core mean. It is made at the slow corner only.
     - ``scripts/clock_tree.sh``, signoff ``slack`` (hold at the fast corner)
   * - Port registers against the mean, checked. The stream registers lie
       -0.25 to +0.34 ns from the mean at the slow corner and -0.10 to
       +0.14 ns at the fast corner. Six classifier clock gate clones that
       ``s_axis_tvalid`` reaches are clocked 0.57 to 0.63 ns before the
       mean; the project's script leaves gates out.
     - minor
     - None unless the ``clocks`` check counts clock gates as port
       registers.
     - ``scripts/clock_tree.sh``, signoff ``clocks``
   * - Scan shift hold across leaves, not measured on the prototype. Chains
       run in 40 um bands across tap columns, so a shift from an early tap
       into a late one can miss hold at the fast corner.
     - minor
     - None beyond the repair: shift hold is the ``SCD`` check that hold
       repair sees with ``scan_en`` free. Run r09 fixed all 89 hold misses
       after the tree with 90 buffers.
     - signoff ``slack`` (shift mode, fast corner)
   * - Routes over macros. The macros block met1 to met4, but the
       estimates route straight across them, so the trunk over
       ``grid_bank_0`` and the sub-taps beyond the macro rows detour when
       routed. Legalizing the tree moved one cell by up to 214 um.
     - minor
     - Not changed. The routed run shows the detours' cost.
     - ``scripts/clock_tree.sh`` on the routed block
   * - Clock gating check at the clones, checked. After ``repair_design``
       the worst setup over the 833 ``GATE`` pins was +3.66 ns at 12.594 ns
       and the worst hold at the fast corner +0.31 ns. No exception names
       an enable, a gate or a gated register.
     - none
     - None.
     - signoff ``slack``, ``exceptions``
   * - Clock gating in shift mode, checked by reading. Every clone takes
       the original gate's ``SCE`` net, a buffered ``test_mode``, so every
       gated register shifts with ``test_mode`` at 1.
     - none
     - None.
     - ``scripts/scan_shift.sh``, signoff ``slack`` (shift)
   * - Polarity and duty cycle, checked. Six inverters bring the true clock
       to all 11,423 sinks, and the high phase stays at least 6.08 ns.
     - none
     - None.
     - signoff ``slack`` (pulse width), ``equiv``
   * - Equivalence with cloned gates, checked by reading, not run. Each
       clone keeps the original's ``GATE`` and ``SCE`` nets, so every gated
       register keeps its enable. The six RTL gate instances are removed.
     - none
     - None.
     - signoff ``equiv``, ``rtl``, ``structure``
   * - Antenna on the tree, checked by calculation. A 1,000 um met4 run
       into a ``clkinv_16`` input reads 347 against 400 without a diode,
       and each SRAM clock pin sits about 12 um from its own ``clkbuf_8``.
     - none
     - None.
     - signoff ``antenna``
   * - SRAM clock pins, checked. The 20 pins arrive at 2.91 to 3.39 ns,
       inside the registers' spread, and the read half cycle into the
       ``dout1`` capture registers has +3.53 ns at worst. Port 0 and hold
       at the macros were not reported.
     - none
     - None.
     - signoff ``slack``, ``scripts/clock_tree.sh``

Findings of the routed tree
---------------------------

Run r10 routed and extracted the tree reviewed above. These findings come
from that run's sign-off reports, not from a second review; the change
that each led to was judged on run r10's placement with estimates before
it was routed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Finding
     - Severity
     - Action
     - Covered by
   * - Tree slew, routed. 197 pins of the tree were over the 0.75 ns slew
       limit at the slow corner: 181 sub-tap inputs (worst 0.962 ns), 15
       tap outputs and one first-level input. Each tap drove twelve
       ``clkinv_16`` inputs over about 1,000 um of met3, and the single
       trunk inverter both halves of the core. The tree stage reports no
       slew on the tree's own nets, and repair leaves clock nets alone; on
       met3 estimates the sub-tap inputs of that stage read up to 0.925 ns.
     - serious
     - Two trunk inverters, two second-level inverters at each place and
       two tap inverters at each place, each driving half the loads
       (plan, section Clock tree). The stages stay seven.
     - signoff ``electrical``, ``scripts/clock_tree.sh``; run r11: no
       tree pin over the limit, core_clk 2.849 to 3.677 ns
   * - Slew outside the tree, routed. 39 pins (repair wire buffers,
       antenna diodes, engine logic, one SRAM ``csb0``) were over the
       limit by up to 0.11 ns, after the global-route repair had passed
       them on estimates.
     - serious
     - A route repair stage after detailed routing repairs on extracted
       parasitics, 10% under the limits.
     - signoff ``electrical``; run r11: 32 pins, behind the stage's own
       estimated buffers and one net that its lookup missed, both since
       changed (run record r11)
   * - Antenna into an SRAM address pin. One net stayed 0.8% over after
       three diode rounds: its diodes sit far from the pin's small gate.
     - serious
     - The route repair stage buffers each failing SRAM input beside its
       pin, as the B stepping's ECO did.
     - signoff ``antenna``; run r11: no net fails

Fourth clock tree review
------------------------

The fourth ``core_clk`` tree (plan, sections A fourth tree and Budget) was
reviewed in its version f (run record r14), on its clock tree stage built
on release 1.0's placement, after the stage's own repair. Every figure below comes from placement estimates
with the slow, fast and typical Liberty and the SRAMs' typical view, so
they are estimates. Nothing was routed or extracted for the review.
``scripts/clock_tree.sh`` on the same database read 2.412 to 2.924 ns and a
skew of 0.512 ns at the slow corner, and passed in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Clock slew at typical. The sizing lets a cell reach 0.45 ns of
       output slew at the slow corner, which is about 0.29 ns at typical.
       On the built tree 797 pin transitions of the ``core_clk`` tree read
       over 150 ps at typical (worst 0.263 ns, 0.406 ns at the slow
       corner), 555 of them at inverter and buffer inputs and 78 at clock
       pins of registers and clones. We did not split them by driver.
       The SDC sets no clock path limit, so no stage of the flow sees
       them, and routing will add to them.
     - serious
     - The sign-off holds the register clock pins to 150 ps at typical
       (11,483 pins in release 1.0), and the tree's own pins to the
       0.75 ns limit of every net. The 78 register pins over 150 ps sat
       behind leaves of up to 0.056 pF, spread over 100 um bins. Each
       leaf is now split until its estimate is under 0.035 pF, below
       release 1.0's worst leaf (0.047 pF, 145.6 ps). On the same
       placement the worst register clock pin then read 0.110 ns at
       typical on estimates (run record r14). The sizing limit of
       0.45 ns stays, since it bounds no register pin.
     - signoff ``clocks`` (slew at typical), ``electrical``; run r15:
       worst register clock pin 109.1 ps at typical, ``clocks`` 16 of 16
   * - Sizing of light cells. No cell came out as ``clkinv_4``. 210 of 291
       sub-taps, 43 of 81 taps and 5 of 24 second-level inverters became
       ``clkinv_8``, and the straight-line fits ignore the slower input
       slew that a smaller inverter hands to the next level.
     - minor
     - None beyond the slew limit above. The plan should say that
       ``clkinv_4`` is not used on this placement.
     - ``scripts/clock_tree.sh``
   * - Clock gate enable at the clones. The six gates have 1,419
       ``sdlclkp_4`` clones (570 engine, 449 projector, 323 update, 38
       output, 31 update hop, 8 classifier). The stage's
       ``repair_design`` split the enable nets so that no net drives more
       than 14 clones. The worst ``GATE`` setup at the slow corner is
       +0.765 ns on projector clones, the worst endpoint of the block, and
       ``SCE`` has +4.23 ns. Hold at the fast corner is at least +0.41 ns.
       The stage's setup repair raised the projector clones from +0.474 ns,
       so the 0.5 ns margin covers them, and about +0.29 ns remains at
       12.121 ns.
     - minor
     - None. These endpoints are to be followed at global route, where
       the enable nets get their real length.
     - signoff ``slack``
   * - Scan shift through gated registers. With the shift SDC
       (``test_mode`` and ``scan_en`` at 1) every clone passes the clock
       through ``SCE``. The worst hold is +0.05 ns at the fast corner, and
       no endpoint is under zero at either corner. The worst setup is
       +18.5 ns.
     - none
     - None.
     - ``scripts/scan_shift.sh``, signoff ``slack`` (shift)
   * - SRAM clock pins. The 20 pins arrive at 2.49 to 2.77 ns late at the
       slow corner and 1.10 to 1.22 ns at the fast one, inside the
       registers' spread. The read half cycle into the capture registers
       has at least +4.95 ns, the launch registers into the macro inputs
       at least +9.49 ns, and hold at the macro inputs at the fast corner
       at least +0.11 ns (``addr1`` of grid bank 3).
     - none
     - None.
     - signoff ``slack``, ``scripts/clock_tree.sh``
   * - Port registers against the mean. The register mean that the SDC
       uses is 2.577 ns at the slow corner and 1.094 ns at the fast one.
       The stream port registers lie about 0.09 ns before the mean of all
       sinks. Port paths have at least +1.02 ns of setup and +0.09 ns of
       hold on the stream ports and +7.35 ns and +0.06 ns on the register
       port.
     - none
     - None.
     - ``scripts/clock_tree.sh``, signoff ``clocks``, ``slack``
   * - ``axil_clk`` against the core mean. The seven ``clkbuf_4`` cells
       are placed by the slow corner alone. The register mean is 0.108 ns
       before the core mean at the slow corner, 0.159 ns at typical and
       0.171 ns at the fast corner, because the buffer chain speeds up
       more than the inverter tree. Paths between the clocks still have
       +0.12 ns of hold at the fast corner.
     - minor
     - None now. If hold between the clocks tightens after routing, the
       balance should aim at the mean of the two corners.
     - signoff ``slack`` (hold at the fast corner)
   * - Hold at the fast corner with the new skew. After the stage's hold
       repair (47 buffers) the worst hold is +0.05 ns in both clocks and
       no endpoint fails. Setup is +0.765 ns at worst.
     - none
     - None.
     - signoff ``slack``
   * - Non-default rule on met3 and met4. It is on 416 nets with about
       103 mm of half-perimeter length, so the doubled spacing takes about
       one track more over roughly 0.1 m, near 1% of the met3 and met4
       tracks outside the macros. Global route was not run for the
       review.
     - minor
     - Global route of the version before this one, with the rule on met3
       and met4, dropped it from a trunk net to relieve overflow and was
       still in its first pass after 16 minutes and 73 extra iterations.
       This tree without the rule took 2.3 minutes and 19 iterations. The
       rule was taken off (plan, section The fourth tree).
     - run record r14
   * - Budget against the routed targets. The estimates meet the budget
       (2.412 to 2.924 ns, skew 0.512 ns), but release 1.0's routing
       growth of 0.27 ns of skew would end at 0.78 ns, over 0.7 ns. The
       budget also quotes the mean of every sink's latest arrival
       (2.706 ns), while the port delays count from the register mean
       midway between early and late (2.577 ns).
     - minor
     - None before routing. The plan's check at global route (about
       3.1 ns and 0.55 ns) should stay a stop, and the budget should
       name the mean that the SDC uses.
     - ``scripts/clock_tree.sh`` at global route and on the routed block

Run r15 routed this tree and it was not kept (plan, section Outcome of the
fourth tree). Its sign-off bore out the rows on clock slew, SRAM pins,
port registers and hold (``slack`` 36 of 36 in both modes, hold +0.009 ns
at the fast corner), and showed a weakness that no row foresaw: three scan
inputs reach their first flops with no buffer, which release 1.0's hold
buffers had hidden (run record r15). The stitching stage now buffers every
scan input.

Fifth clock tree review
-----------------------

The fifth ``core_clk`` tree (plan, sections A fifth tree and Budget of the
fifth tree, in draft), its ``tree_spacing`` rule and the planned tree trim
stage were reviewed against the statement of work and the plan by working
cases through trial databases of that tree on release 1.1's placement, which
hold its clock tree stage and its first global route without the rule. The
flow reviewed is the working tree at the time of the review, in which
``flow/global_route.tcl`` puts the rule on the 144 nets from the root to the
taps (it had been on all 481 nets above the leaves when the review began)
and the Makefile runs a ``tree_trim`` stage between detailed routing and
extraction. The trim stage's script was not yet in the flow. We read a draft
of it and worked its cases from the stage as the plan describes it.

Every timing figure below comes from global-route estimates with the slow,
fast and typical Liberty and the SRAMs' typical view, read with the
functional SDC as the flow reads it (``scan_en`` and ``test_mode`` free) or
with the shift SDC, so they are estimates. Nothing was routed in detail or
extracted for the review, and no global route with the rule ran to its end
(first row). Where a row names the what-if, it means a trial on the global
route in which the 23 sub-taps whose branches hold a sink more than 0.2 ns
before the mean of all sinks (all ``clkinv_16``, 13 of them in column 6 and
6 in column 7) were set to ``clkinv_8``, ``clkinv_4`` and ``clkinv_2`` in
turn, and the estimates were made again each time.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Spacing rule at global route. The plan says that the router routed with
       ``tree_spacing`` in 2 min 18 s and dropped it from no net. That figure
       comes from a trial on an earlier version of the tree, which wrote the
       rule as ``met3:2x met4:2x``. ``create_ndr`` reads that form as a
       spacing of 0 on every layer (checked by reading the rule back), so the
       trial had no rule at all, and its routing demand was 988,362 against
       988,537 without it. With the flow's form (0.6 um) on the 481 nets, the
       global route stage dropped the rule from ``clk_h1_1_2`` and
       ``clk_tap_2_band_6``, and the run ended without a result after 24
       minutes and 121 extra iterations in three passes. The same tree without
       the rule routed in 2 min 36 s with 19 extra iterations. With the rule
       on the 144 nets from the root to the taps, the router dropped it from
       ``clk_h2_2_2`` after 49 extra iterations, and that route had not ended
       when this review was written.
     - high
     - The statement comes out of the plan. The global route stage fails on
       GRT-0273, because a dropped rule leaves unspaced exactly the nets in
       the densest places. The rule is tried again only after the H-tree
       places are spread (next row). The review did not check whether the
       database keeps the rule on a net that the router dropped it from, since
       no route with the rule wrote its database.
     - global route stage log (no GRT-0273, run time near 3 minutes),
       ``scripts/clock_tree.sh`` at global route
   * - Crowded H-tree places. All second-level inverters of a column pair
       stand at one point on the band centre, and all first-level inverters of
       a half at another. After legalizing, ten second-level inverters of
       columns 2 and 3 lie within 12 by 17 um at x = 1,441 um, seven at 2,395
       um and six at 3,349 um, and five first-level inverters at 964 um. On
       the trial route up to ten tree nets (nine of the 144) cross one 6.9 um
       gcell of met3 there, which has about nine tracks after the 10%
       adjustment. A spaced met3 wire keeps both neighbour tracks free (0.38
       um away), so it takes three tracks, and ten of them would need thirty.
       Two of the three nets that lost the rule, ``clk_h1_1_2`` and
       ``clk_h2_2_2``, meet at the place of columns 2 and 3, and the third is
       a tap net of column 2.
     - high
     - Each second-level inverter is placed at the centre of its taps, as taps
       and sub-taps are, and each first-level inverter at the centre of its
       loads, so that the band centre carries one run to each place rather
       than a bundle. Before the rule is routed again, the spaced wires are
       counted for each met3 gcell on the tree stage's global route.
     - a count of spaced wires per met3 gcell on the global-route guides (at
       most three), the global route stage log
   * - The rule does nothing on met4. The met4 pitch is 0.92 um and the wire
       0.3 um wide, so wires on neighbouring tracks are already 0.62 um apart,
       more than the rule's 0.6 um. Only met3 (pitch 0.68 um) gains, from 0.38
       to 1.06 um, while the plan claims both layers. On the trial route 42%
       of the guides of the 481 nets lie on met4 (77 of 185 mm), and release
       1.0's routed third tree had 46% of its met3 and met4 wire above the
       leaves on met4. The expected halving of the latest growth to about 0.3
       ns therefore rests on about half of the wire that it assumes.
     - medium
     - met4 comes out of the rule, or takes a spacing over 0.62 um if its
       coupling is wanted off, which costs a track on each side. The expected
       growth is derived from the met3 wire alone, and the routed estimate of
       2.50 to 3.24 ns stays open until a routed and extracted run.
     - ``scripts/tree_levels.tcl`` and the coupling share by level on the
       routed extraction
   * - Trim of the early branches. In the what-if, a sub-tap changed alone
       under its tap moved its own sinks by -0.021 to +0.071 ns as a
       ``clkinv_8``, by -0.007 to +0.246 ns as a ``clkinv_4`` and by +0.043 to
       +0.583 ns as a ``clkinv_2`` (whose output then read up to 0.674 ns of
       slew). Where four sub-taps of one tap changed together, ``clkinv_8``
       made them 0.049 to 0.058 ns earlier, because the tap above lost their
       input load. The earliest sink (2.447 ns, ``u_projector/bin[11][2]``)
       hangs under ``clk_sub_buffer_299``, a ``clkinv_16`` with 24 fF of load
       in dense column 6, which the dense rule keeps at full size. It comes
       0.021 ns earlier as a ``clkinv_8`` and 0.007 ns earlier as a
       ``clkinv_4``. The draft script tries one size step per cell and round
       and keeps only a step that brings the group nearer the window, so it
       would leave this branch at ``clkinv_16``, and it gains under 0.035 ns a
       round on most of the others.
     - high
     - Each trial tries every size within the 0.45 ns slew limit and keeps the
       best, as the tree stage's sizing does. A sub-tap that no size slows
       gives its leaves to a neighbouring sub-tap at the tree stage, or the
       dense rule keeps ``clkinv_16`` only above about 40 fF. The plan says
       that the trim may resize cells in the dense columns, which the tree
       stage's rule forbids.
     - the trim stage's report (earliest sink and branch by round),
       ``scripts/clock_tree.sh`` on the routed block
   * - Trim of the latest branches. At global route the latest 1% hang under
       ``clk_tap_buffer_2_below_0`` (61 sinks, the port-0 registers of store
       bank 2 beyond the lower macro row) and ``clk_tap_buffer_3_band_2``
       (50), with ``clkinv_16`` at every level above them. The trim can only
       take load off their parents. A ``clkinv_8`` for a sibling takes 17.9 fF
       off its parent, about 15 ps at 0.82 ns a pF, and a parent drives three
       or four inverters. Each level above the latest branch can give it about
       0.05 ns at most, and every such step makes a sibling's whole branch
       later.
     - medium
     - The budget takes the trim's 0.1 ns of skew from the early side alone. A
       faster path to the sinks beyond the macro rows of the dense columns,
       such as a second-level inverter of their own, is a tree stage change.
     - ``scripts/tree_levels.tcl`` on the routed block, the trim stage's
       report
   * - Incremental routes of spaced nets. Each trim round destroys the wires
       of every net on a resized inverter's pins, its input net with all its
       siblings and its output net, and routes them again by an incremental
       global route. These are spaced nets in the dense columns, where the
       full route had to drop the rule. Run r05 lost its detailed route when
       an incremental route dropped a clock net's rule (GRT-0273) and stopped
       at once with GRT-0183, and the detailed route stage keeps
       ``tree_spacing`` on purpose. The global route stage's own incremental
       rounds and antenna repair route spaced nets too, wherever detailed
       placement moves a tree cell.
     - high
     - The trim writes its database before each round's incremental route and
       fails on GRT-0273, so that a stop costs one round and the stage can
       fall back to the last good one. The detailed route stage also writes
       its database before each antenna round.
     - the trim stage's log (no GRT-0273 or GRT-0183) and its databases by
       round
   * - Antennas on resized inputs. A ``clkinv_4`` input has a quarter of a
       ``clkinv_16``'s gate area and a ``clkinv_2`` an eighth (1.152 and 0.576
       against 4.608 um2). The third tree's review put a 1,000 um met4 run
       into one ``clkinv_16`` at 347 against 400, so the same run into a
       ``clkinv_4`` reads about 1,390. The trim's antenna repair would then
       put diodes on tree nets, and each diode reroutes a spaced net (row
       above). The stage is to fail if any cell outside the tree changes, but
       the draft script lets antenna cells come and go.
     - medium
     - Each trial checks its input net with ``check_antennas`` and a size that
       fails is rejected, so that the stage adds no diode. The plan says
       whether diodes on tree nets are allowed, and the script follows it.
     - signoff ``antenna``, the trim stage's change check
   * - ``axil_clk`` against the core mean after routing. On the trial global
       route ``scripts/clock_tree.sh`` reads ``axil_clk`` 0.178 ns before
       ``core_clk`` at the slow corner, against 0.350 ns on release 1.1's
       routed third tree, and the register means that the SDC uses differ by
       0.170 ns at the slow corner and 0.227 ns at the fast one. The worst
       hold of the block at global route, in both modes, is a register feeding
       its core shadow: -0.016 ns at the fast corner into
       ``u_sequencer/ext_limit_shadow[12]``, launched at 0.897 ns and captured
       at 1.275 ns. In the what-if the core mean moved by -0.002 to +0.008 ns,
       but the trim moves the shadows' own branches by up to its window, and
       it does not look at ``axil_clk``.
     - medium
     - The trim stage ends by measuring the balance at both corners, aimed at
       the mean of the slow and fast offsets, as the fourth tree's review
       proposed. Where the offset passes 0.15 ns it takes a ``clkbuf_4`` out
       of the ``axil_clk`` delay chain or adds one, and the plan names those
       cells among what the stage may change.
     - ``scripts/clock_tree.sh`` (balance line), signoff ``slack`` (hold at
       the fast corner), the route repair's count of hold buffers
   * - Figures of the draft plan. The growth allowances add up to 0.39 ns
       along the latest 1% (2.908 ns), which would take the latest sink (2.941
       ns) to 3.331 ns. The text's 0.36 ns is right for the latest sink. The
       SRAM clock pins read 2.491 to 2.672 ns at the tree stage and 2.539 to
       2.787 ns at global route, not 2.500 to 2.789 ns. The rule was on 481
       nets and is now on 144, not 482.
     - low
     - The allowances are scaled to 0.36 ns and the figures corrected.
     - ``scripts/tree_levels.tcl`` at the tree stage
   * - Setup after the trim. The route repair repairs setup to the base period
       without the 0.5 ns margin, so whatever routing and the trim take below
       0.5 ns is left to the B stepping's ECO. On the trial global route only
       18 endpoints are under 0.9 ns. The worst is the stream input into
       ``u_sequencer/state[1]`` at +0.462 ns, about +0.18 ns at 12.121 ns,
       since 60% of the period's change falls on a stream input path. The
       what-if left one endpoint under 0.5 ns in every variant.
     - low
     - The base's route repair passes the 0.5 ns margin to ``repair_timing``
       through a variable that ``flow/route_edit.tcl`` reads, 0 for the ECO
       rounds.
     - the route repair log, signoff ``slack`` of the base at 12.121 ns
   * - Port registers against the mean. At global route the stream input
       registers lie 0.085 ns and the stream output registers 0.076 ns before
       the mean of all sinks, and the register port's within 0.005 ns of its
       own mean. Port slack is +0.462 ns for setup and +0.078 ns for hold on
       the stream input, +1.471 and +0.549 ns on the stream output, +7.005 and
       +0.064 ns into the register port and +9.548 and +0.255 ns out of it.
       The trim hardly moves the mean from which the port delays count, but it
       can move a port register's own branch across the whole window.
     - low
     - The trim reports the port registers against the mean after each round,
       as ``scripts/clock_tree.sh`` does.
     - signoff ``clocks`` (port registers against the mean),
       ``scripts/clock_tree.sh``
   * - Stamp and run time of the trim stage. The draft script runs
       ``flow/extract.tcl`` for each round, which the stage's stamp leaves
       out. Each round also routes the whole block in detail and extracts it.
       In release 1.1 the route repair's detailed route took 9.0 minutes and
       its antenna rounds 12.6 minutes on eight threads, so three rounds add
       about an hour.
     - low
     - ``flow/extract.tcl`` joins the stage's stamp, and the plan gives the
       stage's run time.
     - ``make -n`` after a change to ``flow/extract.tcl``, the runs table
   * - Clock gate enables at the clones, checked. Of the 1,570 clones, 1,287
       hang under ``clkinv_16`` sub-taps in the dense columns, 162 under
       ``clkinv_16`` and 121 under ``clkinv_8`` in the others. Their worst
       ``GATE`` setup is +2.013, +0.822 and +1.237 ns and their worst hold at
       the fast corner +0.335, +0.517 and +0.635 ns. The 51 clones under 2 ns
       are projector clones in column 7, whose clock (2.29 ns) comes 0.37 ns
       before that of the enable's launch register,
       ``u_sequencer/projector_start`` (2.66 ns), about twenty repeaters away.
       About +0.35 ns remains at 12.121 ns. ``SCE`` has +4.95 ns of setup and
       +0.47 ns of hold, and it is constant in both sign-off modes.
     - none
     - None. The projector enable is followed on the routed block.
     - signoff ``slack``
   * - Scan shift, checked. The worst hold at the fast corner is -0.016 ns
       (the crossing above, whose ``D`` check stays in shift mode) and -0.010
       ns at the ``SCD`` pin of ``u_store_bank_2/p0_addr_q[0]`` from
       ``u_sequencer/framing_event``, whose capture clock is 0.305 ns later at
       the slow corner (columns 1 and 2). Five endpoints are under 0.05 ns.
       Among the 2,953 listed hold paths between sub-taps the slack falls as
       the capture branch gets later than the launch branch. The worst setup
       is +18.2 ns. The flow's hold repairs see these paths, since they time
       with ``scan_en`` free.
     - none
     - None.
     - signoff ``slack`` (shift mode, fast corner), ``scripts/scan_shift.sh``
   * - SRAM clock pins, checked. The twenty pins read 2.539 to 2.787 ns,
       inside the sinks' 2.447 to 3.156 ns. The half cycle from a clock pin to
       its capture registers has at least +4.93 ns (store bank 1), and hold at
       the macro inputs at the fast corner at least +0.068 ns (``addr1[1]`` of
       grid bank 3). The reads of store bank 2, whose port-0 read registers
       are now the latest 1%, have at least +5.12 ns.
     - none
     - None.
     - signoff ``slack``, ``scripts/clock_tree.sh``
   * - Hold at the fast corner after a trim, checked by the what-if. A
       sub-tap's change at the fast corner is 0.3 to 0.4 times its change at
       the slow corner, close to the ratio of the mean arrivals (1.11 against
       2.83 ns), while the spread of early arrivals at the fast corner (0.398
       ns) is 0.56 of the slow skew (0.709 ns). With the 23 sub-taps at
       ``clkinv_8``, ``clkinv_4`` and ``clkinv_2`` the count of hold endpoints
       under 0.05 ns at the fast corner went from 7 to 7, 7 and 9, and the
       worst stayed at -0.016 ns. The route repair's hold round (at most 1% of
       the cells, 39 buffers in release 1.1) absorbs that.
     - none
     - None.
     - the route repair log, signoff ``slack`` (hold at the fast corner)
   * - Clock slew at typical after a trim, checked. A leaf's output slew at
       typical rises by at most 8 ps as its input slew goes from 0.1 to 0.45
       ns (``clkbuf_4`` at 25 fF from 0.089 to 0.096 ns, ``sdlclkp_4`` from
       0.092 to 0.096 ns), and in the what-if the worst register clock pin
       under the changed sub-taps read 0.120 to 0.123 ns. The trim's 0.45 ns
       limit at inverter outputs therefore keeps the 150 ps limit.
     - none
     - None.
     - signoff ``clocks``
   * - The B stepping after a trim, checked by reading. The trim runs in the
       base, so the ``[frozen]`` table's start database and
       ``scripts/eco_share.tcl`` already hold its sizes. The ECO round sizes
       no clock cell (``upsize_slew_drivers`` skips clock nets and
       ``repair_timing`` leaves the tree alone), locks every unchanged cell,
       clears no rule and reroutes only nets whose pins changed. The spacing
       survives unless an antenna repair puts a diode on a tree net (rows on
       antennas and incremental routes). No ECO round was run on a trimmed
       database.
     - none
     - None beyond those rows.
     - signoff ``frozen`` of the B stepping, ``scripts/eco_share.tcl``

.. list-table:: What the review ran and read
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Run or read
     - Not run
   * - Clone enables, SRAM pins, ports, ``axil_clk``
     - the trial global route timed with the functional SDC, estimates, slow,
       fast and typical corners
     - the same on a routed and extracted block, and with ``scan_en`` and
       ``test_mode`` at 0 as sign-off reads them
   * - Scan shift
     - the trial global route timed with the shift SDC, estimates
     - the shift simulation
   * - Fast hold, typical slew, the mean
     - the what-if of 23 sub-taps at three sizes, Liberty tables of the leaves
       and inverters
     - the trim stage itself, whose script is not in the flow
   * - Routing resources
     - guides of the 481 nets on the trial route, counted by met3 and met4
       gcell, the rule read back in both forms, the logs of the global route
       stage with the rule on 481 and on 144 nets
     - detailed routing with the rule, and the detours of signal nets, since
       no global route with the rule ended
   * - B stepping
     - ``eco/eco.tcl``, ``eco/eco.mk``, ``flow/route_edit.tcl``,
       ``flow/slew_fix.tcl``, ``flow/detail_route.tcl``,
       ``scripts/eco_share.tcl``, the ``[frozen]`` table, run record r05
     - an ECO round or its sign-off on a trimmed database

The flow took these findings as follows, and trial run r19 covers them on
copies of release 1.1's database. The spacing rule left global routing and
is set for the detailed router's first pass alone, on the 144 nets from the
root to the taps and on met3 only (commit e1dfe12). The second- and
first-level inverters stand halfway between their places and their loads,
and the tree's global route then read 3.006 ns and 0.586 ns against
3.156 ns and 0.709 ns. The trim stage (commit d67fdbc) sets the rule again
on its rerouted tree nets for the detailed route alone, so that no
incremental global route meets a rule, adds no antenna diodes, and has
``flow/extract.tcl`` in its stamp. In r19 its rounds routed without
GRT-0273 or GRT-0183. Four findings are open. The trim still tries one size
step a cell and round rather than every size, and in r19 it moved the
earliest sinks by 0.105 ns in two rounds. It does not look at ``axil_clk``,
which read 0.26 ns before the core mean routed. It does not report the
port registers against the mean, which sign-off's ``clocks`` check and
``scripts/clock_tree.sh`` read. The route repair still repairs setup
without the 0.5 ns margin. None of them stood in the way of the targets
in r19, which read 2.471 to 3.014 ns with a skew of 0.543 ns after the
trim (plan, section Outcome of the fifth tree).

Release 1.2's clean run r20 then covered on a routed, trimmed and
extracted block what the review had left unrun: sign-off in both modes and
at every corner with ``scan_en`` and ``test_mode`` held as it reads them
(clone enables, SRAM pins and ports in ``slack``; port registers against the
mean in ``clocks``, at most 0.158 ns in the functional mode), the shift
simulation on the final and ECO netlists, fast-corner hold (+0.030 ns),
detailed routing with the rule (0 router violations) and an ECO round and
its sign-off on the trimmed database (the round changed no cell; frozen 9
of 9). The four open findings above stay open.

