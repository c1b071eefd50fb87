Runs
====

One row per run that reached a stage worth recording. WNS, TNS and hold are
at the slow corner with ``clk_core`` at 6.45 ns, the flow's repair target,
unless the row says otherwise. Synthesis slack uses ideal clocks and a
fan-out wire estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - synth-trial-32
     - synthesis, ``PIXELS_PER_CYCLE`` = 32
     - -1.290
     - -301.7
     - not timed
     - not routed
     - not routed
     - 3,648,184 (cells and macros)
   * - synth-trial-8
     - synthesis, ``PIXELS_PER_CYCLE`` = 8
     - -1.129
     - -171.4
     - not timed
     - not routed
     - not routed
     - 2,992,006 (cells and macros)

Records: ``trial-synthesis.rst``.
