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
     - two luma pairs (banks 4 to 7), flush with the east edge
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
luma pairs, whose read data it consumes at 1,024 bits a cycle. The outline is
1.4:1 wide and sized for 62% utilization, (standard-cell area + macro area)
over core area, from the trial netlist. The region densities and the outline
are derived from that netlist in the runs record of the trial synthesis.

Clocking
--------

Both clocks enter on the south edge. The SRAM clock pins hang on the same
balanced tree as the register leaves, so no separate macro tree is built, and
each tree respects the kit's fanout limit of 8.

SRAM read path at 6.45 ns, slow corner: the macro's clock-to-output is
5.15 to 5.29 ns in the kit's Liberty across its slew and load range, 5.43 ns
at the upper end with the 5% late derate. With 0.2 ns of setup uncertainty and
about 0.1 ns of capture setup, a capture register at the pins keeps about
0.7 ns for wire and clock skew, so no logic may stand between the macro and
its capture register. At the fast corner the same path takes 1.88 to 1.94 ns.

SRAM input hold: the macro's data and address hold are about 1.05 and 0.91 ns
at the slow corner and 0.41 and 0.34 ns at the fast corner (Liberty, at the
slews the drivers give). A register drives those pins about 0.4 ns
(slow) after the shared clock edge, so every driven input needs about two
``sg13g2_dlygate4sd3_1`` cells, placed in the pair's pin channel. Bit-mask
pins that never change are tied.

Port budgets count from the mean clock arrival at the port registers, which
the chip balances against the fabric. The fabric budget of 4.2 ns in and out
leaves 6.45 - 4.2 - 0.2 = 2.05 ns at 155 MHz for the path between a north
edge pin and its register, so every ``m_axi_*`` signal has its own flip-flop
next to its pin. The scheduler budget (2.9 ns) leaves 3.35 ns and the APB
budget (9 ns against 20 ns) 10.8 ns. The registers of each port group are
kept within the sign-off skew bound of their mean arrival.

Power
-----

The grid has Metal1 rails on every row, Metal5 straps across the core and the
macros (crossing the macros' Metal4 supply pins), and vertical TopMetal1
straps that carry the block's supply pins. The chip's TopMetal2 straps land
on those pins, so the static drop is computed with the supply fed at the
TopMetal1 pins, at the workload's activity, within 3% on each rail.
