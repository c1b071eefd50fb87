Alghero-EC interface
====================

This document gives what is seen at the ports and registers of
``alghero_ec``, fully enough to verify the block from its pins. The function
behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 150 MHz (155 MHz in the ECO revision)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_apb``
     - in
     - 1
     - 
     - south
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``m_axi_ar*``
     - out/in
     - addr 32, len 8, cache 4, prot 3, qos 4, valid, ready
     - core
     - north
     - AXI4 read address
   * - ``m_axi_r*``
     - in/out
     - data 128, resp 2, last, valid, ready
     - core
     - north
     - AXI4 read data
   * - ``m_axi_aw*``
     - out/in
     - as AR
     - core
     - north
     - AXI4 write address
   * - ``m_axi_w*``
     - out/in
     - data 128, last, valid, ready
     - core
     - north
     - AXI4 write data
   * - ``m_axi_b*``
     - in/out
     - resp 2, valid, ready
     - core
     - north
     - AXI4 write response
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 32
     - core
     - west
     - lost-slice descriptors from the frame scheduler
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 16
     - core
     - west
     - completions to the frame scheduler
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - apb
     - south
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb
     - south
     - APB3 response
   * - ``apb_irq``
     - out
     - 1
     - apb
     - south
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - south
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift
     - south
     - scan chains, 0 to 14 on ``clk_core``, 15 on ``clk_apb``

Every ``m_axi_*``, ``desc_*`` and ``cpl_*`` output comes from a flip-flop and
every such input goes to one, through a skid buffer on each channel.

AXI4 master
-----------

The port uses one ID, 16-byte beats, INCR bursts and all write strobes, so
those signals are not ports. ``AxCACHE`` is 0b0011, ``AxPROT`` and ``AxQOS``
are zero. Bursts never cross a 4 KB boundary. Up to 64 read bursts of at most
16 beats and two macroblocks' writes are outstanding. Read data must return in
order. Any response other than OKAY is an error (see Errors).

The fabric must reset this port with ``rst_core_n`` as its ARESETn, so that a
core reset drops the port's outstanding transactions.

Descriptors and completions
---------------------------

.. list-table:: descriptor ``desc_data``
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - first macroblock, ``mby * W + mbx``
   * - [21:11]
     - count
   * - [24:22]
     - channel
   * - [28:25]
     - picture slot
   * - [30:29]
     - ignored (send zero)
   * - [31]
     - last descriptor of the picture

.. list-table:: completion ``cpl_data``
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - macroblock number, or 0x7FF for a picture with nothing to conceal
   * - [13:11]
     - channel
   * - [14]
     - filled spatially
   * - [15]
     - last completion of the picture

Completions leave in concealment order, one per concealed macroblock. A
picture's descriptors must arrive with no descriptor of another picture between
them; gaps are allowed. ``desc_ready`` is high only
while ENABLE is set, STOP is clear, the core is out of reset and no picture is
being concealed or cleared, so the next picture, which may use this one as
its reference, is accepted only after this one's last completion.

Memory formats
--------------

.. list-table::
   :header-rows: 1

   * - item
     - byte address
   * - luma ``(x, y)`` of slot ``s``
     - ``LUMA_BASE + s*SLOT_STRIDE + (y>>1)*PAIR_STRIDE + (x>>3)*16 + (y&1)*8 + (x&7)``
   * - Cb of chroma ``(cx, cy)``
     - ``CHROMA_BASE + s*SLOT_STRIDE + (cy>>1)*PAIR_STRIDE + (cx>>2)*16 + (cy&1)*8 + (cx&3)*2``
   * - Cr of chroma ``(cx, cy)``
     - the Cb address plus 1
   * - record of macroblock ``mb``
     - ``VECTOR_BASE + s*SLOT_STRIDE + mb*16``

.. list-table:: vector record, four 32-bit little-endian words (top-left, top-right, bottom-left, bottom-right)
   :header-rows: 1

   * - bits
     - field
   * - [14:0]
     - horizontal component, quarter samples, two's complement
   * - [29:15]
     - vertical component
   * - [30]
     - zero (ignored on read)
   * - [31]
     - inter

