Power estimate with inferred clock gates
========================================

Synthesis can infer a clock gate (``sg13g2_slgcp_1``) from the enables of
up to eight registers, and layout then places one ``sg13g2_buf_4`` behind
every inferred gate, so that the gate drives that buffer alone and the
buffer drives the registers. The trial netlist vK holds 1,739 inferred
gates, 334 of them behind one of the three unit gates, over 12,476 of the
19,597 registers. ``scripts/gate_duty.py`` measured the duty of every gate
on the workload (29,352 ``clk_core`` edges after the reset release), and
the unit gates open on 0.889 (predict), 0.100 (chroma) and 0.000 (spatial)
of the edges. This record estimates the power that release 1.2's base at
150 MHz would draw with those gates, and lists the register words whose
gates save nothing.

Method
------

A gate with n registers and duty d stops their clock on the edges where it
is shut. Behind a unit gate of duty D the registers already see only D of
the edges, so the share stopped is D - d, and D is 1 for a gate on the free
clock. A stopped edge saves the register's clock pin energy E_reg and the
register's share p_leaf of the leaf cluster buffers' power. The gate in
turn draws E_shut on each edge that it sees shut and E_open on each edge
that it passes. E_open includes the internal energy of its ``GCLK`` output
into one ``sg13g2_buf_4`` input. At f = 150 MHz a gate saves::

   S = n (D - d) (E_reg f + p_leaf) - f ((D - d) E_shut + d E_open)

A gate with S <= 0 is left out. Its registers' RTL words (the register
name without the bit index and the synthesis suffix) go on the list of
enables to leave ungated, provided that every gate holding a bit of the
word is left out. The reachable power is the total of release 1.2's
instance power table less the sum of S over the gates kept.

The energies come from the typical Liberty (``typ_1p20V_25C``), as the
rise plus fall energy of the ``CLK`` pin groups, interpolated in the clock
slew. E_reg is the mean of the two states in which the register holds its
data in functional mode (``SCE`` low, ``RESET_B`` high, D equal to Q). The
gate's ``CLK`` pin has one unconditional group, so shut and open differ
only by the output table, read at the 3.70 fF input of ``sg13g2_buf_4``.
The leaf slew is taken as 0.08 ns, between the 55.0 ps that sign-off
measured at the register pins and the 120 ps that the tree aims at.

.. table:: Clock energy a cycle, typical corner

   ===============  ======================  ==========  ===========================
   clock slew (ns)  register, data held     gate shut   gate open, one buf_4 input
   ===============  ======================  ==========  ===========================
   0.05             21.52 fJ                14.89 fJ    29.17 fJ
   0.08             21.26 fJ                14.67 fJ    28.78 fJ
   0.12             21.14 fJ                14.57 fJ    28.60 fJ
   ===============  ======================  ==========  ===========================

At 0.08 ns the register draws 20.95 fJ with D = Q = 0 and 21.56 fJ with
D = Q = 1. The 21.5 fJ given in the architecture's register clock gating section is the held-data mean at 0.055 ns (21.48 fJ),
the slew of release 1.2; at 0.08 ns it is 21.26 fJ, 1.1% lower. The 3,462
leaf cluster buffers (``clkbuf_leaf_*``) draw 33.852 mW over the 19,597
registers (19,334 ``sg13g2_sdfrbpq_1`` and 263 ``sg13g2_sdfrbpq_2``), so
p_leaf is 1.727 uW.

Result
------

.. table:: Release 1.2 base and the estimate with inferred gates, 150 MHz, workload

   ===============================  ===========  ===========================
   figure                           release 1.2  with the gates kept
   ===============================  ===========  ===========================
   power                            197.455 mW   152.996 mW
   inferred gates                   0            1,572 (167 left out)
   registers behind inferred gates  0            11,186 (1,290 left out)
   ===============================  ===========  ===========================

The saving of 44.459 mW is 31.126 mW of register clock pins and 16.861 mW
of leaf buffers, less 3.528 mW drawn by the gates. The estimate is 5.0 mW
under the goal of 158 mW. Between 0.05 and 0.12 ns of leaf slew it moves
from 152.660 to 153.141 mW, and every slew keeps the same 1,572 gates.

The 167 gates left out are of two kinds. The 73 gates of the spatial unit
sit behind the spatial unit gate, which never opens on the workload, so
their saving is exactly zero. On a workload that runs the spatial fill
they would save power. The other 94 gates, in the AXI skid buffers of the
fetch and order units, pass more than 0.999 of the edges and would cost
0.406 mW. The list holds 20 words, and no word has bits on both sides:

