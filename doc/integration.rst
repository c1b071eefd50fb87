Alghero-EC integration views
============================

``alghero_ec`` is handed to the chip as one routed block in IHP SG13G2, in
two revisions with the same netlist function, outline, pins, power grid
and clock tree. The base revision runs ``clk_core`` at 150 MHz and ships
first. The 155 MHz revision is the routed base after at most three timing
ECO rounds, which only resize cells, add or remove buffers, clone gates and
swap like pins. Signals use Metal1 to Metal5, the block's power grid uses
Metal5 and TopMetal1, and TopMetal2 is left to the chip. The deblocking
filter abuts the east edge, which therefore has no pins.

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk_core``
     - database
     - sign-off configuration
     - views
   * - base
     - 6.666 ns (150 MHz)
     - ``build/layout/6_final.odb``
     - ``signoff/alghero_ec.toml``
     - ``build/views/base``
   * - 155 MHz
     - 6.45 ns (155 MHz)
     - ``build/eco/final/alghero_ec.odb``, the last ECO round
     - ``signoff/alghero_ec_eco.toml``
     - ``build/views/eco``

Views
-----

``make views`` writes both revisions' views from their final databases,
and ``make views-check`` reads them back. The views follow each database as
it stands, so a layout or ECO round that is out of date must be rebuilt
first. Every file has the same name in both folders. A view is told apart
by its folder and, in Liberty, by its library name
(``alghero_ec_base_CORNER`` or ``alghero_ec_eco_CORNER``). The cell is
``alghero_ec`` in both.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``alghero_ec.gds``
     - the merged layout, top cell ``alghero_ec``
   * - ``alghero_ec.lef``
     - abstract: outline, signal pins with their antenna values, VDD and VSS
       pins, every used layer blocked over the die
   * - ``alghero_ec.v``
     - the routed netlist, scan chains included
   * - ``alghero_ec_func.sdc``, ``alghero_ec_shift.sdc``
     - each mode's constraints as sign-off reads them, at the revision's
       period, with the port budgets resolved against the extracted clock
       tree and without driving cells
   * - ``alghero_ec_model.sdc``
     - the functional constraints with ``scan_en`` free, from which the
       timing models are written
   * - ``alghero_ec_CORNER.lib``
     - timing model: port checks, clock-to-output arcs, clock tree delays,
       pin loads and limits
   * - ``alghero_ec_CORNER.spef``
     - parasitics of the routed block at that corner

The read-back loads the abstract with the three models, checks that both
give the same signal pins and times one input and one output through the
model at each corner. It then links the netlist with the kit's slow views
and applies each mode's SDC. A name that matches nothing, an unconstrained
endpoint, a missing output delay or any error fails it. Inputs without an
input delay are not reported, because the two resets are asynchronous and
are bounded by a maximum delay instead.

Corners
-------

Each timing model is written in a session that has only its own corner
loaded. With several corners in one session the fast model takes the slow
clock-to-output delays. The SDC has no ``set_driving_cell``, because the
model would count the slow library's buffer into every arc from an input.
The chip must give the real drivers at its own level.

.. list-table::
   :header-rows: 1

   * - corner
     - cell Liberty
     - SRAM Liberty
     - capacitance
   * - ``slow_1p08V_125C``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal rules + 12%
   * - ``typ_1p20V_25C``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal rules
   * - ``fast_1p32V_m40C``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - nominal rules - 12%

Extraction uses the technology LEF's via resistances. The models leave out
exceptions that end at a pin (``-to``) or pass one (``-through``), which
can make them tighter than the block. The only such exception at a port is
the 20 ns bound from the held read data to ``apb_prdata``. The models give
``apb_prdata`` arcs from ``clk_apb`` alone.

Pins
----

