Floorplan, clocking and power
=============================

The block is laid out flat in IHP SG13G2 with signals on Metal1 to Metal5,
the power grid on Metal5 and TopMetal1, and TopMetal2 left to the chip. The
deblocking filter abuts the east edge, so that edge has no pins.

Macros
------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - size (um)
     - area (mm2)
   * - luma window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - 784.48 x 118.78
     - 0.7457
   * - chroma window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - 784.48 x 118.78
     - 0.3728
   * - edge cache
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78
     - 0.0932
   * - status map
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - 236.80 x 118.78
     - 0.0281
   * - output buffer
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - 0.0505
   * - total
     -
     - 15
     -
     - 1.2903

Every macro has its pins on one long edge. The macros block Metal1 to Metal4,
so only Metal5 crosses them and vertical signals must run between macro
columns. Macros are therefore placed in pairs that face a shared pin channel,
the upper one in R0 and the lower one in MX. The capture registers and the
hold delay cells of each pair are placed in its channel.

Outline
-------

The outline is fixed from the synthesized netlist, before scan insertion,
by ``flow/outline.py``. It is 1.4:1 wide and sized for 62% utilization,
(standard-cell area + macro area) over core area, with the width rounded up
to whole sites (0.48 um) and the height to whole rows (3.78 um).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (19,597 registers), frozen RTL
     - 113,146 cells, 1,808,734 um2
   * - macros
     - 15, 1,289,963 um2
   * - core
     - 2645.28 x 1890.00 um (5.000 mm2), 62.0% utilization
   * - die (core with a 10.08 um and 11.34 um margin)
     - 2665.44 x 1912.68 um (5,098,134 um2)
   * - with scan flops swapped in
     - 2,093,188 um2 of cells, 67.7% utilization

The west column sets the height of the macro stack. From the top it holds
the status map, a 40 um gap, three facing pairs (each 2 x 118.78 um of
macro and a 110 um pin channel, with 16 um between the backs of pairs),
and the edge cache over the output buffer with a 170 um channel. That is
1602.6 um, which with the least north band (150 um) and south band
(110 um) leaves 27.4 um of the 1,890.0 um core height. The spare is shared
by the two bands, so that the luma pairs stay central. The east column
holds the same three pairs at the same heights. Each column stands 20 um in
from the core edge. The floorplan script stops when the stack and the least
bands exceed the core height.

At 8 pixels a cycle the fetch unit (about 624,000 um2 of cells with scan
flops, measured on the netlist before the job-order change) is larger than
the north band (396,792 um2 at full width), and the register file (about
121,000 um2) fills less than half of the south band (290,981 um2). The
fetch cells spread into the top of the centre column, which the predict
unit (about 412,000 um2) no longer fills, and the layout routed clean
(runs layout-8-r1 and layout-8-r2). A restack with both bands sized from
the measured areas at 70% density and the luma pairs in rows between them
missed 6.45 ns by 1.68 ns at global route, with congestion at the mouths of
the pin channels (layout-8-r0), and was not kept.

The routed picture shows markers along the west and east edges at the
heights of the macro pin channels and a row across the middle of the die.
They are the shapes of the VDD and VSS supply pins on the TopMetal1 straps,
drawn one marker a shape at its centre: the row across the middle marks the
full-height straps, and the edge markers the outermost straps, which are cut
into short pieces beside the macro rows. No signal pin lies on the east
edge or inside the die.

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north band, full width
     - AXI register slices, fetch unit, read-data distribution registers
   * - west column, centre
     - two luma pairs (banks 0 to 3)
   * - east column, centre
     - two luma pairs (banks 4 to 7)
   * - centre column, between the bands
     - predict: rotators, filter trees, boundary cost, candidate and sequencer logic
   * - west column, south
     - chroma pair (Cb banks), chroma copy, output buffer and edge cache pair
   * - east column, south
     - chroma pair (Cr banks), spatial fill
   * - west column, north of the luma pairs
     - order unit, status map, descriptor and completion ports
   * - south band
     - register file, APB bridge, clock entry, reset synchronizers, scan ports

The predict unit is about half of the standard cells and must sit between the
luma pairs, whose read data it consumes at 1,024 bits a cycle. The placed
densities below, from run layout-r6 on the earlier 2856.00 x 2041.20 um
core, are cell area over row area in each region, with scan flops
and placement repair included. The west column is low because its pin
channels take only their own logic and the lanes beside it are kept free.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - cell area (mm2)
     - density
   * - north band
     - 2856 x 240
     - 0.505
     - 74%
   * - centre column
     - 1247 x 1601
     - 1.410
     - 71%
   * - west column
     - 805 x 1601
     - 0.114
     - 24%
   * - east column
     - 805 x 1601
     - 0.337
     - 51%
   * - south band
     - 2856 x 200
     - 0.412
     - 73%

