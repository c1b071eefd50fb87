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

The parameter stays at 32. A candidate pass takes 11 cycles at 32, 21 at 16
and 42 at 8, so with up to ten candidates and the 47-cycle commit pass the
macroblock time at 16 or 8 exceeds the specification's throughput goal of
240 cycles before any refill is counted (about 260 and 470 cycles). At 32
the design holds 147,605 cells, within the specification's cell limit of
200,000, and its cell and macro area of 3.65 mm2 gives a core of 5.9 mm2 at
62% utilization, inside the 7 mm2 die.

Both runs missed 6.45 ns by about 1.1 to 1.3 ns in synthesis. The worst
paths were the write-back and read address adders of the fetch unit
(28-bit sums over 22 levels of ripple logic) and the centre sums of the
six-tap filters, all mapped for area. The fetch unit's adders were then split over
two or three cycles. The filter sums were left as written: placement and
repair met 6.45 ns on them (layout runs from layout-r3 on).
