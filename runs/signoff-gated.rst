Sign-off of the gated layout
============================

The runs are ``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` at
commit ``f5dbf52`` on layout-8-r14 and its ECO round 1: signoff-8-6 for the
base (``signoff/alghero_ec.toml``, 6.666 ns) and signoff-eco-5 for the
155 MHz revision (``signoff/alghero_ec_eco.toml``, 6.45 ns), side by side,
then the project's own checks. The whole run took 88 minutes.

Base, signoff-8-6::

   PASS  clocks       16 of 16 items passed, 1495 s
   PASS  slack        39 of 39 items passed, 941 s
   PASS  power        4 of 4 items passed, 3190 s
   PASS  ir           2 of 2 items passed, 4343 s
   PASS  mutants      2 of 2 items passed, 4747 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.412 ns at 6.666 ns (slow corner), shift +0.679 ns,
hold +0.110 ns (fast corner, both modes), port register skew 0.101 ns,
clock slew at the registers 59.0 ps (typical), drop 0.146%, power
148.5 mW against the 158 mW goal, 116,949 placed cells, utilization
70.1%, mutants 29 of 30 and 19 of 20 (the two survivors of earlier runs).
The rtl check notes that 443 of 63,114 compare points rest on random
cycles, as before.

155 MHz revision, signoff-eco-5::

   ERROR frozen       0 of 1 items passed, 33 s
   SIGNOFF FAIL alghero_ec_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

Every other check passed: setup +0.196 ns at 6.45 ns, hold +0.110 ns,
power 153.4 mW, drop 0.151%. The frozen check stopped on its input::

   {'name': 'run', 'status': 'error', 'text': 'frozen.start is the final layout itself'}

ECO round 1 found no path under its aim on this base (flow slack +0.160 ns
at 6.45 ns) and changed no cell, so the round's database is the base's,
and the check, which compares a revision with the layout it started from,
has nothing to compare. The 155 MHz revision is therefore not signed off
on this layout. The fix is an ECO round that does change the database
within its limits (a higher setup aim, so that sizing gains margin on the
worst paths), signed off again.

Own checks in the same run: four-state reset check ``XCHECK PASS``, scan
shift ``SCAN PASS`` on both netlists, ECO round 1 proved equivalent, ECO
limits pass (every one of the 9,239 clock nets as in the base), clock
skew pass at both corners (0.242 and 0.101 ns, hold into gated registers
+0.110 ns fast), winner loop's stage slacks pass (worst +0.474 ns routed).
The utilization check fails at the start, 59.1% against 62%, as listed.

155 MHz revision again, signoff-eco-6
-------------------------------------

ECO round 1 was given an aim of 0.3 ns at commit ``b227912``
(``eco-round1.rst``): on the routed base it resized 21 cells (0.02% of
116,949), moved no register and left every clock net's wires as they were
(``make eco-limits`` pass), and ``make eco-equiv`` proved the round's
netlist equivalent to the synthesized one. The base is layout-8-r14 as
rebuilt at that commit from an empty build folder; its flow figures
(+0.160 ns at 6.45 ns, hold +0.110 ns) are those of the first build.
``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` took 45 minutes::

   PASS  frozen       6 of 6 items passed, 505 s
   PASS  slack        39 of 39 items passed, 696 s
   PASS  power        4 of 4 items passed, 1671 s
   PASS  clocks       16 of 16 items passed, 1936 s
   PASS  ir           2 of 2 items passed, 2255 s
   PASS  mutants      2 of 2 items passed, 2682 s
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counts 21 cells resized, 10 moved, none added or
removed and 130 nets routed again, with ports, logic, clock tree, pins,
pin order and outline unchanged. Setup +0.291 ns at 6.45 ns
(``m_axi_wready`` to ``u_fetch.u_write_data.m_data[3]``), shift
+0.679 ns, hold +0.110 ns at the fast corner in both modes, port register
skew 0.101 ns, clock slew 59.0 ps, drop 0.151% (VDD) and 0.113% (VSS),
power 153.4 mW at 6.45 ns, mutants 29 of 30 and 19 of 20. The rtl check
proves 19,401 of 19,597 registers' next states and rests the rest on 64
random runs of 20,000 cycles, as before.
