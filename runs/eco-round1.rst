ECO round 1
===========

Round 1 (``eco/round1.tcl``) starts from the routed base of round 0
(layout-8-r5) and repairs setup at 6.45 ns on the flow's extraction by
sizing, buffering, unbuffering, pin swaps and cloning, with registers and
both clock trees held. It aims at a margin of 0.1 ns. Only the touched nets
were routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - round 0
     - round 1
   * - WNS at 6.45 ns, flow's extraction (ns)
     - +0.012
     - +0.008
   * - TNS (ns)
     - 0.0
     - 0.0
   * - hold (ns)
     - +0.112
     - +0.112
   * - instances changed (of 135,478 placed cells)
     -
     - 9 resized, 3 of them moved (0.01%)
   * - largest register move
     -
     - 0.00 um (no register touched)
   * - router violations
     -
     - 0
   * - equivalence with the frozen netlist (``make eco-equiv``)
     -
     - proved equivalent (``make eco-equiv``; sign-off's equiv check of signoff-eco-3 passed too)
   * - sign-off verdict
     -
     - SIGNOFF PASS (signoff-eco-3, ``runs/signoff-eco.rst``): setup
       +0.015 ns at 6.45 ns, hold +0.114 ns

Worst setup endpoints before and after, flow's extraction:

::

   before  u_window.chroma_read_data[58]$_DFF_P_/D   0.01 (MET)
           u_window.chroma_read_data[60]$_DFF_P_/D   0.01 (MET)
   after   u_window.chroma_read_data[58]$_DFF_P_/D   0.01 (MET)
           u_window.chroma_read_data[127]$_DFF_P_/D  0.01 (MET)

The round found 54 endpoints under its 0.1 ns aim and resized 9 cells
(8 up, 1 down) before it stopped with RSZ-0062: the endpoints that set the
worst slack are the chroma read captures of round 0, whose only gate is
the macro, so the round could not move them, and its incremental route
cost 4 ps on the flow's extraction. On sign-off's extraction the revision
keeps +0.015 ns. A second round was not run, because the three kinds of
edit that the ECO allows (sizing, buffering, swaps) do not reach a path
that the clock tree sets; it stays the revision's limit, recorded here.

The ECO limits (``make eco-limits``, at most 5% of the base's instances and
20 um of register movement) pass with 9 of 135,478 (0.01%) and 0 um.

On layout-8-r2, for release 1.0, the same round resized 13 cells and took
the flow's slack from +0.034 to +0.113 ns (signoff-eco-2: +0.108 ns).
