Layout-8-r17: the bridge token and the open picture in the intake
=================================================================

Two faults of the RTL were mended at commits ``6f13b57`` (the APB bridge
sends the core a token after every core reset that it sees, and the core
performs no access before it has taken one, so that an access answered
with PSLVERR is never performed) and ``d6f2791`` (the order unit counts a
descriptor waiting in the intake while it is idle as an open picture). The
testbench cases of both were merged at commit ``07b5111``. The block was
laid out again from the resynthesized netlist with the flow of
layout-8-r16, on the same outline, macros, pins and grid, and the ECO round
of the 155 MHz revision was run again on the new base.

The first ECO round on the new base resized 21 cells, and the ECO limits
check failed::

   fail build/eco/round1/alghero_ec.def: 1 of 9,113 clock nets differ from the base, 9,112 as in the base
     _001431_: wires: 3 segments only in the base, 5 only in the round

The round had upsized ``_134932_`` from ``sg13g2_nor2b_1`` to
``sg13g2_nor2b_2`` under the Metal2 wire from an inferred gate's ``GCLK``
to its leaf buffer, and the router jogged that wire by 0.48 um to reach the
wider cell's pins. Sign-off's frozen check, which compares the tree's cells
and connections, passed on it. The round now takes back every resized or
moved cell that comes within half a pitch of Metal1 or Metal2 clock wiring
that it was not beside before, and removes any new buffer beside clock
wiring (commit ``e87165e``). On this base it took back that one resize, and
the check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout-8-r16 (signoff-8-8, signoff-eco-8)
     - layout-8-r17 (signoff-8-9, signoff-eco-9)
   * - synthesized cells, registers, inferred gates
     - 91,417, 19,598, 1,311
     - 91,465, 19,602, 1,311
   * - flow's setup at 6.45 ns, placed / routed / after ECO round 1
     - +0.266 / +0.164 / +0.334 ns
     - +0.181 / +0.037 / +0.304 ns
   * - ECO round 1
     - 11 cells resized
     - 20 cells resized (one more taken back beside clock wiring), none added or removed, no register moved
   * - sign-off setup, base at 6.666 ns / revision at 6.45 ns
     - +0.381 / +0.342 ns
     - +0.360 / +0.309 ns
   * - sign-off setup in shift
     - +0.728 ns
     - +0.849 ns
   * - hold, fast corner
     - +0.082 ns
     - +0.110 ns
   * - power at the workload, base / revision
     - 145.4 / 150.2 mW
     - 143.7 / 148.5 mW
   * - static drop, base / revision
     - 0.129% / 0.133%
     - 0.174% / 0.180%
   * - utilization, start / routed
     - 59.1% / 70.0%
     - 59.2% / 69.9%
   * - ``clk_core`` spread, slow / fast
     - 0.373 / 0.183 ns
     - 0.330 / 0.151 ns
   * - ``clk_core`` mean insertion, slow
     - 2.510 ns
     - 2.396 ns
   * - least macro lead over its capture registers, slow / fast
     - 80 / 26 ps
     - 66 / 25 ps
   * - balance pads
     - 791 (143 ``sg13g2_buf_8``)
     - 632 (138 ``sg13g2_buf_8``)
   * - port register skew, ``clk_core``, slow
     - 0.097 ns
     - 0.065 ns
   * - global route congestion report
     - 2,288 in the first 1,000 markers
     - 493 in 390 markers
   * - routed wire, all nets
     - 8.88 m
     - 8.50 m

Both whole sign-off runs, ``make -j2 signoff SIGNOFF_FLAGS=--record`` at
commit ``e87165e`` with the new testbench and the mended ECO round, printed
``SIGNOFF PASS``::

   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path of the base is again the edge cache's data input
(``u_sequencer.u_edge_cache.write_word[2]`` to
``u_edge_cache.u_bank.u_macro/A_DIN[20]``, +0.360 ns), and that of the
revision the fabric's write ready (``m_axi_wready`` to
``u_fetch.u_write_data.m_data[119]``, +0.309 ns). The bench passed 16 of 16
items, coverage was 100% of lines and 99.58% of branches, and 29 of 30 and
19 of 20 mutants were caught (the two survivors of the earlier runs). The
crossing check passed 8 of 8 items, the bridge's held bundle with the token
mark among the 14,134 qualified crossings. The rtl check rests 197 of
63,129 compare points on 64 random runs.

A first whole run at commit ``d6f2791`` (before the testbench merge and the
ECO mend) gave the same base figures and ``SIGNOFF PASS`` on both
configurations, and its make run failed the ECO limits check as above.

In the same make run the own checks passed but one: clock skew with the
macro rule and the gated and free registers (``CLOCK SKEW PASS``; hold on
the 6,940 hops from a free register into a gated one +0.347 ns slow and
+0.110 ns fast), scan shift through the 16 chains of both netlists
(``SCAN PASS``), the four-state reset check (``XCHECK PASS``), the ECO
limits with every clock net's wires as in the base, the ECO round's
equivalence (``round1: proved equivalent``) and the winner loop's stage
slacks (+0.304 ns routed). Utilization at start, 59.2% against 62%, failed
as before, the miss listed in the README. ``make equiv-layout`` proved the
routed netlist equal to the RTL (``EQUIVALENT``, with ``scan_en`` and
``scan_mode`` held at 0).

The clock tree
--------------

The tree came out 0.11 ns earlier on average than on layout-8-r16 and
narrower (0.330 ns slow against 0.373), with 159 fewer balance pads. The
trunk reaches its taps from 1.064 to 1.148 ns at the slow corner (84 ps)
and from 0.468 to 0.510 ns at the fast one (42 ps). The macro branches stay
ahead of their capture registers, by 66 ps or more slow (``g_luma[2,3]``)
and 25 ps or more fast (``g_luma[6,7]``). Why the gated branches of
layout-8-r16's netlist came out later was not found, and this netlist no
longer shows it.

The release run and the kit's extra DRC rules are in ``release-1.6.rst``
and ``drc-extra-1.6.rst``.
