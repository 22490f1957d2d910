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

WNS and TNS are setup at the slow corner (ss, 100 C, 1.60 V) and 12.594 ns,
hold at the fast corner, with ideal clocks and placement estimates of the
wires. Each run has its record beside this table.