The figures below are read from the routed base (run layout-8-r4, the
layout of both revisions). Pins are placed next to the placed logic during
placement and are frozen for the ECO, so they hold for both revisions.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - north
     - Metal2
     - ``m_axi_*``, between 15% and 58% of the die width
     - 374
   * - west
     - Metal3
     - ``desc_*`` (34), ``cpl_*`` (18), above the status map
     - 52
   * - south
     - Metal2
     - clocks and resets (4) at 46% of the die width, APB (82) between
       30% and 41%, scan ports (34) between 1% and 43%
     - 120
   * - east
     -
     - none
     - 0

The die is 2665.44 x 1912.68 um. The AXI4 port has 53 pins for each address
channel, 133 for read data, 131 for write data and 4 for the write
response.

Supplies
--------

The supply pins VDD and VSS are the TopMetal1 straps, 2.2 um wide at a
75.6 um pitch (43 VDD and 44 VSS pin shapes in the abstract). The chip's
TopMetal2 straps must land on them and feed every strap. The block's
static drop is computed with the supply fed at these pins at the workload's
activity, and it is held to 3% of the supply on each rail. That 3% is the
block's own share. The drop in the chip's grid down to the TopMetal1 pins
adds to it and must be budgeted at the chip level. The block's measured drop
is in the figures below.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed on it
   * - ``clk_core``
     - 6.666 ns (base), 6.45 ns (155 MHz revision)
     - ``m_axi_*``, ``desc_*``, ``cpl_*``, ``scan_in[14:0]``,
       ``scan_out[14:0]``
   * - ``clk_apb``
     - 20 ns (50 MHz), both revisions
     - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``

The two clocks are asynchronous and both enter on the south edge. Every
``m_axi_*``, ``desc_*`` and ``cpl_*`` port has its own flip-flop next to
its pin. The delays below are the chip's share of the period, the same in
both revisions. They count from the mean clock arrival at the block's port
registers, which the chip must balance against the fabric and the frame
scheduler (Floorplan, clocking and power, section Clocking). The chip's
path to or from a port must therefore fit the maximum delay given, measured
from the mean arrival, and must not be shorter than the minimum.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay, max
     - output delay, max
     - min, both
   * - ``m_axi_*``
     - 4.2 ns
     - 4.2 ns
     - 0
   * - ``desc_*``, ``cpl_*``
     - 2.9 ns
     - 2.9 ns
     - 0
   * - ``apb_*``
     - 9.0 ns
     - 9.0 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - 40% of the period of their clock
     - 40% of the period of their clock
     - 0

The fabric budget is fixed in nanoseconds, which is 63% of the period in
the base and 65% in the 155 MHz revision. Outputs are timed with a load of
0.02 pF. The block's sign-off assumes an ``sg13g2_buf_4`` in front of every
input and clock. The models take the slew that the chip gives instead.

The port registers of each group are kept within 2% of the period or
0.3 ns of their mean clock arrival (3% or 0.5 ns where a macro is on the
path). The ``clk_core`` tree is the same in both revisions, since the ECO
round keeps its cells and wires as built. Its top is a designed trunk from
the pin to one tap a region (Floorplan, clocking and power, section
Clocking), and the regions are balanced against each other inside the
block, so the chip balances the block as one latency. The insertion delay
of each region on the routed base (layout-8-r17, ``make layout-taps``),
with the registers behind clock gates counted at their own clock pins, is:

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - slow corner, mean (range)
     - fast corner, mean (range)
   * - north band (fabric port registers, fetch unit)
     - 6,241
     - 2.372 ns (2.301 to 2.500)
     - 1.027 ns (0.989 to 1.086)
   * - centre column
     - 8,383
     - 2.417 ns (2.331 to 2.508)
     - 1.036 ns (0.996 to 1.086)
   * - pin channels and the status map's channel, macros included
     - 906
     - 2.380 ns (2.179 to 2.450)
     - 1.018 ns (0.936 to 1.056)
   * - open tops of the columns (scheduler port registers in the west)
     - 1,162
     - 2.370 ns (2.343 to 2.425)
     - 1.020 ns (1.005 to 1.046)
   * - feet of the columns
     - 1,908
     - 2.391 ns (2.239 to 2.487)
     - 1.029 ns (0.967 to 1.074)
   * - south band between the feet (APB side of ``clk_core``)
     - 956
     - 2.421 ns (2.353 to 2.497)
     - 1.042 ns (1.013 to 1.075)
   * - all ``clk_core`` registers and macros
     - 19,556
     - 2.396 ns (2.179 to 2.508)
     - 1.031 ns (0.936 to 1.086)

