ECO round 1
===========

Round 1 (``eco/round1.tcl``) starts from the routed base of round 0
(layout-8-r10) and repairs setup at 6.45 ns on the flow's extraction by
sizing, buffering, unbuffering, pin swaps and cloning, with registers and
both clock trees held. It aims at a margin of 0.1 ns. Only the touched nets
were routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - round 0
     - round 1
   * - WNS at 6.45 ns, flow's extraction (ns)
     - +0.033
     - +0.116
   * - TNS (ns)
     - 0.0
     - 0.0
   * - hold (ns)
     - +0.109
     - +0.109
   * - instances changed (of 133,927 standard cells)
     -
     - 4 resized, 1 of them moved (0.003%)
   * - largest register move
     -
     - 0.00 um (no register touched)
   * - clock nets
     -
     - 5,033, wires and pins as in the base
   * - router violations
     -
     - 0
   * - equivalence with the frozen netlist (``make eco-equiv``)
     -
     - proved equivalent (run equiv-eco-r10, ``runs/equiv-8.rst``)
   * - sign-off verdict
     -
     - SIGNOFF PASS (signoff-eco-4, ``runs/signoff-eco.rst``): setup
       +0.206 ns at 6.45 ns, hold +0.109 ns

The round found four endpoints under its aim, the edge cache's data inputs,
and resized four cells (all up), after which the worst endpoints read:

::

   before  u_sequencer.u_edge_cache.u_bank.u_macro/A_DIN[6]   0.03 (MET)
   after   u_order.word_base[15]$_DFFE_PP_/D                    0.12 (MET)

The ECO limits (``make eco-limits``: at most 5% of the base's instances,
20 um of register movement, and every clock net's wires and pins as in the
base) pass with 4 of 133,927 cells (0.003%), 0 um, and 5,033 clock nets
unchanged.

On layout-8-r5, for release 1.1, the same round resized 9 cells and kept
+0.015 ns at 6.45 ns, because its worst paths were set by the tree. On
layout-8-r2, for release 1.0, it took the flow's slack from +0.034 to
+0.113 ns (signoff-eco-2: +0.108 ns).
