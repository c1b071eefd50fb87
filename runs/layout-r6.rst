Routed layout
=============

This record covers the last floorplan changes (``layout-r4`` and
``layout-r5``), the first route of that floorplan and the flow that made the
layout in ``build/layout`` (``layout-r6``): DEF, GDS merged with the macros'
layouts, and the routed netlist. The netlist is the synthesis of the RTL as
it stood at the time (145,699 cells, 24,390 registers, MD5 ``7eec6dc5``).
The flow repeats exactly: two runs of an earlier version of it from this
netlist gave byte-identical final DEFs.

Floorplan
---------

Two changes cleared the last congestion of ``layout-r3``. The macro columns
stand 20 um in from the core edge, with soft placement blockages between
them and the edge and along their inner sides, which gives the channels a
way out at their outer ends and the nets beside the columns room to run
(``layout-r4``). The edge cache and output buffer channel grows from 110 to
170 um, since about 700 nets leave it (``layout-r5``).

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - demand over adjusted capacity (tracks)
     - global route
   * - layout-r1
     - -0.175
     - 21,246
     - fails
   * - layout-r3
     - +0.489
     - 794
     - fails
   * - layout-r4
     - +0.484
     - 418 on 270 gcell edges, within free tracks
     - passes
   * - layout-r5
     - +0.420
     - 132 on 108 gcell edges, within free tracks
     - passes

Route of layout-r5
------------------

The first route reached a clean detailed route at +0.106 ns (extracted)
after one change: hold delay cells added at global route had left an output
buffer data pin 0.19 ns short of setup, so setup and hold are repaired twice
there. That run also showed that the extra 0.1 ns of hold margin at the
SRAM clock pins had never been applied: the pin query used a cell property
that matches nothing, and the timer only warned. With the query fixed, hold
repair after the tree treats 605 endpoints instead of 475, and the routed
design was 0.38 ns short on a chroma select that a ``sg13g2_buf_1`` drives
over a long wire:

::

   1.225    5.224 ^ fanout48877/X (sg13g2_buf_1)
   1.956    7.181 v _177745_/Y (sg13g2_a22oi_1)
            -0.382   slack (VIOLATED)

Timing is therefore repaired once more on the routed and extracted design,
which closed that path in one round without router violations.

Sign-off findings
-----------------

Sign-off's slack, electrical and clock checks (``--only``) were run on each
routed layout. On the final one they give:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at 6.666 ns, slow corner
     - +0.109 ns, ``u_chroma.sample_offset[0]`` to ``u_chroma.row_cb[8][1]``
   * - hold, fast corner
     - +0.067 ns, inside ``u_sequencer.u_edge_cache``
   * - clock slew at the typical corner
     - 139.9 ps at most (limit 150 ps)
   * - port register skew, ``clk_core``
     - 0.227 ns (limit 0.5 ns)
   * - load, slow corner
     - fails: 3 pins over 300 fF

Sign-off's slow-corner timing is about 0.19 ns worse than the flow's on the
chroma select path, so at 6.45 ns that path would be about 0.1 ns short by
sign-off's extraction. It extracts with the kit's rules and 12% more
capacitance at the slow corner, where the flow uses the platform's rules as
they are.

The three pins over the load limit are ``sg13g2_buf_1`` repair buffers east
of the west column (``rebuffer8392`` at 315.3 fF is the worst; up to 9%
over in earlier layouts). Each drives one luma write-data bit into both west
luma channels, about 1.4 mm of wire, which the flow's extraction reads at
290 fF. Load margins of 10 and 20% in the repairs did not remove them and
were taken out again.

Two earlier findings are closed. In one layout a repair had taken out the
buffers of two ports (``m_axi_wready``, ``scan_in[11]``), so the port
buffers are kept under ``set_dont_touch`` from the end of placement. The
first routed layout had three capture-register clock pins at 165 ps of
slew at the typical corner, which later layouts do not.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell and macro area (um2)
   * - placement (ideal clocks)
     - +0.420
     - 0.0
     - not timed
     - 4,067,434
   * - clock tree
     - +0.016
     - 0.0
     - +0.056
     - 4,139,201
   * - global route
     - -1.029
     - -10.7
     - +0.087
     - 4,175,306
   * - routed, extracted
     - +0.081
     - 0.0
     - +0.103
     - 4,176,124

The global-route figures are taken after the incremental route that
follows the last repairs, and the routed repair recovers them. The worst
routed endpoints are luma capture registers and AXI input slices:

::

   u_window.luma_read_data[127]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.82    7.74    0.08 (MET)
   u_fetch.u_read_data.m_data[75]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.79    7.69    0.10 (MET)
   u_fetch.u_write_address.m_data[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.79    7.67    0.12 (MET)

The read path is the macro's 5.45 ns clock-to-output straight into the
capture register. Its margin is set by the clock: the macro's clock pin
arrives at 2.29 ns (late) and the capture register's at 1.84 ns (early),
with only 0.05 ns of common-path credit, because the tree joins the two
near its root. Hanging each pair's clock pins and capture registers on a
shared branch would recover most of that. The AXI paths carry the fabric's
4.2 ns input budget. No logic path misses the period by construction.

Slack is at the slow corner with ``clk_core`` at 6.45 ns, OCV and
uncertainty in. Hold is the worst of both corners with the SRAM margin
included. The router reports no violations, and the antenna check finds
none after repair.

Not checked
-----------

The equivalence of the routed netlist with the RTL was not run (the RTL has
changed since this netlist was synthesized). The kit's DRC and LVS decks,
the stricter antenna deck for the macro pins, IR drop and the power figure
were not run.