``clk_apb`` arrives at 0.907 ns at the slow corner and 0.379 ns at the
fast one, within 0.037 ns. The port register skew is 0.065 ns at the slow
corner in both revisions, and sign-off's mean ``clk_core`` arrival at the
port registers is 2.25 ns at the slow corner, 1.45 ns at the typical and
0.99 ns at the fast corner (``clk_apb`` 0.86, 0.54 and 0.36 ns), in runs
signoff-8-9 and signoff-eco-9.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
clock, which ``scan_mode`` bypasses (Alghero-EC specification, section
Clocks and resets). Inside the block the path from each reset pin to its
registers is bounded to 6.0 ns without clock latency, which is under the
core period of both revisions, and the reset pins have no hold check. The
chip therefore needs no timing relation between a reset and either clock.

.. list-table::
   :header-rows: 1

   * - reset
     - behaviour
   * - ``rst_core_n`` alone
     - every register returns to its reset value and the open picture is
       dropped. The AXI4 valid and ready outputs and ``cpl_valid`` stay low,
       and APB accesses complete at once with PSLVERR.
   * - ``rst_apb_n`` alone
     - the APB bridge returns to idle and the configuration is kept.
       PREADY is low during the reset.

After either reset the APB bridge exchanges a token with the core before it
takes an access, so the first access after a reset waits longer than any
other (Alghero-EC interface, section Registers, gives the figure). An access
that starts meanwhile waits for the token with PREADY low, and one during
which the bridge sees the core in reset ends with PSLVERR.

The fabric must reset the AXI4 port with ``rst_core_n`` as its ARESETn. A
core reset in mid-picture drops that picture, and the frame scheduler must
send it again from its first descriptor (Alghero-EC interface, section
Resets).

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_apb``, so
no chain mixes clocks. The tester shifts at 25 MHz (40 ns) on both clock
ports with ``scan_en`` and ``scan_mode`` at 1, and holds the resets steady.
``scan_en`` and ``scan_mode`` must be held at 0 in functional use.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops each
   * - 0 to 14
     - 1,302 or 1,303
   * - 15
     - 61

The lengths are those that run layout-8-r17 stitched: chains 0, 3, 7 and 11
hold 1,302 flip-flops, chains 1, 2, 4 to 6, 8 to 10 and 12 to 14 hold 1,303,
and chain 15 holds every ``clk_apb`` flip-flop. The ECO rounds neither add
nor remove a flip-flop, so the chains are the same in both revisions.

East edge
---------

The deblocking filter abuts the east edge. That edge has no signal pins,
and the abstract blocks every used layer over the whole die, so the filter
may route up to the edge but not into the block. The TopMetal1 straps run
north to south, so no supply shape crosses the east edge and the filter's
grid is joined to the block's only through the chip's TopMetal2. The
rows end 10.08 um inside the east die edge and the macros of the east
column 30.14 um inside it (routed layout of run layout-8-r4). The spacing of the two blocks' shapes
across the edge has not been checked by a DRC run of the abutted pair.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - 155 MHz revision
   * - setup slack, func, slow corner
     - +0.235 ns at 6.666 ns (signoff-8-4)
     - +0.015 ns at 6.45 ns (signoff-eco-3)
   * - hold slack, fast corner
     - +0.114 ns (signoff-8-4)
     - +0.114 ns (signoff-eco-3)
   * - static drop, worst rail
     - 0.167%, 2.00 mV (signoff-8-4)
     - 0.172%, 2.07 mV (signoff-eco-3)
   * - mean clk_core arrival at the slow corner, port register skew
     - 2.25 ns, 0.450 ns (signoff-8-4)
     - 2.25 ns, 0.452 ns (signoff-eco-3)
