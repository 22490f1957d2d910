Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01 (four lanes)
     - 3972dbb flow, RTL of e4e78c1
     - repair after placement
     - -3.714
     - -852.5
     - 0.135
     - not run
     - not run
     - 7.10 mm2 core, 49.3%
   * - r02 (two lanes)
     - c2b32ef
     - repair after placement
     - 0.009
     - 0
     - 0.146
     - not run
     - not run
     - 7.28 mm2 core, 48.9%
   * - r03 (two lanes, global route)
     - c2b32ef
     - global route of the repaired placement
     - 0.001
     - 0
     - not recorded
     - 0 (30.95% of the routing resources used)
     - not run
     - 221,121 placed cells
   * - r04 (clock trees, global route)
     - 64f26c7 flow, RTL of 5bc3709
     - global route; detailed route cut off
     - 0.00 after global-route repair, -0.22 after the tree
     - not recorded
     - 0.00 after global-route repair, +0.05 after the tree
     - 0 (32.93% of the routing resources used)
     - not run
     - 50% utilization after global-route repair
   * - r05 (clean checkout)
     - 33398ad, detailed route with flow/detail_route.tcl of 7f5595e
     - GDS; sign-off run started, not finished
     - +0.03 after global-route repair
     - 0.00
     - -0.01 after global-route repair
     - 0 (32.90% of the routing resources used)
     - 0 router violations, 2 antenna nets
     - 50% utilization after global-route repair
   * - r06 (fixes of r05's findings)
     - 5b1406b to 9bd9e4f
     - clock trees; global route stopped with overflow
     - -0.25 after the tree
     - not recorded
     - +0.05 after the tree
     - not cleared after about 50 minutes (met1 to met3 held back 0.6, 0.45, 0.15)
     - not run
     - 50% utilization after the tree
   * - r07 (r06's fixes routed)
     - 513d285 from the clock tree on, synthesis and placement of r05
     - GDS; whole sign-off run
     - -0.799 routed and extracted; -0.07 after global-route repair
     - -18.53 routed and extracted (54 endpoints)
     - -0.083 routed and extracted, fast corner; -0.03 after global-route repair
     - 0 (32.83% of the routing resources used)
     - 0 router violations, 3 antenna nets by the flow's check
     - 50% utilization
   * - r08 (clock tree reworked)
     - a4fbd77, on r07's repair database
     - global route
     - +0.22 after the tree, +0.12 after global-route repair
     - not recorded
     - +0.05 after the tree, -0.03 after global-route repair
     - 0 (32.94% of the routing resources used)
     - not run
     - 50% utilization after global-route repair
   * - r09 (designed clock tree)
     - c864864 to placement, 3a1f7ba tree, 6cfc15e global route
     - global route
     - +0.67 after the tree, +0.55 after global-route repair (0.5 ns margin)
     - not recorded
     - +0.05 after the tree and after global-route repair
     - 0 (32.2% of the routing resources used)
     - not run
     - 50% utilization after global-route repair
   * - r07-e1 (ECO round tried)
     - a0af931, on r07's final database at 12.121 ns
     - detailed route of the round; stopped in its second antenna round
     - -1.272 before; -0.424 by the resizer's estimate after repair
     - -28.72 before
     - -0.083 before, +0.051 by the estimate after
     - not run
     - 0 after the round's first detailed route
     - 0.52% of cells touched before the diodes
   * - r07-e2 (ECO round on its own extraction)
     - 9321dbb, on r07's final database at 12.121 ns
     - detailed route of the round: stopped by DRT-1010 (non-orthogonal met4 wires at SRAM pins)
     - -0.952 before, by the flow's own extraction
     - -14.83 before
     - -0.085 before
     - not run
     - not run
     - 0.4% of cells touched
   * - r10 (clean checkout, make -j2 signoff)
     - 9321dbb; ECO files of 0dbec0f
     - GDS of both revisions; whole sign-off of the base, of the base at 12.121 ns and of the B stepping
     - +0.675 routed and extracted (+0.202 at 12.121 ns); +0.72 after global-route repair
     - 0.00
     - +0.026 routed and extracted, fast corner
     - 0 (32.70% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 1 antenna net (0.8% over) in the base, 0 in the B stepping
     - 50.7% utilization; ECO touched 68 cells (0.043%)
   * - r11 (r10's placement, make -j2 signoff from the clock tree stage)
     - f5f4cb9 with 1ed1627's slew repair (4438f06)
     - GDS of both revisions; whole sign-off of the base (SIGNOFF FAIL: stale antenna row, record, electrical open)
     - +0.931 routed and extracted; +0.58 after global-route repair
     - 0.00
     - +0.054 routed and extracted, fast corner
     - 0 (32.72% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets; 32 slew pins and one SRAM pin over its capacitance limit
     - 51% utilization; ECO touched 4 cells
   * - r12 (clean checkout, make -j2 signoff, both revisions)
     - 3734efe
     - GDS of both revisions; whole sign-off of the base (SIGNOFF FAIL: electrical), of the base at 12.121 ns (+0.459 ns) and of the B stepping (electrical failed; no verdict line when the run was cut off)
     - +0.932 routed and extracted; +0.58 after global-route repair
     - 0.00
     - +0.054 routed and extracted, fast corner
     - 0 (32.72% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets; 14 slew pins behind two split buffers
     - 50.7% utilization; ECO touched 3 cells (0.002%)
   * - r13 (release 1.0: clean checkout, make -j2 signoff, both revisions)
     - 350c12e
     - GDS of both revisions; whole sign-off of the base (SIGNOFF PASS), of the base at 12.121 ns (+0.460 ns) and of the B stepping (SIGNOFF PASS, run again by hand after the kernel's out-of-memory killer ended make's run)
     - +0.933 routed and extracted; +0.58 after global-route repair
     - 0.00
     - +0.054 routed and extracted, fast corner
     - 0 (32.72% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets; no slew, capacitance or fanout pin over its limit
     - 50.7% utilization; ECO touched 1 cell (0.001%)
   * - r14 (fourth clock tree, trials on r13's placement)
     - f27d83f and the versions before it
     - clock tree stage (eight versions); global route of three
     - +0.90 after the tree (version h); +0.61 after global-route repair (version f)
     - 0.00
     - +0.05 after the tree and after global-route repair
     - 0 for version f without the non-default rule; not ended with it
     - not run
     - 50% utilization after the tree
   * - r15 (fourth clock tree, clean checkout, make -j2 signoff)
     - f27d83f
     - GDS of the base; whole sign-off of the base (SIGNOFF FAIL: electrical, two slew pins and three unbuffered scan inputs); the B stepping not waited for
     - +0.600 routed and extracted; +0.58 after global-route repair
     - 0.00
     - +0.009 routed and extracted, fast corner
     - 0 (32.90% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 50.7% utilization; core_clk 2.450 to 3.521 ns, skew 1.071 ns
   * - r16 (release 1.1 attempt, clean checkout, make -j2 signoff)
     - 58a6ccf
     - GDS of the base; whole sign-off of the base (SIGNOFF FAIL: electrical, one SRAM output at 27.69 fF against 27.56 fF, which the route repair's report had not listed); stopped during the B stepping's sign-off
     - +0.780 routed and extracted; +0.60 after global-route repair
     - 0.00
     - +0.048 routed and extracted, fast corner
     - 0 (32.72% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 50.7% utilization
   * - r17 (r16's build folder at 8c3af03, make -j2 signoff from the route repair on)
     - 8c3af03
     - whole sign-off of the base (SIGNOFF PASS ace, 28 passed); the base at 12.121 ns (+0.307); own checks (clock tree fails: 3.806 ns, skew 0.958 ns); ECO round (2 hold buffers, 0.001%); sign-off of the B stepping (SIGNOFF PASS ace-eco, 29 passed)
     - +0.780 routed and extracted
     - 0.00
     - +0.048 routed and extracted, fast corner
     - r16's global route
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 50.7% utilization; two SRAM outputs buffered
   * - r18 (release 1.1: clean checkout, make -j2 signoff, both revisions)
     - d7448bd
     - GDS of both revisions; whole sign-off of the base (SIGNOFF PASS ace, 28 passed), of the base at 12.121 ns (+0.307) and of the B stepping (SIGNOFF PASS ace-eco, 29 passed); own checks and views of both revisions
     - +0.780 routed and extracted; +0.60 after global-route repair
     - 0.00
     - +0.048 routed and extracted, fast corner
     - 0 (32.72% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets; no slew, capacitance or fanout pin over its limit
     - 50.7% utilization; ECO added 2 hold buffers (0.001%); core_clk 2.849 to 3.806 ns, skew 0.958 ns
   * - r19 (trials of the fifth tree on copies of r18's database, stage scripts by hand)
     - e1dfe12 and d67fdbc, trial copies
     - final database of the base, untrimmed and trimmed; sign-off's parasitics, slack, clocks and electrical on both (all pass)
     - +0.944 routed and extracted, trimmed (+0.909 untrimmed)
     - 0.00
     - +0.029 routed and extracted, fast corner, trimmed (+0.028 untrimmed)
     - 0 (32.91% of the routing resources used)
     - 0 router violations; antenna rounds of 100, 7 and 1 nets
     - core_clk 2.366 to 3.009 ns routed (skew 0.643 ns), 2.471 to 3.014 ns after the trim (0.543 ns), 2.490 to 3.029 ns final (0.539 ns)
   * - r20 (release 1.2: clean checkout, make -j2 signoff, both revisions)
     - ad553d8
     - GDS of both revisions; whole sign-off of the base (SIGNOFF PASS ace, 28 passed), of the base at 12.121 ns (+0.458) and of the B stepping (SIGNOFF PASS ace-eco, 29 passed, after an ECO round that changed no cell); own checks and views of both revisions
     - +0.931 routed and extracted; +0.64 after global-route repair
     - 0.00
     - +0.030 routed and extracted, fast corner
     - 0 (32.91% of the routing resources used)
     - 0 router violations; DRC and LVS clean; 0 antenna nets; no slew, capacitance or fanout pin over its limit
     - 50.8% utilization; ECO round changed no cell (0%); core_clk 2.410 to 3.007 ns, skew 0.597 ns, in both revisions
   * - r21 (port delays' reference register; route repair, final, tree stage and global route by hand on copies)
     - 7a6fae7, trial copies
     - route repair and final database of r19's trimmed trial; sign-off's parasitics and slack on it (pass); tree stage and global route from r20's placement
     - +0.944 routed and extracted (sign-off)
     - 0.00
     - +0.056 routed and extracted, fast corner (the route repair's own figure +0.058)
     - 0 (32.91%)
     - not checked beyond the route repair's router
     - the route repair repaired one more stream input path to its hold margin
   * - r22 (the trim's second round and the tree's wires; instrumented trim by hand on r20's routed database)
     - 9366c96, a counting procedure added for the run
     - two trim rounds with a count of wireless upper tree nets after each step
     - not read
     - not read
     - not read
     - r20's
     - not run
     - the second round's incremental global route leaves all 144 upper tree nets without wire
   * - r23 (SRAM address pin drivers: clean checkout, make -j2 signoff, both revisions)
     - 6ec92ae
     - GDS of both revisions; whole sign-off of the base (SIGNOFF FAIL ace: electrical, two scan enable pins at 0.855 ns), of the base at 12.121 ns (+0.402) and of the B stepping (SIGNOFF FAIL ace-eco: electrical, three pins up to 0.988 ns after an ECO round that split the same net again); the own checks of both revisions and the base's views pass; the B stepping's views not recorded
     - +0.587 after the route repair, its own extraction; +0.73 after global-route repair
     - 0.00
     - +0.054 after the route repair, fast corner, its own extraction
     - 0 (32.94% of the routing resources used)
     - 0 router violations; SRAM address pins at most 0.0400 ns against 0.04 ns
     - 172 chains of buf_16, clkinv_16 and clkinv_16 at the SRAM address pins; core_clk 2.427 to 3.099 ns after the trim, skew 0.671 ns
   * - r24 (release 1.3: clean checkout, make -j2 signoff, both revisions)
     - 08631ee (clone of 84d3c81 moved to 08631ee during detailed routing)
     - GDS of both revisions; SIGNOFF PASS ace (28 passed) and ace-eco (29 passed); the base at 12.121 ns +0.403; the own checks and views of both revisions pass
     - +0.876 in sign-off; +0.752 after the route repair, its own extraction; +0.73 after global-route repair
     - 0.00
     - +0.053 in sign-off, fast corner
     - 0 (32.94% of the routing resources used)
     - DRC 0; 0 router violations; no pin over a slew limit; SRAM address pins at most 0.03998 ns against 0.04 ns
     - 159,127 cells, 50.98%; route repair split the scan enable net by groups of loads (far branch 0.230 ns, r23 0.855 ns); ECO changed no cell

r03 is a second placement of the same RTL and synthesis settings as r02,
taken on to global routing to judge congestion (``make congestion``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          3006104        930257           30.95%             0 /  0 /  0

WNS and TNS are setup at the slow corner (ss, 100 C, 1.60 V) and 12.594 ns,
hold at the fast corner, with ideal clocks and placement estimates of the
wires. Each run has its record beside this table.

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make ci``)
passes on the placed database of run r02 (73 passed, 0 failed) and of the
CI rehearsal below; r01's database was not kept. It was seen to fail once,
on a copy of the r02 floorplan with store bank 1 turned from MX to R0::

  FAIL store_bank_1 orientation MX: is R0
  INFO 0 chains stitched
  72 passed, 1 failed

A rehearsal of ``.ci/run`` on a clean clone of commit 7a1a05c, with an
empty HOME, passed in 1,773 s on a machine shared with a routing run: lock,
design, bench (16 of 16), coverage (100% of lines and branches) and mutants
(26 of 30, 19 of 20 in control logic) pass, the flow reaches detailed
placement with the chains stitched through the scan_out gates, the early
sign-off of the placed database passes sdc, constrained, exceptions and
placement, and the floorplan check passes (82 passed, 0 failed).

Rehearsals of ``.ci/run`` on clean clones with an empty HOME passed on
commit 513d285 in 1,968 s and on commit 578c120 in 1,861 s, beside the
routing of r07: the same checks as above, all passing, with the floorplan
check at 82 passed, 0 failed on each. 578c120 is the first with the
synthesis that maps arrays and ROMs ahead of synth, so its flow through
detailed placement ran on that netlist.

With the bench group at ``nproc - 5`` jobs beside the four-thread flow,
rehearsals on clean clones with an empty HOME passed on commit c864864 in
1,077 s and on commit a0af931 in 1,140 s, the latter beside two layout runs
on the same machine: lock, design, bench (16 of 16), coverage, mutants, the
flow through detailed placement with the SRAM port registers beside their
pins, the early sign-off and the floorplan check (82 passed, 0 failed).

A rehearsal of ``.ci/run`` on a clean clone of commit ca93d64 with an empty
HOME passed in 1,654 s, held to six cores (``taskset -c 9-14``, so the bench
group ran at four jobs) beside run r10's global route and the ECO trial
r07-e2: lock, design, bench, coverage, mutants, the flow through detailed
placement, the early sign-off and the floorplan check (82 passed, 0 failed).

A rehearsal of ``.ci/run`` on a clean clone of commit 281b4a1 with an empty
HOME passed in 1,758 s, held to six cores beside the end of run r10's
sign-off runs: lock, design, bench (16 of 16), coverage, mutants, the flow
through detailed placement, the early sign-off and the floorplan check.

A rehearsal of ``.ci/run`` on a clean clone of commit 061f047 with an empty
HOME passed in 1,201 s, run at the lowest priority beside run r11's
sign-off and ECO round: lock, design, bench (16 of 16), coverage, mutants,
the flow through detailed placement with 6a1512c's stamps, the early
sign-off and the floorplan check (82 passed, 0 failed).

Rehearsals of ``.ci/run`` on clean clones with an empty HOME, at the lowest
priority beside run r15's sign-off, passed on commit 61383c8 in 1,155 s and
on commit ded20a4 in 808 s: lock (not applicable in these clones),
design, bench (16 of 16), coverage and mutants with the ``back_to_back``
run, the flow through detailed placement (on ded20a4 with the eight scan
input buffers), the early sign-off and the floorplan check (82 passed, 0
failed).

A rehearsal of ``.ci/run`` on a clean clone of commit 9080b37 (release
1.1's records) with an empty HOME passed in 948 s on an idle machine:
design, bench (16 of 16), coverage and mutants with the ``back_to_back``
bench, the flow through detailed placement, the early sign-off and the
floorplan check (82 passed, 0 failed); lock is not applicable in that
clone.

A rehearsal of ``.ci/run`` on a clean clone of commit d67fdbc, with an
empty HOME, passed in 1,004 s beside the trial routing of r19: design,
bench 16 of 16, coverage 7 of 7, mutants 2 of 2, the flow through detailed
placement, the early sign-off (sdc, constrained, exceptions, placement) and
the floorplan check (82 passed, 0 failed); lock is not applicable in the
clone.

A rehearsal of ``.ci/run`` on a clean clone of commit 7a6fae7, with an
empty HOME, passed in 749 s at the lowest priority beside run r20's route
repair: design, bench, coverage and mutants, the flow through detailed
placement, the early sign-off (constrained, exceptions, sdc, placement)
and the floorplan check (82 passed, 0 failed); lock is not applicable in
the clone.

A rehearsal of ``.ci/run`` on a clean clone of commit f878965 (release
1.2's records), with an empty HOME, passed in 834 s on an otherwise idle
machine: the same groups, the floorplan check 82 passed, 0 failed.

A rehearsal of ``.ci/run`` on a clean clone of commit d46b121 (the
floorplan check on the B stepping in make), with an empty HOME, passed in
808 s: the same groups, the floorplan check 82 passed, 0 failed.

A rehearsal of ``.ci/run`` on a clean clone of commit 6ec92ae (the SRAM
address pin drivers), with an empty HOME, passed in 789 s at the lowest
priority beside run r23's synthesis and placement: the same groups, the
floorplan check 82 passed, 0 failed.

A rehearsal of ``.ci/run`` on a clean clone of commit 08631ee (release
1.3's flow), with an empty HOME, passed in 799 s at the lowest priority
beside run r24's sign-off: the same groups, the floorplan check 82 passed,
0 failed.
