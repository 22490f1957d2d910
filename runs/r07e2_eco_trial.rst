Run r07-e2: the ECO round on its own extraction, stopped by the router
=====================================================================

The round of ``eco/eco.tcl`` at commit 9321dbb, run by hand on run r07's
final database at 12.121 ns with four threads, beside run r10's placement.
At 9321dbb the round extracted its own parasitics (the flow's OpenRCX rules)
instead of reading sign-off's, so that the ECO would not wait for the base
sign-off.

Before the round, at 12.121 ns on that extraction::

  before setup slow: worst -0.952 ns, total -14.834 ns, 66 failing endpoints
  before hold slow: worst 0.017 ns, total 0.000 ns, 0 failing endpoints
  before hold fast: worst -0.085 ns, total -0.533 ns, 29 failing endpoints

Sign-off's extraction of the same database read -1.272 ns on 121 endpoints
(run r07-e1), so the flow's rules read setup 0.32 ns better than sign-off
does. The repair resized 489 cells and added 153 (0.4% of 161,198), and
1,625 nets were routed again.

Detailed routing stopped in its first pass, after 20 minutes of pin
access::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(211.14, 93.5) end=(211.39, 95.2), layer met4 on net u_store_bank_0/p0_wdata_q\[1\]
  ...
  Error: eco.tcl, 196 DRT-1010

77 such wires, all on met4 at SRAM pin rows (y = 93.5 to 95.2, 510.9 to
515.1, 1,836 to 1,837.7 um). Run r07-e1 routed the same database clean
after reading sign-off's SPEF, with no extraction in the same OpenROAD run; the one
difference between the two rounds is the extraction in the round's own run ahead of
routing, which is the likely cause. It was not isolated further.

Fixes, at commit ca93d64:

- the first round reads sign-off's extraction of the base, from a
  ``signoff run signoff/ace.toml --only parasitics`` in a folder of its own
  (``build/signoff/ace-parasitics``), which can run beside the base
  sign-off; its slack is then sign-off's;
- a round extracts only after it has written its database, and the next
  round reads that SPEF, so that no OpenROAD run routes after an extraction.

No database was written.
