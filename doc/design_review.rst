Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second set of cases came later
from a reading of the plan and the requirements. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The commit of block n was queued behind block n+1's median, while a
       strip could not be overwritten under a queued job. On a jump whose
       window aliases n's, on the last block of a picture, or across an
       adjacent move with opposing vectors, n+1's median waited on a strip
       held by n's commit, and the in-order read channel stalled behind it.
     - high
     - n's commit pass and chroma copy go first whenever n+1 is not
       adjacent, n is last in its picture or n+1's median is not resident,
       and a commit never waits behind a job that waits for residency.
       Strip reads are issued only once the strip may be overwritten, and a
       move's vector and edge reads go first.
     - ``+test=window``
   * - R2
     - A winner whose reference lay in the leaving strip was read after the
       refill had overwritten the strip.
     - high
     - Old tiles are overwritten only when every candidate of n avoids them
       or n's fill has ended, so the best candidate's luma and chroma stay.
     - ``+test=window``
   * - R3
     - A picture started while its reference (the previous picture of the
       channel) still had writes pending. A slot count of 1 made a picture its
       own reference.
     - high
     - The last completion follows every write response and the next picture
       is taken only after it. A slot count below 2 is DESC_SLOT.
     - ``+test=pictures``
   * - R4
     - After a core reset alone, descriptors were taken with zero bases, and
       AXI transactions cut by the reset were left undefined.
     - high
     - ENABLE, cleared by the reset, gates ``desc_ready``. The fabric resets
       the port with ``rst_core_n``. STOP and IDLE give a clean reset.
     - ``+test=core_reset``
   * - R5
     - Port register clock latency was counted inside the 4.2 ns fabric
       budget.
     - withdrawn
     - Port budgets count from the mean clock arrival at the port registers;
       their skew is held within the sign-off bound.
     - sign-off timing, ``clocks`` check
   * - R6
     - Interleaved descriptors left ``desc_ready`` low for good; runs past
       the picture end marked the next buffer or wrapped the map.
     - medium
     - Another channel or slot closes the open picture with DESC_INTERLEAVE.
       Runs are clipped, out-of-picture runs dropped with DESC_RANGE, a zero
       count marks nothing.
     - ``+test=descriptors``
   * - R7
     - After a spatial fill the next block used the rejected candidate's
       vector and edges.
     - medium
     - The decision sits beside the winner compare. A spatial block is intra
       and its own outer rows and columns enter the edge registers and cache.
     - ``+test=scene``
   * - R8
     - Error responses had no defined outcome for edges, refill beats and
       writes.
     - medium
     - Failed edges are dropped, failed refill tiles make touching
       candidates skip, write errors are counted and the block completes.
     - ``+test=errors``
   * - R9
     - Refill writes and passes share single-port macros, and 32 reads in
       flight stream only up to 59 cycles of read latency, putting a move
       near 320 cycles.
     - medium
     - Refill writes take priority and passes wait. Vector and edge reads
       land during passes. 64 reads in flight. The workload states 40 cycles
       of read latency.
     - ``+test=workload`` (figure ``cycles_per_mb``)
   * - R10
     - A 0.7 ns SRAM clock advance was not needed for reads and did not cover
       input hold.
     - medium
     - SRAMs are clocked from the register tree, with delay cells on driven
       inputs and tied masks.
     - sign-off timing, hold at the fast corner
   * - R11
     - Closing the base only at 6.666 ns left every path between 6.45 and
       6.666 ns to the ECO, most of its 5% cap.
     - medium
     - The flow repairs to 6.45 ns while sign-off stays at 6.666 ns, and the
       routed base's slack at 6.45 ns is recorded.
     - layout runs (runs table)
   * - R12
     - The centre column held predict and four other units at about 90%
       local density, and the macro area was miscounted.
     - medium
     - Predict gets the centre alone; the other units move to the side
       columns. Macro area is 1.290 mm2.
     - floorplan document, placed density
   * - R13
     - An APB access held through a core reset could stall the chip's APB.
     - medium
     - During a core reset accesses complete at once with PSLVERR, zero
       PRDATA and no effect.
     - ``+test=core_reset``
   * - C1
     - A picture that closes with nothing marked sent no completion, so a
       scheduler waiting for the last flag hung.
     - medium
     - One completion with macroblock 0x7FF ("none") and the last flag.
     - ``+test=descriptors``
   * - C2
     - An APB reset just before the core took a write could write a partly
       cleared address and value.
     - medium
     - The bridge's held address, data and direction flops have no reset and
       load only when an access starts outside reset.
     - ``+test=apb_reset``
   * - C3
     - After a core reset in mid-picture the scheduler's remaining
       descriptors were taken as a whole picture, so blocks were reported
       done without concealment, or no completion came.
     - medium
     - A core reset drops the open picture; the scheduler sends the picture
       again from its first descriptor.
     - ``+test=core_reset``
   * - C4
     - With a whole picture lost and block 0's zero vector on a failed tile,
       no rule filled the block.
     - medium
     - If every candidate is skipped the block is filled spatially, with
       mid-grey 128 where there is no edge.
     - ``+test=errors``
   * - C5
     - After a spatial fill the strips reserved for the rejected best
       candidate were never released.
     - medium
     - Old tiles are held only until n's fill ends, whatever its kind.
     - ``+test=scene``

