First layout of the real netlist
================================

The synthesized netlist (145,699 cells, 24,390 registers, 15 macros) was
placed on the floorplan that had been tried only on a stand-in: 60 um pin
channels, macro columns flush with the core edges and a core sized from the
netlist at 62% utilization (2856 x 2040 um). Scan flops were swapped in and
the 16 chains stitched (15 of 1,622 or 1,623 flops and the APB chain of 58).

Placement met the timing goal, but global routing did not. With congestion
allowed, 9% of the die asked for more tracks than it has, and the demand over
the adjusted capacity summed to 21,246 tracks over 12,227 gcell edges. The
overflow sat at the mouth of every pin channel (horizontal) and inside the
channels (vertical).

::

   stage 3_place: wns -0.175 ns, tns -0.3 ns, hold -0.602 ns
   violation type: Horizontal congestion
     comment: capacity:25 usage:34 congestion:9
     bbox = (756.0000, 1058.4000) - (763.2000, 1065.6000) on Layer -

Cause
-----

A channel can only be left through its mouth, the end that faces the centre
column, and the mouth carries about 3.5 horizontal tracks per micron. The
placer spread all logic evenly and filled the channels with cells of other
units (predict, fetch and sequencer registers and their gates), whose nets
then crossed the mouth as well. The nets that leave each channel were
counted from the placed DEF:

.. list-table::
   :header-rows: 1

   * - channel
     - cells in it
     - nets leaving it
   * - luma 0 and 1
     - 1,761
     - 678
   * - luma 2 and 3
     - 1,720
     - 788
   * - luma 4 and 5
     - 1,668
     - 539
   * - luma 6 and 7
     - 1,752
     - 479
   * - chroma 0 and 1
     - 1,639
     - 336
   * - chroma 2 and 3
     - 1,322
     - 498
   * - edge cache and output buffer
     - 1,544
     - 702

Tracing the luma 2 and 3 channel showed that its own logic (128 capture
registers, 128 write-data gates and their inverters, 412 ties) needs about
306 nets across the mouth, so most of the crossings came from other logic.

The worst placed path was a six-tap filter centre sum in predict
(``u_predict.g_vertical_row[0].g_vertical[0].u_centre.sum[19]``, -0.18 ns),
followed by a luma capture register (-0.13 ns).
