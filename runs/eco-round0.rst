ECO round 0: the resized base at 6.45 ns
========================================

Round 0 is the routed base's slack at 6.45 ns on its own extraction, from
which the first ECO round starts. For the design at ``PIXELS_PER_CYCLE`` =
8 it could not be measured, because the base does not route clean.

The run routed the base from its clock tree database with the flow as it
stands (``flow/route.tcl`` on ``4_cts.odb``, four threads). Global routing
ended with overflow around one spot of the centre column:

::

   [WARNING GRT-1288] Incremental routing left 67 tracks of overflow above
   the least that the routes held; 70 gcell edges have more wires than free
   tracks, and the tightest area is near (849.6, 1180.8) um.

Detailed routing then stopped with 1,502 violations after three starts.
Shorts are the most common (1,676 of the 2,396 in the first call's report,
against 637 of metal spacing). The routed repair does nothing on such a route, and the extraction
for the routed timing refuses the layout:

::

   [WARNING DRT-9910] 1502 violations are left after 4 rounds; this layout does not close.
   [ERROR RCX-0577] 738 faults of the layout; no parasitics are kept.

No round-0 slack distribution exists, so no ECO round was run. The fix
lies in the base floorplan, not in the ECO: the congestion near
(849.6, 1180.8) um must be relieved before the base can be routed and
signed off at 150 MHz.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at 6.45 ns (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2), utilization
   * - placement
     - +0.479
     - 0.0
     - ideal clocks
     - 3,378,505, 69%
   * - clock tree and repair
     - +0.252
     - 0.0
     - +0.056
     - 3,433,109, 70%
   * - global route and repair
     - -1.570 (estimate on an overflowing route)
     - -16.1
     - +0.011
     - 3,456,273, 71%
   * - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 1,502 router violations, 219 nets over the antenna rule

The clock tree database holds 124,636 instances, 18,858 of them registers,
and the ``clk_core`` and ``clk_apb`` trees hold 2,933 buffers and clock
gates on 2,935 nets. At 5% of the standard cells, the ECO rounds together
may change about 6,200 instances.

What was checked
----------------

The ECO round's steps that do not need extracted wires were run on copies
of the resized base's databases: the freeze of registers and clock trees,
the snapshots of cells and nets, the legalization of 50 resized buffers with
every other cell held (largest move 14.2 um), the removal of the wires of
the 70 nets they touch, and the incremental global route on the routed
database. Each took under 5 s. The whole round, with detailed routing,
extraction and the GDS merge, was run only on a test block of 186 cells.
