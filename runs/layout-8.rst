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

Restack from the data flow
--------------------------

The kept stack of layout-8-r1 and r2 fits the core, but its bands are not
sized from the logic: the fetch unit, 646,600 um2 as placed in layout-8-r2,
is larger than the 150 um north band (397,000 um2 at full width), and 62% of
it spread into the centre column. Two more stacks were laid out from the
same netlist, each with the north band sized from the fetch unit's placed
area and the south band from the register file's, both at a stated density
of 70% (``band_density``), and a floorplan check that stops when the stack
and bands exceed the core height. Region densities are from
``scripts/region_density.py``.

``layout-8-r3`` followed the design review's suggestion: the edge cache over
the output buffer (a 353 um pair with its 170 um channel) at the south of the
centre column, level with the chroma pairs. The west column is then
1,233.5 um, the north band 349.2 um and the south band 110 um plus half the
spare. Placement and the tree met timing (+0.490 ns, +0.247 ns), but global
routing stopped:

::

   [WARNING GRT-1285] 1990 nets must cross the edge of the area from (0.0, 0.0)
   to (2665.4, 223.2) um, but at these settings the router counts 971 tracks
   across it, so the route can't finish. Macros there:
   u_output_buffer.u_bank.u_macro, u_window.g_chroma\[1\].u_bank.u_macro,
   u_window.g_chroma\[3\].u_bank.u_macro.
   [ERROR GRT-0116] Global routing finished with congestion.

The two chroma pairs and the buffer pair stand side by side across the
south of the core with about 116 um between them, so they wall off the south
band, which the placer had filled with 384,000 um2 of the sequencer, predict,
chroma and spatial logic (71%). Vertical wires can only pass between the
macros, since Metal5, the only layer over them, runs horizontally.

``layout-8-r4`` splits the pair instead: the output buffer stands alone at
the foot of the west column and the edge cache at the foot of the east one,
each turned R0 with its pins on the south band. The stack is 1,368.2 um
(status map, 40 um gap, three pairs, 16 um, the edge cache), the north band
349.2 um and the south band 110 um, with 62.6 um of spare shared between
the bands. The centre column stays open from band to band.

.. list-table::
   :header-rows: 1

   * - stage
     - layout-8-r2 (kept stack, rebuilt)
     - layout-8-r3 (pair in the centre)
     - layout-8-r4 (split feet)
   * - placement WNS / hold (ns)
     - +0.476 / -0.322
     - +0.490 / -0.317
     - +0.235 / -0.694
   * - after the tree WNS / hold (ns)
     - +0.243 / +0.052
     - +0.247 / +0.051
     - -0.001 / +0.057
   * - global route WNS / TNS / hold (ns)
     - -0.429 / -0.4 / +0.081
     - stopped, congested south band
     - +0.012 / 0.0 / +0.062
   * - detailed route WNS / hold (ns)
     - +0.034 / +0.053
     - not routed
     - +0.029 / +0.074
   * - router violations, antennas
     - 0, 0
     - not routed
     - 0, 0
   * - routed wire length (m)
     - 8.80
     - not routed
     - 9.14
   * - cells and macros, routed (um2)
     - 3,543,876
     - not routed
     - 3,571,187

layout-8-r4 is slower after placement and the tree, where its north band
holds more of predict, but it reaches global route with no failing endpoint
where the kept stack was 0.43 ns short, and its routed slack is the same.

Its first whole sign-off run (signoff-8-3) failed one item, recovery in the
shift mode:

::

   FAIL  slack        38 of 39 items passed, 1142 s
   fail recovery/shift/slow_1p08V_125C: -0.037573 ns (at least 0), rst_core_n
   to u_fetch.u_area.luma_failed[921]$_DFFE_PN0P_/RESET_B; 8 of 3346 endpoints
   miss, by 0.2913 ns in all

In shift mode ``scan_mode`` passes ``rst_core_n`` through the reset
synchronizer's bypass to all 3,346 core registers with a reset, a path that
the constraints bound at 6.0 ns from the pin. The flow repaired with the
functional constraints, where ``scan_mode`` is held at 0 and the path ends
at the synchronizer, so it never saw the path: a weak port buffer drove
161 fF with a 1.02 ns slew and 18 stages of the reset tree took the rest.
On the kept stack the same path had passed by chance of placement. The
flow now leaves ``scan_mode`` free as well as ``scan_en`` when it reads the
constraints, so that the bypass path is repaired with the rest
(``layout-8-r5``, the same floorplan). Its slack on the flow's routed
extraction went from -0.069 ns to +1.045 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - layout-8-r5 (r4, scan mode free in the flow)
   * - placement WNS / hold (ns)
     - +0.271 / -0.685
   * - after the tree WNS / hold (ns)
     - +0.039 / +0.051
   * - global route WNS / TNS / hold (ns)
     - -0.164 / -6.1 / +0.067
   * - detailed route WNS / hold (ns)
     - +0.012 / +0.096
   * - router violations, antennas
     - 0, 0
   * - routed wire length (m)
     - 9.10
   * - cells and macros, routed (um2)
     - 3,574,777