Review of the resize to 8 pixels a cycle
----------------------------------------

Trial synthesis counted 147,605 cells at 32 and 106,419 at 8, so the design
was resized to 8, the accepted value nearest the planned size, and the
throughput goal became the 920 cycles a macroblock that the channels need.
The resized design was reviewed against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The west column's macro stack (status map, three facing luma pairs,
       edge cache over output buffer) is 1,602.6 um tall at any size and
       needs 1,862.6 um with the north and south bands, more than the trial
       netlist's 62% outline gives. The fetch unit's north band and the
       register file's south band would need over 100% density.
     - high
     - Restacked from the data flow. The output buffer stands alone at the
       foot of the west column and the edge cache at the foot of the east
       one, each with its pins on the south band, which shortens the west
       column to 1,368.2 um with the status map. The north band is sized
       from the fetch unit's placed area (646,600 um2) at 70% density
       (349.2 um) and the south band from the register file's (67.3 um,
       raised to the pins' 110 um); the floorplan script stops when the
       stack and bands exceed the core height. The review's own example,
       the pair at the south of the centre column, walled off the south
       band and stopped global routing (layout-8-r3). The split stack met
       6.45 ns at global route and routed clean (layout-8-r4; layout-8-r5
       adds the flow's repair of the shift mode's reset path).
     - layout runs layout-8-r0, r1/r2 (kept stack, release 1.0), r3, r4
       and r5 (the base from then on), and the whole sign-off runs of
       layout-8-r5
   * - S2
     - Scan, the tree, hold cells and repair added 15.2% at 32, so 106,419
       synthesized cells give about 122,600 placed, above the planned size,
       and no accepted value reaches 100,000.
     - medium
     - The planned size is corrected to the measured one (README).
     - layout-8-r1, the cell counts of the sign-off run
   * - S3
     - About 150 of the 855 supply feed points lay outside the smaller die,
       so the drop check could not run.
     - medium
     - The feed points are generated from the routed layout of the fixed
       outline (``scripts/power_sources.py``) and the drop check ran on them.
       The floorplan check fails when a committed feed point lies on no
       TopMetal1 strap of its net, or when a point of the current grid is
       missing from the committed list. It failed on a copy with one point
       moved off the die.
     - the ir check of the whole sign-off run, ``make layout-check``
   * - S4
     - The path from one macroblock's final match sum to the next one's
       first window read was about 93 cycles at 8, because the commit pass
       and chroma copy always went first.
     - high
     - The next block's median job goes ahead of the commit pass when the
       next block is adjacent, the block is not the last of its picture and
       the median's reference is resident with no failed tile. The best
       candidate's edges are kept from its pass, and its strips stay
       reserved until its commit pass and chroma copy have read them.
     - ``scripts/winner_loop.sh`` (6 cycles, 88 of 89 blocks of the
       workload in the fast order), ``+test=window``

Review of the clock distribution
--------------------------------

