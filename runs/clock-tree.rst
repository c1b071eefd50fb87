Clock tree trials
=================

The tree builder's own tree for ``clk_core`` on layout-8-r5 spread the
registers over 0.785 ns at the slow corner, because it fed the chroma pair
channels from the south band under the foot macros. The trials below build
the top of the tree by script (``flow/clock_top.tcl``) and leave only the
leaves to the tree builder. Setup, hold and overflow were read at the
clock tree stage and at global route, where the stages print them, but the
route stage then ran on into detailed routing in the same run, about four
minutes more, rather than stopping there. The skew check and
``scripts/clock_taps.tcl`` need extracted wires, so they were read on the
routed design only, at both corners. The tree-4 trials stopped after the
clock tree stage. Setup is at 6.45 ns on the flow's own extraction, the
skew figures are register and macro clock pin arrivals on the routed
extraction.

tree-1: trunk and taps, leaves built alone
------------------------------------------

On the placement of layout-8-r5: a root buffer at the pin, one spine
repeater, three levels of four trunk buffers up the centre column to 57
taps, the gate copies at the taps and 100 leaf nets listed to the tree
builder. No balance after the tree.

The first try stopped before anything was built::

   clock top: sink u_window.g_luma\[7\].u_bank.u_macro/A_CLK at 2237.3 768.8 lies in no region
   Error: cts.tcl, 4 clock top: 12 sinks lie in no region

The macro clock pins lie on the macro edges, 0.1 um outside the channel
boxes, so the channel regions now take in 1 um of their edges. The second
try built the tree. The leaf nets differed by 0.5 ns in insertion (a tap
with one gated register against a channel whose leaf tree spans the
784 um macro), and the edge cache was clocked 65 ps after one of its
capture registers, which the skew check fails.

The trunk's estimate was far off: the platform's clock wire values put the
tap inputs 1.48 to 1.78 ns from the pin, where the routed trunk on wide
Metal4 and Metal5 gave 1.22 to 1.33 ns. Estimates with 0.65 ohm/um and
0.17 fF/um came within 22 ps (one standard deviation) of the routed tap
arrivals and 29 ps of the routed leaf means, so the flow now reads clock
wires at those values.

tree-2: leaf nets balanced
--------------------------

The same placement, with insertion equalized net by net after the tree:
each leaf net whose registers are clocked early gets ``sg13g2_buf_8``
buffers at its root, one for every 0.14 ns it lacks. A free branch without
gate copies beside it starts with an ``sg13g2_buf_8`` in place of the
matched ``sg13g2_buf_1``.

The first version took the latest net of each pass as its target and
chased its own overshoot (latest 2.195, 2.444, then 2.680 ns in three
passes); it was stopped at the tree stage. With the first pass's latest
net as the target the passes closed from 0.58 to 0.13 ns, with 292
buffers. The routed spread fell to 0.283 ns and every macro was clocked
ahead of its pair's capture registers.

layout-8-r6: the base laid out with tree-2
-------------------------------------------

A whole layout from the committed flow (commit ``5d8ed8d``). The clock wire
values also changed the placement. Setup and the spread were good, but the
luma 3 macro was clocked 28 ps after the earliest capture register of luma
banks 2 and 3: the macros shared their channel's leaf tree with the
capture registers, and that tree's own skew decided which came first. ECO
round 1 on it changed nothing, since the base met its 0.1 ns aim. A
sign-off slack run on it read +0.246 ns at 6.45 ns (flow +0.205 ns).

tree-3: macro branches
----------------------

On the placement of layout-8-r6: the macros of each region hang on a
branch of their own from the tap, and the balance aims that branch 0.1 ns
ahead of the registers. Every pair passed the skew check with 54 ps or more
at the slow corner and 25 ps or more at the fast one.

