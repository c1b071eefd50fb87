Unit interfaces
===============

This document fixes the signals between the units of ``alghero_ec``, the
register map and the output buffer layout. The function is in the
specification. All units run on ``clk_core`` with the synchronized core reset
``rst_n`` (active low, asynchronous assert), except the APB half of the bridge.
Handshakes are valid/ready: a transfer happens on a rising edge where both are
high, and valid never waits for ready.

Top-level hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - files
   * - ``u_regfile``
     - ``regfile`` (``apb_bridge`` inside)
     - ``rtl/regfile.sv``, ``rtl/apb_bridge.sv``
   * - ``u_order``
     - ``order``
     - ``rtl/order.sv`` and helpers
   * - ``u_fetch``
     - ``fetch``
     - ``rtl/fetch.sv`` and helpers
   * - ``u_sequencer``
     - ``sequencer`` (``candidate``, ``edge_cache`` inside)
     - ``rtl/sequencer.sv``, ``rtl/candidate.sv``, ``rtl/edge_cache.sv``
   * - ``u_window``
     - ``window``
     - ``rtl/window.sv``
   * - ``u_predict``
     - ``predict``
     - ``rtl/predict.sv`` and helpers
   * - ``u_chroma``
     - ``chroma``
     - ``rtl/chroma.sv``
   * - ``u_spatial``
     - ``spatial``
     - ``rtl/spatial.sv``, ``rtl/spatial_blend.sv``
   * - ``u_output_buffer``
     - ``output_buffer``
     - ``rtl/output_buffer.sv``

Shared wrappers: ``sram_256x64``, ``sram_256x16``, ``sram_64x64`` (each holds
the kit macro as ``u_macro``, BIST pins tied off, ``A_DLY`` tied high),
``clock_gate`` (``sg13g2_slgcp_1`` as ``u_cell``), ``sync_bit`` (two-stage
synchronizer), ``reset_sync`` (two stages, bypassed by ``scan_mode``). There
is no shared package: each module declares its own widths and constants.

``skid_buffer`` (parameter ``WIDTH``) takes ``s_valid``, ``s_ready`` and
``s_data`` and gives ``m_valid``, ``m_ready`` and ``m_data``, with ``s_ready``,
``m_valid`` and ``m_data`` from flops. ``s_ready`` is high in a cycle only if
the input ``accept`` was high in the cycle before and the buffer has room, so a
port can close its ready without a gate after the flop. A plain skid buffer
ties ``accept`` high. ``sram_256x16`` has ``read_enable``, ``write_enable``,
``address[7:0]``, ``write_data[15:0]``, ``write_mask[15:0]`` (a set bit is
written) and ``read_data[15:0]``, the macro output, which the user registers
at the pins. ``clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. ``sync_bit`` has ``clk``, ``rst_n``, ``d``, ``q`` and the
parameter ``RESET_VALUE``. ``reset_sync`` has ``clk``, ``rst_in_n``,
``scan_mode`` and ``rst_out_n``.

``sram_256x64`` has the ports ``clk``, ``enable``, ``write``, ``address[7:0]``,
``write_data[63:0]``, ``write_mask[63:0]`` (a set bit is written) and
``read_data[63:0]``. A cycle with ``enable`` high reads, or writes when
``write`` is also high. ``read_data`` is the macro output itself, valid after
the edge that takes the read, and the user registers it at the pins.

Macro instances, so that the floorplan can find them:

.. list-table::
   :header-rows: 1

   * - macros
     - instance path of the macro
   * - luma window, 8
     - ``u_window.g_luma[0..7].u_bank.u_macro`` (bank = row parity * 4 + column group)
   * - chroma window, 4
     - ``u_window.g_chroma[0..3].u_bank.u_macro`` (bank = plane * 2 + group parity)
   * - output buffer
     - ``u_output_buffer.u_bank.u_macro``
   * - edge cache
     - ``u_sequencer.u_edge_cache.u_bank.u_macro``
   * - status map
     - ``u_order.u_status_map.u_macro``

