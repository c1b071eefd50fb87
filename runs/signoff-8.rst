Whole sign-off of the resized base
==================================

Both runs are ``signoff run signoff/alghero_ec.toml --record`` of the base
revision at 8 pixels a cycle (``clk_core`` at 6.666 ns, both modes, slow,
typical and fast corners, drop included), on the RTL frozen at commit
``1108ff8`` and the outline fixed at commit ``b1cf91a``.

signoff-8-1
-----------

Run on layout-8-r1. 28 checks passed and the clock check failed on three
register clock pins behind one leaf that the router took round the output
buffer macro (``runs/layout-8.rst``):

::

   FAIL  clocks       14 of 16 items passed, 730 s
   fail slew/func/typ_1p20V_25C: 166.24 ps (at most 150),
   u_sequencer.front_edge[86]$_DFFE_PP_/CLK; 3 of 19597 pins over
   SIGNOFF FAIL alghero_ec (not signed off): 28 passed; failed: clocks

signoff-8-2
-----------

Run on layout-8-r2, the tree built again with 60 um leaf clusters, at
commit ``6a0dae0`` (flow) with the layout of commit ``c0e80ea``. Every check
passed:

::

   PASS  slack        39 of 39 items passed, 252 s
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8-1
     - signoff-8-2
   * - setup slack, func, slow (ns)
     - +0.279
     - +0.320 (``u_predict.sample_tag[2]`` to ``u_predict.difference[70]``)
   * - hold slack, fast (ns)
     - +0.060
     - +0.064
   * - clock slew, typical (ps)
     - 166.2, 3 pins over 150
     - 52.1
   * - port register skew, clk_core, slow (ns)
     - 0.297
     - 0.178
   * - power, workload, typical (mW)
     - 187.2
     - 188.5
   * - drop, worst rail
     - 0.176%
     - 0.189% (2.26 mV, VDD)
   * - placed cells
     -
     - 132,152
   * - utilization routed
     -
     - 70.9%

Mutants in signoff-8-2: 28 of 30 over all modules and 18 of 20 in control
logic were caught. The survivors are a residency bit
(``u_fetch.u_refill.base_row_high[8]`` stuck at 1, which only delays jobs),
bit 4 of byte 63 of the predict unit's pass edges (``pass_sides[508]``), the
list-done condition of the sequencer's build state, and the
``held_channel`` load in the refill unit. ``runs/mutants-pace.rst`` gives
the tests and proofs that answer them.

Timing exceptions
-----------------

The run counts 20 exceptions and 11,216 excepted endpoints over both modes
and all corners. In ``func`` at the slow corner the command's audit gives
the endpoints that each pair (a ``set_max_delay`` without clock latency and
a hold ``set_false_path``) covers:

.. list-table::
   :header-rows: 1

   * - constraint
     - endpoints
     - why that number
   * - ``rst_core_n`` bound and hold
     - 3
     - the raw core reset reaches only its synchronizer and the scan-mode
       bypass (the crossing check's reset entry passed); the audit gives the
       count, not the pins
   * - ``rst_apb_n`` bound and hold
     - 3
     - the same for the APB reset and its synchronizer
   * - APB request into the core synchronizer
     - 1
     - the first stage of ``u_sync_request``
   * - held address, data and direction into ``clk_core``
     - 1,092
     - the core registers that the held APB access fields feed (the
       register file's registers and the read data capture), which the
       crossing check's qualified entry passed
   * - acknowledge into the APB synchronizer
     - 1
     - the first stage of ``u_sync_acknowledge``
   * - held read data to ``apb_prdata``
     - 32
     - one endpoint a bit of PRDATA
   * - core reset into the core-running synchronizer
     - 2
     - the reset pins of the synchronizer's two stages (the audit lists
       ``u_sync_core_running.q``)
   * - interrupt level into the APB synchronizer
     - 1
     - the first stage of ``u_sync_irq``

Not run here: the kit's extra DRC rules (``[decks] extra_rules = false``)
and the DRC density rules, which the command leaves out at this size.