The same trial resized tap buffers by estimated trunk arrival (``buf_8``,
then ``buf_2``, then ``buf_4``) to bring the trunk within the plan's 50 ps.
The estimated tap spread stayed 95 to 99 ps, since each resize moved its
siblings, and the routed trunk spread went from 72 to 69 ps. It was not
kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage setup / hold (ns)
     - global route setup / hold (ns)
     - routed setup / hold (ns)
     - spread, slow (ns)
     - spread, fast (ns)
     - trunk at the taps, slow (ns)
     - skew check
   * - layout-8-r5, tree builder's tree
     - +0.039 / +0.051
     - -0.164 / +0.067
     - +0.012 / +0.096
     - 0.785 (2.213 to 2.998)
     - 0.435
     -
     - FAIL (spread, every window pair)
   * - tree-1
     - +0.017 / +0.052
     - +0.186 / +0.063
     - +0.080 / +0.085
     - 0.639 (1.664 to 2.303)
     - 0.263
     - 0.106
     - FAIL (edge cache, -65 ps)
   * - tree-2
     - +0.042 / +0.061
     - +0.103 / +0.069
     - +0.056 / +0.054
     - 0.283 (2.016 to 2.299)
     - 0.139
     - 0.072
     - pass
   * - layout-8-r6
     - +0.065 / +0.058
     - +0.242 / +0.066
     - +0.205 / +0.051
     - 0.279 (1.961 to 2.239)
     - not run (the check stops at the first failing corner)
     - not measured
     - FAIL (luma 2 and 3, -28 ps)
   * - tree-3
     - +0.005 / +0.056
     - +0.232 / +0.090
     - +0.066 / +0.051
     - 0.267 (1.977 to 2.245)
     - 0.129
     - 0.069
     - pass

The routed setup moves by up to 0.15 ns between trials on the same
placement, in logic paths that the tree does not decide (tree-3's worst is
``u_order.error_set[2]``, +0.21 ns on layout-8-r6), so the trials were
judged on the clock figures.

layout-8-r7 and layout-8-r8: the base laid out with tree-3
-----------------------------------------------------------