A concealed macroblock is written as 8 luma bursts of two beats (one row pair
each), 4 chroma bursts of two beats and one record beat. A temporal fill
writes the winning vector four times with the inter flag, a spatial fill four
zero words.

Registers
---------

The register map, reset values and fields are in the unit interfaces document
(section Register map). All registers live in ``clk_core``. An APB access is
carried into ``clk_core`` by a request and acknowledge pair, so PREADY rises
about two core and three APB cycles after PENABLE. The first access after
either reset also waits for the bridge's token exchange with the core, so its
PREADY can rise up to about 13 ``clk_apb`` cycles after PENABLE.

.. list-table:: where two requests meet on one register
   :header-rows: 1

   * - case
     - outcome
   * - an error event and a write of one to the same ERROR_STATUS bit in one cycle
     - the bit stays set
   * - a counter read in the cycle the counter steps
     - the value before or after the step (order free)
   * - a write to PICTURE_SIZE or the registers of a channel while STATUS.IDLE is low, or while a picture is open or concealed, stopped or not
     - not allowed; the outcome for the picture is undefined
   * - a write to THRESHOLD while STATUS.IDLE is low
     - not allowed; the outcome for the picture in progress is undefined
   * - a write to THRESHOLD while stopped, once IDLE is high
     - applies to the macroblocks taken after STOP is cleared
   * - ENABLE cleared while a picture is open or concealed
     - the picture is finished; only new descriptors are refused
   * - STOP set
     - the macroblocks in progress are finished and written, no other is started, no descriptor is taken; IDLE rises once every transaction has completed. Clearing STOP resumes.

Every macroblock that the block has taken when STOP is written is finished.
This includes the next macroblock, which the block can take while the one
before it is still in its candidate passes, so completions can still follow
the write of STOP. Once STOP has taken effect in the core, at most ten
completions can follow: one for each of the sequencer's three stages, four for
macroblocks whose writes are in flight or whose completions wait in the
sequencer, two queued in the completion buffer, and one for the macroblock that
the order unit was offering when STOP was set. STATUS.CONCEALING stays high
while the block is stopped in mid-picture.

Errors
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - descriptor with ``first >= W*H``
     - marks nothing, DESC_RANGE, whatever its count
   * - another channel or slot before the last flag
     - closes the open picture, DESC_INTERLEAVE, opens the next one
   * - picture with ``SLOT_COUNT < 2`` or slot not below ``SLOT_COUNT``
     - marks nothing, DESC_SLOT, one "none" completion, and its descriptors set no DESC_RANGE
   * - read error on a vector beat
     - that neighbour counts as intra, VECTOR_READ_ERROR
   * - read error on a luma edge beat
     - that edge is dropped from the match and the luma fill, and the chroma fill uses that side's chroma edge as read, EDGE_READ_ERROR
   * - read error on a chroma edge beat
     - that chroma edge is dropped from the chroma fill, EDGE_READ_ERROR
   * - read error on a refill beat
     - the window tiles it fills are failed until refilled, candidates touching them are skipped, REFILL_READ_ERROR
   * - write error
     - WRITE_ERROR, counted, the macroblock completes normally

Every read error beat steps COUNT_READ_ERROR and every write burst with an
error response steps COUNT_WRITE_ERROR. ``apb_irq`` is high while any error
bit enabled in IRQ_ENABLE is set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - every register returns to its reset value, ENABLE included; the open
       picture and every concealment in progress are dropped; the status map
       is cleared before ``desc_ready`` can rise, and it rises only after
       software sets ENABLE again. AXI valid, ready and ``cpl_valid`` stay low
       during the reset. APB accesses during the reset complete at once with
       PSLVERR set, PRDATA zero and no effect.
   * - ``rst_apb_n`` alone
     - the bridge returns to idle; the configuration is kept. An access cut by
       the reset may or may not take effect, but never writes a partial value.
       PREADY is low during the reset.
   * - both
     - as a core reset, then as an APB reset

After a core reset in mid-picture the frame scheduler must drop its pending
descriptors and completions for that picture and send the picture again from
its first descriptor. For a reset that keeps the fabric running, software
first sets STOP and waits for IDLE, so that every transaction has completed.