Register map
------------

APB3, 12-bit byte addresses, 32-bit registers. Unmapped addresses read zero,
ignore writes and complete without error. Bits that the map does not list read
as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4543_0100
     - constant
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] ENABLE, [1] STOP
   * - 0x008
     - STATUS
     - RO
     - 0x1
     - [0] IDLE, [1] PICTURE_OPEN, [2] CONCEALING
   * - 0x00C
     - PICTURE_SIZE
     - RW
     - 0x0000_242D
     - [5:0] width in macroblocks (45), [13:8] height (36)
   * - 0x010
     - THRESHOLD
     - RW
     - 0x10
     - [7:0] cost limit a compared sample
   * - 0x014
     - ERROR_STATUS
     - RW1C
     - 0
     - [0] DESC_INTERLEAVE, [1] DESC_RANGE, [2] DESC_SLOT, [3] EDGE_READ_ERROR,
       [4] REFILL_READ_ERROR, [5] VECTOR_READ_ERROR, [6] WRITE_ERROR
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as ERROR_STATUS
   * - 0x020
     - COUNT_TEMPORAL
     - RO
     - 0
     - macroblocks filled by a vector
   * - 0x024
     - COUNT_SPATIAL
     - RO
     - 0
     - macroblocks filled spatially
   * - 0x028
     - COUNT_READ_ERROR
     - RO
     - 0
     - read beats with an error response
   * - 0x02C
     - COUNT_WRITE_ERROR
     - RO
     - 0
     - write bursts with an error response
   * - 0x100 + 0x20 c
     - LUMA_BASE[c]
     - RW
     - 0
     - byte address of slot 0 luma, [3:0] ignored (read as zero)
   * - 0x104 + 0x20 c
     - CHROMA_BASE[c]
     - RW
     - 0
     - as LUMA_BASE
   * - 0x108 + 0x20 c
     - VECTOR_BASE[c]
     - RW
     - 0
     - as LUMA_BASE
   * - 0x10C + 0x20 c
     - SLOT_STRIDE[c]
     - RW
     - 0
     - bytes between slots, [3:0] ignored
   * - 0x110 + 0x20 c
     - PAIR_STRIDE[c]
     - RW
     - 0
     - bytes between tile rows, [3:0] ignored, [31:16] ignored
   * - 0x114 + 0x20 c
     - SLOT_COUNT[c]
     - RW
     - 0
     - [3:0] slots of the channel

``apb_irq`` is high while ``ERROR_STATUS & IRQ_ENABLE`` is not zero. IDLE is
high when no macroblock is held by the sequencer, no AXI transaction is
outstanding, and either no picture is open or being concealed or STOP is
set. With STOP set, the block finishes the macroblocks that the
sequencer has taken, starts no other and accepts no descriptor. The counters
wrap.

PICTURE_OPEN falls and CONCEALING rises once the closing descriptor's run has
been marked, eight macroblocks a cycle, after the descriptors ahead of it.
CONCEALING is high from a picture's close until its status map has been
cleared after its last completion; STOP does not hold it. A picture is
open from the cycle after its first descriptor is taken. Where that descriptor
closed the picture before it, it waits in the intake, and PICTURE_OPEN rises in
the cycle in which CONCEALING falls.

Configuration buses
-------------------

``regfile`` drives, in ``clk_core``: ``enable``, ``stop``, ``picture_width[5:0]``,
``picture_height[5:0]``, ``threshold[7:0]``, and for each channel (packed
arrays indexed by channel) ``luma_base[7:0][31:4]``, ``chroma_base``,
``vector_base``, ``slot_stride[7:0][31:4]``, ``pair_stride[7:0][15:4]``,
``slot_count[7:0][3:0]``. It takes one-cycle event pulses ``error_set[6:0]``
(bit order as ERROR_STATUS), ``count_temporal``, ``count_spatial``,
``count_read_error``, ``count_write_error``, and the level ``busy`` (for IDLE),
``picture_open`` and ``concealing``.