layout-8-r7 is the whole layout from commit ``12bb375``, on the same
placement as layout-8-r6. Its clock figures passed, but both sign-off runs
stopped at once in their netlist reader::

   ERROR: Cannot add cell `\clock_free_centre_1_1' because a signal with the same name was already created

The free branch buffer had taken the name of its leaf net, which kept it
once buffers were put at its root. The designed cells now carry a suffix of
their own (``_buffer``, ``_cell``), and layout-8-r8 is the same layout with
those names: the same clock tree stage, global route and routed figures.

.. list-table::
   :header-rows: 1

   * - layout
     - tree stage setup / hold (ns)
     - global route setup / hold (ns)
     - routed setup / hold (ns)
     - spread, slow (ns)
     - spread, fast (ns)
     - trunk at the taps, slow / fast (ns)
     - skew check
   * - layout-8-r8
     - +0.049 / +0.055
     - +0.182 / +0.069
     - +0.041 / +0.061
     - 0.288 (1.949 to 2.237)
     - 0.144 (0.835 to 0.979)
     - 0.067 / 0.044
     - pass

On layout-8-r8 the clock network holds 4,427 buffers and the 46 gate copies
on 4,475 clock nets with 401,363 um of wire, against 4,099 cells and
421,325 um on layout-8-r5. The trunk's 67 ps at the slow corner misses the
plan's 50 ps; the tap buffer resizing of tree-3 did not close it, and the
total spread, which is the target, has 0.11 ns to spare.

tree-4: the leaf buffers
------------------------

``make layout-utilization`` failed on layout-8-r8: 72.4% of the core routed,
against the flow's limit of 72%. The cell area had grown by 45,868 um2 over
layout-8-r5, and the clock buffers by 60,000 um2 of it: the tree builder
drove the leaf clusters of the listed nets with 3,376 ``sg13g2_buf_8`` and
1,016 ``sg13g2_buf_16``, where its own tree on layout-8-r5 had used 3,634
``sg13g2_buf_4``. Each setting below was tried at the clock tree stage
alone, on the placement of layout-8-r8 (design area there 3,597,076 um2).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - root buffers of the balance
     - design area after the tree (um2)
   * - tree-4-slew
     - leaves aim at 120 ps at the registers, not 84 ps
     - 303
     - 3,594,569
   * - tree-4-skew
     - skew bound 0.25 ns, not 0.15 ns
     - 303
     - 3,594,569
   * - tree-4-wire
     - the platform's clock wire values while the tree is built
     - 405
     - 3,599,979
   * - tree-4-load
     - new cells may drive their whole capacitance limit
     - 303
     - 3,594,569
   * - tree-4-small
     - buffers ``buf_2``, ``buf_4`` and ``buf_8``
     - 341
     - 3,580,420
   * - tree-4-weak
     - buffers ``buf_2`` and ``buf_4`` (a leaf net at 2.97 ns)
     - 860
     - not kept, stopped
   * - tree-4-four
     - ``buf_4`` alone
     - 816
     - not kept, stopped
   * - tree-4-cluster
     - ``buf_4`` at the clusters, ``buf_4`` to ``buf_16`` above
     - 447
     - 3,571,959
   * - tree-4
     - ``buf_4`` at the clusters, ``buf_4`` and ``buf_8`` above
     - 370
     - 3,558,321

The tree builder picks the largest cell of its list for most cluster
drivers, whatever the slew aim or the wire values, so the fix is to name
the cluster driver. tree-4, with 120 ps as the slew aim, is kept: 38,755 um2
less than layout-8-r8 after the tree (+0.019 ns setup and +0.059 ns hold at
the tree stage).

layout-8-r9 and layout-8-r10: the base laid out with tree-4
------------------------------------------------------------

layout-8-r9 (commit ``cbfdcf0``) routed at 71.4% of the core and spread the
registers and macros over 0.252 ns at the slow corner, but the Cr chroma
pair's macros were clocked 39 ps after their earliest capture register.
The macro nets had aimed at the common target less 0.1 ns and the
channel's registers at the common target, each to the nearest 0.14 ns pad,
so that the two roundings could eat the lead. The macro nets are now
balanced after the register nets, against the measured insertion of their
own tap's free branch less 0.05 ns, one pad a pass while a whole pad fits
under that aim and then a slower branch buffer (``sg13g2_buf_4``) for what
is left, so that no macro is padded past it. layout-8-r10 is the base
laid out with that balance.

.. list-table::
   :header-rows: 1

   * - layout
     - tree stage setup / hold (ns)
     - global route setup / hold (ns)
     - routed setup / hold (ns)
     - spread, slow (ns)
     - spread, fast (ns)
     - trunk at the taps, slow / fast (ns)
     - utilization, routed
     - skew check
   * - layout-8-r9
     - +0.019 / +0.059
     - +0.195 / +0.083
     - +0.059 / +0.044
     - 0.252 (2.125 to 2.378)
     - not run (the check stops at the first failing corner)
     - not measured
     - 71.4%
     - FAIL (Cr chroma pair, -39 ps)
   * - layout-8-r10
     - +0.046 / +0.060
     - +0.221 / +0.085
     - +0.033 / +0.109
     - 0.307 (2.068 to 2.374)
     - 0.135 (0.889 to 1.024)
     - 0.089 / 0.051
     - 71.4%
     - pass

On layout-8-r10 every macro is ahead of its pair's earliest capture register
by 35 to 131 ps at the slow corner, but at the fast corner the two chroma
pairs keep only 1 and 0 ps: the lead was set on slow-corner estimates and
shrinks with the delays. Six of the nine macro nets still changed in the
eighth and last macro pass, so they may stand up to one more step ahead of
their aim than the balance intends. The clock network holds 4,985
buffers and 46 gate copies on 5,033 nets with 417,396 um of wire.