The failing endpoints at global route were the reset tree's, which the
routed repair then closed. Region densities of layout-8-r5, routed:

::

   region              x0      y0      x1      y1   free um2  cells um2 density
   north band        10.1  1521.2  2655.4  1901.3    1004703     723046   72.0%
   west column       10.1   151.2   814.7  1521.2     415350     147562   35.5%
   centre column    814.7   151.2  1850.8  1521.2    1412632    1000827   70.8%
   east column     1850.8   151.2  2655.4  1521.2     405597     137036   33.8%
   south band        10.1    11.3  2655.4   151.2     366799     276344   75.3%

layout-8-r5 became the base layout of both revisions; its sign-off runs are
in ``runs/signoff-8.rst``.

Winner loop slack
-----------------

The winner loop, from one macroblock's final match cost to the next block's
first window read, is a chain of register stages: the predict unit's result
register, the sequencer's registered result and winner compare, the
winner's vector and the list bounds that clamp it into the next median, and
the job registers. ``make layout-loop`` (``scripts/winner_loop_slack.tcl``)
reports the worst setup path from each stage's registers at the slow corner
with ``clk_core`` at 6.45 ns, placed (ideal clocks, estimated wires) and
routed (the flow's slow-corner extraction), and fails when a stage has no
register or a negative slack. On layout-8-r5:

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - placed slack (ns)
     - routed slack (ns)
     - routed worst path
   * - result
     - 19
     - +4.382
     - +1.984
     - ``u_predict.result_valid`` to the predict clock gate
   * - compare
     - 19
     - +1.020
     - +0.424
     - ``u_sequencer.result_seen_cost[9]`` to ``best_edges[483]``
   * - winner
     - 36
     - +0.450
     - +0.237
     - ``u_sequencer.best_y[1]`` to ``area_y[10]``
   * - bounds
     - 39
     - +0.494
     - +0.204
     - ``u_candidate.bounds_high_y[1]`` to ``area_y[10]``
   * - job
     - 30
     - +1.952
     - +1.647
     - ``u_sequencer.job_commit`` to ``job_mvx[1]``

The tightest stage is the clamp of the winner's vector by the list bounds
into the next block's residency area (``area_y``), +0.204 ns routed. The
check was seen to fail on layout-8-r4 with ``LOOP_PERIOD=5.0`` (``make layout-loop
LOOP_PERIOD=5.0``: compare -0.094 ns, winner -1.058 ns, bounds -0.957 ns,
exit status 2).

Clock tree at the chroma channels
---------------------------------

The project's skew check (``make layout-skew``) fails on layout-8-r5:

::

   FAIL slow clk_core: 19554 registers, insertion 2.213 to 2.998 ns
   (mean 2.364), skew 0.785 ns (at most 0.667)

The latest registers are the chroma read captures and the chroma macros
(``u_window.chroma_read_data[94]`` at 2.998 ns, ``g_chroma[1]`` at
2.987 ns); the earliest are the order unit's (2.21 ns). At the tree stage,
on placement estimates, the same register read 2.56 ns. The branch buffers
that feed the Cb channel (y = 406 to 518 um) stand in the south band:
``clkbuf_8_3_0`` at (421.9, 192.8) drives ``clkbuf_9_12`` and ``clkbuf_9_13``
at (168.0, 415.8) and (218.9, 419.6), and ``clkbuf_10_69`` at (476.2, 136.1)
drives the leaves ``clkbuf_leaf_365`` and ``366`` at (413.8, 415.8) and
(392.6, 419.6). Between them lie the output buffer (y = 207.9 to 272.3 um)
and the lower chroma macro (287.3 to 406.1 um), which block Metal1 to
Metal4, so the router takes those wires round to the channel's mouth.

Two fixes were tried on the clock tree stage alone and not kept:

- ``tree-mouths``: a buffer at each of the six pair channels' mouths,
  driving the channel's registers and its macros' clock pins, inserted
  before the tree. The tree builder counted all 19,554 sinks on one tree
  and moved the six buffers into the channels as ordinary tree buffers
  (fanout 3 to 7), so the feed from the mouth did not hold.
- ``tree-reparent``: after the tree, each tree buffer in a channel whose
  driver lay outside the channel and away from its mouth was moved onto the
  centre-column tree net near the mouth whose driver's estimated arrival was
  nearest the old driver's. It moved 54 buffers, with arrival differences of
  up to 0.29 ns, and the layout read -0.608 ns after the tree (TNS -32.1 ns)
  and at global route, against +0.039 and -0.164 ns for layout-8-r5.

The skew check stays failing on the layout of both revisions, listed in CI
as a known miss and in the README's open items.
