ECO round 0: the routed base at 6.45 ns
=======================================

Round 0 is the slack of the routed base (layout-8-r10, the layout of
signoff-8-5) with ``clk_core`` at 6.45 ns, read by ``eco/report.tcl``
(``make eco-base``) on the flow's extraction, with the port budgets of the
built tree.

.. list-table::
   :header-rows: 1

   * - extraction
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - the flow's, as the rounds read it
     - +0.033
     - 0.0
     - +0.109

The endpoints under 0.1 ns are four data inputs of the edge cache
(``u_sequencer.u_edge_cache.u_bank.u_macro/A_DIN[6]`` at +0.03 ns, then
``A_DIN[14]``), whose macro the designed tree clocks ahead of its capture
registers, which takes that lead from the inputs' setup. The next
endpoints, ``u_order.word_base[15]`` and the predict unit's differences,
have +0.12 ns and more. Of 44,096 setup endpoints, 2,791 lie under 0.99 ns:

::

   [ 0.033,  0.987): ******* (2791)
   [ 0.987,  1.940): ********************* (8317)
   [ 1.940,  2.894): ******************** (7917)

On layout-8-r5, under the tree builder's own tree, round 0 read +0.012 ns
on the flow's extraction and +0.019 ns on sign-off's, at the Cb chroma read
captures that the tree clocked about 0.5 ns before their macro. That path
now has its macro clocked ahead of it and no longer sets the worst slack.
The round was not read on sign-off's extraction for this base.
