Alghero-EC specification
========================

Alghero-EC conceals lost macroblocks in the pictures of eight SD H.264 channels.
The frame scheduler sends descriptors of the slices that were lost. For each
damaged picture the block marks the lost macroblocks, visits them outside-in,
tests up to ten motion vectors taken from the neighbours against the
neighbours' edge pixels, and writes back the best quarter-pel luma prediction
with its eighth-pel chroma. Where no neighbour is inter-coded, or the best match
is poor, it interpolates the block from its four edges instead. Every
concealed macroblock is reported on the completion port.

The block is one flat level, ``alghero_ec``, in IHP SG13G2. It has 15 SRAM
macros and is sized by ``PIXELS_PER_CYCLE``, the number of luma pixels that the
interpolator produces a cycle (32, 16 or 8; the design is built at 8). Ports,
registers and the exact
behaviour at each port are given in the interface document. This document
defines the function, the units and the physical plan.

Pictures and memory
-------------------

Pictures are 8-bit 4:2:0. Width and height in macroblocks, ``W`` and ``H``,
come from the PICTURE_SIZE register (``W`` from 1 to 45, ``H`` from 1 to 36).
The macroblock at column ``mbx`` and row ``mby`` has number
``mb = mby * W + mbx``, and its top-left luma sample is
``(x, y) = (16 mbx, 16 mby)``.

Each channel ``c`` has ``SLOT_COUNT[c]`` picture slots. Slot ``s`` of channel
``c`` starts ``s * SLOT_STRIDE[c]`` bytes after each of the channel's three
plane bases. Within a slot:

.. list-table::
   :header-rows: 1

   * - plane
     - byte address
   * - luma sample ``(x, y)``
     - ``LUMA_BASE + s*SLOT_STRIDE + (y>>1)*PAIR_STRIDE + (x>>3)*16 + (y&1)*8 + (x&7)``
   * - chroma pair ``(cx, cy)``, Cb then Cr
     - ``CHROMA_BASE + s*SLOT_STRIDE + (cy>>1)*PAIR_STRIDE + (cx>>2)*16 + (cy&1)*8 + (cx&3)*2`` (+1 for Cr)
   * - vector record of macroblock ``mb``
     - ``VECTOR_BASE + s*SLOT_STRIDE + mb*16``

One 16-byte AXI beat is therefore one luma tile (8 samples of two rows) or one
chroma tile (4 CbCr pairs of two rows). Luma and chroma tile rows share
``PAIR_STRIDE``, which must be at least ``32 W``.

