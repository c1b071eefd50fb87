Equivalence at 8 pixels a cycle
===============================

The project's equivalence step (``make equiv``, ``make equiv-layout``,
``make eco-equiv``) proves a netlist equal to the RTL frozen at ``1108ff8``,
against a reference written from the same sources. The runs below are those
of the designed clock tree's base, layout-8-r10, with its 46 copies of the
unit clock gates.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - verdict
   * - equiv-synth-8
     - the synthesized netlist (``build/synth/alghero_ec.v``)
     - EQUIVALENT, exit 0
   * - equiv-8-r10
     - the routed base, layout-8-r10 (``6_final.v``)
     - EQUIVALENT, exit 0
   * - equiv-eco-r10
     - ECO round 1 on layout-8-r10
     - EQUIVALENT, exit 0

Each verdict reads, with the instance counts of its netlist::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; the run starts from a reset, no tick of any
   clock counted: rst_core_n=0, rst_apb_n=0, all at once; ... control_rule:
   off (glitches on clocks and resets are not looked for); boxes, compared at
   their pins alone: 15

So the proof is complete for every output from reset with ``scan_en`` at 0,
with the 15 SRAM macros compared at their pins. Registers are matched
freely, not one to one, and glitches on clocks and resets are not looked
for. The copied clock gates were taken without any change to the job.

Sign-off's rtl check compares the RTL with the synthesized netlist on its own
prover. For both revisions it prints that it is not a full proof::

   not a full proof: 429 of 63114 compare points rest on 20000 random cycles
   (u_chroma.write_data[0], u_chroma.write_data[10], u_chroma.write_data[11] and 426 more)

The undecided points (signoff-8-5 and signoff-eco-4) are registers whose
logic is wide arithmetic: 258 in the predict unit (240 of them its six-tap
filter sums), 124 in the chroma unit (its write data and interpolation
registers), 32 in the spatial fill's filters, and 15 control registers of
the sequencer, the order unit and the fetch unit. Release 1.1's run named
207. Run equiv-synth-8 proves the
same synthesized netlist in full at its outputs, so it covers the logic
behind those points, though not point by point.