.. list-table:: Words left ungated
   :header-rows: 1

   * - unit
     - words
   * - fetch
     - ``u_fetch.u_read_address.m_data``, ``u_fetch.u_read_address.m_valid``,
       ``u_fetch.u_read_address.skid_data``, ``u_fetch.u_read_data.m_data``,
       ``u_fetch.u_read_data.m_valid``, ``u_fetch.u_read_data.skid_data``,
       ``u_fetch.u_write_address.m_data``, ``u_fetch.u_write_address.m_valid``,
       ``u_fetch.u_write_address.skid_data``, ``u_fetch.u_write_data.m_data``,
       ``u_fetch.u_write_data.m_valid``, ``u_fetch.u_write_data.skid_data``
   * - order
     - ``u_order.u_cpl_skid.m_data``, ``u_order.u_cpl_skid.m_valid``,
       ``u_order.u_cpl_skid.skid_data``, ``u_order.u_desc_skid.m_data``,
       ``u_order.u_desc_skid.m_valid``
   * - spatial
     - ``u_spatial.fill_edges``, ``u_spatial.row``, ``u_spatial.write_data``

The list is written one word a line, after a comment line that names the
script and its inputs, to ``ungated.txt`` beside vK's duty table.

Sign-off's register energy
--------------------------

Sign-off's power check charges a register's clock about twice the
Liberty's energy, because it adds the unconditional ``CLK`` group to the
group of the register's state. One ``sg13g2_sdfrbpq_1`` with D = Q = 0,
timed alone in OpenSTA at 6.666 ns with 0.08 ns of clock slew, gives::

   Internal    Switching      Leakage        Total
   6.340744e-06 0.000000e+00 6.561890e-10 6.341400e-06 r

which is 42.27 fJ a cycle, the sum of the state's 20.95 fJ and the
unconditional group's 21.31 fJ. On release 1.2 the free-running
``sg13g2_sdfrbpq_1`` registers draw a median of 6.431 uW of internal power
(42.87 fJ a cycle), against 43.02 fJ from the two groups at 0.055 ns. The
gate's ``CLK`` pin has no state groups and is charged once. Measured by the
same check, the register part of the saving doubles: the gates would save
75.665 mW and the base would draw 121.790 mW. The 197.5 mW of release 1.2
is in the check's terms, so the goal is likely met with more margin on
sign-off's figure than the estimate from the Liberty shows. Which of the
two energies holds in silicon is not settled here.

Not counted
-----------

- The branch trees above the gates. The model lets the whole leaf power
  of a register follow its clock edges, while the leaf buffers in front of
  the gates keep switching at the parent's rate. Half of the leaf power is
  internal (16.919 of 33.852 mW). If every leaf buffer in front of a gate
  kept its internal power, about 8.4 mW of the leaf saving would be lost
  and the estimate would rise to about 161.4 mW, above the goal. The margin
  therefore depends on the clock tree builder regrouping its leaves around
  the gates.
- The balance pads that the tree needs for the gates' insertion delay.
- The enable multiplexers that the gates replace (synthesis keeps none),
  whose data power is a further saving inside the 10.4 mW of logic.
- Data power, which follows activity and is unchanged: register outputs,
  logic and macros.
- The net from each gate to its buffer. Its 3.7 fF of pin charge about
  0.09 mW over the kept gates' open edges, and its wire is not known.
- p_leaf is averaged over every register, the gated ones included. Over
  the free ``clk_core`` leaves alone it is 1.880 uW (26.765 mW over 14,239
  registers), which would give about 151.5 mW.
- The 263 ``sg13g2_sdfrbpq_2`` registers are taken at the energy of
  ``sg13g2_sdfrbpq_1``. Glitch power and the slow and fast corners are left
  out, as in the record Power at release 1.2, and the duties are those of
  the trial netlist vK on the workload alone.

Generated report
----------------

The report below was generated with::

   python3 scripts/gating_estimate.py /var/cache/alghero-ec/duty-work/vK/gate_duty.tsv \
       --netlist /var/cache/alghero-ec/exp/vK/alghero_ec.v \
       --liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       --power build/signoff/alghero_ec/power/instances.tsv \
       --ungated /var/cache/alghero-ec/duty-work/vK/ungated.txt

and is included as the script wrote it. ``tests/gating_estimate/run.sh``
runs the script on five hand-made gates and shows it refusing a gate
missing from the netlist and a slew outside the Liberty tables.

Generated by scripts/gating_estimate.py from /var/cache/alghero-ec/duty-work/vK/gate_duty.tsv, /var/cache/alghero-ec/exp/vK/alghero_ec.v, /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib and build/signoff/alghero_ec/power/instances.tsv.

Clock 150 MHz, leaf clock slew 0.08 ns. Each inferred gate with n registers, duty d and parent duty D (the duty of the gate in front of it, else 1) saves n (D - d) (E_reg f + p_leaf) - f ((D - d) E_shut + d E_open). A gate that saves nothing is left out, and so are the words whose every gated bit sits behind such a gate.

