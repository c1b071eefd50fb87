Floorplan, clocking and power
=============================

The block is laid out flat in IHP SG13G2 with signals on Metal1 to Metal5,
the power grid on Metal5 and TopMetal1, and TopMetal2 left to the chip. The
deblocking filter abuts the east edge, so that edge has no pins.

Macros
------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - size (um)
     - area (mm2)
   * - luma window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - 784.48 x 118.78
     - 0.7457
   * - chroma window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - 784.48 x 118.78
     - 0.3728
   * - edge cache
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78
     - 0.0932
   * - status map
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - 236.80 x 118.78
     - 0.0281
   * - output buffer
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - 0.0505
   * - total
     -
     - 15
     -
     - 1.2903

Every macro has its pins on one long edge. The macros block Metal1 to Metal4,
so only Metal5 crosses them and vertical signals must run between macro
columns. The window macros are therefore placed in pairs that face a shared
pin channel, the upper one in R0 and the lower one in MX, and the capture
registers and the hold delay cells of each pair are placed in its channel.
The edge cache and the output buffer stand alone at the feet of the columns
with their pins facing the south band.

Outline
-------

The outline is fixed from the synthesized netlist, before scan insertion,
by ``flow/outline.py``. It is 1.4:1 wide and sized for 62% utilization,
(standard-cell area + macro area) over core area, with the width rounded up
to whole sites (0.48 um) and the height to whole rows (3.78 um).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (19,597 registers), frozen RTL
     - 113,146 cells, 1,808,734 um2
   * - macros
     - 15, 1,289,963 um2
   * - core
     - 2645.28 x 1890.00 um (5.000 mm2), 62.0% utilization
   * - die (core with a 10.08 um and 11.34 um margin)
     - 2665.44 x 1912.68 um (5,098,134 um2)
   * - with scan flops swapped in
     - 2,093,188 um2 of cells, 67.7% utilization

Macro stack and bands
---------------------

The macros stand in two columns, each 20 um in from the core edge, between a
north and a south band that run the full core width. From the top, the west
column holds the status map, a 40 um gap and three facing pairs (each
2 x 118.78 um of macro and a 110 um pin channel, with 16 um between the
backs of pairs): luma banks 0 and 1, luma banks 2 and 3, and the Cb chroma
pair. The east column holds luma banks 4 and 5, 6 and 7 and the Cr chroma
pair at the same heights. Below the chroma pairs, 16 um from their backs,
the output buffer stands alone at the foot of the west column and the edge
cache at the foot of the east one, each turned R0 so that its pins face the
south band.

Each band is sized from the placed cell area of the units that it holds at
a stated density of 70%, and is never lower than its pins need (150 um in
the north for the 374 fabric pins and their flops, 110 um in the south for
the APB, clock, reset and scan pins):

.. list-table::
   :header-rows: 1

   * - height
     - sized from
     - um
   * - north band
     - fetch unit, 646,600 um2 placed (run layout-8-r2), at 70% over the core width
     - 349.2
   * - stack
     - status map, gap, three pairs, foot macro (edge cache)
     - 1368.2
   * - south band
     - register file, 124,700 um2 placed (layout-8-r2), at 70%: 67.3 um, below the pins' 110 um
     - 110.0
   * - spare, shared by the two bands
     -
     - 62.6
   * - core height
     -
     - 1890.0

``flow/floorplan.tcl`` computes the band heights from the settings
``north_band_cells``, ``south_band_cells`` and ``band_density`` and stops
when the stack and the bands exceed the core height, or when the core is too
narrow for two columns and a 400 um centre.

Why each macro sits where it does, from the data flow:

- Luma pairs, centre of both columns. The predict unit reads all eight
  luma banks at 1,024 bits a cycle and is about half of the logic, so the
  luma channels face the centre column from both sides. Their capture
  registers sit in the channels and the transport registers at the channel
  mouths.
- Chroma pairs, below the luma pairs. The chroma copy reads them and writes
  the output buffer at the west foot, so they sit between the luma pairs
  and the south band, where the chroma unit placed (77% of its area in the
  south band, 12% in the west column).
- Output buffer, west foot, pins to the south band. The commit pass, the
  chroma copy and the spatial fill write it, and the fetch unit's
  write-back reads it. The south band and the south of the centre column
  hold the chroma copy and part of the spatial fill, so its pins face them.
- Edge cache, east foot, pins to the south band. The spatial fill and the
  commit pass write recovered edges into it, and the sequencer reads them
  for the next match; the south-east is where the spatial fill and the
  sequencer's tail meet.