The order unit drives ``error_set`` bits 0 to 2, ``picture_open``,
``concealing`` and ``held``, which is high while a macroblock handed to the
sequencer has not had its completion accepted at ``cpl_ready``. Fetch drives
bits 3 to 6, ``count_read_error``, ``count_write_error`` and ``busy`` (its
``fetch_busy``). The sequencer drives
``count_temporal`` and ``count_spatial``. The register file decodes
``apb_paddr[11:2]`` and ignores the two low bits. The bridge sees the core reset
through a two-flop synchronizer in ``clk_apb``, whose first flop the reset
clears at once. An access whose setup phase starts before the bridge sees the
core running again, within two ``clk_apb`` cycles after the reset ends, completes
with PSLVERR. After every core reset that it sees, and after its own reset, the
bridge sends the core a token, a request whose held bundle carries no access.
The core performs no access until it has taken a token after its reset ends, and
the bridge starts no access until a token sent after the reset has been
acknowledged. An access that arrives meanwhile waits for the token, so the
first access after either reset waits longer than any other (Alghero-EC
interface, section Registers, gives the figure at the ports). A request raised
before the bridge saw a core reset is therefore never performed after that
reset, and the bridge answers it with PSLVERR, as it does an access during
which it sees the core in reset.

order to sequencer
------------------

``mb_valid``/``mb_ready`` carries one macroblock to conceal:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``mb_channel[2:0]``, ``mb_slot[3:0]``
     - picture
   * - ``mb_number[10:0]``, ``mb_x[5:0]``, ``mb_y[5:0]``
     - position
   * - ``mb_available[3:0]``
     - neighbour available: [0] left, [1] right, [2] above, [3] below
   * - ``mb_recovered[3:0]``
     - that neighbour was concealed in this picture (its edges may be cached)
   * - ``mb_adjacent``
     - the previous macroblock handed out was a neighbour of this one
   * - ``mb_last``
     - last lost macroblock of the picture

``done_valid``/``done_ready`` from the sequencer reports a finished macroblock
(its write responses have arrived) with ``done_number[10:0]``,
``done_channel[2:0]``, ``done_spatial`` and ``done_last``. The order unit
writes its status and sends the completion, and once the last one has been
taken at ``cpl_ready`` it clears the maps. The order unit sends the "none"
completion itself.

``mb_valid`` stays high until ``mb_ready`` and does not rise while STOP is
set. At a width of 45 the next macroblock is offered about 65 cycles after the
previous one was taken. ``done_ready`` is high while a picture is being
concealed and the completion skid buffer has room. A done with
``done_spatial`` writes the status map in its own cycle. ``desc_ready`` falls
in the cycle after a descriptor with the last flag, or one of another channel
or slot, is taken, and rises again once the picture's last completion has been
taken at ``cpl_ready`` and its status map cleared (256 cycles). A descriptor of
another channel or slot that carries the last flag closes two pictures, and
``desc_ready`` then stays low until both have been cleared.

sequencer to fetch
------------------

Read requests on ``rd_req_valid``/``rd_req_ready``, with ``rd_req_kind[1:0]``,
``rd_req_side[1:0]`` (neighbour: 0 left, 1 right, 2 above, 3 below),
``rd_req_channel[2:0]``, ``rd_req_slot[3:0]`` (the picture being concealed),
``rd_req_x[5:0]`` and ``rd_req_y[5:0]`` (the macroblock being concealed):

.. list-table::
   :header-rows: 1

   * - ``rd_req_kind``
     - meaning
   * - 0 VECTOR
     - the record of the neighbour (1 beat)
   * - 1 LUMA_EDGE
     - the neighbour's luma samples that touch the block (2 beats above and below, 8 left and right)
   * - 2 CHROMA_EDGE
     - the neighbour's Cb and Cr samples that touch the block (2 beats above and below, 4 left and right)
   * - 3 WINDOW
     - make the window that of macroblock ``(rd_req_x, rd_req_y)``; the reference slot is derived by fetch