.. table:: Clock energy a cycle, typical corner

   ===============  ========================  ==============  =========================  ====================================
   clock slew (ns)  register, data held (fJ)  gate shut (fJ)  gate open, one buf_4 (fJ)  register as sign-off charges it (fJ)
   ===============  ========================  ==============  =========================  ====================================
   0.05                                21.52           14.89                      29.17                                 43.10
   0.08                                21.26           14.67                      28.78                                 42.57
   0.12                                21.14           14.57                      28.60                                 42.34
   ===============  ========================  ==============  =========================  ====================================

.. table:: Estimate

   ================================================  ============================
   figure                                                                   value
   ================================================  ============================
   register clock energy, D = Q = 0 and D = Q = 1              20.95 and 21.56 fJ
   load of the open gate (buf_4 input)                                    3.70 fF
   leaf cluster buffers                                          3,462, 33.852 mW
   registers of the power table                                            19,597
   p_leaf, leaf power a register                                         1.727 uW
   base power, power table total                                       197.455 mW
   inferred gates                                         1,739, 12,476 registers
   gates kept                                                               1,572
   registers gated                                                         11,186
   saving                                                               44.459 mW
   reachable power                                                     152.996 mW
   gates left ungated                                        167, 1,290 registers
   words left ungated                                                          20
   words with bits on both sides                                                0
   saving, register as sign-off charges it           75.665 mW (1,572 gates kept)
   reachable power, register as sign-off charges it                    121.790 mW
   ================================================  ============================

.. table:: Inferred gates by unit

   =============  =====  =========  ==========  ===============  ==========  ==============  ===========
   unit           gates  registers  gates kept  registers gated  gates left  registers left  saving (mW)
   =============  =====  =========  ==========  ===============  ==========  ==============  ===========
   sequencer        586      4,480         586            4,480           0               0       20.676
   fetch            603      4,060         518            3,414          85             646       14.726
   order            194      1,191         185            1,127           9              64        5.091
   predict          204      1,607         204            1,607           0               0        3.304
   regfile           20        104          20              104           0               0        0.467
   chroma            57        440          57              440           0               0        0.130
   several units      2         14           2               14           0               0        0.064
   spatial           73        580           0                0          73             580        0.000
   -------------  -----  ---------  ----------  ---------------  ----------  --------------  -----------
   total          1,739     12,476       1,572           11,186         167           1,290       44.459
   =============  =====  =========  ==========  ===============  ==========  ==============  ===========

.. table:: Inferred gates by duty

   ==========  =====  =========  ==========  ==========  ==============  ===========
   duty        gates  registers  gates kept  gates left  registers left  saving (mW)
   ==========  =====  =========  ==========  ==========  ==============  ===========
   [0.0, 0.1)  1,465     10,354       1,392          73             580       42.297
   [0.1, 0.2)      6         44           6           0               0        0.172
   [0.2, 0.3)     37        288          37           0               0        1.016
   [0.3, 0.4)      1          6           1           0               0        0.013
   [0.4, 0.5)     17        127          17           0               0        0.303
   [0.5, 0.6)      2         14           2           0               0        0.020
   [0.6, 0.7)    117        933         117           0               0        0.638
   [0.7, 0.8)      0          0           0           0               0        0.000
   [0.8, 0.9)      0          0           0           0               0        0.000
   [0.9, 1.0]     94        710           0          94             710        0.000
   ==========  =====  =========  ==========  ==========  ==============  ===========

.. table:: Estimate against the leaf clock slew

   ===============  ==========  ===========  ====================
   clock slew (ns)  gates kept  saving (mW)  reachable power (mW)
   ===============  ==========  ===========  ====================
   0.05                  1,572       44.795               152.660
   0.08                  1,572       44.459               152.996
   0.12                  1,572       44.314               153.141
   ===============  ==========  ===========  ====================

Registers behind the unit gates
-------------------------------

