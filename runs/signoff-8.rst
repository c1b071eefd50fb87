Whole sign-off of the resized base
==================================

The runs are ``signoff run signoff/alghero_ec.toml --record`` of the base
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

signoff-8-3
-----------

Run on layout-8-r4, the restacked floorplan (``runs/layout-8.rst``), at
commit ``f61ecf6``. It was stopped after the slack check failed, since the
fix needed a new layout:

::

   FAIL  slack        38 of 39 items passed, 1142 s
   fail recovery/shift/slow_1p08V_125C: -0.037573 ns (at least 0), rst_core_n
   to u_fetch.u_area.luma_failed[921]$_DFFE_PN0P_/RESET_B; 8 of 3346 endpoints
   miss, by 0.2913 ns in all

The flow had repaired with ``scan_mode`` held at 0, so it never saw the
shift mode's path from the reset pin through the synchronizer's bypass to
every core register. The flow now leaves ``scan_mode`` free (commit
``74d97e4``), which gave layout-8-r5.

signoff-8-4
-----------

Run on layout-8-r5 at commit ``fa17c33`` (flow and layout of commit
``74d97e4``). Every check passed:

::

   PASS  slack        39 of 39 items passed, 924 s
   PASS  clocks       16 of 16 items passed, 2653 s
   PASS  drc          3 of 3 items passed, 2678 s
         note: the kit's extra rules were not run: decks.extra_rules is false
         in a design of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 3533 s
   PASS  ir           2 of 2 items passed, 3658 s
   PASS  mutants      2 of 2 items passed, 3890 s
   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8-2 (kept stack)
     - signoff-8-4 (restack)
   * - setup slack, func, slow (ns)
     - +0.320
     - +0.235 (the Cb chroma read captures)
   * - setup slack, shift, slow (ns)
     - +0.520
     - +0.759
   * - hold slack, fast (ns)
     - +0.064
     - +0.114
   * - clock slew, typical (ps)
     - 52.1
     - 63.5
   * - port register skew, clk_core, slow (ns)
     - 0.178
     - 0.450
   * - power, workload, typical (mW)
     - 188.5
     - 187.5
   * - drop, worst rail
     - 0.189% (2.26 mV)
     - 0.167% (2.00 mV)
   * - placed cells
     - 132,152
     - 135,478
   * - utilization routed
     - 70.9%
     - 71.5%
   * - routed wire length (m)
     - 8.80
     - 9.10

The worst setup paths of signoff-8-4 run from the Cb chroma macros to
their capture registers. The tree clocks those macros up to 2.99 ns after
the clock pin while the rest of the core's registers start at 2.21 ns: the
tree builder fed the two chroma channels from branch buffers in the south
band, under the output buffer and edge cache at the column feet, and the
router took those wires round the macros to the channel mouths. The
project's own skew check (``make layout-skew``) fails on this layout for
the same reason: 0.785 ns over the ``clk_core`` registers at the slow
corner, against its bound of a tenth of the period (0.667 ns). Setup,
hold and the port register skew pass.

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

signoff-8-5: the designed clock tree
------------------------------------

The whole sign-off of layout-8-r10 (``signoff/alghero_ec.toml``, commit
``1138cc0``, ``--record``), run beside signoff-eco-4 with four jobs each::

   PASS  slack        39 of 39 items passed, 1115 s
   PASS  clocks       16 of 16 items passed, 2091 s
   PASS  equiv        6 of 6 items passed, 673 s
   PASS  drc          3 of 3 items passed, 3340 s
   PASS  lvs          12 of 12 items passed, 2934 s
   PASS  rtl          7 of 7 items passed, 3977 s
   PASS  mutants      2 of 2 items passed, 4495 s
   PASS  ir           2 of 2 items passed, 4594 s
   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8-4 (layout-8-r5)
     - signoff-8-5 (layout-8-r10)
   * - setup slack, func, slow, 6.666 ns (ns)
     - +0.235
     - +0.330 (edge cache write word into its macro)
   * - setup slack, shift, slow, 40 ns (ns)
     - +0.759
     - +0.741
   * - hold slack, fast (ns)
     - +0.114
     - +0.109
   * - port register skew, clk_core, slow (ns)
     - 0.450
     - 0.085
   * - clock skew, sign-off's figure (ns)
     - not compared
     - 0.224
   * - mean clk_core arrival, slow / typical / fast (ns)
     - 2.25 / 1.42 / 0.95
     - 2.14 / 1.37 / 0.95
   * - clock slew, typical (ps)
     - 63.5
     - 55.0
   * - power, workload, typical (mW)
     - 187.5
     - 197.5 (clock 58.2)
   * - drop, worst rail
     - 0.167% (2.00 mV)
     - 0.188% (2.26 mV)
   * - utilization, routed
     - 71.5%
     - 71.4%
   * - placed cells
     - 135,478
     - 133,927

The designed tree's 370 balance buffers at the roots of the leaf nets and
its 46 gate copies cost about 10 mW of clock power on the workload, and the
drop rises with it. The rtl check printed that 429 of 63,114 compare points
rest on random cycles (``runs/equiv-8.rst``).
