Layout-8-r15: balance pads and the macro aim
============================================

Layout-8-r14 balanced its leaf nets with 566 ``sg13g2_buf_8`` pads at the
net roots. A pad drives only the next pad or the root of its net's tree,
yet each drew about 11.6 uW at the workload in signoff-8-6, 6.6 mW in all.
The macro branches were aimed 0.05 ns ahead of the earliest register net of
their tap, taken as that net's mean arrival, so the lead over the registers
that actually capture the read data varied from pair to pair. It was 36 ps
at the slow corner and 0 ps at the fast one for ``u_window.g_chroma[2,3]``.

Every trial below is a whole layout from the same placement as layout-8-r14
(``stage 3_place: wns 0.209 ns``); only the clock tree stage's balance
differs. Each was judged on the routed skew check at both corners
(``make layout-skew``), on the flow's slack at 6.45 ns, and on
sign-off's power check alone where the pads changed.

Pads
----

A pad after a net's first now grows at the head of the chain, so that the
first pad keeps driving the net's loads and every later one drives a
single pad input. Those later pads are ``sg13g2_buf_1``, which the kit's
typical Liberty gives about a sixth of a ``sg13g2_buf_8``'s internal
energy a transition. Routed, the ``sg13g2_buf_1`` pads give 0.108 ns each
at the slow corner and 0.045 ns at the fast one (0.089 to 0.140 and 0.039
to 0.058 ns, trial t15), so the balance now counts 0.11 ns a pad. In t17,
sign-off's power check alone gave 144.86 mW against 148.54 mW for
layout-8-r14. The clock tree buffers fell from 52.47 to 48.64 mW, and
the other groups stayed within 0.2 mW.

Macro aim
---------

The macro branches are now aimed against the clock pins of their own
capture registers, the registers whose data pins the macros' ``A_DOUT``
drive, as the skew check reads them. Trials t15 and t16 aimed at both
corners (0.05 ns slow and 0.025 or 0.02 ns fast). The fast aim decided, and
at 0.045 ns a pad at the fast corner it left every macro 0.11 to 0.24 ns
ahead at the slow one. The slow spread rose to 0.384 and 0.388 ns against
the plan's 0.4 ns, and the macro input paths lost about 0.1 ns of setup. The
read path at the fast corner has more than 4 ns of setup slack
(``u_window.luma_read_data[128]``, 4.272 ns at 6.666 ns on layout-8-r14),
so a lead at that corner buys no timing. The aim stays at the slow corner
alone.

At 0.05 ns ahead of the capture registers (t17) the slow leads were 34 to
109 ps, but the worst read path fell to +0.411 ns at 6.666 ns, against
+0.529 ns on layout-8-r14::

   2.258   clock network delay (propagated)
   5.546   u_window.g_luma[3].u_bank.u_macro/A_DOUT[16]
   0.160   max_cap30130/X (sg13g2_buf_8)
   2.112   clock network delay (propagated), capture
   0.117   clock reconvergence pessimism
   0.411   slack (MET)

The lead is measured without derate, and the 5% derate below the tap takes
about 0.06 ns of it on this path, as the clocking section of the floorplan
document allows. A logic path into a macro can be repaired by the ECO
round, whereas the read path holds nothing but the macro and its capture
register. So the aim moved to 0.10 ns (t18), which keeps the read path
at +0.476 ns, leaves the macro inputs at +0.306 ns, and puts every macro
69 ps or more ahead at the slow corner and 23 ps or more at the fast one.
Layout-8-r15 is t18 rebuilt by ``make signoff`` from committed files.

