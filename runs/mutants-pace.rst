Mutant survivors at 8 pixels a cycle
====================================

The whole sign-off runs of the base (signoff-8-2, and the release run at
commit ``8d28fd6``) caught 28 of 30 mutants over all modules and 18 of 20 in
control logic. Four survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 4
     - ``u_fetch.u_refill.base_row_high[8]`` stuck at 1
     - caught by the ``pace`` case
   * - 7
     - ``u_predict.pass_sides[508]`` inverted (bit 4 of byte 63 of the pass edges)
     - changes no output, property proof ``scripts/prove_pass_sides.sh``
   * - 93
     - the sequencer's list-done condition stuck at 0 (build state)
     - caught by the ``pace`` case
   * - 101
     - the refill unit's ``take`` inverted as the load of ``held_channel``
     - changes no output, property proof ``scripts/prove_window_channel.sh``

The pace case
-------------

Mutants 4 and 93 only slow the design down. The ``pace`` case conceals one
lost row of 24 blocks in a 24 x 11 picture on channel 7, at a read latency
of 40 cycles, where every block has three candidate passes and the fast
order applies. It bounds the cycles from completion 6 to completion 22 by
what each block needs: 42 reads a candidate pass and 42 for the commit
pass, 64 refused reads while a strip's 128 luma tiles are written, and 19
cycles of decision path (13 from a pass's last read to its result, and at
most 6 to the next median's first read). The bound is 4,016 cycles, and the
design takes 3,891 from zero, all-ones and random starts.

With mutant 4 nothing shows as resident until the newer strip lands, so
blocks alternate 186 and 386 cycles, 4,576 in all. With mutant 93 the
candidate list tests all ten entries of every block, and the duplicate
passes take 8,592 cycles. The design check allows twelve bench runs, so the
bench now takes several cases a run and the case runs as
``+test=window,pace``, each case from both resets and an empty memory.

Proofs
------

Mutants 7 and 101 change no output, which was shown by property proofs
(SymbiYosys with the PDR engine, from a start of zeros, the SRAM macros cut
out and their read data left free). Each proof has a probe that must fail,
to show that its premise is reached.

* Mutant 7. A structural check shows that ``result_edges`` has one reader,
  the sequencer's ``best_edges`` register, loaded only in the cycle after
  ``result_valid``. The inverted bit feeds its own hold path, so it toggles
  after each write and is back in phase in that cycle. The property holds
  (9 s) and the probe fails at frame 56.
* Mutant 101. A structural check shows that ``held_channel`` feeds only its
  hold path and one compare, of a waiting WINDOW request with the window
  held. That compare is unchanged while every WINDOW request without
  ``rd_req_new_picture`` keeps the channel of the one before, which the
  fetch, sequencer and order parts prove separately (4 s, 23 s and 42 s; the
  probes fail at frames 13, 12 and 587).

What the proofs leave unchecked: the three parts of mutant 101 are joined
by the top's ``mb_*`` and ``rd_req_*`` wiring as written, not by a proof of
the whole block; the proof of mutant 7 takes a free-running clock in the
predict unit and rests the clock gate on one proved line (``result_valid``
implies ``busy``). A two-copy miter of the whole fetch unit found no answer
within 25 minutes and was dropped. The earlier whole-block proof of mutant
101 (``scripts/prove_held_channel.sh``) does not finish. The mutant check's
own proof gives up on both, so it still counts them as survivors.

Result
------

The run mutants-pace (``signoff run signoff/alghero_ec.toml --only
design,bench,coverage,mutants`` on the tree committed as ``e8d724c``) passed
all four checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release run, ``8d28fd6``
     - mutants-pace, ``e8d724c``
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 18 of 20
     - 19 of 20
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - bench runs together
     - 4.8 s
     - 5.3 s (``window,pace`` 0.56 s)

The run ``window,pace`` was checked against each of the two caught mutants
with the mutant check's repeat command. The survivors left are mutants 7
and 101.
