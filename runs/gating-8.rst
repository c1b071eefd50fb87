Register clock gating on the frozen RTL
=======================================

Release 1.2 drew 197.5 mW on the workload, 111.0 mW of it in the registers
and 58.0 mW in the clock tree. These runs add clock gates inferred by
synthesis from the register enables (RTL at ``1108ff8``, unchanged) and lay
the base out again on the same outline, macros, pins and grid.

Synthesis trials
----------------

The first trials asked synthesis for gates of at most 8 registers and got
one gate for 8 bits, which then kept its multiplexer:

::

   Note: [SEQ-011] module alghero_ec: 1 clock gates for 8 bits, of which 8 keep a multiplexer;
   no gate for 0 bits in small sets and 4721 with a late or untimed enable

A relaxed clock (20 ns) gave the same, so the enables were not late but
untimed. Single units synthesized alone were gated (fetch: 594 gates for
4,001 bits), and so was the whole top under plain constraints with an input
delay on every port (1,461 gates for 10,268 bits). Trials that changed one
part of the sign-off constraints at a time found the cause: the reset ports
carry a maximum delay without clock latency and no hold check, and
``scan_mode`` and ``scan_en`` carry only a case analysis. With either in
place, synthesis counted every enable behind the asynchronous reset as
untimed. An input delay on both the reset and the scan ports, for synthesis
alone, gave 1,739 gates for 12,476 bits (trial vK). The constraints now give
synthesis that input delay in place of the exception; layout and sign-off
keep the exception.

vK's cell count fell from 113,146 to 85,513, because the enable
multiplexers and the buffer trees on the enable nets went. Its gates'
duties on the workload, and the estimate built on them, are in
``power-estimate.rst``.

Two syntheses showed the gate check of the synthesis rule at work. With
the gating line of the synthesis script taken out, the check failed::

   clock_gates: .../te.v: no inferred clock gate (sg13g2_slgcp_1 other than the unit gates)
   clock_gates: fail, 1 faults in .../te.v

With the kit's mark on ``sg13g2_slgcp_1`` kept and the cell still named
to the gating command, synthesis inferred the same 1,310 gates over 9,137
bits, so the mark does not by itself stop inference here. The script lifts
it anyway, for that cell alone.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gates
     - balance pads
     - spread, slow (ns)
     - macro rule
     - routed wns at 6.45 (ns)
   * - layout-8-r11
     - gates of trial vK less the 20 listed words (1,572 gates, 261 of them behind unit gates)
     - 1,572
     - 971
     - 0.744 (2.151 to 2.896)
     - macros 0.3 to 0.5 ns ahead
     - +0.026
   * - layout-8-r12
     - registers behind the unit gates left ungated, pad delay set to the measured 0.10 ns, macro pads inserted at once
     - 1,310
     - 737
     - 0.281 (2.315 to 2.596)
     - edge cache 22 ps late
     - +0.119
   * - layout-8-r13
     - macro nets aimed at the earliest register net of their tap
     - 1,310
     - 735
     - 0.306 (2.314 to 2.619)
     - pass, 40 ps slow, 5 ps fast
     - +0.176
   * - layout-8-r14
     - a gate whose registers span more than 80 um copied once for each group that fits (1,102 copies)
     - 2,412
     - 566
     - 0.242 (2.172 to 2.414)
     - pass, 36 ps slow, 0 ps fast
     - +0.160

In layout-8-r11 the latest leaf nets were those behind a unit gate copy and
an inferred gate in series (``u_clock_gate_predict_*_gated``, no pads),
and the balance padded every other net up to them: free branches took 8 to
12 pad buffers. Each pad buffer, lightly loaded, gave 0.10 ns where the
balance counted 0.14 ns, so three passes left nets short, and the macro
branches, one pad a pass, stayed 0.3 to 0.5 ns early after eight passes.
The skew check failed on a spread of 0.744 ns. The power check alone, run
on a copy of this layout, gave 145.8 mW against 197.5 mW for release 1.2,
with the 971 pads included.

Leaving the registers behind the unit gates ungated took away the two-gate
branches, at 3.4 mW of the estimate, and layout-8-r12 needed 737 pads. Its
spread passed, but the edge cache's macro branch had been aimed at its
tap's free net, while its capture registers sat on the tap's gated net,
which came out earlier:

::

   FAIL slow u_sequencer.u_edge_cache.u_bank.u_macro: macros at 2.474 ns,
        earliest of 64 capture registers 2.452 ns, margin -0.022 ns

layout-8-r13 aims each macro net at the earliest register net of its tap.
The skew check passes at both corners:

