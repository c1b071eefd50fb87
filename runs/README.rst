Runs
====

One row per run that reached a stage worth recording. WNS, TNS and hold are
at the slow corner with ``clk_core`` at 6.45 ns, the flow's repair target,
unless the row says otherwise. Synthesis slack uses ideal clocks and a
fan-out wire estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - synth-trial-32
     - synthesis, ``PIXELS_PER_CYCLE`` = 32
     - -1.290
     - -301.7
     - not timed
     - not routed
     - not routed
     - 3,648,184 (cells and macros)
   * - synth-trial-8
     - synthesis, ``PIXELS_PER_CYCLE`` = 8
     - -1.129
     - -171.4
     - not timed
     - not routed
     - not routed
     - 2,992,006 (cells and macros)
   * - layout-r1
     - placement, 60 um pin channels
     - -0.175
     - -0.3
     - ideal clocks
     - 21,246 tracks over capacity, fails
     - not routed
     - 4,088,592
   * - layout-r2
     - placement, 150 um channels at a 35% density limit
     - -4.968
     - -439.7
     - ideal clocks
     - not routed
     - not routed
     - 4,086,013
   * - layout-r3
     - placement, 110 um fenced channels
     - +0.489
     - 0.0
     - ideal clocks
     - 794 tracks over capacity, fails
     - not routed
     - 4,067,741
   * - layout-r4
     - placement, routing lanes beside the columns
     - +0.484
     - 0.0
     - ideal clocks
     - none (418 tracks over the adjusted capacity)
     - not routed
     - 4,068,223
   * - layout-r5
     - placement, 170 um output buffer channel
     - +0.420
     - 0.0
     - ideal clocks
     - none (132 tracks over the adjusted capacity)
     - not routed
     - 4,067,434
   * - layout-r5
     - detailed route, without the SRAM hold margin
     - +0.106
     - 0.0
     - +0.043
     - none
     - 0
     - 4,152,876
   * - layout-r6
     - clock tree and repair
     - +0.016
     - 0.0
     - +0.056
     -
     -
     - 4,139,201
   * - layout-r6
     - global route and repair
     - -1.029
     - -10.7
     - +0.087
     - none
     -
     - 4,175,306
   * - layout-r6
     - detailed route, repaired on extracted wires
     - +0.081
     - 0.0
     - +0.103
     - none
     - 0
     - 4,176,124
   * - layout-r7
     - detailed route, frozen netlist
     - +0.031
     - 0.0
     - +0.082
     - none
     - 0
     - 4,231,897
   * - layout-r8
     - detailed route, repaired on sign-off's parasitics
     - +0.055
     - 0.0
     - +0.025
     - none
     - 0
     - 4,233,925
   * - signoff-base-3
     - whole sign-off of layout-r8, ``clk_core`` at 6.666 ns, sign-off's extraction
     - +0.282
     - 0.0
     - +0.090
     - none
     - 0
     - 4,233,925
   * - layout-8-r0
     - global route, ``PIXELS_PER_CYCLE`` = 8, restacked macros (not kept)
     - -1.684
     - -38.8
     - -0.113
     - congested at the pin channel mouths
     - not routed to the end
     - 3,554,539
   * - layout-8-r1
     - detailed route, frozen netlist at 8, kept stack
     - +0.009
     - 0.0
     - +0.051
     - none left after detailed routing
     - 0
     - 3,543,179
   * - signoff-8-1
     - whole sign-off of layout-8-r1, ``clk_core`` at 6.666 ns
     - +0.279
     - 0.0
     - +0.060
     - none
     - 0
     - 3,543,179
   * - layout-8-r2
     - detailed route, tree with 60 um leaf clusters
     - +0.034
     - 0.0
     - +0.053
     - none left after detailed routing
     - 0
     - 3,543,876
   * - eco-round1
     - ECO round 1 on layout-8-r2, 13 cells resized
     - +0.113
     - 0.0
     - +0.066
     - none
     - 0
     - 3,543,876
   * - signoff-8-2
     - whole sign-off of layout-8-r2, ``clk_core`` at 6.666 ns: SIGNOFF PASS
     - +0.320
     - 0.0
     - +0.064
     - none
     - 0
     - 3,543,876
   * - signoff-eco-2
     - whole sign-off of eco-round1, ``clk_core`` at 6.45 ns: SIGNOFF PASS
     - +0.108
     - 0.0
     - +0.064
     - none
     - 0
     - 3,543,876
   * - signoff-clean-1
     - ``make -j2 signoff`` from a clean clone at ``b487a8a``: base SIGNOFF PASS, figures equal to signoff-8-2; the ECO run was killed out of memory
     - +0.320 at 6.666
     - 0.0
     - +0.064
     - none
     - 0
     - 3,543,876
   * - release-1.0-base
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``8d28fd6``, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-2
     - +0.320 at 6.666
     - 0.0
     - +0.064
     - none
     - 0
     - 3,543,876
   * - release-1.0-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-2; the own checks passed
     - +0.108
     - 0.0
     - +0.064
     - none
     - 0
     - 3,543,876
   * - drc-extra-1
     - the kit's extra DRC rules on the base GDS: stopped at the 180-minute time-out, not a pass
     - not timed
     - not timed
     - not timed
     - none
     - unchecked
     - 3,543,876
   * - mutants-pace
     - design, bench, coverage and mutants with the ``pace`` case: 29 of 30 and 19 of 20 mutants caught
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - RTL only
   * - layout-8-r3
     - global route, restack with the edge cache and output buffer pair at the south of the centre column (not kept)
     - +0.247 after the tree
     - 0.0
     - +0.051
     - congested: 1,990 nets across a south band edge with 971 tracks
     - not routed
     - 3,466,476 placed
   * - layout-8-r4
     - detailed route, restack with the edge cache and output buffer split at the column feet, bands sized at 70%
     - +0.029
     - 0.0
     - +0.074
     - none at global route (+0.012 ns there)
     - 0
     - 3,571,187
   * - signoff-8-3
     - whole sign-off of layout-8-r4, ``clk_core`` at 6.666 ns: recovery in shift -0.038 ns (``rst_core_n`` through the reset bypass); stopped after the slack check
     - -0.038 recovery, shift
     - -0.291
     - not reached
     - none
     - not reached
     - 3,571,187
   * - layout-8-r5
     - detailed route, layout-8-r4 with ``scan_mode`` free in the flow's constraints
     - +0.012
     - 0.0
     - +0.096
     - none left after detailed routing (-0.164 ns at global route)
     - 0
     - 3,574,777
   * - eco-round1 on layout-8-r5
     - ECO round 1 on layout-8-r5, 9 cells resized (flow's extraction at 6.45 ns)
     - +0.008
     - 0.0
     - +0.112
     - none
     - 0
     - 3,574,797
   * - signoff-8-4
     - whole sign-off of layout-8-r5, ``clk_core`` at 6.666 ns: SIGNOFF PASS
     - +0.235
     - 0.0
     - +0.114
     - none
     - 0
     - 3,574,777
   * - signoff-eco-3
     - whole sign-off of eco-round1 on layout-8-r5, ``clk_core`` at 6.45 ns: SIGNOFF PASS
     - +0.015
     - 0.0
     - +0.114
     - none
     - 0
     - 3,574,797
   * - tree-mouths
     - clock tree of layout-8-r5 with a buffer at each pin channel mouth first (not kept: the tree builder took the six buffers into its clustering and moved them into the channels); stopped after the tree was built
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - tree-reparent
     - layout-8-r5 with 54 channel tree buffers moved onto centre-column tree nets (not kept)
     - -0.608 at global route
     - -28.8
     - +0.073
     - not routed to the end
     - not routed
     - not measured
   * - release-1.1-base
     - ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``5479bd6``, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-4
     - +0.235 at 6.666
     - 0.0
     - +0.114
     - none
     - 0
     - 3,574,777
   * - release-1.1-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-3; own checks passed except clock skew (listed miss)
     - +0.015
     - 0.0
     - +0.114
     - none
     - 0
     - 3,574,797
   * - tree-1
     - designed clock top on the placement of layout-8-r5, leaves built net by net, no balance; routed (``runs/clock-tree.rst``)
     - +0.080
     - 0.0
     - +0.085
     - none
     - 0
     - 3,608,302
   * - tree-2
     - tree-1 with the leaf nets balanced and clock wires estimated at routed values; routed
     - +0.056
     - 0.0
     - +0.054
     - none
     - 0
     - 3,611,737
   * - layout-8-r6
     - whole layout with tree-2 (commit ``5d8ed8d``); a luma 3 macro clocked 28 ps after its pair's first capture register
     - +0.205
     - 0.0
     - +0.051
     - none
     - 0
     - not measured
   * - tree-3
     - macros on branches of their own, 0.1 ns ahead, on the placement of layout-8-r6; tap buffer resizing tried and not kept; routed
     - +0.066
     - 0.0
     - +0.051
     - none
     - 0
     - 3,600,536
   * - layout-8-r7
     - whole layout with tree-3 (commit ``12bb375``); both sign-off runs stopped on a cell and a net of one name
     - +0.041
     - 0.0
     - +0.061
     - none
     - 0
     - 3,620,645
   * - layout-8-r8
     - layout-8-r7 with the designed cells renamed; routed at 72.4% of the core, over the flow's 72% limit
     - +0.041
     - 0.0
     - +0.061
     - none
     - 0
     - 3,620,645
   * - eco-round1 on layout-8-r8
     - ECO round 1 on layout-8-r8, 4 cells resized, every clock net's wires as in the base (flow's extraction at 6.45 ns)
     - +0.101
     - 0.0
     - +0.068
     - none
     - 0
     - not measured
   * - layout-8-r9
     - whole layout with the leaf clusters driven by ``buf_4`` (commit ``cbfdcf0``); 71.4% routed, but the Cr chroma macros clocked 39 ps after their first capture register
     - +0.059
     - 0.0
     - +0.044
     - none
     - 0
     - 3,568,481
   * - layout-8-r10
     - whole layout with the macro nets balanced against their own tap (commit ``1138cc0``), the base from then on
     - +0.033
     - 0.0
     - +0.109
     - none
     - 0
     - 3,568,623
   * - eco-round1 on layout-8-r10
     - ECO round 1 on layout-8-r10, 4 cells resized, every clock net's wires as in the base (flow's extraction at 6.45 ns)
     - +0.116
     - 0.0
     - +0.109
     - none
     - 0
     - not measured
   * - signoff-8-5
     - whole sign-off of layout-8-r10, ``clk_core`` at 6.666 ns: SIGNOFF PASS
     - +0.330 at 6.666
     - 0.0
     - +0.109
     - none
     - 0
     - 3,568,623
   * - signoff-eco-4
     - whole sign-off of eco-round1 on layout-8-r10, ``clk_core`` at 6.45 ns: SIGNOFF PASS
     - +0.206
     - 0.0
     - +0.109
     - none
     - 0
     - 3,568,632
   * - release-1.2-base
     - ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``1eedeca``, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-5
     - +0.330 at 6.666
     - 0.0
     - +0.109
     - none
     - 0
     - 3,568,623
   * - release-1.2-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-4; every own check passed
     - +0.206
     - 0.0
     - +0.109
     - none
     - 0
     - 3,568,632
   * - power-1.2
     - power of signoff-8-5 and signoff-eco-4 by kind and unit (``scripts/power_groups.py``): registers and clock tree 85.7% of 197.5 and 204.0 mW (``power-1.2.rst``)
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,568,623 and 3,568,632
   * - gating-vK
     - trial synthesis with clock gates inferred from register enables once the reset and scan ports were timed for synthesis: 1,739 gates over 12,476 registers, 85,513 cells (``gating-8.rst``, ``power-estimate.rst``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,905,295 (synthesis)
   * - layout-8-r11
     - first layout with inferred gates (1,572, 261 behind unit gates): 971 balance pads, spread 0.744 ns, macros early; skew check FAIL (``gating-8.rst``)
     - +0.026
     - 0.0
     - +0.103
     - 398 (route closes)
     - 0
     - 3,438,325
   * - layout-8-r12
     - registers behind unit gates left ungated (1,310 gates), pads counted at 0.10 ns: spread 0.281 ns, edge cache macro 22 ps late; skew check FAIL
     - +0.119
     - 0.0
     - +0.113
     - not read
     - 0
     - not read
   * - layout-8-r13
     - macro nets aimed at the earliest register net of their tap: skew check passes (0.306 ns); sign-off stopped on 96 register clock pins over 150 ps
     - +0.176
     - 0.0
     - +0.064
     - 724 (route closes)
     - 0
     - 3,449,255
   * - layout-8-r14
     - gates over far-apart registers copied once a group (1,102 copies): spread 0.242 ns slow, 0.101 ns fast, hold into gated registers +0.110 ns
     - +0.160
     - 0.0
     - +0.110
     - 706 (route closes)
     - 0
     - 3,502,689
   * - drc-extra-1.2
     - the kit's extra DRC rules on release 1.2's base GDS (``drc-extra-1.2.rst``): no marker, 140 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,568,623
   * - drc-extra-1.3
     - the kit's extra DRC rules on release 1.3's base GDS (``drc-extra-1.3.rst``): no marker, 71 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,502,689
   * - signoff-8-6
     - whole sign-off of layout-8-r14 (commit ``f5dbf52``, ``--record``), ``clk_core`` at 6.666 ns: SIGNOFF PASS, 148.5 mW (``signoff-gated.rst``, ``power-8-r14.rst``)
     - +0.412
     - 0.0
     - +0.110
     - 706 (route closes)
     - 0
     - 3,502,689
   * - signoff-eco-5
     - whole sign-off of ECO round 1 on layout-8-r14, ``clk_core`` at 6.45 ns: SIGNOFF FAIL on the frozen check alone (the round changed nothing), 153.4 mW
     - +0.196
     - 0.0
     - +0.110
     - 706 (route closes)
     - 0
     - 3,502,689
   * - eco-round1 on layout-8-r14
     - ECO round 1 on layout-8-r14 aimed at 0.3 ns (commit ``b227912``), 21 cells resized, every clock net's wires as in the base (flow's extraction at 6.45 ns, ``eco-round1.rst``)
     - +0.298
     - 0.0
     - +0.110
     - none
     - 0
     - 3,502,760
   * - signoff-eco-6
     - whole sign-off of that round (commit ``b227912``, ``--record``), ``clk_core`` at 6.45 ns: SIGNOFF PASS, 153.4 mW (``signoff-gated.rst``)
     - +0.291
     - 0.0
     - +0.110
     - none
     - 0
     - 3,502,760
   * - drc-extra-1.3-eco
     - the kit's extra DRC rules on release 1.3's 155 MHz revision GDS (``drc-extra-1.3.rst``): no marker, 74 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,502,760
   * - release-1.3-base
     - ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``3a84d43``, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-6, 148.5 mW (``release-1.3.rst``)
     - +0.412 at 6.666
     - 0.0
     - +0.110
     - 706 (route closes)
     - 0
     - 3,502,689
   * - release-1.3-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-6; own checks passed except utilization at start (listed miss)
     - +0.291
     - 0.0
     - +0.110
     - none
     - 0
     - 3,502,760
   * - estimate-final
     - the gating estimate on the final netlist's duties, with release 1.2's instance table rebuilt at ``1eedeca`` (197.455 mW, power check alone): 1,310 gates, none with a saving at or under zero, no word to leave ungated, 156.437 mW reachable (``power-estimate.rst``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured

   * - layout-8-t15
     - balance pads after a net's first as ``sg13g2_buf_1``, macro nets aimed at their capture registers at both corners (0.05 ns slow, 0.025 ns fast), placement of layout-8-r14: spread 0.384 ns slow, macros 46 ps or more ahead fast, 144.76 mW by the power check alone; not kept (``layout-8-r15.rst``)
     - +0.010
     - 0.0
     - +0.094
     - 1,011 (route closes)
     - 0
     - not measured
   * - layout-8-t16
     - t15 with the pad delays measured (0.11 ns slow, 0.045 ns fast) and a fast aim of 0.02 ns: spread 0.388 ns slow, macros 18 ps or more ahead fast; not kept
     - +0.040
     - 0.0
     - +0.101
     - 874 (route closes)
     - 0
     - not measured
   * - layout-8-t17
     - macro nets aimed 0.05 ns ahead of their capture registers at the slow corner alone: spread 0.265 ns slow, macros 7 ps or more ahead fast, read path +0.411 ns at 6.666 ns, 144.86 mW by the power check alone; not kept
     - +0.088
     - 0.0
     - +0.107
     - 783 (route closes)
     - 0
     - not measured
   * - layout-8-r15
     - t17 with the macro aim at 0.10 ns (commit ``dd3002e``): spread 0.309 ns slow, 0.145 ns fast, macros 69 ps or more ahead slow and 23 ps fast, hold into gated registers +0.109 ns
     - +0.059
     - 0.0
     - +0.107
     - 897 (route closes)
     - 0
     - 3,496,054
   * - signoff-8-7
     - whole sign-off of layout-8-r15 (commit ``dd3002e``, ``--record``), ``clk_core`` at 6.666 ns: SIGNOFF PASS, 144.8 mW (``layout-8-r15.rst``)
     - +0.362 at 6.666
     - 0.0
     - +0.107
     - 897 (route closes)
     - 0
     - 3,496,054
   * - eco-round1 on layout-8-r15
     - ECO round 1 on layout-8-r15 aimed at 0.3 ns, 54 cells resized, every clock net's wires as in the base (flow's extraction at 6.45 ns, ``layout-8-r15.rst``)
     - +0.234
     - 0.0
     - +0.107
     - none
     - 0
     - 3,496,241
   * - signoff-eco-7
     - whole sign-off of that round (commit ``dd3002e``, ``--record``), ``clk_core`` at 6.45 ns: SIGNOFF PASS, 149.6 mW (``layout-8-r15.rst``)
     - +0.272
     - 0.0
     - +0.107
     - none
     - 0
     - 3,496,241
   * - drc-extra-1.4
     - the kit's extra DRC rules on release 1.4's base GDS (``drc-extra-1.4.rst``): no marker, 78 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,496,054
   * - drc-extra-1.4-eco
     - the kit's extra DRC rules on release 1.4's 155 MHz revision GDS (``drc-extra-1.4.rst``): no marker, 84 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,496,241
   * - release-1.4-killed
     - ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``78b458b``: base SIGNOFF PASS, the 155 MHz revision's run stopped by the out-of-memory killer beside the extra DRC run; not counted (``release-1.4.rst``)
     - +0.362 at 6.666
     - 0.0
     - +0.107
     - 897 (route closes)
     - 0
     - 3,496,054
   * - release-1.4-base
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``78b458b``, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-7, 144.8 mW (``release-1.4.rst``)
     - +0.362 at 6.666
     - 0.0
     - +0.107
     - 897 (route closes)
     - 0
     - 3,496,054
   * - release-1.4-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-7; own checks passed except utilization at start (listed miss)
     - +0.272
     - 0.0
     - +0.107
     - none
     - 0
     - 3,496,241
   * - layout-8-r16-stop
     - the mended RTL, resynthesized (commit ``b9e20e1``), layout-8-r15's flow: stopped at the clock tree stage on an inferred gate moved over the core's east edge (``layout-8-r16.rst``)
     - +0.266 (placed)
     - 0.0
     - not timed
     - not routed
     - not routed
     - not measured
   * - layout-8-r16
     - the same with the clock top keeping moved cells inside the core (commit ``f77b3c6``): spread 0.373 ns slow, 0.183 ns fast, macros 80 ps or more ahead slow and 26 ps fast, 791 balance pads
     - +0.164
     - 0.0
     - +0.064
     - 2,288 in the report's first 1,000 markers (route closes)
     - 0
     - 3,498,235
   * - signoff-8-8
     - whole sign-off of layout-8-r16 (commit ``a336908``, ``--record``), ``clk_core`` at 6.666 ns: SIGNOFF PASS, 145.4 mW (``layout-8-r16.rst``)
     - +0.381 at 6.666
     - 0.0
     - +0.082
     - 2,288 in the report's first 1,000 markers (route closes)
     - 0
     - 3,498,235
   * - eco-round1 on layout-8-r16
     - ECO round 1 on layout-8-r16 aimed at 0.3 ns, 11 cells resized, every clock net's wires as in the base (flow's extraction at 6.45 ns, ``layout-8-r16.rst``)
     - +0.334
     - 0.0
     - +0.085
     - none
     - 0
     - not measured
   * - signoff-eco-8
     - whole sign-off of that round (commit ``a336908``, ``--record``), ``clk_core`` at 6.45 ns: SIGNOFF PASS, 150.2 mW (``layout-8-r16.rst``)
     - +0.342
     - 0.0
     - +0.082
     - none
     - 0
     - not measured
   * - release-1.5-killed
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``a7f1fe7`` beside both extra DRC runs: both configurations' sign-off runs stopped by the out-of-memory killer; not counted (``release-1.5.rst``)
     - not timed
     - not timed
     - not timed
     - not measured
     - not measured
     - not measured
   * - release-1.5-base
     - the same command again, beside one extra DRC run at a time, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-8, 145.4 mW (``release-1.5.rst``)
     - +0.381 at 6.666
     - 0.0
     - +0.082
     - 2,288 in the report's first 1,000 markers (route closes)
     - 0
     - 3,498,235
   * - release-1.5-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-8; own checks passed except utilization at start (listed miss)
     - +0.342
     - 0.0
     - +0.082
     - none
     - 0
     - not measured
   * - drc-extra-1.5
     - the kit's extra DRC rules on release 1.5's base GDS (``drc-extra-1.5.rst``): no marker, 60 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,498,235
   * - drc-extra-1.5-eco
     - the kit's extra DRC rules on release 1.5's 155 MHz revision GDS (``drc-extra-1.5.rst``): no marker, 60 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not measured
   * - layout-8-r17
     - the RTL with the bridge token and the open picture in the intake, resynthesized (commit ``d6f2791``), layout-8-r16's flow: spread 0.330 ns slow, 0.151 ns fast, macros 66 ps or more ahead slow and 25 ps fast, 632 balance pads (``layout-8-r17.rst``)
     - +0.037
     - 0.0
     - +0.070
     - 493 in 390 markers (route closes)
     - 0
     - 3,495,305
   * - signoff-8-9a
     - whole sign-off of layout-8-r17 (commit ``d6f2791``, ``--record``), both configurations: SIGNOFF PASS; its make run failed the ECO limits on one clock net jogged by the router (``layout-8-r17.rst``), figures superseded by signoff-8-9
     - +0.360 at 6.666
     - 0.0
     - +0.110
     - 493 in 390 markers (route closes)
     - 0
     - 3,495,305
   * - eco-round1 on layout-8-r17
     - ECO round 1 aimed at 0.3 ns, taking back changes beside clock wiring (commit ``e87165e``): 20 cells resized, one taken back, every clock net's wires as in the base (flow's extraction at 6.45 ns)
     - +0.304
     - 0.0
     - +0.110
     - none
     - 0
     - not measured
   * - signoff-8-9
     - whole sign-off of layout-8-r17 (commit ``e87165e``, ``--record``), ``clk_core`` at 6.666 ns: SIGNOFF PASS, 143.7 mW (``layout-8-r17.rst``)
     - +0.360 at 6.666
     - 0.0
     - +0.110
     - 493 in 390 markers (route closes)
     - 0
     - 3,495,305
   * - signoff-eco-9
     - whole sign-off of that round (commit ``e87165e``, ``--record``), ``clk_core`` at 6.45 ns: SIGNOFF PASS, 148.5 mW (``layout-8-r17.rst``)
     - +0.309
     - 0.0
     - +0.110
     - none
     - 0
     - not measured
   * - release-1.6-base
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at ``e974a77``, beside one extra DRC run at a time, base: SIGNOFF PASS at the release bars, figures equal to signoff-8-9, 143.7 mW (``release-1.6.rst``)
     - +0.360 at 6.666
     - 0.0
     - +0.110
     - 493 in 390 markers (route closes)
     - 0
     - 3,495,305
   * - release-1.6-eco
     - the same run, 155 MHz revision: SIGNOFF PASS at the release bars, figures equal to signoff-eco-9; own checks passed except utilization at start (listed miss)
     - +0.309
     - 0.0
     - +0.110
     - none
     - 0
     - not measured
   * - drc-extra-1.6
     - the kit's extra DRC rules on release 1.6's base GDS (``drc-extra-1.6.rst``): no marker, 65 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 3,495,305
   * - drc-extra-1.6-eco
     - the kit's extra DRC rules on release 1.6's 155 MHz revision GDS (``drc-extra-1.6.rst``): no marker, 68 minutes
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - not measured
   * - make-signoff-1-base
     - ``make -j2 signoff`` from a clean clone at ``d91ff80``, judged by one summary, base: SIGNOFF PASS, figures equal to signoff-8-9, 143.7 mW; make exited with 0 (``make-signoff-1.rst``)
     - +0.360 at 6.666
     - 0.0
     - +0.110
     - 493 in 390 markers (route closes)
     - 0
     - 3,495,305
   * - make-signoff-1-eco
     - the same run, 155 MHz revision: SIGNOFF PASS, figures equal to signoff-eco-9; summary 10 passed, 0 failed, 1 listed miss (utilization at start, 59.2%), routed utilization 69.9% by its own check
     - +0.309
     - 0.0
     - +0.110
     - none
     - 0
     - not measured