Fetch answers VECTOR and edge requests in request order on ``rd_rsp_valid``
(no ready; the sequencer always accepts) with ``rd_rsp_kind``, ``rd_rsp_side``,
``rd_rsp_error`` (some beat had an error response) and ``rd_rsp_data[127:0]``:
the record; or a luma edge, sample k in bits [8k+7:8k], samples in order of
increasing x or y; or a chroma edge, Cb samples 0 to 7 in [63:0] and Cr
samples 0 to 7 in [127:64]. A WINDOW request is not answered on ``rd_rsp``.

Window state lives in fetch. After a WINDOW request, fetch works out what the
new window lacks: one luma strip and one chroma strip when the new macroblock
is adjacent to the old one in the same reference picture, nothing when it is
the same, and the whole window otherwise. It issues the reads that overwrite
old tiles only once the level ``window_release`` from the sequencer has been
high after the request. The sequencer raises it once every candidate of the
previous macroblock avoids the leaving strips, or once the previous
macroblock's fill has ended, and holds it until the next WINDOW request has
been accepted. A later release also allows the reads of an earlier window
that are still to be issued, because the macroblock it waits for is older.

Fetch holds one WINDOW request of its own, so ``rd_req_ready`` is high for a
WINDOW request whenever that slot is empty, and a vector or edge request never
waits behind one. The held request starts once every read of the strip before
it has been issued, the strip before that has been written, and no whole
reload is still being written. Two strips can therefore be in flight, and the
reads of the next one follow the previous ones on the read channel without a
gap.

