Release 1.5
===========

Release 1.5 is layout-8-r16: the gated design of release 1.4, laid out
again from the RTL with its four faults mended (the edges handed on after a
spatial fill without candidates, the descriptor intake across a descriptor
that closes two pictures, the map clear held until the last completion has
left, and the APB bridge across a core reset), with the testbench cases of
those faults. The release run cloned commit ``a7f1fe7`` into a folder
beside the project, so that the lock check compares the limits, with an
empty build folder and an empty home folder, and ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``: synthesis of the mended RTL, the
base layout, ECO round 1, both sign-off configurations at the release bars
one after the other, and the own checks. It took 77 minutes (4,622 s, 19:43
to 21:00), beside the extra DRC run of the base and then that of the
155 MHz revision.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 362 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which holds
signoff-8-8 and signoff-eco-8, and the figures are the same: setup
+0.381 ns at 6.666 ns and +0.342 ns at 6.45 ns, hold +0.082 ns, power
145.38 mW for the base (goal 158 mW) and 150.17 mW at 6.45 ns, 92,728 cells
by sign-off's count. The bench, coverage and mutant checks ran on the
testbench with the new cases: 16 of 16 bench items, 100% of lines and
99.58% of branches, 29 of 30 and 19 of 20 mutants. The rtl check again
noted that 207 of 63,117 compare points rest on random cycles rather than
a proof. The layout stages gave the same slack as layout-8-r16, and ECO
round 1 the same 11 resized cells::

   stage 4_cts: wns 0.040 ns, tns 0.0 ns, hold 0.064 ns
   stage 5_global_route: wns 0.205 ns, tns 0.0 ns, hold 0.086 ns
   stage 5_route: wns 0.164 ns, tns 0.0 ns, hold 0.064 ns
   eco before: wns 0.164 ns, tns 0.000 ns, hold 0.085 ns
   eco after: wns 0.334 ns, tns 0.000 ns, hold 0.085 ns

Both routed DEFs are identical byte for byte to those of the project's own
build, and the GDS files differ only in their ``BGNLIB`` and ``BGNSTR``
records, the dates, read by walking both streams record by record.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion, macro before capture, port register
       groups, gated against free registers and hold into gated ones
       (``make layout-skew``)
     - ``CLOCK SKEW PASS`` at both corners: ``clk_core`` 0.373 ns (2.304 to
       2.678 ns) at the slow corner and 0.183 ns at the fast one, bound
       0.667 ns; hold from free into gated registers +0.085 ns fast over
       6,854 hops; macros ahead of their pairs' first capture registers
       by 80 ps or more slow and 26 ps or more fast
   * - four-state reset check (``make xcheck``)
     - ``XCHECK PASS``
   * - scan shift, base and 155 MHz netlists
     - ``SCAN PASS`` on both, 16 chains
   * - ECO equivalence and limits
     - round 1 proved equivalent; ``eco limits: pass`` (11 cells resized,
       3 of them moved, no register moved, every one of the 9,428 clock
       nets' wires as in the base)
   * - winner loop stage slacks (``make layout-loop``)
     - ``WINNER LOOP SLACK PASS`` placed and routed
   * - utilization
     - **fails**: 59.1% at start against 62%. Make stops a recipe at its
       first failed line, so the routed half (at most 72%) did not run;
       ``python3 scripts/utilization.py build/layout/6_final.def --max 72``
       run by hand afterwards on the release run's DEF gave 70.0%

``make`` ended with ``Error 2``, and the only failed target was
``layout-utilization``, the miss listed in the README and in CI. No other
own check failed.

A first release run of the same commit, started beside both extra DRC runs,
lost both configurations' sign-off runs to the kernel's out-of-memory
killer (a sign-off process at 9.5 GB and another at 6.5 GB), together with
one KLayout process of the 155 MHz revision's extra DRC run. It is not
counted. The second run above ran beside one extra DRC run at a time.