The first layout with these gates (layout-8-r11) placed the 261 inferred
gates that sit behind the predict and chroma unit gates on branches with
two gates in series. Those branches were the latest of the tree, and the
balance padded every other leaf net up to them (971 pad buffers, against
365 in release 1.2). Since each pad buffer draws about 10.8 uW at the
workload (release 1.2's table), the registers behind the three unit gates
are now left ungated. The estimate above loses their 3.434 mW (predict
3.304 mW, chroma 0.130 mW), so the reachable figure becomes 156.4 mW,
still under the 158 mW goal.

Rerun on the final netlist
--------------------------

Run estimate-final repeats the estimate on the final synthesized netlist,
whose 1,310 inferred gates clock 9,137 registers, none of them behind a
unit gate. The duties are those that ``scripts/gate_duty.py`` measured on
that netlist over the same workload (``build/duty-final/gate_duty.tsv``,
see ``gating-8.rst``). Like the rest of this record, the result is an
estimate from the typical corner's Liberty tables at a leaf slew of
0.08 ns, not a sign-off figure.

Release 1.2's instance power table was no longer in any build folder and
had to be rebuilt. Commit ``1eedeca`` was cloned beside the project with the
locked limits copied in and a build folder of its own. ``make layout`` ran
synthesis and the base layout, whose stages gave the slacks of release 1.2
(``stage 5_route: wns 0.033 ns, tns 0.0 ns, hold 0.109 ns``), and sign-off's
power check alone was run on the result with four jobs (``--only power``)::

   PASS  power        4 of 4 items passed, 353 s
   figures: power_mw=197.45

The total is 197.455 mW, and every figure of the check's ``report.json``
and every kind that ``scripts/power_groups.py`` gives from its instance
table equals those of signoff-8-5 in ``power-1.2.rst``.
``scripts/gating_estimate.py`` was then run on the final duty table and
netlist with the typical Liberty (``sg13g2_stdcell_typ_1p20V_25C.lib``) and
the rebuilt instance table, and wrote its report and word list to a scratch
folder. ``power/ungated.txt`` was not rewritten.

.. table:: Estimate on vK and on the final netlist, 150 MHz, workload, typical corner

   ================================================  ==========  ==========
   figure                                            vK          final
   ================================================  ==========  ==========
   inferred gates                                    1,739       1,310
   gates with S <= 0                                 167         0
   registers behind the gates kept                   11,186      9,137
   words to leave ungated                            20          0
   saving                                            44.459 mW   41.018 mW
   reachable power                                   152.996 mW  156.437 mW
   reachable power, register as sign-off charges it  121.790 mW  127.852 mW
   ================================================  ==========  ==========

Every gate of the final netlist saves power by the estimate's own method,
and the rerun's list of words to leave ungated is empty. The smallest saving
is 7.52 uW, at ``clockgate$_1203`` (two registers of
``u_sequencer.front_side``, duty 0.009). The gate with the highest duty,
``clockgate$_1208`` (eight registers of ``u_fetch.u_refill.receive_column``,
duty 0.637), still saves 10.74 uW. A gate of two registers breaks even at a
duty of 0.639 and one of eight at 0.896. No gate is left out at leaf slews
of 0.05 and 0.12 ns either (156.126 and 156.572 mW reachable), nor with the
register charged as sign-off charges it.

The 20 words of ``power/ungated.txt`` cannot be judged from the final
netlist, because none of them has an inferred gate there. The 17 skid buffer
words of the fetch and order units are on the free ``clk_core``, and the
three spatial words sit behind the spatial unit gate alone. The duty table
therefore has no gate duty for them. Only a netlist that gates them again,
with duties measured on it, can show whether they are still not worth a
gate.

The reachable 156.437 mW agrees to 0.007 mW with the vK estimate amended
for the registers behind the unit gates (152.996 mW plus 3.434 mW, that is
156.430 mW). By unit, the sequencer, order and register file gates and the
two gates over several units save exactly what they saved in vK. The fetch
unit has 517 gates over 3,412 registers against 518 over 3,414, which
accounts for the difference.

Sign-off measured 148.537 mW for the final base (signoff-8-6,
``power-8-r14.rst``), 7.900 mW under this estimate and 20.685 mW over the
variant that charges the register as sign-off does. The change that
sign-off measured from release 1.2 splits differently from the estimate's
terms:

.. table:: Saving by term, mW

   =====================================  ==============  ==========================
   term                                   estimate-final  signoff-8-5 to signoff-8-6
   =====================================  ==============  ==========================
   registers                              28.512          48.240
   clock tree buffers                     15.445          5.542
   clock gates                            -2.939          -6.046
   other logic                            not counted     1.260
   hold cells, macros, unit gate copies   not counted     -0.077
   total                                  41.018          48.918
   =====================================  ==============  ==========================

The sign-off column comes from the tables by kind in ``power-1.2.rst`` and
``power-8-r14.rst``, whose rounding leaves 0.001 mW between its rows and
its total. The clock tree saves about a third of the leaf term, because the
balance pads and the branches above the gates keep running, and the 2,412
gates and copies cost twice what the 1,310 gates of the model cost. Scaled
by those two measured ratios (0.359 on the leaf term, 2.06 on the gate
term), with the Liberty's register energy, every gate still saves, the
least again ``clockgate$_1203`` at 2.98 uW. This scaling is a rough check
outside the script and was not run against sign-off gate by gate.

The rebuilt layout was judged by sign-off's power check alone, and no other
check was run on it. vK's duty table is no longer in the cache, and the two
estimates are compared by unit, not gate by gate.
