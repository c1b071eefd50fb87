Release 1.2
===========

Release 1.2 is the designed clock tree on the restacked floorplan
(layout-8-r10) with both revisions. The release run cloned commit
``1eedeca`` into a folder beside the project, so that the lock check
compares the limits, with an empty build folder, and ran ``make -j2 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``: synthesis of the frozen RTL, the
base layout with its clock tree, ECO round 1, both sign-off configurations
side by side at the release bars, and the own checks. It took 88
minutes.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 1276 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which holds
signoff-8-5 and signoff-eco-4. The layout stages gave the same slack as
layout-8-r10, and ECO round 1 the same four resized cells:

::

   stage 4_cts: wns 0.046 ns, tns 0.0 ns, hold 0.060 ns
   stage 5_global_route: wns 0.221 ns, tns 0.0 ns, hold 0.085 ns
   stage 5_route: wns 0.033 ns, tns 0.0 ns, hold 0.109 ns
   eco before: wns 0.033 ns, tns 0.000 ns, hold 0.109 ns
   eco after: wns 0.116 ns, tns 0.000 ns, hold 0.109 ns

The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion, macro before capture, port register groups (``make layout-skew``)
     - ``CLOCK SKEW PASS`` at both corners: ``clk_core`` 0.307 ns (2.068 to
       2.374 ns) at the slow corner and 0.135 ns at the fast one, bound
       0.667 ns
   * - four-state reset check (``make xcheck``)
     - ``XCHECK PASS``
   * - scan shift, base and 155 MHz netlists
     - ``SCAN PASS`` on both, 16 chains
   * - ECO equivalence and limits
     - round 1 proved equivalent; ``eco limits: pass`` (4 cells resized,
       no register moved, every clock net's wires as in the base)
   * - utilization
     - 62.0% at start, 71.4% routed
   * - winner loop stage slacks (``make layout-loop``)
     - ``WINNER LOOP SLACK PASS`` placed and routed

Not run in the release: the kit's extra DRC rules and the density rules
(``[decks] extra_rules = false``), and CI, which was last timed before the
clock tree.
