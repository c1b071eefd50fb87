Whole sign-off of the 155 MHz revision
======================================

The revision is the routed base of signoff-8-2 with ECO round 1 applied
(``make eco``). Its configuration, ``signoff/alghero_ec_eco.toml``, includes
the same locked limits and feed points, times ``clk_core`` at 6.45 ns in
``func`` (with a goal on ``period_ns``) and holds a ``[frozen]`` table
against the base's final DEF.

signoff-eco-1 ran the whole configuration and was stopped after the power
check failed and the drop check could not run:

::

   fail period/clk_core: the workload test=workload runs clk_core at 6.666 ns,
   and the mode func signs it off at 6.45 ns; pass the bench that period in
   power.workload
   ERROR ir           0 of 1 items passed, 689 s

The configuration now takes the workload at ``+period_ns=6.45``.
signoff-eco-2 passed every check:

::

   PASS  slack        39 of 39 items passed, 258 s
   PASS  frozen       6 of 6 items passed, 458 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  ir           2 of 2 items passed, 1155 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco-2
   * - setup slack, func, slow, 6.45 ns (ns)
     - +0.108
   * - hold slack, fast (ns)
     - +0.064
   * - port register skew, clk_core, slow (ns)
     - 0.178
   * - clock slew, typical (ps)
     - 52.1
   * - power, workload at 6.45 ns, typical (mW)
     - 194.7
   * - drop, worst rail
     - 0.195% (2.34 mV)
   * - mutants, all and control
     - 28 of 30, 18 of 20

signoff-eco-3
-------------

The revision on the restacked base: layout-8-r5 (signoff-8-4) with ECO
round 1 (9 cells resized, ``runs/eco-round1.rst``), at commit ``fa17c33``.
Every check passed:

::

   PASS  frozen       6 of 6 items passed, 919 s
   PASS  slack        39 of 39 items passed, 922 s
   PASS  clocks       16 of 16 items passed, 1583 s
   PASS  drc          3 of 3 items passed, 2792 s
   PASS  lvs          12 of 12 items passed, 3104 s
   PASS  mutants      2 of 2 items passed, 3932 s
   PASS  ir           2 of 2 items passed, 3976 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco-3
   * - setup slack, func, slow, 6.45 ns (ns)
     - +0.015 (``u_window.g_chroma[0]`` to ``chroma_read_data[58]``)
   * - hold slack, fast (ns)
     - +0.114
   * - port register skew, clk_core, slow (ns)
     - 0.452
   * - clock slew, typical (ps)
     - 63.5
   * - power, workload at 6.45 ns, typical (mW)
     - 193.7
   * - drop, worst rail
     - 0.172% (2.07 mV)
   * - mutants, all and control
     - 29 of 30, 19 of 20

The worst path is the Cb chroma macro's clock-to-output into its capture
register, with the macro clocked 2.84 ns after the clock pin and the
register about 0.5 ns earlier (``runs/eco-round0.rst``). The round's edits
cannot reach it, so the 155 MHz revision keeps 15 ps on this base, against
108 ps on the kept stack of release 1.0.

signoff-eco-4: the designed clock tree
--------------------------------------

The whole sign-off of ECO round 1 on layout-8-r10
(``signoff/alghero_ec_eco.toml``, ``clk_core`` at 6.45 ns, commit
``1138cc0``, ``--record``)::

   PASS  frozen       6 of 6 items passed, 1083 s
   PASS  slack        39 of 39 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 4508 s
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco-3 (layout-8-r5)
     - signoff-eco-4 (layout-8-r10)
   * - setup slack, func, slow, 6.45 ns (ns)
     - +0.015 (Cb chroma macro to ``chroma_read_data[58]``)
     - +0.206 (edge cache write word into its macro)
   * - hold slack, fast (ns)
     - +0.114
     - +0.109
   * - port register skew, clk_core, slow (ns)
     - 0.452
     - 0.085
   * - clock slew, typical (ps)
     - 63.5
     - 55.0
   * - power, workload at 6.45 ns, typical (mW)
     - 193.7
     - 204.0 (clock 60.2)
   * - drop, worst rail
     - 0.172% (2.07 mV)
     - 0.195% (2.34 mV)
   * - ECO round 1
     - 9 cells resized
     - 4 cells resized, every clock net's wires as in the base

The Cb chroma read path that limited signoff-eco-3 now has its macro
clocked ahead of its capture registers, and the revision keeps 206 ps at
6.45 ns, against the 108 ps of release 1.0.
