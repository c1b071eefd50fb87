Layout of the resized design
============================

The runs lay out the netlist of the RTL frozen at 8 pixels a cycle
(113,146 cells, 19,597 registers, 15 macros) in the outline derived from it:
core 2645.28 x 1890.00 um at 62.0% utilization and 1.4:1, die 2665.44 x
1912.68 um. Every stage repairs with ``clk_core`` at 6.45 ns.

Macro stack
-----------

``layout-8-r0`` restacked the macros for the smaller core, with the north
and south bands sized from the fetch unit's and register file's placed cell
area at 70% density (north band 340.5 um, south band 66.1 um) and the luma
pairs in rows between them. It placed and built the tree with setup met
(+0.392 ns placed, +0.065 ns after the tree), but global routing ended
with congestion and the slack fell to -1.684 ns (TNS -38.8 ns, hold
-0.113 ns). An earlier route of this stack had 67 tracks of overflow near
(849.6, 1180.8) um, the mouth of a west-column pin channel, and 1,502 router
violations left after three starts.

``layout-8-r1`` kept the stack of the 32 revision (status map, three facing
luma pairs and the edge cache over the output buffer in the west column),
which fits the 1,890.0 um core with 27.4 um to spare. The fetch and register
file cells spread from their bands into the centre column, which the
predict unit at 8 fills much less than at 32.

.. list-table::
   :header-rows: 1

   * - stage
     - layout-8-r0 (restack)
     - layout-8-r1 (kept stack)
   * - placement WNS / hold (ns)
     - +0.392 / -0.478
     - +0.476 / -0.322
   * - after the tree WNS / hold (ns)
     - +0.065 / +0.053
     - +0.141 / +0.056
   * - global route WNS / TNS (ns)
     - -1.684 / -38.8
     - -0.638 / -0.7
   * - detailed route WNS / hold (ns)
     - not run to the end
     - +0.009 / +0.051
   * - router violations, antennas
     - 1,502 in an earlier route of the stack
     - 0, 0

layout-8-r1 was judged closed at global route and routed clean. Its
incremental routes still report about 1,600 tracks of global overflow,
tightest near (792.0, 100.8) um at the south-east corner of the west
column, which the detailed router resolved.

Clock slew
----------

The whole sign-off run of layout-8-r1 (signoff-8-1) passed 28 checks and
failed one:

::

   FAIL  clocks       14 of 16 items passed, 730 s
   fail slew/func/typ_1p20V_25C: 166.24 ps (at most 150),
   u_sequencer.front_edge[86]$_DFFE_PP_/CLK; 3 of 19597 pins over

The leaf ``clknet_leaf_595_clk_core`` (an ``sg13g2_buf_8``) drives three
registers at y = 117 to 121 um below the output buffer macro and six at
y = 208 to 215 um above it, a cluster about 100 um across. The router took
its wire round the macro, 1,052 um for nine sinks, and the three pins
beyond it saw 166 ps at the typical corner. The tree's estimate could not
see the detour. ``layout-8-r2`` builds the tree again from the same
placement with leaf clusters of at most 60 um and a sink slew limit of
0.15 ns, so that no cluster straddles a macro.