Pin channels
------------

A pair's channel is left by all of its nets through one mouth, the end that
faces the centre column, since Metal1 to Metal4 are blocked over the macros
and Metal5 runs along them. Each channel mouth carries about 3.5 horizontal
tracks per micron on Metal3 and Metal5. A luma pair has about 320 nets
that leave its channel (128 captured read data, 128 write-data bits, the
selects, address and enables), a chroma pair about 220 and the edge cache
and output buffer pair about 700. The channels are therefore 110 um high,
and 170 um for the edge cache and output buffer.

During global placement each channel is an exclusive region for its own
pair's logic: the capture registers on the read data and the gates, up to
two deep, that drive only the pair's inputs. Logic of other units placed
in a channel brings its own nets through the mouth, which more than doubled
the crossings. The regions are removed after global placement, so that tie
cells, repair buffers, clock buffers and hold delay cells can still be
placed next to the pins.

Soft placement blockages keep two routing lanes beside each column free of
logic: the 20 um between the column and the core edge, through which the
outer ends of the channels reach the north and south bands, and 20 um
along the inner side of the column for the nets that run beside it.

Clocking
--------

Both clocks enter on the south edge. The SRAM clock pins hang on the same
balanced tree as the register leaves, so no separate macro tree is built, and
each tree respects the kit's fanout limit of 8. The tree is built with a skew
bound of 0.25 ns. For ``clk_core`` it has 3,763 buffers in 12 to 14 levels,
with a latency of 2.29 to 2.56 ns before repair.

SRAM read path at 6.45 ns, slow corner: the macro's clock-to-output is
5.15 to 5.29 ns in the kit's Liberty across its slew and load range, 5.43 ns
at the upper end with the 5% late derate. With 0.2 ns of setup uncertainty and
about 0.32 ns of setup at the capture scan flop, a capture register at the
pins keeps about 0.5 ns for wire and clock skew, so no logic may stand
between the macro and its capture register. On the routed layout these are
the closest paths to the period after the port paths (0.10 ns of slack at
``u_window.luma_read_data[127]``). At the fast corner the same path takes
1.88 to 1.94 ns.

SRAM input hold: the macro's data and address hold are about 1.05 and 0.91 ns
at the slow corner and 0.41 and 0.34 ns at the fast corner (Liberty, at the
slews the drivers give). A register drives those pins about 0.4 ns
(slow) after the shared clock edge, so every driven input needs about two
``sg13g2_dlygate4sd3_1`` cells, placed in the pair's pin channel. Bit-mask
pins that never change are tied.

Hold repair after the tree and at global routing aims at 0.1 ns more hold
slack at the SRAM clock pins than at the registers (an extra clock
uncertainty of 0.1 ns on those pins), on top of the common 0.05 ns margin.

Port budgets count from the mean clock arrival at the port registers, which
the chip balances against the fabric. The fabric budget of 4.2 ns in and out
leaves 6.45 - 4.2 - 0.2 = 2.05 ns at 155 MHz for the path between a north
edge pin and its register, so every ``m_axi_*`` signal has its own flip-flop
next to its pin. The scheduler budget (2.9 ns) leaves 3.35 ns and the APB
budget (9 ns against 20 ns) 10.8 ns. The registers of each port group are
kept within the sign-off skew bound of their mean arrival.

Power
-----

The grid has Metal1 rails on every row, vertical TopMetal1 straps (2.2 um
wide at a 75.6 um pitch) that carry the block's supply pins, and Metal5
straps over each macro only (2 um wide at a 20 um pitch), which cross the
macros' Metal4 supply pins and join the TopMetal1 straps. Metal5 between the
macros is left to signals. The chip's TopMetal2 straps land
on those pins, so the static drop is computed with the supply fed at the
TopMetal1 pins, at the workload's activity, within 3% on each rail.

The feed points are the crossings of TopMetal2 straps at a 200 um pitch,
centred on the die, with the TopMetal1 straps of each net
(``scripts/power_sources.py``, run on the routed DEF with
``make power-sources``). The floorplan check (``make layout-check``) fails
when a committed point lies on no strap of its net or a crossing of the
current grid is missing, so a change of outline or grid cannot leave them
stale.