.. table:: Trials on the placement of layout-8-r14 (routed; slack at 6.45 ns unless marked)

   ==================================  =============  =============  =============  =============  =============
   figure                              layout-8-r14   t15            t16            t17            t18 (r15)
   ==================================  =============  =============  =============  =============  =============
   macro aim, slow / fast (ns)         0.05 / none    0.05 / 0.025   0.05 / 0.02    0.05 / none    0.10 / none
   aim taken against                   tap's nets     capture pins   capture pins   capture pins   capture pins
   pads, buf_8 + buf_1                 566 + 0        137 + 403      137 + 414      137 + 419      137 + 416
   global route WNS (ns)               +0.277         +0.187         +0.106         +0.147         +0.246
   routed WNS (ns)                     +0.160         +0.010         +0.040         +0.088         +0.059
   routed hold (ns)                    +0.110         +0.094         +0.101         +0.107         +0.107
   overflow, summed                    706            1,011          874            783            897
   spread, slow / fast (ns)            0.242 / 0.101  0.384 / 0.169  0.388 / 0.181  0.265 / 0.126  0.309 / 0.145
   macro lead, least slow / fast (ps)  36 / 0         107 / 46       65 / 18        34 / 7         69 / 23
   read path at 6.666 ns (ns)          +0.529         +0.481         +0.464         +0.411         +0.476
   macro inputs at 6.666 ns (ns)       +0.376         +0.264         +0.353         +0.362         +0.306
   power, sign-off (mW)                148.54         144.76         not run        144.86         144.82
   ==================================  =============  =============  =============  =============  =============

The routed WNS of every trial is set by logic paths that the ECO round can
repair (``u_predict.difference[69]``, behind a repair inverter that drives
650 um of wire, and ``u_fetch.u_refill.chroma_slot[31]``). The trials
differ from layout-8-r14 from the tree stage on, and the repair that
follows moves these paths by about 0.1 ns either way.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` at commit
``dd3002e`` rebuilt layout-8-r15 from the committed files (the same stage
figures as t18), ran ECO round 1 on it and both sign-off configurations::

   SIGNOFF PASS alghero_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS alghero_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

ECO round 1 took the flow's slack at 6.45 ns from +0.059 to +0.234 ns by
resizing 54 of 116,956 cells (0.05%), moved 10 of them by legalization and
no register, and left every one of the 9,226 clock nets' wires and pins as
in the base. It was proved equivalent to the frozen netlist. The edge
cache's ``A_DIN[26]`` stays at +0.234 ns on the flow's extraction, behind the
delay cell of the macro's input hold, and the window's read paths at about
+0.29 ns.

Every project check in the same make run passed but utilization at start
(59.1% against 62%, the listed miss): the four-state reset check, scan
shift through all 16 chains on both netlists, the ECO limits and
equivalence, the skew check at both corners, and the winner loop's stage
slacks (+0.404 ns routed at 6.45 ns).

.. table:: Sign-off against layout-8-r14

   ========================================  ===============  ===============  ================  ================
   figure                                    signoff-8-6      signoff-8-7      signoff-eco-6     signoff-eco-7
   ========================================  ===============  ===============  ================  ================
   layout                                    layout-8-r14     layout-8-r15     r14, ECO round 1  r15, ECO round 1
   setup, slow (ns)                          +0.412 at 6.666  +0.362 at 6.666  +0.291 at 6.45    +0.272 at 6.45
   setup in shift, slow (ns)                 +0.679           +0.441           +0.679            +0.438
   hold, fast (ns)                           +0.110           +0.107           +0.110            +0.107
   power, workload (mW)                      148.537          144.822          153.432           149.596
   clock tree buffers (mW)                   52.467           48.635           54.209            50.250
   static drop (% of a rail)                 0.146            0.180            0.151             0.186
   port register skew, slow (ns)             0.101            0.081            0.101             0.081
   clock slew at register pins (ps)          59.0             62.5             59.0              62.5
   routed utilization                        70.1%            69.9%            70.1%             69.9%
   ECO cells changed                                                           21 (0.02%)        54 (0.05%)
   ========================================  ===============  ===============  ================  ================

The power by kind of both runs, against release 1.3, is in the README's
targets section (``scripts/power_groups.py``). The clock tree buffers
account for 3.83 mW of the 3.72 mW saved in the base, the repair's other
logic takes back 0.18 mW. The drop rose from 0.146% to 0.180% of a rail,
well under the 3% limit, and was not looked into further. Setup in shift
fell from +0.679 to +0.441 ns and stays positive; its paths were not read
either.
