Sign-off of the base revision
=============================

The whole sign-off was run three times on the routed layout of the frozen
RTL (``156e954``, 150,069 cells), made by ``make layout`` with the flow of
layout-r8 (routed repair on sign-off's parasitics). Each run rebuilt
nothing: it judged ``build/synth`` and ``build/layout`` as they stood.

First run
---------

The first run was on the layout of layout-r7, before the routed repair. It
failed electrical and was then stopped by the machine running out of
memory while another sign-off ran beside it, so no verdict was printed.

::

   FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
        u_window.chroma_read_data[29]$_DFF_P_/Q 325.7 fF (at most 300)

The flow's own extraction read these nets 10% low, so its load repair left
them. Layout-r8 repairs the routed design on sign-off's scaled parasitics.

Second run (commit ``f07ece7``)
-------------------------------

Every check passed but three, none of them a fault of the design:

* gatesim, one run (``test=scene``): the case files were regenerated while
  the run read them, so that run found no script. The next run passed it.
* ir: the supply feed points had been generated for the earlier 2856 um
  core and lay on no strap.
* record: ``runs/signoff.csv`` did not exist yet.

Third run (commit ``34fb797``, with ``--record``)
--------------------------------------------------

::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   ERROR ir           1 of 2 items passed
        error drop/VSS: power.sources: ['TopMetal1', 2890.4, 1441.39] lies on no wire of VSS
   SIGNOFF FAIL alghero_ec (not signed off): 28 passed; failed: ir

The east VSS strap on TopMetal1 has breaks that its pin spans, and one feed
point fell in a break. ``scripts/power_sources.py`` now places points on the
strap wires only, and power and drop were run again (``--only power,ir``,
run signoff-ir at commit ``5a0ff88``):

::

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=206.42, ir_drop_pct=0.18, ir_drop_mv=2.18

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner, 6.666 ns
     - +0.282 ns
   * - hold slack, func, fast corner
     - +0.090 ns
   * - setup slack, shift, slow corner, 40 ns
     - +0.409 ns
   * - clock latency, clk_core, slow corner
     - 2.22 ns
   * - port register skew, worst group
     - 0.303 ns (limit 0.5)
   * - clock slew, typical corner
     - 131.8 ps (limit 150)
   * - power, workload
     - 206.4 mW (clock 48.9 mW, macros 19.5 mW)
   * - placed cells, cell area
     - 172,951, 2,943,962 um2
   * - utilization, routed
     - 71.3%
   * - DRC markers, router violations
     - 0, 0

The kit's extra DRC rules were left out (``[decks] extra_rules = false``),
as a release does at this size. The crossing check lists the shift-mode
reset crossing as not verified, with its reason.