A vector record holds four 32-bit little-endian words for the 8x8 blocks
top-left, top-right, bottom-left and bottom-right, at byte offsets 0, 4, 8 and
12. Each word has the quarter-pel horizontal component in ``[14:0]``, the
vertical component in ``[29:15]`` (both two's complement), bit 30 zero and the
inter flag in bit 31. A word whose inter flag is clear is intra, and its
vector is ignored.

The reference picture of slot ``s`` is slot ``(s - 1) mod SLOT_COUNT`` of the
same channel.

Descriptors and pictures
------------------------

A descriptor carries first macroblock ``[10:0]``, count ``[21:11]``, channel
``[24:22]``, picture slot ``[28:25]`` and the last flag ``[31]``. Bits
``[30:29]`` are ignored.

A picture is opened by its first descriptor and closed by the one with the last
flag. The block then conceals every macroblock that the picture's descriptors
marked, and accepts no descriptor until the picture's last completion has been
sent and the status map has been cleared.

* A descriptor marks macroblocks ``first`` to ``first + count - 1`` as lost,
  clipped at ``W*H - 1``.
* A descriptor with ``first >= W*H`` marks nothing and sets ``DESC_RANGE``,
  whatever its count.
* A count of zero marks nothing and sets no error.
* A descriptor of another channel or slot while a picture is open closes the
  open picture as if it had carried the last flag and sets
  ``DESC_INTERLEAVE``. It then opens the next picture and is taken as that
  picture's first descriptor (its last flag, if set, closes it too).
* A picture whose channel has ``SLOT_COUNT < 2``, or whose slot is not below
  ``SLOT_COUNT``, is an error (``DESC_SLOT``). Its descriptors mark nothing.
* A picture that closes with no macroblock marked produces one completion with
  macroblock ``0x7FF`` ("none"), its channel, spatial flag 0 and the last flag.

Every other completion names one concealed macroblock, its channel and whether
it was filled spatially. The last completion of a picture carries the last
flag, and it is sent only after the write responses of every macroblock of the
picture have arrived.

Concealment order
-----------------

Each macroblock of the open picture is received, lost, recovered temporally or
recovered spatially. A neighbour (left, right, above or below, inside the
picture) is *available* when it is not lost. The concealment order is fixed by
this rule, applied once a macroblock is chosen and taken as recovered:

1. Among the lost macroblocks, find the largest number of available neighbours,
   ``best``.
2. If the macroblock chosen last has a lost neighbour with ``best`` available
   neighbours, take the first such neighbour in the order right, left, below,
   above.
3. Otherwise take the lost macroblock with ``best`` available neighbours that has
   the lowest number.

The first macroblock of a picture uses rule 3 only. The choice of macroblock
``n+1`` does not depend on how ``n`` is filled, so the order unit decides it
while ``n`` is in progress.

Candidates
----------

The candidate list of a macroblock is built from its available neighbours.
Each neighbour has two 8x8 vectors that adjoin the lost block. Each word has
its own inter flag, and a neighbour contributes each adjoining word whose flag
is set:

.. list-table::
   :header-rows: 1

   * - neighbour
     - adjoining vectors, in order
   * - left
     - top-right, bottom-right
   * - above
     - bottom-left, bottom-right
   * - right
     - top-left, bottom-left
   * - below
     - top-left, top-right

Taken in the order left, above, right, below, these form the list ``A`` of up
to eight adjoining vectors. The list of candidates is then:

1. the median of ``A``: for each component separately, the element at index
   ``(|A| - 1) >> 1`` of the sorted components (the lower median);
2. the elements of ``A`` in order;
3. the zero vector.

Each component is clamped to -192 to +192 quarter samples (48 luma samples),
and a candidate equal to an earlier one after clamping is removed. The list has
at most ten entries. When ``A`` is empty there is no median and no adjoining
vector.

A macroblock with no available neighbour has the zero vector as its only
candidate and no edges to compare (the zero-vector copy). A macroblock that has
available neighbours but an empty ``A`` is filled spatially.

Prediction
----------

The luma prediction of a candidate ``(mvx, mvy)`` for the block at ``(x, y)``
is the 16x16 quarter-sample interpolation of H.264 (ITU-T H.264, "Advanced
video coding for generic audiovisual services", section 8.4.2.2.1), with
``xInt = x + (mvx >> 2)``, ``xFrac = mvx & 3`` and likewise for ``y``, the
six-tap filter (1, -5, 20, 20, -5, 1) for half samples, rounding as in that
section, and reference sample coordinates clamped to the picture
(``0 .. 16W-1`` and ``0 .. 16H-1``).

The chroma prediction of the winner is the eighth-sample bilinear
interpolation of section 8.4.2.2.2, with the luma vector in eighth chroma
samples: ``xIntC = x/2 + (mvx >> 3)``, ``xFracC = mvx & 7``,

``P = ((8-xF)(8-yF) A + xF (8-yF) B + (8-xF) yF C + xF yF D + 32) >> 6``

for Cb and Cr alike, with coordinates clamped to ``0 .. 8W-1`` and
``0 .. 8H-1``.

Boundary match
--------------

The edges of a macroblock are the samples of its available neighbours that
touch it: the row ``y-1`` above, the row ``y+16`` below, the column ``x-1`` to
the left and the column ``x+16`` to the right, 16 luma samples each, taken
from the picture being concealed. An edge whose read returned an error is
dropped, so the edge set ``E`` can be smaller than the available neighbours.

The cost of a candidate is the sum of absolute differences between the outer
rows and columns of its prediction and the edges in ``E``: prediction row 0
against the edge above, row 15 against the edge below, column 0 against the
left edge and column 15 against the right one. ``N = 16 |E|`` samples are
compared. The winner is the candidate with the lowest cost, the earlier in the
list on a tie.

A candidate whose reference area touches a window tile whose refill returned an
error is skipped (see Window). The block is filled spatially when:

* no neighbour is available but the zero vector is skipped, or
* ``A`` is empty and some neighbour is available, or
* every candidate is skipped, or
* the winner's cost exceeds ``THRESHOLD * N``.

Otherwise the winner's luma and chroma predictions are written, and its record
is the winner's vector four times with the inter flag.

Spatial fill
------------

Spatial fill interpolates each sample from the edges by its distance to them.
For luma sample ``(i, j)`` (row ``i``, column ``j``, 0 to 15) with edges ``T``
(above), ``B`` (below), ``L`` (left) and ``R`` (right):

* ``V = ((31-2i) T[j] + (2i+1) B[j] + 16) >> 5`` with both ``T`` and ``B``;
  ``T[j]`` or ``B[j]`` with one of them; no ``V`` with neither.
* ``Hz = ((31-2j) L[i] + (2j+1) R[i] + 16) >> 5`` likewise.
* The sample is ``(V + Hz + 1) >> 1`` with both, the one present with one, and
  128 with neither.

Chroma is filled alike, each plane from its 8-sample edges, with weights
``(15-2i)`` and ``(2i+1)``, rounding 8 and a shift of 4. Chroma edges are read
from the picture for the spatial fill only, and a chroma edge whose read
returned an error is dropped from the chroma fill alone. A spatially filled
block's record is intra (all four words zero).

Output and completion
---------------------

A concealed macroblock writes its 16 luma tiles, 8 chroma tiles and its vector
record into its own slot. The macroblock then becomes available to its
neighbours with the values written. Its completion follows the write
responses. A write error sets ``WRITE_ERROR``, is counted and changes nothing
else. The macroblock still counts as recovered, and a later neighbour takes its
edges and vector from the edge cache while it is there and from memory after.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - order
     - ``order``
     - descriptor intake, status map, lost map, choice of the next macroblock,
       completions
   * - fetch
     - ``fetch``
     - AXI4 master: vector, edge and refill reads, write-back of the output
       buffer, write responses
   * - sequencer
     - ``sequencer``
     - per-macroblock control: neighbour set, edge registers, edge cache,
       candidate issue, decision, commit
   * - candidate
     - ``candidate``
     - adjoining vectors, median network, clamp, duplicate removal
   * - predict
     - ``predict``
     - window reads, capture and transport registers, rotators, six-tap filter
       trees, boundary cost, best-so-far, commit pass into the output buffer
   * - chroma
     - ``chroma``
     - eighth-sample copy of the winner's Cb and Cr into the output buffer
   * - spatial
     - ``spatial``
     - spatial fill of luma and chroma into the output buffer
   * - window
     - ``window``
     - the 8 luma and 4 chroma macros, refill write port, pass read ports
   * - regfile
     - ``regfile``, ``apb_bridge``
     - APB3 slave in ``clk_apb``, request and acknowledge into ``clk_core``,
       where every register lives

Window
------

The luma window holds 128x128 samples of the reference picture and the chroma
window 64x64 of each chroma plane. For the block at ``(x, y)`` the luma window
holds columns ``x-56`` to ``x+71`` and rows ``y-56`` to ``y+71``, and the chroma
window columns ``x/2-28`` to ``x/2+35`` and rows ``y/2-28`` to ``y/2+35``. A
candidate clamped to 48 samples reads luma columns ``x-50`` to ``x+65`` and
chroma columns ``x/2-24`` to ``x/2+32``, inside the window. Window samples
outside the picture hold the replicated edge sample, so the clamped
coordinates of the prediction sections read the right values.

The store is toroidal. Luma sample ``(px, py)`` lies in macro
``(py & 1) * 4 + ((px >> 3) & 3)`` at word ``((py >> 1) & 63) * 4 + ((px >> 5) & 3)``,
byte ``px & 7``. Chroma sample ``(cx, cy)`` of plane ``p`` (0 Cb, 1 Cr) lies in
macro ``p * 2 + ((cx >> 3) & 1)`` at word ``(cy & 63) * 4 + ((cx >> 4) & 3)``,
byte ``cx & 7``. A move to an adjacent macroblock replaces one luma strip of
16 columns (or rows) and one chroma strip of 8. A jump reloads the whole
window.

A row pair of a luma strip arrives as two tiles and is written into four
macros in one cycle. Chroma tiles are written as half words with the bit
mask. Refill writes take priority over pass reads, and a pass that loses a
cycle to a write waits.

Residency and reuse follow three rules, which together keep every job from
waiting on itself:

* A job of macroblock ``n+1`` is issued only when every tile that its reference
  area touches holds ``n+1``'s window.
* Tiles of ``n``'s window that ``n+1``'s window does not hold are overwritten
  only when the reference areas of all of ``n``'s candidates avoid them, or
  once ``n``'s commit pass and chroma copy (or spatial fill) have ended. The
  best-so-far candidate is one of them, so its luma and chroma stay until they
  have been read. After a spatial fill nothing is held.
* A commit pass never waits behind a job that waits for residency.

Job order
---------

The median candidate of macroblock ``n+1``, always tested first, uses the
vector just chosen for ``n`` when ``n`` is its neighbour. The first job of
``n+1`` goes before ``n``'s commit pass when all of these hold:

* ``n`` is recovered temporally (its winner is written),
* ``n+1`` is adjacent to ``n`` and ``n`` is not the last macroblock of its
  picture,
* every tile that the median's reference area touches holds ``n+1``'s window,
  and no tile of the window store is marked failed,
* ``n+1``'s vectors and edges have arrived, and the fill of the block before
  ``n`` has ended (its write-back has been requested).

In that case the path from ``n``'s final cost (the ``result_valid`` of its last
candidate pass) to the first window read of ``n+1``'s median pass
(``luma_read_enable`` of the predict unit) takes at most 6 cycles, and ``n``'s
commit pass follows ``n+1``'s median pass with no job between them. In every
other case ``n``'s commit pass and chroma copy (or its spatial fill) go
first. The best candidate's four edges are kept from its candidate pass, so
``n+1`` is matched against them before ``n``'s commit pass has run.

The fetch unit issues a strip's reads only once the strip may be overwritten,
so a refill beat never waits on the in-order read channel, and it issues a
move's vector and edge reads ahead of its strip reads.

Each window tile (a luma tile of 8x2 or a chroma tile of 4x2 pairs) has a
failed bit, set when the beat that filled it returned an error and cleared
when it is filled again. The reference area of a candidate is luma columns
``xInt-2`` to ``xInt+18`` and rows ``yInt-2`` to ``yInt+18`` and chroma pairs
``xIntC`` to ``xIntC+8`` and rows ``yIntC`` to ``yIntC+8``, in picture
coordinates before clamping. A candidate whose reference area touches a failed
tile is skipped.

Edge cache
----------

The edge cache holds the four luma edges (outer rows and columns) and the
vector of the last 32 recovered macroblocks, tagged by channel, slot and
macroblock number. The luma edges of a recovered neighbour come from the cache
when it is there, and from memory otherwise. Because at most two macroblocks'
writes are in flight, a block that has left the cache has been written, and no
edge or vector read overtakes a write. A refill still running after a picture's
last completion can read a slot that the next picture writes. Its data are not
used, because the next picture reloads its window. Chroma edges, used by the
spatial fill alone, are read from memory once the writes in flight have completed.

Throughput
----------

The design is built at 8 pixels a cycle. One candidate pass then reads 42
rows of 8 samples, and a block with up to ten candidates spends most of its
time in passes, so the passes rather than window refill set the rate. A move
to an adjacent macroblock reads 128 luma beats and 64 chroma beats of strip,
up to 4 vector beats and up to 20 edge beats, and these arrive during the
passes. The workload run (two lost macroblock rows of a 45x36 picture, memory
read latency 40 cycles) measures the time from the first completion to the
last, divided by 89, against a target of 920 cycles a macroblock.

Eight channels losing half of each 1,620-macroblock picture at 25 pictures a
second need 162,000 macroblocks a second, 926 cycles each at 150 MHz. The figure
holds for losses in runs of adjacent macroblocks, such as slices. Scattered
lone macroblocks each need a whole window reload and take longer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_apb``
     - case analysis
   * - ``func``
     - 6.666 ns (150 MHz), 6.45 ns (155 MHz) after the ECO
     - 20 ns
     - ``scan_en = 0``, ``scan_mode = 0``
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en = 1``, ``scan_mode = 1``

Setup uncertainty is 0.2 ns, hold uncertainty 0.05 ns and OCV 5% in every
mode. The two clocks are asynchronous. Each reset is asserted asynchronously
and released through a two-stage synchronizer in its own clock, which
``scan_mode`` bypasses.

The RTL is pipelined for 6.45 ns. SRAM read data goes straight into a capture
register at the macro pins. A transport register carries each luma macro's
64 bits to the rotator, which has its own stage before the filter trees.

Physical plan
-------------

The outline was fixed at RTL freeze from the frozen netlist (113,146 cells,
1.809 mm2 of cells and 1.290 mm2 of macros) for 62% utilization at 1.4:1: a
core of 2645.28 x 1890.00 um in a die of 2665.44 x 1912.68 um
(5,098,134 um2). The floorplan, power grid, clocking budgets and their
derivation are in the floorplan document.