Layout rows give the cell and macro area of the stage. Overflow is the
demand over the adjusted capacity of global routing, summed over its
congestion report, and whether the route closes. Hold before the clock tree
is not timed. After it, hold is the worst of the slow and fast corners and
includes the 0.1 ns of extra margin at the SRAM clock pins. From
layout-r8 on, routed setup is timed with the slow corner's capacitance
scaled by 1.12 and hold with the fast corner's scaled by 0.88, as sign-off
extracts them.

Records: ``trial-synthesis.rst``, ``layout-r1.rst`` (first layout of the
real netlist), ``layout-r3.rst`` (layout-r2 and layout-r3, pin channels),
``layout-r6.rst`` (layout-r4 to layout-r6, routed layout) and
``layout-r8.rst`` (layout-r7 and layout-r8, load limits and the routed
repair), ``signoff-base.rst`` (the whole sign-off runs at 32), ``layout-8.rst`` (the
layout of the resized design), ``eco-round0.rst`` and ``eco-round1.rst``
(the 155 MHz revision) ``signoff-8.rst`` (the whole sign-off runs at 8) and ``signoff-eco.rst``
(the whole sign-off runs of the 155 MHz revision), ``release-1.0.rst`` (the clean
rebuilds and the release runs of release 1.0), ``release-1.1.rst`` (the release run of the restacked floorplan), ``clock-tree.rst`` (the designed clock tree's trials and layouts), ``equiv-8.rst`` (the equivalence runs of the designed tree's base), ``release-1.2.rst`` (the release run of the designed tree), ``mutants-pace.rst`` (the mutant survivors), ``power-1.2.rst`` (release 1.2's power by kind and unit), ``power-estimate.rst`` (the gating estimate from measured duties), ``gating-8.rst`` (the clock gating trials and layouts), ``signoff-gated.rst`` and ``power-8-r14.rst`` (the sign-off runs of the gated layout) ``drc-extra-1.2.rst`` and ``drc-extra-1.3.rst`` (the extra DRC rules on releases 1.2 and 1.3), ``release-1.3.rst`` (the release run of the gated design), ``layout-8-r15.rst`` (the balance pads and macro aim, and the sign-off runs of layout-8-r15), ``drc-extra-1.4.rst`` (the extra DRC rules on release 1.4), ``release-1.4.rst`` (its release run), ``layout-8-r16.rst`` (the layout and sign-off runs of the mended RTL), ``release-1.5.rst`` (its release run), ``drc-extra-1.5.rst`` (the extra DRC rules on release 1.5) ``layout-8-r17.rst`` (the layout and sign-off runs of the bridge token and the open picture in the intake), ``release-1.6.rst`` (its release run) ``drc-extra-1.6.rst`` (the extra DRC rules on release 1.6) and ``make-signoff-1.rst`` (the whole make run judged by one summary). The layout-r6 placement is that of layout-r5.
