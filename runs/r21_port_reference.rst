Run r21: the port delays' reference register, read on the wires
=================================================================

Run r19 left one difference open: on the trimmed trial's final database the
route repair read hold +0.061 ns at the fast corner on its own closing
extraction, and sign-off read +0.029 ns, both on the same worst path, from
the stream input ``s_axis_tdata[4]`` into ``u_classifier/st_wr_data[4]``.
Run r21 finds the cause, changes the flow, and measures the route repair
again against sign-off. Everything here ran by hand on copies, with 2 to 4
threads, beside the release run r20.

The cause
---------

The port delays of ``constraints/func.sdc`` count from the registers' mean
clock arrival: ``at_mean_arrival`` gives each ``set_input_delay`` and
``set_output_delay`` a ``-reference_pin``, the register clock pin nearest
the mean, chosen on the timing that the session has when ``read_sdc`` runs.
The route repair (``flow/route_edit.tcl``) read the SDC right after the
database, before any parasitics, so the reference register was the one
nearest the mean on pin loads alone. Sign-off reads its SDC on its own
extraction.

Three OpenROAD sessions on the trial's final database and the route
repair's closing SPEF of each corner (``/var/cache`` copies of r19's
variant a5), each reporting the worst hold slack at the fast corner and
the path from ``s_axis_tdata[4]``:

.. list-table::
   :header-rows: 1

   * - Session
     - Input external delay on the path
     - Worst hold, fast corner
   * - slow and fast corners, SDC read before the SPEF, as the route repair did
     - 1.02 ns
     - +0.0610 ns
   * - slow and fast corners, SDC read after the SPEF, SPEF read again
     - 0.99 ns
     - +0.0306 ns
   * - fast corner alone, SDC read after the SPEF, SPEF read again
     - 0.99 ns
     - +0.0305 ns

The first session repeats the route repair's figure to the picosecond, and
the other two sign-off's within 1.2 ps. The reference register picked
without wires arrives about 30 ps later at the fast corner than the one
picked on them, so every input's hold check gained 30 ps that it does not
have. The number of corners loaded does not matter here. Release 1.1's
route repair agreed with sign-off within 3 ps (run r19, section The route
repair's hold figure) because there the worst hold path was a register
pair, which no port delay touches.

The global route stage read the SDC the same way, before any parasitics,
and the tree stage read it after the trees' placement but before their
wires were estimated.

The change
----------

- ``flow/route_edit.tcl`` (the route repair and each ECO round): after the
  starting parasitics, the SDC is read again and the starting SPEF of each
  corner after it (a port load set after the parasitics is timed wrongly
  until they are read again). The log prints the reference registers.
- ``flow/global_route.tcl``: the SDC is read again after the first
  estimate of the global route's parasitics, and the parasitics are
  estimated again after it.
- ``flow/cts.tcl``: the built trees' wires are estimated before the SDC
  is read on them, and again after.

The route repair with the change
--------------------------------

``flow/route_repair.tcl`` with the changed ``flow/route_edit.tcl``, at 4
threads, on the trimmed trial's ``tree_trim.odb`` and its extraction
stage's SPEF, then ``flow/final.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19, SDC before the parasitics
     - r21, SDC read again on them
   * - before: setup slow, hold slow, hold fast
     - +0.562, +0.301, +0.025 ns
     - +0.664, +0.245, +0.025 ns
   * - hold repair
     - 3 endpoints, 3 buffers
     - 4 endpoints, 4 buffers, the last on ``u_classifier/st_wr_data[25]`` behind a stream input
   * - cells changed
     - 117 resized, 11 added of 158,580
     - 117 resized, 12 added of 158,580
   * - after: setup slow, hold slow, hold fast
     - +0.549, +0.301, +0.061 ns
     - +0.651, +0.298, +0.058 ns
   * - sign-off on the final database
     - setup +0.944 ns, hold +0.029 ns
     - setup +0.944 ns, hold +0.056 ns

Sign-off ran ``signoff run signoff/ace.toml -j 4 --only parasitics,slack``
in a copy of the checkout whose ``build/flow/final`` held the r21 final
database::

  PASS  parasitics   3 of 3 items passed, 700 s
  PASS  slack        36 of 36 items passed, 700 s
  figures: period_ns=12.594 setup_slack_ns=0.94385 hold_slack_ns=0.056479

The route repair's closing fast-corner hold figure, +0.058 ns, now agrees
with sign-off's +0.056 ns within 2 ps, and the stage repaired the stream
input up to its 0.05 ns margin, where before it stopped at sign-off's
+0.029 ns. The flow's own setup figure on the ports moved by 0.10 ns as
well (its worst setup path, with ``scan_en`` and ``test_mode`` free, is a
port path); sign-off's setup figure did not change, since its worst path
is not a port path.

The tree stage and global route with the change
-----------------------------------------------

The tree stage and the global route stage with the changed scripts, at 2
threads, on run r20's ``repair.odb`` (release 1.2's run, at the commit
before the change), against r20's own logs at 8 threads. Slack is the
flow's, on placement and global route estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - tree stage: hold buffers; setup, hold at the end
     - 74; +0.91, +0.05 ns
     - 74; +0.92, +0.05 ns
   * - global route: overflow, resources used
     - 0, 32.91%
     - 0, 32.91%
   * - global route repair: hold endpoints and buffers
     - 2, 2
     - 3, 3
   * - global route stage: setup, hold at the end
     - +0.64, +0.06 ns
     - +0.75, +0.06 ns

Both stages ran to the end with the change. Its effect up to global route
is on the port paths alone: one more hold buffer and 0.11 ns more setup
slack in the flow's own figure.

What was not run
----------------

No whole run has the change yet: release 1.2 (run r20) was started at the
commit before it. The ECO round's use of the change has not run.
