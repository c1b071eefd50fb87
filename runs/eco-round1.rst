ECO round 1
===========

Round 1 (``eco/round1.tcl``) starts from the routed base of round 0 and
repairs setup at 6.45 ns on the flow's extraction by sizing, buffering,
unbuffering, pin swaps and cloning, with registers and both clock trees
held. The base met 6.45 ns by +0.034 ns there and by +0.104 ns on sign-off's
extraction, so the round aims at a margin of 0.1 ns to hold that margin
whichever extraction times it. Only the touched nets were routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - round 0
     - round 1
   * - WNS at 6.45 ns, flow's extraction (ns)
     - +0.034
     - +0.113
   * - TNS (ns)
     - 0.0
     - 0.0
   * - hold (ns)
     - +0.066
     - +0.066
   * - instances changed (of 132,152)
     -
     - 13 resized, 5 of them moved (0.01%)
   * - largest register move
     -
     - 0.00 um (no register touched)
   * - router violations
     -
     - 0
   * - equivalence with the frozen netlist (``make eco-equiv``)
     -
     - proved equivalent
   * - sign-off verdict
     -
     - SIGNOFF PASS (signoff-eco-2, ``runs/signoff-eco.rst``)

Worst setup endpoints before and after:

::

   before  u_predict.difference[70]$_DFF_P_/D          0.03 (MET)
           u_fetch.u_refill.luma_slot[31]$_DFFE_PP_/D   0.06 (MET)
   after   u_fetch.u_write_address.skid_valid$_DFF_PN0_/D  0.11 (MET)
           u_spatial.right[0][5]$_DFF_P_/D                 0.12 (MET)

The ECO limits (``make eco-limits``, at most 5% of the base's instances and
20 um of register movement) pass with 0.01% and 0 um. A second round was not
needed.