Residency and failed tiles are asked on ``area_valid``/``area_ready`` with
``area_x[10:0]``, ``area_y[10:0]`` (signed picture coordinates of the
top-left luma sample of a candidate's reference area, ``xInt-2``, ``yInt-2``),
and answered in order on ``area_result_valid`` with ``area_resident`` (every
luma and chroma tile of the area holds the current picture data) and
``area_failed`` (some tile of the area has its failed bit set). The
sequencer also passes the chroma area's top-left ``area_chroma_x[9:0]``,
``area_chroma_y[9:0]`` (``xIntC``, ``yIntC``, 9 by 9 pairs).
Residency counts from the strips written so far: a strip counts once all its
beats, luma and chroma, are in the window. A strip still arriving from the
window before is left out of the newest window as well, and no area is
resident while a WINDOW request waits in fetch.

``rd_req_new_picture`` is high on the first WINDOW request of a picture and is
ignored on other kinds. Fetch then reloads the whole window even when the
reference slot and position match the window it holds, because the slot may
have received a new picture since. A whole reload becomes resident by row
units from the top (one chroma tile row and its two luma row pairs at a time),
so a job near the top of the new window can start before the reload ends.

The sequencer sends a block's VECTOR and LUMA_EDGE requests before its
WINDOW request, and it sends that WINDOW request only once every candidate of
the block in its passes has had its area check, because residency is counted
against the newest window. A recovered neighbour found in the edge cache, or
the block handed out just before, is not read.

Fetch looks at ``window_release`` from the cycle after the WINDOW handshake,
so the sequencer must drop it at that handshake at the latest. The first
window after reset also waits for it. ``area_ready`` is always high and
``area_result_valid`` follows the handshake by three cycles.

Fetch also answers two questions in the same cycle, without a handshake.
``area_resident_now`` is the residency of the area presented on ``area_x``,
``area_y``, ``area_chroma_x`` and ``area_chroma_y`` in that cycle, counted as
for ``area_resident``. ``window_failed`` is high while any tile of the store,
luma or chroma, has its failed bit set. The failed bits are reset, so the flag
is low until a refill beat returns an error. Fetch takes a
vector or edge request at most every second cycle and holds up to 16 of them
until their responses. A two-beat read or write whose first beat ends a 4 KB
page is sent as two single-beat bursts, so a write-back can have more than 13
write responses.

On ``fetch`` the output buffer read port is named ``buffer_read_valid``,
``buffer_read_address`` and ``buffer_read_data``, and the error events are the
one-cycle pulses ``edge_read_error``, ``refill_read_error``,
``vector_read_error`` and ``write_error``, for ``error_set`` bits 3 to 6, with
``count_read_error`` and ``count_write_error``.

Write-back: ``wb_valid``/``wb_ready`` with ``wb_channel[2:0]``, ``wb_slot[3:0]``,
``wb_number[10:0]``, ``wb_x[5:0]``, ``wb_y[5:0]`` and ``wb_record[127:0]``. Fetch
reads output buffer words 0 to 47, writes 8 luma bursts of two tiles, 4 chroma
bursts of two tiles and the record, and reports ``wb_done`` with
``wb_done_error`` once all their write responses have arrived, in request
order. ``wb_buffer_free`` pulses when fetch has read the whole output buffer.
``wb_outstanding[1:0]`` counts write-backs accepted and not yet done; at most two
are outstanding (``wb_ready`` low otherwise). ``fetch_busy`` is high while any
AXI transaction is outstanding or a window has reads still to issue, since a
window can outlast the macroblock that asked for it.

window ports
------------

Refill writes, with priority over reads and no ready:

* ``luma_write_valid``, ``luma_write_column[3:0]`` (tile column mod 16 of the
  first tile), ``luma_write_pair[5:0]`` (row pair mod 64),
  ``luma_write_two`` (a second tile at the next column), ``luma_write_data[255:0]``
  (first tile in [127:0]; in each tile the even row in bytes 0 to 7).
* ``chroma_write_valid``, ``chroma_write_column[3:0]`` (chroma tile column mod
  16), ``chroma_write_row[5:0]`` (chroma row mod 64), ``chroma_write_data[63:0]``
  (four CbCr pairs of one row, Cb first). One row of one tile a cycle.

Reads: ``luma_read_enable[7:0]``, ``luma_read_address[7:0][7:0]`` with
``luma_read_data[7:0][63:0]`` from the capture registers two edges later, and
``luma_read_granted``, low in a cycle where a luma write takes the macros (the
read is then not made). Chroma alike with four banks.

A luma write of one or two tiles refuses the reads of all eight luma banks in
its cycle, so ``luma_read_granted`` is the inverse of ``luma_write_valid``, and
``chroma_read_granted`` is likewise the inverse of ``chroma_write_valid``. A
refused read must be presented again. The capture registers load every cycle
and the macro output holds the data of its last read, so read data stays
valid until the bank is read again. The window has no reset.

predict
-------

``job_valid``/``job_ready``, ``job_commit``, ``job_index[3:0]``,
``job_mvx[14:0]``, ``job_mvy[14:0]`` (clamped), ``job_x[5:0]``, ``job_y[5:0]``.
Every field belongs to its job: a commit job carries the position of the block
it commits, which can differ from that of the candidate job before it.
Edge registers ``edge_samples[511:0]`` (above, below, left, right, 16 samples
each, above in [127:0]) and ``edge_valid[3:0]`` (above, below, left, right)
come from the sequencer and hold still while jobs run. Results:
``result_valid``, ``result_index``, ``result_cost[13:0]`` and
``result_edges[511:0]`` (the pass's own row 0, row 15, column 0 and column 15,
laid out as ``edge_samples``) for each candidate pass, and ``commit_done``
after the commit pass has written output buffer words 0 to 31.
``result_edges`` is valid from the cycle of ``result_valid`` to at least three
cycles after it, because the next pass overwrites it only from its first
output row. The sequencer keeps the edges of the best candidate so far with
its cost.

Of the job fields only ``job_mvx[8:0]``, ``job_mvy[8:0]``, ``job_x[2:0]`` and
``job_y[2:0]`` are read, which is exact modulo the 128-sample window. The unit
holds one job besides the pass that is reading, so ``job_ready`` is high while
that register is empty and passes follow each other without a gap. A refused
window read is repeated and delays everything behind it by one cycle. Results
come in job order, and ``result_valid`` and ``commit_done`` are one-cycle
pulses. A commit pass makes no result. ``edge_samples`` and ``edge_valid`` are
sampled in the last stages of each candidate pass, so they must hold from the
acceptance of a job until its result.

The commit pass writes each of the output buffer words 0 to 31 once, at most
one a cycle, through ``write_valid``, ``write_address[5:0]`` and
``write_data[63:0]`` from flops (``predict_write_*`` at the output buffer).
Words come in increasing order, except at 8 pixels a cycle, where the even
words come first. ``commit_done`` follows the write of word 31 by one cycle.
``busy`` is high from the cycle after a job is accepted up to and including
the cycle of the last ``result_valid`` or ``commit_done``.

The window reads of a pass start two cycles after the job is accepted into an
idle unit. With no refused read:

.. list-table::
   :header-rows: 1

   * - ``PIXELS_PER_CYCLE``
     - reads a pass
     - cycles between candidate results
     - job accepted to ``result_valid``
     - job accepted to ``commit_done``
   * - 32
     - 11 (a row pair each)
     - 11
     - 24
     - 47
   * - 16
     - 21 (a row each)
     - 21
     - 34
     - 49
   * - 8
     - 42 (a row of the left, then of the right eight columns)
     - 42
     - 55
     - 54

A latency is counted from the cycle in which ``job_valid`` and ``job_ready``
are both high to the cycle in which the output is high.

Job order
---------

The sequencer holds a block in each of three stages: the front gathers the
next block's vectors and edges, the middle issues the candidate jobs and
decides, and the tail issues the commit job and runs the chroma copy or the
spatial fill, the cache entry and the write-back. The tail's commit job takes
the job port first, and the middle starts no area check while a commit job
is still to be issued.

The median job of block ``n+1`` is issued before the commit job of ``n`` (the
fast order) when, at ``n``'s decision:

* ``n`` is temporal,
* ``n+1`` is in the front with all its reads answered and its WINDOW request
  accepted, is adjacent to ``n`` in the same picture and has ``n`` as an
  available neighbour,
* the tail is idle, so that it can take ``n``,
* ``area_resident_now`` is high for the median's area and ``window_failed``
  is low, one cycle after the decision.

The median of ``n+1`` with ``n``'s winner ``v`` entered twice is, for each
component, ``min(max(v, L), U)``, where ``L`` and ``U`` are the entries just
below and just above the lower median of ``n+1``'s other adjoining vectors
(``L`` exists from three such vectors, ``U`` from two). The candidate unit
finds ``L`` and ``U`` in a run of its own while ``n`` is still in its passes,
and builds ``n+1``'s full list during the median pass. Otherwise the tail takes
``n`` when it is free and issues its commit job first.

The path is measured at the ports of ``predict`` (``u_predict``): from the
cycle of ``n``'s last ``result_valid`` to the first cycle after it in which
``luma_read_enable`` is not zero for a pass of ``n+1``. In the fast order
``n``'s commit job is accepted next, with no job between.

.. list-table::
   :header-rows: 1

   * - cycle
     - fast order
   * - T
     - ``result_valid`` of ``n``'s last candidate pass
   * - T+1
     - result compared with the best so far, best cost, vector and edges loaded
   * - T+2
     - decision, ``n``'s vector passed to the front, median and its area loaded
   * - T+3
     - ``area_resident_now`` and ``window_failed`` checked, ``job_valid`` of the
       median, ``n+1`` into the middle, ``n`` into the tail
   * - T+4
     - median job accepted
   * - T+5
     - commit job of ``n`` presented, accepted once the median pass has started
   * - T+6
     - first ``luma_read_enable`` of the median pass

The window release counts ``n`` as reading from its decision until its chroma
copy has ended, so the best candidate's luma and chroma strips stay in the
window until the commit pass and the chroma copy have read them. A temporal
block enters the edge cache as soon as the tail takes it, from the middle's
best edges, which the next block's first result replaces no earlier than 55
cycles after its first job. A spatial block enters after its fill.

chroma, spatial
---------------

``chroma``: ``start``, ``mvx``, ``mvy``, ``x``, ``y``, ``done``. Writes words
32 to 47.

``spatial``: ``start``, ``edge_samples``, ``edge_valid``,
``chroma_edge_samples[511:0]`` (Cb above, below, left, right, then Cr alike, 8
samples each), ``chroma_edge_valid[3:0]``, ``done``, ``fill_edges[511:0]``.
Writes words 0 to 47.

Both units take their inputs in the cycle of ``start`` and pulse ``done`` for one
cycle, one cycle after their last output buffer write. ``busy`` stays high up to
and including the ``done`` cycle. A ``start`` while ``busy`` is high is not
allowed.

.. list-table::
   :header-rows: 1

   * - signal
     - unit
     - meaning
   * - ``mvx[14:0]``, ``mvy[14:0]``
     - chroma
     - the winner's clamped luma vector; bits 8:0 are used, which is exact
       modulo the 64-sample window
   * - ``x[5:0]``, ``y[5:0]``
     - chroma
     - macroblock column and row; bits 2:0 are used
   * - ``chroma_read_enable[3:0]``, ``chroma_read_address[3:0][7:0]``
     - chroma
     - all four banks are read together, one chroma row of Cb and Cr a request
   * - ``chroma_read_data[3:0][63:0]``, ``chroma_read_granted``
     - chroma
     - data two edges after a granted request; a refused request is repeated
       in the next cycle
   * - ``write_valid``, ``write_address[5:0]``, ``write_data[63:0]``
     - both
     - output buffer writes, from flops
   * - ``edge_samples``, ``edge_valid``, ``chroma_edge_samples``, ``chroma_edge_valid``
     - spatial
     - must hold still from ``start`` to ``done``, because they are read
       throughout the fill
   * - ``fill_edges[511:0]``
     - spatial
     - valid from ``done`` until the next ``start``

The chroma copy reads nine rows with one idle cycle after each granted read and
takes 25 cycles from ``start`` to ``done`` when no refill write intervenes. The
spatial fill makes two samples a cycle, luma first, and takes 197 cycles.

Output buffer
-------------

One 64x64 macro. Word ``2r + h`` holds luma row ``r`` samples ``8h`` to
``8h+7`` (byte k = sample 8h+k). Word ``32 + 2r + t`` holds chroma row ``r``,
pairs ``4t`` to ``4t+3`` as Cb, Cr, Cb, Cr. Writers (predict, chroma, spatial)
drive ``write_valid``, ``write_address[5:0]``, ``write_data[63:0]``, never two
at once. Fetch drives ``read_valid``, ``read_address[5:0]`` and gets
``read_data[63:0]`` two edges later. Writes and reads never overlap: the
sequencer starts a fill only after ``wb_buffer_free`` of the previous block.

On ``output_buffer`` the writer ports are prefixed with the writer's name
(``predict_write_valid``, ``chroma_write_address``, ``spatial_write_data`` and
so on), and the read port keeps the names above. The merged write is
registered beside the macro and reaches it one cycle after it is presented,
so a read must not be issued in the cycle after a writer's last write. The
bit mask is tied to all ones.

Clock gating
------------

``predict``, ``chroma`` and ``spatial`` drive ``busy``, high while any job or
pass is in their pipeline or any result is still to be delivered. The top
clocks each of them through its own ``clock_gate``, enabled by ``busy`` or an
incoming ``job_valid`` or ``start``, with ``scan_mode`` on the gate's test
input. The window, output buffer and all control units run on the free clock.
