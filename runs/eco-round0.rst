ECO round 0: the routed base at 6.45 ns
=======================================

Round 0 is the slack of the routed base (layout-8-r2, the layout of
signoff-8-2) with ``clk_core`` at 6.45 ns, read by ``eco/report.tcl``
(``make eco-base``) with the port budgets of the built tree.

.. list-table::
   :header-rows: 1

   * - extraction
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - the flow's, as the rounds read it
     - +0.034
     - 0.0
     - +0.066
   * - sign-off's (``parasitics/`` of signoff-8-2)
     - +0.104
     - 0.0
     - +0.064

The worst endpoints on the flow's extraction were the SAD difference
registers of the predict unit (``u_predict.difference[70]``, +0.03 ns) and
the refill slot registers of the fetch unit (``u_fetch.u_refill.luma_slot[31]``,
+0.06 ns). The base's placement, tree and routing repair aimed at 6.45 ns,
so the revision started with no failing endpoint.

A first reading of round 0 gave -1.42 ns at the ports and -1.58 ns of hold,
because the round scripts read the constraints before marking the tree as
built, and the port budgets then counted from ideal clocks. With the mark
the figures above agree with the flow's routed stage (+0.034 ns).