- Status map, top of the west column, pins down into a 40 um channel. The
  order unit reads and writes it, and the descriptor and completion pins
  are on the west edge beside it.

Three stacks were tried for the resized core before this one (runs
layout-8-r0, layout-8-r1/r2 and layout-8-r3, in the run records):

- layout-8-r0 placed the luma pairs in rows between bands sized at 70% and
  missed 6.45 ns by 1.68 ns at global route, congested at the mouths of the
  pin channels.
- layout-8-r1 and r2 kept the stack of the 32-pixel design (edge cache over
  output buffer at the west foot with a 170 um channel). It fits the
  1,890 um core with 27.4 um to spare and routed clean, but its bands are
  not sized from the logic: the fetch unit (646,600 um2) is larger than its
  150 um north band (397,000 um2 at full width), so 62% of it spread into
  the centre column. Release 1.0 was signed off on this stack.
- layout-8-r3 put the edge cache over the output buffer at the south of the
  centre column, as the design review suggested. The pair and the two
  chroma pairs then wall off the south band: 1,990 nets had to cross the
  223 um line above it where the router counted 971 tracks, and global
  routing stopped with congestion.
- layout-8-r4, this stack, splits that pair between the two column feet,
  which shortens the west column by 234 um, leaves the centre column open
  from band to band, and lets the north band take its measured size. It
  met 6.45 ns at global route (+0.012 ns, against -0.429 ns for the stack
  of layout-8-r2 rebuilt from the same netlist) and routed with no
  violation. layout-8-r5 is the same floorplan with the flow's repair
  extended to the shift mode's reset path, and is the base of both
  revisions.

The routed picture shows markers along the west and east edges at the
heights of the macro pin channels and a row across the middle of the die.
They are the shapes of the VDD and VSS supply pins on the TopMetal1 straps,
drawn one marker a shape at its centre: the row across the middle marks the
full-height straps, and the edge markers the outermost straps, which are cut
into short pieces beside the macro rows. No signal pin lies on the east
edge or inside the die.

Regions
-------

The regions follow the macros as placed: the north band above the highest
macro, the south band below the lowest, and the west, centre and east
columns between them, split at the inner edges of the macro columns.
``scripts/region_density.py`` measures them on a placed or routed DEF: a
region's density is the cell area whose origin lies in it over its area less
the macros and their 4 um halos, and each gate of the flat netlist is given
the unit that most of its loads belong to, worked back from the named
registers. Figures from the routed layout of run layout-8-r5:

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - free area (mm2)
     - cell area (mm2)
     - density
     - main contents (share of the unit's area)
   * - north band
     - 2645 x 380
     - 1.005
     - 0.723
     - 72.0%
     - fetch (45%), order (74%), register file (60%), predict (45%), fabric port flops
   * - west column
     - 805 x 1370
     - 0.415
     - 0.148
     - 35.5%
     - status map, luma banks 0 to 3, Cb pair, output buffer; channel logic, order (25%)
   * - centre column
     - 1036 x 1370
     - 1.413
     - 1.001
     - 70.8%
     - sequencer (77%), fetch (53%), spatial (64%), predict (22%), register file (38%)
   * - east column
     - 805 x 1370
     - 0.406
     - 0.137
     - 33.8%
     - luma banks 4 to 7, Cr pair, edge cache; channel logic, predict (20%)
   * - south band
     - 2645 x 140
     - 0.367
     - 0.276
     - 75.3%
     - chroma (77%), spatial (32%), sequencer (21%), reset synchronizers, APB and clock entry

The columns are low because their pin channels take only their own logic
and the lanes beside them are kept free. The placer puts the register file
in the north band and the centre column rather than the south band, next to
the fetch and order units that read most of its fields, and puts part of
predict in the north band beside the fetch unit's read-data distribution.
The contents are where the timing-driven placer put each unit, not fences:
only the pin channels are fenced, during global placement.

Pin channels
------------

A pair's channel is left by all of its nets through one mouth, the end that
faces the centre column, since Metal1 to Metal4 are blocked over the macros
and Metal5 runs along them. Each channel mouth carries about 3.5 horizontal
tracks per micron on Metal3 and Metal5. A luma pair has about 320 nets
that leave its channel (128 captured read data, 128 write-data bits, the
selects, address and enables) and a chroma pair about 220, so the channels
are 110 um high. The edge cache and the output buffer, about 700 nets
together, each face the south band on their own, whose full width takes
their nets without a channel mouth.

During global placement each channel is an exclusive region for its own
pair's logic: the capture registers on the read data and the gates, up to
two deep, that drive only the pair's inputs. Logic of other units placed
in a channel brings its own nets through the mouth, which more than doubled
the crossings. The regions are removed after global placement, so that tie
cells, repair buffers, clock buffers and hold delay cells can still be
placed next to the pins.

Soft placement blockages keep two routing lanes beside each column free of
logic: the 20 um between the column and the core edge, through which the
outer ends of the channels reach the north and south bands, and 20 um
along the inner side of the column for the nets that run beside it.

Clocking
--------

Both clocks enter on the south edge beside the centre column, ``clk_core``
at x = 1229.2 um. The top of the ``clk_core`` tree is designed from the
floorplan and built by ``flow/clock_top.tcl`` at the clock tree stage,
which finds the macros, regions and sinks by query. The tree builder then
builds only the leaves. ``clk_apb`` clocks the 58 registers of the register
file's APB side on a tree of its own from its pin. The plan puts them in
the south band, but the placer left only 22 there and drew 36 of the APB
bridge's address and data registers up the centre column, as far as
1,260 um, toward the register file that reads them, so that small tree
spans the column (0.017 ns of skew at the slow corner).

Root and trunk
~~~~~~~~~~~~~~

An ``sg13g2_buf_16`` root stands at the pin, and one repeater halfway along
the 1,060 um to the trunk's centre at (1329, 975) um (one for every
600 um). The trunk is a balanced tree of ``sg13g2_buf_16`` in three levels of four (1, 4 and 16
nodes), each node at the middle of what it drives and held to the centre
column between the bands, and the 16 lowest nodes drive the 57 tap buffers
(``sg13g2_buf_8``). Every tap is therefore six buffers from the pin. The
spine, trunk and tap nets have a non-default rule of double width and
spacing and are routed on Metal4 and Metal5, and their cells are placed
firm and kept from repair. The picture of the trunk and the tap regions is
``runs/clock_tree.png``.

