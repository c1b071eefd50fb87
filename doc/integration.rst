Alghero-EC integration views
============================

``alghero_ec`` is handed to the chip as one routed block of 2903.04 x
2082.78 um in IHP SG13G2. Signals use Metal1 to Metal5, the block's power
grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip. The
deblocking filter abuts the east edge, which therefore has no pins.

Views
-----

``make views`` writes the views from the final layout database to
``build/views``, and ``make views-check`` reads them back. The views follow
the layout as it stands, so the layout must be rebuilt first when it is out
of date.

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
   * - ``alghero_ec.sdc``
     - the layout's constraints, without driving cells
   * - ``alghero_ec_CORNER.lib``
     - timing model: port checks, clock-to-output arcs, clock tree delays,
       pin loads and limits
   * - ``alghero_ec_CORNER.spef``
     - parasitics of the routed block at that corner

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

Extraction uses the technology LEF's via resistances. The SDC times
``clk_core`` at 6.45 ns, the period of the 155 MHz revision. It holds
``scan_mode`` at 0 and leaves ``scan_en`` free, so the models also carry
the scan shift arcs.

The model leaves out exceptions that end at a pin (``-to``) or pass one
(``-through``), which can make it tighter than the block. The only such
exception at a port is the 20 ns bound from the held read data to
``apb_prdata``. The model gives ``apb_prdata`` arcs from ``clk_apb`` alone.

Pins
----

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
west edge. The AXI4 port alone has 374 pins: 53 for each address channel,
133 for read data, 131 for write data and 4 for the write response.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``m_axi_*``, between 15% and 85% of the die width
     - 374
   * - west
     - ``desc_*``, ``cpl_*``, above the status map
     - 52
   * - south
     - clocks and resets at the centre, APB west of them, scan ports
     - 120
   * - east
     - none
     - 0

The supply pins VDD and VSS are the TopMetal1 straps, 2.2 um wide at a
75.6 um pitch. The chip's TopMetal2 straps must land on them. The block's
static drop is computed with the supply fed at these pins and is within 3%
on each rail (Floorplan, clocking and power, section Power).

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed on it
   * - ``clk_core``
     - 6.666 ns (150 MHz), 6.45 ns (155 MHz) after the ECO
     - ``m_axi_*``, ``desc_*``, ``cpl_*``, ``scan_in[14:0]``,
       ``scan_out[14:0]``
   * - ``clk_apb``
     - 20 ns (50 MHz)
     - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``

The two clocks are asynchronous. Both enter on the south edge. Every
``m_axi_*``, ``desc_*`` and ``cpl_*`` port has its own flip-flop next to
its pin. The delays below are the chip's share of the period. They count
from the mean clock arrival at the port registers, which the chip balances
against the fabric (Floorplan, clocking and power, section Clocking).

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

Outputs are timed with a load of 0.02 pF. The block's sign-off assumes an
``sg13g2_buf_4`` in front of every input and clock. The models take the
slew that the chip gives instead.

The figures below are read from the models of the current layout, at zero
input slew and the smallest load. Insertion delay is the ``clk_core`` clock
tree path from the pin to the registers. Input hold is the time that
``m_axi_rvalid`` must stay after the clock edge at the block's pin.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, min to max
     - minimum period
     - ``clk_core`` to ``m_axi_arvalid``
     - input hold at ``m_axi_rvalid``
   * - ``slow_1p08V_125C``
     - 2.02 to 2.49 ns
     - 6.48 ns
     - 2.88 ns
     - 1.45 ns
   * - ``typ_1p20V_25C``
     - 1.28 to 1.61 ns
     - 3.98 ns
     - 1.82 ns
     - 0.95 ns
   * - ``fast_1p32V_m40C``
     - 0.87 to 1.12 ns
     - 2.60 ns
     - 1.23 ns
     - 0.67 ns

The slow minimum period comes from the luma SRAM read path
(``u_window.luma_read_data``), which has -0.03 ns of slack at 6.45 ns with
the 12% capacitance. It is below the 6.666 ns of the 150 MHz revision.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
clock, which ``scan_mode`` bypasses (Alghero-EC specification, section
Clocks and resets). Inside the block the path from each reset pin to its
registers is bounded to 6.0 ns without clock latency, and the reset pins
have no hold check. The chip therefore needs no timing relation between a
reset and either clock.

The fabric must reset the AXI4 port with ``rst_core_n`` as its ARESETn. A
core reset in mid-picture drops that picture, and the frame scheduler must
send it again from its first descriptor (Alghero-EC interface, section
Resets). ``scan_en`` and ``scan_mode`` must be held at 0 in functional use.
