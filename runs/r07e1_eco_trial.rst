Run r07-e1: the timing ECO round tried on run r07's database
===========================================================

A first try of ``eco/eco.tcl`` (commit a0af931) at 12.121 ns on run r07's
final database, with the parasitics that r07's sign-off run extracted
(its report names the same database hash), ``openroad -threads 3`` by hand
in a scratch folder. It tries the script, not the B stepping: r07's base
has the stock clock tree with 2.7 ns of skew, which a 3% ECO cannot remove.

Figures
-------

Before the round, at 12.121 ns with the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst (ns)
     - Total (ns)
     - Failing endpoints
   * - setup, slow
     - -1.272
     - -28.72
     - 121
   * - hold, slow
     - -0.011
     - -0.011
     - 1
   * - hold, fast
     - -0.083
     - -0.215
     - 9

The round's repair, on the extracted wires of unchanged nets and estimates
of the changed ones (EST-0027):

- ``repair_design``: 606 slew and 2 capacitance misses, 541 cells resized
  and 28 buffers;
- setup: 249 cells resized, 5 cloned and 9 pin swaps. The resizer's own
  figure went from -1.264 to -0.424 ns, with 23 of 120 endpoints still
  failing (``RSZ-0062``), the worst into ``u_store_bank_0/p0_rdata[3]``;
- hold: 72 endpoints, 70 buffers, worst +0.051 ns.

The script counted 728 resized and 103 added cells of 161,198 (0.52%),
before the antenna repair's diodes. The incremental global route rerouted
2,163 nets. Detailed routing took 74.5 minutes on three threads, from
15,687 violations after the first pass to 0 after the ninth; 24 minutes of
it were pin access. The first antenna round took 19 nets to 4 in about
48 minutes.

What was not reached
--------------------

The run ended during the second antenna round's pin access, with no
database saved, so there are no after-figures, no share from
``scripts/eco_share.tcl`` on a real ECO, and no ``ace-eco`` sign-off. The
share script passed on the base against itself (0%) and failed on a
database with every 20th standard cell moved by two sites (8,059 cells,
4.999%). ``signoff validate signoff/ace_eco.toml`` passed with an except
list from that bad database, and ``--only lock,design`` passed.

What it shows
-------------

- A round's routing costs more than an hour on this block, most of it in
  the router's first pass over the reopened nets and in pin access, which
  each antenna round repeats. The incremental global route runs in a fresh
  session that sees none of the routed wires, the likely cause of the
  15,687 first-pass violations.
- The setup repair alone leaves r07's skew-limited paths failing, so the
  B stepping needs a base whose tree is balanced (run r09 on) and the
  0.5 ns repair margin of the base flow.

Weaknesses of the scripts, not yet tried
----------------------------------------

- ``signoff/ace_eco.toml`` includes the except list that
  ``scripts/eco_share.tcl`` writes into the build folder, so
  ``signoff validate`` fails on it until ``make signoff-eco`` has run.
- Whether the frozen check matches except names that hold ``[...]`` as
  plain names or as patterns has not been tried on a real ECO.
- The round stops its antenna repair once no more nets fail than in the
  base, where the base flow repeats up to three times while any fails.
- A full ``global_route`` ahead of ``-start_incremental`` might give the
  incremental route the usage of the routed nets and shorten the first
  detailed-route pass; it has not been tried.