The routed trunk reaches the taps within 84 ps at the slow corner (1.064 to
1.148 ns) and 42 ps at the fast one (layout-8-r17), against the plan's
50 ps. The feet and the far corners of the north band come last, because
their lowest trunk nodes drive the longest wires. The leaf nets' balance
takes up the difference, so the registers' spread does not depend on it.

Taps
~~~~

A tap's leaf nets are built under the kit's fanout limit of 8, so three
levels (the branch cell, then two levels of tree buffers) reach 8 x 8 x 8 =
512 sinks. The placed design holds 19,554 ``clk_core`` sinks, 6.4 per
1,000 um2 in the centre column and 6.3 in the north band, so a tap of 512
sinks covers about 80,000 um2. The grid is set to stay under that at the
densest tile.

.. list-table::
   :header-rows: 1

   * - region
     - taps
     - tap place
     - sinks a tap (layout-8-r10)
   * - pin channel of each pair, and the status map's channel
     - 7
     - inner mouth, 6 um from the macro edge
     - 126 to 136
   * - open top of each column (beside the status map, above the east column's highest pair)
     - 3 (the east one split in two)
     - centroid of its sinks
     - 373 to 405
   * - foot of each column (output buffer, edge cache and the logic at their pins)
     - 4 (each split in two)
     - centroid of its sinks
     - 380 to 393
   * - centre column, grid of 4 x 6 tiles of 259 x 228 um
     - 24
     - tile centre
     - 150 to 456
   * - north band, grid of 8 x 2 tiles of 331 x 190 um
     - 16
     - tile centre
     - 344 to 464
   * - south band between the feet, grid of 3 x 1 tiles of 345 x 140 um
     - 3
     - tile centre
     - 176 to 354

A region of more than 512 sinks is split along its longer side into taps
of equal count. The regions are tried in the order of the table, and the
script stops on any sink that lies in none of them.

Leaves and gate copies
~~~~~~~~~~~~~~~~~~~~~~

Each tap buffer drives a free branch, a branch of inferred clock gates, a
macro branch where the region holds macros, and a copy of each unit clock
gate whose registers lie in the region. The predict gate is copied 28
times, the spatial gate 13 times and the chroma gate 5 times, each copy
placed beside its tap with the wrapper's cell (``sg13g2_slgcp_1``), enable
and test enable, so that no gated net crosses a region. The routed netlist
with the copies is proved equal to the RTL by the equivalence step and by
sign-off's equiv check.

Synthesis turns register enables into clock gates of the same cell (see
Register clock gates below). Each inferred gate is moved to the middle of
its registers after global placement and legalized with the rest. At the
clock tree stage it gets an ``sg13g2_buf_4`` of its own, placed among its
registers, so that the gate drives that buffer alone and the buffer drives
at most 8 registers, as a free cluster does. Registers of one enable can lie
far apart (a wide bus whose bits sit by their readers: the sequencer's best
edges, the write-back words), and one buffer over 1,600 um of them broke
the 150 ps clock slew limit (layout-8-r13). A gate whose registers span
more than 80 um (width plus height, a free cluster's span) is therefore
copied, with its clock, enable and test enable, once for each group of its
registers that fits that span, each copy with its own buffer at the
group's middle. On layout-8-r17 the 1,311 gates of synthesis take 1,089
copies. The inferred gates of a tap
hang on a branch of their own that starts with an ``sg13g2_buf_8``, and the
free branch beside them starts with an ``sg13g2_buf_1``, whose delay
follows a gate's at both corners (at 20 fF, 0.20 against 0.24 ns at the
slow corner and 0.10 against 0.12 ns at the fast one). The same
``sg13g2_buf_1`` starts a free branch beside gate copies; a free branch
alone starts with an ``sg13g2_buf_8``.

Every free branch, every gated branch and every copy's output is a leaf net
that the tree builder builds alone, 130 in all, with clusters of 8 sinks at
most, a skew bound of 0.15 ns and a slew aim of 120 ps at the registers.
The clusters are driven by ``sg13g2_buf_4`` and the levels above them by
``sg13g2_buf_8`` at most, because the tree builder otherwise took the
largest buffer it was given for nearly every cluster, which took the routed
design over its 72% utilization limit (runs tree-4).

Balance
~~~~~~~

Insertion is equalized per leaf net, not per tap. After the tree, each leaf
net's mean register arrival is read on estimated wires, through the tree
buffers, the inferred gates and their buffers, and a net that is clocked
early gets pad buffers at its root, one for every 0.11 ns that it lacks
against the latest net of the first pass. The first pad of a net is an
``sg13g2_buf_8`` and drives the net's loads. Every later pad is added at
the head of the chain, where it drives a single pad input, and is an
``sg13g2_buf_1`` (0.108 ns routed at the slow corner, 0.045 ns at the fast
one), at about a sixth of a ``sg13g2_buf_8``'s clock power. A gated branch
carries a gate and its buffer more than a free one, about 0.36 ns at the
slow corner, so the gated branches set the target and the free branches
take most of the pads.

The macro branches are balanced after the register nets, against the clock
pins of their capture registers, the registers whose data pins the macros'
read data drive. Each macro net aims 0.10 ns ahead of the earliest of them
at the slow corner: as many pads as fit whole under that aim, then an
``sg13g2_buf_4`` in place of the branch's ``sg13g2_buf_8`` for what is left,
so that no macro is padded past its registers. The lead is measured without
derate, and the 5% derate below the tap takes about 0.06 ns of it on the
read path. The fast corner is reported but not aimed at, because the read
path keeps more than 4 ns of setup slack there. On layout-8-r17 the balance
placed 632 pads, 138 of them ``sg13g2_buf_8``.

The estimates read clock wires at 0.65 ohm/um and 0.17 fF/um, the mean of
the routed clock nets, because the platform's clock wire values put the
trunk's taps 0.3 ns apart where routing put them 0.1 ns apart (runs
tree-1).

