Release 1.6
===========

Release 1.6 is layout-8-r17: the gated design laid out again from the RTL
with the APB bridge's token after a core reset and the order unit's open
picture in the intake, with the testbench cases of both faults and the ECO
round that takes back changes beside clock wiring. The release run cloned
commit ``e974a77`` into a folder beside the project, so that the lock check
compares the limits, with an empty build folder and an empty home folder,
and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``: synthesis,
the base layout, ECO round 1, both sign-off configurations at the release
bars one after the other, and the own checks. It took 88 minutes (5,293 s,
00:09 to 01:37), beside the extra DRC run of the base and then that of the
155 MHz revision.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 371 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which holds
signoff-8-9 and signoff-eco-9, and every figure of both reports equals that
of those runs: setup +0.360 ns at 6.666 ns and +0.309 ns at 6.45 ns, hold
+0.110 ns, power 143.75 mW for the base (goal 158 mW) and 148.48 mW at
6.45 ns, 92,776 cells by sign-off's count, 100% of lines and 99.58% of
branches, 29 of 30 and 19 of 20 mutants. The rtl check again noted that 197
of 63,129 compare points rest on random cycles rather than a proof. The
layout stages and the ECO round gave the slacks of layout-8-r17::

   stage 5_route: wns 0.037 ns, tns 0.0 ns, hold 0.070 ns
   eco before: wns 0.037 ns, tns 0.000 ns, hold 0.110 ns
   eco after: wns 0.304 ns, tns 0.000 ns, hold 0.110 ns

Both routed DEFs are identical byte for byte to those of the project's own
build.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion, macro before capture, port register
       groups, gated against free registers and hold into gated ones
       (``make layout-skew``)
     - ``CLOCK SKEW PASS`` at both corners: ``clk_core`` 0.330 ns (2.179 to
       2.508 ns) at the slow corner and 0.151 ns at the fast one, bound
       0.667 ns; hold from free into gated registers +0.110 ns fast over
       6,940 hops; macros ahead of their pairs' first capture registers
       by 66 ps or more slow and 25 ps or more fast
   * - four-state reset check (``make xcheck``)
     - ``XCHECK PASS``
   * - scan shift, base and 155 MHz netlists
     - ``SCAN PASS`` on both, 16 chains
   * - ECO equivalence and limits
     - round 1 proved equivalent; ``eco limits: pass`` (20 cells resized,
       4 of them moved, no register moved, every one of the 9,113 clock
       nets' wires as in the base)
   * - winner loop stage slacks (``make layout-loop``)
     - ``WINNER LOOP SLACK PASS`` placed and routed
   * - utilization
     - **fails**: 59.2% at start against 62%. Make stops a recipe at its
       first failed line, so the routed half (at most 72%) did not run;
       ``python3 scripts/utilization.py build/layout/6_final.def --max 72``
       run by hand afterwards on the release run's DEF gave 69.9%

``make`` ended with ``Error 2``, and the only failed target was
``layout-utilization``, the miss listed in the README and in CI. No other
own check failed.
