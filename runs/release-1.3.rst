Release 1.3
===========

Release 1.3 is register clock gating on the frozen RTL (layout-8-r14) with
both revisions. The release run cloned commit ``3a84d43`` into a folder
beside the project, so that the lock check compares the limits, with an
empty build folder and an empty home folder, and ran ``make -j2 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``: synthesis of the frozen RTL with
the inferred clock gates, the base layout with its gated clock tree, ECO
round 1, both sign-off configurations side by side at the release bars,
and the own checks. It took 51 minutes (3,040 s).

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 557 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which holds
signoff-8-6 and signoff-eco-6; the figures are the same: setup +0.412 ns at
6.666 ns and +0.291 ns at 6.45 ns, hold +0.110 ns, power 148.54 mW for the
base (goal 158 mW) and 153.43 mW at 6.45 ns, 92,323 cells by sign-off's
count. The layout stages gave the same slack as layout-8-r14, and ECO
round 1 the same 21 resized cells:

::

   stage 4_cts: wns 0.133 ns, tns 0.0 ns, hold 0.068 ns
   stage 5_global_route: wns 0.277 ns, tns 0.0 ns, hold 0.088 ns
   stage 5_route: wns 0.160 ns, tns 0.0 ns, hold 0.110 ns
   eco before: wns 0.160 ns, tns 0.000 ns, hold 0.110 ns
   eco after: wns 0.298 ns, tns 0.000 ns, hold 0.110 ns

The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion, macro before capture, port register
       groups, gated against free registers and hold into gated ones
       (``make layout-skew``)
     - ``CLOCK SKEW PASS`` at both corners: ``clk_core`` 0.242 ns (2.172 to
       2.414 ns) at the slow corner and 0.101 ns at the fast one, bound
       0.667 ns; hold from free into gated registers +0.110 ns fast over
       6,911 hops; macros ahead of their pairs' first capture registers
       by 36 ps or more slow and 0 ps or more fast
   * - four-state reset check (``make xcheck``)
     - ``XCHECK PASS``
   * - scan shift, base and 155 MHz netlists
     - ``SCAN PASS`` on both, 16 chains
   * - ECO equivalence and limits
     - round 1 proved equivalent; ``eco limits: pass`` (21 cells resized,
       10 of them moved, no register moved, every one of the 9,239 clock
       nets' wires as in the base)
   * - winner loop stage slacks (``make layout-loop``)
     - ``WINNER LOOP SLACK PASS`` placed and routed
   * - utilization
     - **fails**: 59.1% at start against 62%. The routed half of the
       same target (at most 72%) was not reached, because make stops a
       recipe at its first failed line; ``python3 scripts/utilization.py
       build/layout/6_final.def --max 72`` run by hand afterwards on the
       release run's DEF gave 70.1% and passed

``make`` ended with ``Error 2``, and the only failed target was
``layout-utilization``: the outline was fixed at RTL freeze for 62%, and
register clock gating took the enable multiplexers out of the netlist, so
the same outline now starts at 59.1%. That is listed as a miss in the
README and in CI; no own check other than it failed.

Also from this session, on the same design:

- The kit's extra DRC rules on the base GDS: no marker in 862 rules
  (``drc-extra-1.3.rst``).
- ``make views views-check`` at commit ``b227912`` rebuilt both revisions'
  views (abstract, three timing models each written in a session of its
  own corner, SPEF per corner, netlist, SDC of each mode) and read them
  back without an error or warning: 546 pins (north 374, south 120, west
  52), 19,612 registers and 2 clocks under each mode's SDC, for both
  revisions.

Not run in the release: the kit's extra DRC rules on the 155 MHz
revision's GDS, and the density rules, which need fill, left to the chip.