On layout-8-r17 the routed ``clk_core`` registers and macros are clocked
2.179 to 2.508 ns after the pin at the slow corner (0.330 ns) and 0.936 to
1.086 ns at the fast one (0.151 ns). The skew check gives each tap's gated
and free registers apart: in the 40 taps that hold both, the gated mean
lies between 0.070 ns before and 0.091 ns after the free mean at the slow
corner (0.024 before to 0.039 after at the fast one). Every macro is
clocked ahead of its pair's earliest capture register (``make
layout-skew``), by 66 ps or more at the slow corner and 25 ps or more at
the fast one. Hold on the 6,940 paths from a free register into a gated
one is +0.347 ns at the slow corner and +0.110 ns at the fast one. The
clock network holds 6,663 buffers and 2,448 clock gates (the unit gate
copies and the inferred gates and their copies) on 9,113 nets with
492,545 um of routed wire.
The table of every tap (``make layout-taps``) follows.

.. include:: clock_taps.rst

SRAM read path at 6.45 ns, slow corner: the macro's clock-to-output is
5.21 ns in the kit's Liberty at the clock slew and capture load of the
layout, and 5.48 ns with the 5% late derate. With 0.2 ns of setup
uncertainty and about 0.32 ns of setup at the capture scan flop, a capture
register at the pins keeps about 0.45 ns for wire and clock skew, about
0.39 ns after the derate on the tree below the channel tap, so no logic may
stand between the macro and its capture register. The macro branch clocks
the macro 69 ps or more ahead of its pair's earliest capture register at the
slow corner, which that path gains. At the fast corner the same path takes
1.88 to 1.94 ns.

