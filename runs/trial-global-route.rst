Trial runs to global route
==========================

The flow was run from floorplan to global route on the trial netlist. The core
came out at 2336 x 1669 um for 62% utilization, which holds the west column's
status map, three facing pairs and the edge cache over the output buffer with
no growth. Placement reached 68% utilization with scan flops, port buffers and
ties, and check_floorplan.py passed on the placed DEF (16 chains of 655 or 656
flops on ``clk_core`` and 78 on ``clk_apb``). Every run failed at global route.

Run trial-1 stitched the chains in vertical stripes and used the layer
adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5. The router reported
the west chroma pair's channel as the worst place::

    [WARNING GRT-1285] 629 nets must cross the edge of the area from (0.0, 525.6)
    to (784.8, 597.6) um, but at these settings the router counts 250 tracks
    across it, so the route can't finish.

A vertical chain crosses every macro column on its way, and each hop must
leave its pin channel and go round the column end, because Metal1 to Metal4
are blocked over the macros. Run trial-2 stitched the chains in bands that run
east and west and lowered the adjustments to 0.3, 0.15, 0.15 and 0.1. The
overflow moved to the west luma channel and stayed at the same size (690 nets
for 329 tracks), so the scan hops were not its main cause. The channel mouths
carry the capture registers' data and the general logic that the placer puts
into the 60 um channels.

Run trial-3 limited the pin channels to 40% cell density. The placer pushed the
channel logic out to the column ends and overflow grew to 38% of the die, and
placed WNS fell from -0.785 to -1.436 ns, so the limit was taken out again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ns)
     - die over capacity
     - worst channel
   * - trial-1
     - vertical chains, adjustments 0.65/0.5/0.15/0.15
     - -0.871
     - 16%
     - 629 nets for 250 tracks
   * - trial-2
     - east-west chains, adjustments 0.3/0.15/0.15/0.1
     - -0.785
     - 17%
     - 690 nets for 329 tracks
   * - trial-3
     - as trial-2, pin channels at 40% density
     - -1.436
     - 38%
     - 4058 nets for 2493 tracks

Not yet tried: wider pin channels, soft blockages over the channel mouths, and
a run on the project netlist, whose channel traffic (one 64-bit capture
register a macro feeding the transport registers) differs from the trial RTL.
Detailed routing, antenna repair, fill, GDS and the picture of a routed layout
were not reached, and no sign-off run was made.
