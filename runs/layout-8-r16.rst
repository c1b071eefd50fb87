Layout-8-r16: the mended RTL
============================

Four faults of the RTL were mended at commits ``9ca4c33`` (the sequencer
captures a block's own results when it goes to the spatial fill without
candidates), ``fb24702`` (the descriptor intake counts the pictures that a
descriptor closes and holds the map clear until the last completion has
left at ``cpl_ready``) and ``b9e20e1`` (the APB bridge sees the core reset
through a ``clk_apb`` flop and ignores a request left high across it).
The block was laid out again from the resynthesized netlist with the flow of
layout-8-r15, and the ECO round of the 155 MHz revision was run again on the
new base.

The first layout stopped at the clock tree stage::

   clock top: sink clockgate$_594/CLK at 2655.8 103.8 lies in no region

Synthesis had given the new netlist an inferred gate over six bits of the
sequencer's best edges that the placer put by the core's east edge, and the
clock top moved the gate to the middle of its registers without regard to
its width, so that it overhung the core by 0.44 um. The clock top now keeps
every gate it moves, every copy and every tap cell inside the core
(commit ``f77b3c6``). The second layout ran through.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout-8-r15 (signoff-8-7, signoff-eco-7)
     - layout-8-r16 (signoff-8-8, signoff-eco-8)
   * - synthesized cells, registers, inferred gates
     - 92,323, 19,597, 1,310
     - 92,728, 19,598, 1,311
   * - flow's setup at 6.45 ns, placed / routed / after ECO round 1
     - +0.209 / +0.059 / +0.234 ns
     - +0.266 / +0.164 / +0.334 ns
   * - ECO round 1
     - 54 cells resized
     - 11 cells resized, none added or removed, no register moved
   * - sign-off setup, base at 6.666 ns / revision at 6.45 ns
     - +0.362 / +0.272 ns
     - +0.381 / +0.342 ns
   * - sign-off setup in shift
     - +0.441 ns
     - +0.728 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.082 ns
   * - power at the workload, base / revision
     - 144.8 / 149.6 mW
     - 145.4 / 150.2 mW
   * - static drop, base / revision
     - 0.180% / 0.186%
     - 0.129% / 0.133%
   * - utilization, start / routed
     - 59.1% / 69.9%
     - 59.1% / 70.0%
   * - ``clk_core`` spread, slow / fast
     - 0.309 / 0.145 ns
     - 0.373 / 0.183 ns
   * - ``clk_core`` mean insertion, slow
     - 2.331 ns
     - 2.510 ns
   * - least macro lead over its capture registers, slow / fast
     - 69 / 23 ps
     - 80 / 26 ps
   * - balance pads
     - 553 (137 ``sg13g2_buf_8``)
     - 791 (143 ``sg13g2_buf_8``)
   * - port register skew, ``clk_core``, slow
     - 0.081 ns
     - 0.097 ns
   * - routed wire, all nets
     - 8.54 m
     - 8.88 m

Both whole sign-off runs, ``make -j2 signoff SIGNOFF_FLAGS=--record`` at
commit ``a336908``, printed ``SIGNOFF PASS``::

   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path of the base is the edge cache's data input
(``u_sequencer.tail_temporal`` to ``u_edge_cache.u_bank.u_macro/A_DIN[60]``,
+0.381 ns), and that of the revision the output buffer's read path
(``A_DOUT[4]`` to ``u_output_buffer.read_data[4]``, +0.342 ns). The crossing
check passed with the synchronized core reset's entry narrowed to the
first stage of the bridge's core-running synchronizer (8 of 8 items).

In the same make run the own checks passed but one: clock skew with the
macro rule and the gated and free registers (``CLOCK SKEW PASS``), scan
shift through the 16 chains of both netlists (``SCAN PASS``), the
four-state reset check (``XCHECK PASS``), the ECO limits and every clock
net's wires, the ECO round's equivalence (``round1: proved equivalent``)
and the winner loop's stage slacks (+0.543 ns routed). Utilization at
start, 59.1% against 62%, failed as before (``FAIL: 59.1% is more than 0.5
points from 62.0%``), the miss listed in the README.

These runs used the testbench before the cases of the four faults were
added. With those cases, ``signoff run --only design,bench,coverage,mutants``
on the mended RTL passed: 16 of 16 bench items, 100% of lines and 99.58% of
branches, and 29 of 30 and 19 of 20 mutants caught (the two survivors of
the earlier runs). The release run of release 1.5 repeats the whole
sign-off with the final testbench.

The clock tree
--------------

The tree came out about 0.18 ns later than on layout-8-r15 and 0.064 ns
wider at the slow corner. The trunk moved by 15 ps at most (1.073 to
1.161 ns to the taps). Before the balance the leaf nets spread from 1.562 to
2.545 ns, and the latest nets were again gated branches in the centre
column (``clock_gated_centre_5_1``, 2.601 ns balanced), so the balance
padded every other branch toward them, with 238 more pads than before.
Power rose by 0.56 mW and the spread stays inside the check's bound and the
plan's 0.4 ns. Why the gated branches of this netlist came out later was
not investigated.

The views of both revisions were rebuilt from this layout and read back
without an error or warning (``make views views-check``), and ``make
equiv-layout`` proved the routed netlist equal to the RTL (``EQUIVALENT``,
with ``scan_en`` and ``scan_mode`` held at 0). The kit's extra DRC rules
and the release run are in ``drc-extra-1.5.rst`` and ``release-1.5.rst``.
