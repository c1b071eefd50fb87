Layout runs
===========

Each run is a make call of the layout stages on the netlist named. Runs marked
trial used a throwaway netlist synthesized in the build folder from stand-in
RTL with the block's ports, hierarchy and 15 macros (76,681 cells, 9,917
flops), because the project RTL had not landed. Their timing says little about
the design and their routing only shows how the floorplan copes with the
macro channels. WNS, TNS and hold are at the slow corner with ``clk_core`` at
6.45 ns, before extraction.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - trial-1
     - trial
     - clock tree, global route failed
     - -0.829
     - -58.3
     - 0.053
     - 16% of the die over capacity, 290% peak
     - not run
     - 2,656,005
   * - trial-2
     - trial
     - clock tree, global route failed
     - -0.891
     - -93.1
     - 0.063
     - 17% of the die, 332% peak
     - not run
     - 2,656,005
   * - trial-3
     - trial
     - clock tree, global route failed
     - -0.986
     - -266.8
     - 0.051
     - 38% of the die, 1015% peak
     - not run
     - 2,681,127

The three trial runs are described in ``trial-global-route.rst``.
