ECO round 1
===========

Round 1 (``eco/round1.tcl``) starts from the routed base of round 0
(layout-8-r14, the base with register clock gates) and repairs setup at
6.45 ns on the flow's extraction by sizing, buffering, unbuffering, pin
swaps and cloning, with registers and both clock trees held, the 1,310
inferred gates and their 1,102 copies among them. It aims at a margin of
0.3 ns. Only the touched nets were routed again.

On this base the round's earlier aim of 0.1 ns found no endpoint under it
(flow slack +0.160 ns) and changed nothing, so the revision's database was
the base's and sign-off's frozen check had nothing to compare
(signoff-eco-5, ``runs/signoff-gated.rst``). The aim was raised to 0.3 ns
at commit ``b227912``.

.. list-table::
   :header-rows: 1

   * - figure
     - round 0
     - round 1
   * - WNS at 6.45 ns, flow's extraction (ns)
     - +0.160
     - +0.298
   * - TNS (ns)
     - 0.0
     - 0.0
   * - hold (ns)
     - +0.110
     - +0.110
   * - endpoints under the aim
     - 19
     - none under 0.298 ns
   * - instances changed (of 116,949 standard cells)
     -
     - 21 resized, 10 of them moved (0.02%)
   * - largest register move
     -
     - 0.00 um (no register touched)
   * - clock nets
     -
     - 9,239, wires and pins as in the base
   * - router violations
     -
     - 0
   * - equivalence with the frozen netlist (``make eco-equiv``)
     -
     - proved equivalent
   * - sign-off verdict
     -
     - SIGNOFF PASS (signoff-eco-6, ``runs/signoff-gated.rst``): setup
       +0.291 ns at 6.45 ns, hold +0.110 ns

The 19 endpoints under the aim were the edge cache's macro inputs
(``A_MEN`` and data), the descriptor skid's ready register and the fetch
write registers. The repair resized 22 cells (19 up, 3 down), one of them
back to its first size, after which the worst endpoints read::

   before  u_sequencer.u_edge_cache.u_bank.u_macro/A_MEN   0.16 (MET)
   after   u_fetch.u_write_data.m_data[3]$_DFFE_PP_/D      0.30 (MET)

The ECO limits (``make eco-limits``: at most 5% of the base's instances,
20 um of register movement, and every clock net's wires and pins as in the
base) pass with 21 of 116,949 cells (0.02%), 0 um, and 9,239 clock nets
unchanged.

On layout-8-r10, for release 1.2, the round with the 0.1 ns aim resized
four cells and took the flow's slack from +0.033 to +0.116 ns
(signoff-eco-4: +0.206 ns).

On layout-8-r5, for release 1.1, the same round resized 9 cells and kept
+0.015 ns at 6.45 ns, because its worst paths were set by the tree. On
layout-8-r2, for release 1.0, it took the flow's slack from +0.034 to
+0.113 ns (signoff-eco-2: +0.108 ns).
