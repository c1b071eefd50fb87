ECO round 0: the routed base at 6.45 ns
=======================================

Round 0 is the slack of the routed base (layout-8-r5, the layout of
signoff-8-4) with ``clk_core`` at 6.45 ns, read by ``eco/report.tcl``
(``make eco-base``) with the port budgets of the built tree.

.. list-table::
   :header-rows: 1

   * - extraction
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - the flow's, as the rounds read it
     - +0.012
     - 0.0
     - +0.112
   * - sign-off's (``parasitics/`` of signoff-8-4)
     - +0.019
     - 0.0
     - +0.111

The worst endpoints on both extractions are the capture registers of the Cb
chroma pair's read data (``u_window.chroma_read_data[58]`` and its
neighbours, +0.01 ns). Their path is the macro's clock-to-output alone
(5.45 ns at the slow corner) and a wire of a few microns, and it is short
because the tree clocks the macro 2.84 ns after the clock pin and the
capture register about 0.5 ns earlier. Sizing and buffering cannot reach
either end of it, and the ECO keeps the tree as built. The next endpoints,
the APB bridge's held read data, have 0.7 ns.

Release 1.0 ran the same round on layout-8-r2, the earlier stack, where
round 0 read +0.034 ns on the flow's extraction and +0.104 ns on
sign-off's.

A first reading of round 0, in an earlier version of the scripts, gave
-1.42 ns at the ports and -1.58 ns of hold, because the round scripts read
the constraints before marking the tree as built, and the port budgets then
counted from ideal clocks. With the mark the figures above agree with the
flow's routed stage.
