Release 1.4
===========

Release 1.4 is layout-8-r15: the gated design of release 1.3, whose clock
balance now adds its later pads as ``sg13g2_buf_1`` and aims each macro
branch ahead of its own capture registers. The release run cloned commit
``78b458b`` into a folder beside the project, so that the lock check
compares the limits, with an empty build folder and an empty home folder,
and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` with no
environment but ``PATH`` and ``PDK_ROOT``: synthesis of the frozen RTL with
the inferred clock gates, the base layout, ECO round 1, both sign-off
configurations at the release bars one after the other, and the own
checks. It took 106 minutes (05:08 to 06:54), beside the two runs of the
kit's extra DRC rules.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 506 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which holds
signoff-8-7 and signoff-eco-7, and the figures are the same: setup
+0.362 ns at 6.666 ns and +0.272 ns at 6.45 ns, hold +0.107 ns, power
144.82 mW for the base (goal 158 mW) and 149.60 mW at 6.45 ns, 92,323 cells
by sign-off's count. The layout stages gave the same slack as
layout-8-r15, and ECO round 1 the same 54 resized cells::

   stage 4_cts: wns 0.105 ns, tns 0.0 ns, hold 0.051 ns
   stage 5_global_route: wns 0.246 ns, tns 0.0 ns, hold 0.086 ns
   stage 5_route: wns 0.059 ns, tns 0.0 ns, hold 0.107 ns
   eco before: wns 0.059 ns, tns 0.000 ns, hold 0.107 ns
   eco after: wns 0.234 ns, tns 0.000 ns, hold 0.107 ns

Both routed DEFs are identical byte for byte to those of the sign-off runs'
builds, and the GDS files differ only in their date records.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion, macro before capture, port register
       groups, gated against free registers and hold into gated ones
       (``make layout-skew``)
     - ``CLOCK SKEW PASS`` at both corners: ``clk_core`` 0.309 ns (2.166 to
       2.475 ns) at the slow corner and 0.145 ns at the fast one, bound
       0.667 ns; hold from free into gated registers +0.109 ns fast over
       6,911 hops; macros ahead of their pairs' first capture registers
       by 69 ps or more slow and 23 ps or more fast
   * - four-state reset check (``make xcheck``)
     - ``XCHECK PASS``
   * - scan shift, base and 155 MHz netlists
     - ``SCAN PASS`` on both, 16 chains
   * - ECO equivalence and limits
     - round 1 proved equivalent; ``eco limits: pass`` (54 cells resized,
       10 of them moved, no register moved, every one of the 9,226 clock
       nets' wires as in the base)
   * - winner loop stage slacks (``make layout-loop``)
     - ``WINNER LOOP SLACK PASS`` placed and routed
   * - utilization
     - **fails**: 59.1% at start against 62%. Make stops a recipe at its
       first failed line, so the routed half (at most 72%) did not run;
       ``python3 scripts/utilization.py build/layout/6_final.def --max 72``
       run by hand afterwards on the release run's DEF gave 69.9%

``make`` ended with ``Error 2``, and the only failed target was
``layout-utilization``, the miss listed in the README and in CI. No other
own check failed. Sign-off's rtl check again noted that 191 of 63,114
compare points rest on random cycles rather than a proof.

A first release run of the same commit, with ``-j2`` so that both
configurations ran side by side beside the extra DRC run of the base,
printed ``SIGNOFF PASS`` for the base (30 checks) but lost the 155 MHz
revision's run: the kernel's out-of-memory killer stopped one of its
processes at 11.5 GB, and make reported ``signoff-eco`` killed. It is not
counted. The second run above ran the configurations one after the other.

Also from this session, on the same design:

- The kit's extra DRC rules on both revisions' GDS: no marker in 862 rules
  (``drc-extra-1.4.rst``).
- ``make views views-check`` at commit ``e680db6`` rebuilt both revisions'
  views from layout-8-r15 and its ECO round and read them back without an
  error or warning: 546 pins (north 374, south 120, west 52), 19,612
  registers and 2 clocks under each mode's SDC, for both revisions.
- ``make equiv-layout`` proved the routed netlist of layout-8-r15 equal to
  the RTL (``EQUIVALENT``, with ``scan_en`` and ``scan_mode`` held at 0 and
  the clock gates taken as enables).

Not run: the density rules, which need fill, left to the chip.
