Release 1.1
===========

Release 1.1 is the restacked floorplan (layout-8-r5) with both revisions.
The release run cloned commit ``5479bd6`` into a folder beside the project,
so that the lock check compares the limits, with an empty build folder, and
ran ``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``: synthesis
of the frozen RTL, the base layout, ECO round 1, both sign-off
configurations side by side at the release bars, and the own checks. It
took 84 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 1377 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which holds
signoff-8-4 and signoff-eco-3. Every figure of both reports (``report.json``)
equals that of those runs, so release-1.1-base and release-1.1-eco give the
README's figures: setup +0.235 ns at 6.666 ns and +0.015 ns at 6.45 ns, hold
+0.114 ns, drop 0.167% and 0.172%, 187.5 and 193.7 mW, 135,478 placed cells.
The layout stages gave the same slack as layout-8-r5:

::

   stage 5_global_route: wns -0.164 ns, tns -6.1 ns, hold 0.067 ns
   stage 5_route: wns 0.012 ns, tns 0.0 ns, hold 0.096 ns

The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check (``make xcheck``)
     - ``XCHECK PASS``
   * - scan shift, base and 155 MHz netlists
     - ``SCAN PASS`` on both, 16 chains (15 of 1,302 or 1,303 flops, one of 58)
   * - ECO equivalence and limits
     - round 1 proved equivalent; 9 of 135,478 cells changed (0.01%),
       largest register move 0.00 um
   * - utilization
     - 62.0% at start, 71.5% routed
   * - winner loop stage slacks (``make layout-loop``)
     - ``WINNER LOOP SLACK PASS`` placed and routed, worst +0.204 ns routed
   * - clock skew and insertion delay, port register groups
     - ``CLOCK SKEW FAIL``: ``clk_core`` 0.785 ns over 19,554 registers at
       the slow corner (bound 0.667 ns), a listed miss
       (``runs/layout-8.rst``); the port groups pass (fabric 0.180 ns,
       scheduler 0.043 ns, APB 0.062 and 0.065 ns, bounds 0.5 and 0.6 ns)

Release 1.0 (commit ``8d28fd6``, ``runs/release-1.0.rst``) stays the
release of the earlier stack, on which every own check passed and the
155 MHz revision keeps 108 ps of setup.
