Trial synthesis
===============

The whole RTL was synthesized at the slow corner with ``clk_core`` at 6.45 ns,
once at the planned ``PIXELS_PER_CYCLE`` of 32 and once at 8, the smallest
accepted value. The 16 figure is interpolated from the predict unit's own
synthesis at the three sizes and was not run at the top.

.. list-table::
   :header-rows: 1

   * - ``PIXELS_PER_CYCLE``
     - cells
     - registers
     - cell and macro area (um2)
     - predict unit cells
   * - 32
     - 147,605
     - 24,974
     - 3,648,184
     - 63,710
   * - 16
     - about 121,000 (estimate)
     -
     -
     - 36,729
   * - 8
     - 106,419
     - 18,378
     - 2,992,006
     - 21,104

The plan estimated about 100,000 cells at 32. The difference is mostly in
the fetch unit (about 30,000 cells, 1,536 of its registers being the failed
bits of the window tiles) and the predict unit (64,000 cells for its 96
six-tap filters).

The parameter is set to 8. The plan sets it, within the accepted range of 8
to 32, to the value nearest about 100,000 cells once trial synthesis has
counted them, and 106,419 cells at 8 is the nearest (147,605 at 32). An
earlier decision kept 32 because the throughput goal then stood at 240
cycles a macroblock, which 8 cannot reach (a candidate pass takes 42 cycles
at 8 against 11 at 32). The goal now follows what the channels need: eight
SD channels losing half of every 1,620-macroblock picture at 25 pictures a
second need 162,000 macroblocks a second, 926 cycles each at 150 MHz, and
the goal is 920. At 8 the workload run measured 312 cycles a macroblock
(bench run of the resized RTL before the job-order change), inside it.

Layout adds cells to the synthesized count. At 32 scan, the clock tree,
hold cells and repair added 15.2% (150,069 cells in the synthesis of the RTL
frozen at 32, 172,951 placed in layout-r8), so about 122,600 placed cells
were expected from the 106,419 at 8. No accepted
value reaches 100,000 placed cells, because 8 is the bottom of the range and
the fetch unit (about 30,000 cells, with 1,536 failed-bit registers for the
window tiles) does not scale with the parameter.

Both runs missed 6.45 ns by about 1.1 to 1.3 ns in synthesis. The worst
paths were the write-back and read address adders of the fetch unit
(28-bit sums over 22 levels of ripple logic) and the centre sums of the
six-tap filters, all mapped for area. The fetch unit's adders were then split over
two or three cycles. The filter sums were left as written: placement and
repair met 6.45 ns on them (layout runs from layout-r3 on).