SRAM input hold: the macro's data and address hold are about 1.05 and 0.91 ns
at the slow corner and 0.41 and 0.34 ns at the fast corner (Liberty, at the
slews the drivers give). A register drives those pins about 0.4 ns
(slow) after the shared clock edge, so every driven input needs about two
``sg13g2_dlygate4sd3_1`` cells, placed in the pair's pin channel. Bit-mask
pins that never change are tied.

Hold repair after the tree and at global routing aims at 0.1 ns more hold
slack at the SRAM clock pins than at the registers (an extra clock
uncertainty of 0.1 ns on those pins), on top of the common 0.05 ns margin.

The winner loop is a timing path of the design. The specification bounds it
at 6 cycles from one macroblock's final match cost to the next block's first
window read, so its stages cannot be pipelined further: the predict unit's
result register, the sequencer's registered result and winner compare, the
winner's vector clamped by the list bounds into the next block's median and
residency area, and the job registers. These registers sit in the centre
column, where the sequencer placed (77% of its area), between the luma
pairs that the next read goes to. ``make layout-loop`` reports each stage's
worst setup slack at 6.45 ns, placed and routed; on layout-8-r10 the
tightest is the winner compare into the residency area, +0.402 ns routed
(the run records of the layout give every stage).

Port budgets count from the mean clock arrival at the port registers, which
the chip balances against the fabric. The fabric budget of 4.2 ns in and out
leaves 6.45 - 4.2 - 0.2 = 2.05 ns at 155 MHz for the path between a north
edge pin and its register, so every ``m_axi_*`` signal has its own flip-flop
next to its pin. The scheduler budget (2.9 ns) leaves 3.35 ns and the APB
budget (9 ns against 20 ns) 10.8 ns. The registers of each port group are
kept within the sign-off skew bound of their mean arrival.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis infers a gate (``sg13g2_slgcp_1``) from each register enable
shared by at least 2 and at most 8 register bits, without a power weight.
The upper bound is one ``sg13g2_buf_4`` cluster at the Liberty fan-out
limit of 8, and a single bit never pays for its gate, which costs about one
register's clock energy open or shut. The kit marks the cell as not to be
used, and the synthesis script frees that cell alone. Every inferred gate's
test enable is moved to ``scan_mode`` after synthesis, so that shift clocks
every register. A check after synthesis (``scripts/clock_gates.py``) fails
on a netlist with no inferred gate, a gate over the bound, a test enable
off ``scan_mode`` or a synchronizer behind a gate.

These registers stay ungated: the synchronizers, the reset synchronizers,
the APB side of the register file, the registers behind the three unit
gates (a second gate in series made their branches the latest of the tree,
and every other branch was padded to them, runs gating-8), and the 20
register words in ``power/ungated.txt``, whose gates save nothing on the
workload (the skid buffers of the fabric and scheduler ports, open on
nearly every edge). That list is written by ``scripts/gating_estimate.py``
from the measured duties. Synthesis then infers 1,311 gates over 9,139 of
the 19,602 registers.

Synthesis needs the reset and scan ports timed as plain inputs. With the
reset's exception of the sign-off constraints it takes every register
enable behind the reset for untimed and infers no gate, so the constraints
give synthesis an input delay on those ports in place of the exception.

Power
-----

The grid has Metal1 rails on every row, vertical TopMetal1 straps (2.2 um
wide at a 75.6 um pitch) that carry the block's supply pins, and Metal5
straps over each macro only (2 um wide at a 20 um pitch), which cross the
macros' Metal4 supply pins and join the TopMetal1 straps. Metal5 between the
macros is left to signals. The chip's TopMetal2 straps land
on those pins, so the static drop is computed with the supply fed at the
TopMetal1 pins, at the workload's activity, within 3% on each rail.

The feed points are the crossings of TopMetal2 straps at a 200 um pitch,
centred on the die, with the TopMetal1 straps of each net
(``scripts/power_sources.py``, run on the routed DEF with
``make power-sources``). The floorplan check (``make layout-check``) fails
when a committed point lies on no strap of its net or a crossing of the
current grid is missing, so a change of outline or grid cannot leave them
stale.