::

   pass slow clk_core: 19539 registers and 15 macros, insertion 2.314 to 2.619 ns (mean 2.467), skew 0.306 ns (at most 0.667)
   pass slow hold free to gated: 6911 hops into 9137 gated registers, worst slack 0.255 ns
   pass fast clk_core: 19539 registers and 15 macros, insertion 1.000 to 1.125 ns (mean 1.065), skew 0.125 ns (at most 0.667)
   pass fast hold free to gated: 6911 hops into 9137 gated registers, worst slack 0.082 ns

The sign-off run of layout-8-r13 was stopped after its clock check failed
on the clock slew at the registers:

::

   FAIL  clocks       14 of 16 items passed, 1528 s
           fail slew/func/typ_1p20V_25C: 330.01 ps (at most 150), u_fetch.u_writeback.word[0]$_DFFE_PN0P_/CLK; 96 of 19597 pins over

Synthesis groups registers by enable, not by place. The write-back word and
the sequencer's best edges, wide buses whose bits the placer put by their
readers, gave gates whose 8 registers spanned up to 1,600 um (135 gates over
200 um, 470 over 100 um), and one ``sg13g2_buf_4`` drove them all.
layout-8-r14 copies such a gate, with its clock, enable and test enable,
once for each group of its registers that fits 80 um of width plus height,
the span of a free cluster, and gives each copy its own buffer. Its worst
routed clock slew at a register pin is 136 ps at the slow corner, and the
155 MHz revision of layout-8-r13 drew 148.2 mW in that stopped run's power
check (gates 3.4 mW, clock tree 51.8 mW, registers 64.8 mW).

Stages of layout-8-r13 (flow's estimates, 6.45 ns)::

   stage 3_place: wns 0.209 ns, tns 0.0 ns, hold -0.352 ns
   stage 4_cts: wns 0.093 ns, tns 0.0 ns, hold 0.054 ns
   stage 5_global_route: wns 0.335 ns, tns 0.0 ns, hold 0.082 ns
   stage 5_route: wns 0.176 ns, tns 0.0 ns, hold 0.064 ns

Global routing's congestion report sums 724 tracks over 433 gcell edges in
layout-8-r13 and 706 over 485 in layout-8-r14 (398 in layout-8-r11), and
detailed routing closed with no violation in each. Utilization is 59.1% at
the floorplan, and 69.0% (layout-8-r13) and 70.1% (layout-8-r14) routed,
under the 72% limit. The
start is under the 62% target, because the outline was fixed at RTL freeze
and gating took out the enable multiplexers (synthesis: 91,013 cells,
against 113,146 in release 1.2).

Stages of layout-8-r14::

   stage 3_place: wns 0.209 ns, tns 0.0 ns, hold -0.352 ns
   stage 4_cts: wns 0.133 ns, tns 0.0 ns, hold 0.068 ns
   stage 5_global_route: wns 0.277 ns, tns 0.0 ns, hold 0.088 ns
   stage 5_route: wns 0.160 ns, tns 0.0 ns, hold 0.110 ns

and its skew check::

   pass slow clk_core: 19539 registers and 15 macros, insertion 2.172 to 2.414 ns (mean 2.309), skew 0.242 ns (at most 0.667)
   pass slow hold free to gated: 6911 hops into 9137 gated registers, worst slack 0.345 ns
   pass fast clk_core: 19539 registers and 15 macros, insertion 0.934 to 1.035 ns (mean 0.989), skew 0.101 ns (at most 0.667)
   pass fast hold free to gated: 6911 hops into 9137 gated registers, worst slack 0.110 ns

ECO round 1 on layout-8-r13 and on layout-8-r14 found no path under its aim
at 6.45 ns (flow wns +0.176 and +0.160 ns before and after) and changed
nothing.

Not done in these runs: a power estimate from the layout tool at the tree
stage, since the workload's activity comes only from sign-off's own run of
the routed netlist. The layouts were judged at the tree stage on the balance
report and at global route on slack, and each was routed in full in the
same run, because a whole layout took 12 to 21 minutes.

Gate duty on the final netlist
------------------------------

``python3 scripts/gate_duty.py build/synth/alghero_ec.v --out
build/duty-final`` at commit ``b227912`` ran the workload on the
synthesized netlist of layout-8-r14 with every clock gate watched (13 s of
simulation), and passed: no gate's output was unknown after an edge, and
the bench passed::

   window: the whole workload, 29,352 clk_core edges
   clock gates: 1,313 (3 unit, 1,310 inferred, 0 behind another gate)
   gated registers: 14,437 of 19,597
   register-weighted mean duty: 0.2679
   register clock edges stopped: 73.2% (310,245,408 of 423,754,824)

The 4,070 registers in the duty bin 0.8 to 0.9 are the predict unit's, behind
its unit gate. CI now runs the same check on its own synthesis.