The tree builder's own tree for the restacked base reached the chroma pair
channels from the south band and spread ``clk_core`` over 0.785 ns, so the
top of the tree was designed (floorplan and clocking, Clocking). That plan
was reviewed before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - At a tap that drives free registers and, through a copy of a unit
       clock gate (``sg13g2_slgcp_1``), gated ones, the copy costs about
       0.25 ns at the slow corner (0.44 ns at 65 fF). Delay added at the
       tap moves both branches, so 0.25 ns of subtree skew and 50 ps of
       trunk balance give about 0.55 ns against the 0.4 ns target. Without
       a list of nets the tree builder takes in hand-placed taps (run
       tree-mouths); with one, gated nets are not balanced against free
       ones.
     - high
     - Every tap's free branch and every gate copy's output is a leaf net
       of its own, listed to the tree builder and built alone with a skew
       bound of 0.15 ns. A free branch beside gate copies starts with an
       ``sg13g2_buf_1``, whose delay follows the copy's at both corners.
       Insertion is then equalized net by net: each leaf net whose
       registers are clocked early gets buffers at its root.
     - the clock tree stage's balance report (``4_clock_balance.txt``, one
       line a leaf net), ``scripts/clock_taps.tcl`` on the routed layout
       (insertion and skew a tap at each corner)
   * - K2
     - Above the east column's highest pair lies about 805 x 159 um that is
       no pin channel, foot, status map, band or centre column, so a
       register there (at 2250, 1440 um, say) had no tap.
     - medium
     - A tap region for the open top of each column, split into two taps
       where it holds more than 512 sinks. The sink assignment stops on any
       sink in no region.
     - the clock tree stage: its first trial stopped with 12 macro clock
       pins on the channel edges in no region (``clock top: 12 sinks lie
       in no region``), and the channel regions now take in their edges
   * - K3
     - An ECO round ends with a detailed route over the routed base, which
       can move clock wires. The frozen-tree check compares cells, places
       and sinks, and the ECO limits count instances and register moves,
       so a detoured trunk segment would not be seen.
     - medium
     - The ECO limits script compares the wires and pins of every clock
       net of each round with the base and fails on any change.
     - ``make eco-limits``; on layout-8-r5 it failed round 1, whose route
       had moved one Metal5 segment of a chroma gate's tree net onto
       Metal3, and ``tests/eco_limits/clock_wire_mutant.sh`` fails it on a
       copy with one clock wire moved by a track
   * - K4
     - The plan gave the SRAM's clock-to-output as 5.21 ns derated; with
       the 5% late derate it is 5.48 ns, which leaves 0.45 ns at 6.45 ns
       and about 0.39 ns after the derate on the tree below the channel
       tap. The skew check read register clock pins only, so a layout
       with a chroma macro 0.45 ns after its capture registers and 0.6 ns
       of spread would pass it and fail setup.
     - medium
     - Figure corrected. The skew check also reads the macro clock pins and
       fails when a macro is clocked after the earliest capture register
       of its pair.
     - ``make layout-skew``, which fails on layout-8-r5 (the Cb chroma
       pair's macros 0.441 ns after its earliest capture register at the
       slow corner, every window pair late at both corners)

Review of register clock gating
-------------------------------

Release 1.2 drew 197.5 mW on the workload, and only the three unit gates
ever stopped a register's clock. The plan to infer clock gates from the
register enables, with the RTL frozen, was reviewed before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate whose clock pin is a sink of its tap's leaf net sits among a
       ``buf_4`` cluster's registers, so its own registers arrive one gate
       delay later (0.198 ns with 3 registers, 0.296 ns with 8, slow
       corner). A pad at the net's root moves gate and neighbours alike,
       and the 0.307 ns spread becomes 0.50 to 0.60 ns. At the fast corner
       the offset exceeds the +0.109 ns hold margin on a hop from a free to
       a gated register with no logic between (scan hops, skid buffers).
     - high
     - The inferred gates of each tap hang on a branch of their own, and
       the free branch starts with an ``sg13g2_buf_1``. Each gate drives
       one ``sg13g2_buf_4`` of its own, placed among its at most eight
       registers. The balance pads every leaf net, gated or free, to the
       latest.
     - ``make layout-skew``: one line a tap with its gated and free
       registers apart at each corner, and the worst hold slack of every
       hop from a free register into a gated one
   * - G2
     - With a power weight, synthesis may put a whole bus behind one gate
       and leave the tree under it to layout (the fetch write-data skid
       buffer: 129 bits, 0.717 ns against 0.187 ns for a free cluster),
       which breaks the fabric port group's register skew and the spread.
     - high
     - Inference runs without a power weight and with at most 8 registers
       behind one gate (one ``buf_4`` cluster at the Liberty fan-out
       limit). A check after synthesis fails on any gate over the bound.
     - ``scripts/clock_gates.py`` in the synthesis rule;
       ``tests/clock_gates/run.sh`` shows it failing on a netlist whose
       gate holds 5 registers against a bound of 2 and on a gate over the
       bound
   * - G3
     - The plan took the flip-flops' 111 mW as clock-pin power. The cell
       table gives 21.5 fJ a cycle with the data steady (63.2 mW for
       19,597 registers), so 158 mW needs about 40% of all register clock
       edges stopped.
     - medium
     - The duty of every enable was measured on the workload and the
       reachable power computed from the cell tables before the first
       layout.
     - ``runs/power-estimate.rst`` (153.0 mW reachable, 156.4 mW without
       the registers behind unit gates), from ``scripts/gate_duty.py`` and
       ``scripts/gating_estimate.py``
   * - G4
     - The kit marks ``sg13g2_slgcp_1`` as not to be used, so inference
       either stops or gates nothing while every check still passes.
     - low
     - The synthesis script frees that cell alone, with the reason
       written, and the check after synthesis fails on a netlist without
       any inferred gate.
     - the synthesis rule's gate check: a synthesis of the project with
       its gating line taken out failed it (``no inferred clock gate``),
       and so does ``tests/clock_gates/run.sh`` on a netlist with the unit
       gates only. With the mark kept but the cell named, synthesis still
       inferred the same 1,310 gates, so the mark alone would not have
       hidden them here (``runs/gating-8.rst``)
