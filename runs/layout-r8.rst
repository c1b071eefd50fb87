Routed repair on sign-off's parasitics
======================================

Both runs lay out the frozen netlist (``build/synth/alghero_ec.v``) in the
2882.88 x 2060.10 um core, from the same clock tree. ``layout-r7`` is the
flow as it stood, and ``layout-r8`` repairs the routed design on wires
extracted as sign-off extracts them. Sign-off's slack, electrical and clock
checks (``--only``) were run on both.

Load limits
-----------

Sign-off found seven output pins over the 300 fF limit of the slow corner
on ``layout-r7``, repair buffers and chroma capture registers that drive
long wires out of the SRAM columns:

::

   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
   u_window.chroma_read_data[29]$_DFF_P_/Q 325.7 fF (at most 300),
   rebuffer8545/X 321.2 fF (at most 300)

The flow extracted the routed design with the platform's rules as they
are. Sign-off extracts with the same rules, but scales every capacitance
by 1.12 at the slow corner and 0.88 at the fast one, and uses the LEF's via
resistances (20 ohm for Via1 to Via4), where ``setRC.tcl`` has set 2 ohm
for the estimates. The routed repair only buffers and resizes for load
when its own extraction finds a pin at or over a limit, and these nets read
under 290 fF there. This is why the earlier load margins of 10% and 20%
changed nothing. A margin is taken off each pin's limit, not added to the
net, and it is only applied once some pin breaks the limit itself. The
placement repair, which did hold a margin, ran before these buffers
existed. They come from setup repair after the clock tree, which keeps no
load margin. They are not under ``set_dont_touch``, which covers the port
buffers alone.

The flow now writes two copies of the rules with the capacitance scaled
for each corner and restores the LEF's via resistances before the routed
repair. The repair then runs three passes:

#. setup and load limits on the slow corner's wires,
#. hold on the fast corner's wires, because the larger drivers of the
   first pass speed up the luma write data into the SRAMs,
#. setup and load limits on the slow corner's wires again, because the
   hold delay cells of the second pass loaded seven long nets past their
   limits.

A trial with the first two passes left six pins at up to 360 fF by the
flow's own scaled extraction. The routed report now times each corner on its
own extraction (``5_route_slow.spef``, ``5_route_fast.spef``) and lists
the pins over a limit in ``5_route_limits.rpt``, which is empty for
``layout-r8``. Sign-off agrees:

::

   PASS  electrical   19 of 19 items passed, 462 s
   capacitance/func/slow_1p08V_125C: 0 pins over; worst
   u_window.chroma_read_data[69]$_DFF_P_/Q 294.1 fF (at most 300)

Luma read path
--------------

The luma read path is the SRAM's 5.45 ns clock-to-output straight into its
capture register, so only the clock can change its slack. Sign-off gave
it +0.193 ns at 6.666 ns in ``layout-r7``, which is about 0.02 ns short at
6.45 ns. The first pass of the repair may now move the clocks of late
registers for a narrow miss. It changed the clocks of 15 late registers,
which closed the path on the slow corner's wires:

::

   2.600    2.600   clock network delay (propagated)
   5.450    8.050 ^ u_window.g_luma[0].u_bank.u_macro/A_DOUT[44]
   2.118    8.568   clock network delay (propagated)
   0.061    8.429   clock reconvergence pessimism
            0.055   slack (MET)

Sign-off now gives that path +0.282 ns at 6.666 ns, which is about
+0.07 ns at 6.45 ns. The SRAM clock pins still arrive about 0.5 ns after
the capture registers' clock pins. A shared clock branch for each pair's
SRAMs and capture registers was not tried.

Results
-------

Sign-off times ``clk_core`` at 6.666 ns. The flow's figures are at 6.45 ns
on the slow corner's wires for setup and the fast corner's for hold, with
the 0.1 ns SRAM hold margin included.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-r7
     - layout-r8
   * - sign-off load, slow corner
     - fails, 7 pins over, worst 325.7 fF
     - passes, worst 294.1 fF
   * - sign-off setup, slow corner
     - +0.193 ns, luma read
     - +0.282 ns, luma read
   * - sign-off hold, fast corner
     - +0.090 ns
     - +0.090 ns
   * - sign-off clock slew at the typical corner
     - 131.8 ps
     - 131.8 ps
   * - sign-off port register skew
     - 0.303 ns
     - 0.303 ns
   * - flow setup at 6.45 ns
     - +0.031 ns (nominal wires)
     - +0.055 ns
   * - flow hold
     - +0.082 ns (nominal wires)
     - +0.025 ns
   * - cell and macro area (um2)
     - 4,231,897
     - 4,233,925

The router reports no violations and the antenna check finds none in
either run.

Not checked
-----------

Only the slack, electrical and clock checks of sign-off were run. The
equivalence of the routed netlist with the RTL, DRC, LVS, IR drop and
power were not. The flow's figures for ``layout-r7`` come from the nominal
extraction and were not timed again on the scaled wires.
