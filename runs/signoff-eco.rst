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
