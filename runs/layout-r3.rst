Fenced pin channels
===================

Two ways of keeping other logic out of the pin channels were tried on the
real netlist after ``layout-r1``. Both fix the outline at 2856.00 x
2041.20 um, measured from the netlist by ``flow/outline.py``.

Density limit (layout-r2)
-------------------------

The channels were widened to 150 um with a 35% density limit over each and
a soft blockage over the last 40 um before each mouth. The limit acted as a
full blockage: no cell was placed in any channel, the capture registers and
write-data gates went to the column ends, and the write-data selects, each
driving 128 gates along a 784 um channel, were left as chains of up to 27
inverters. Placed WNS fell to -4.968 ns at ``u_window.g_luma[3]`` data
pins, so the run was not routed.

::

   stage 3_place: wns -4.968 ns, tns -439.7 ns, hold -0.631 ns

Fences (layout-r3)
------------------

Each channel is now an exclusive region during global placement, holding
only its pair's logic: the capture registers on the read data and the gates,
up to two deep, that drive nothing but the pair's inputs (384 cells for a
luma pair, 128 for a chroma pair, 294 for the edge cache and output
buffer). The regions are removed before the ties and repair buffers are
added, so that these still go next to the pins. The channels are 110 um
high. A setup repair was added at the end of placement, because the
fenced gates again left the selects with inverter chains (-4.36 ns before
it).

.. list-table::
   :header-rows: 1

   * - channel
     - nets leaving it, layout-r1
     - nets leaving it, layout-r3
   * - luma 0 and 1
     - 678
     - 352
   * - luma 2 and 3
     - 788
     - 324
   * - chroma 0 and 1
     - 336
     - 231
   * - chroma 2 and 3
     - 498
     - 228
   * - edge cache and output buffer
     - 702
     - 667

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - demand over adjusted capacity (tracks)
     - global route
   * - layout-r1
     - -0.175
     - 21,246
     - fails
   * - layout-r3
     - +0.489
     - 794
     - fails

The remaining congestion was at the mouth of the edge cache and output
buffer channel, in the gcells just outside the west column beside it, and
in the 10 um strips between the columns and the die edges, which the
router used to leave the channels by their outer ends.
