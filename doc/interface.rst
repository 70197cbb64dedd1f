Interface specification
=======================

The virtual queue manager (``vqm_top``) holds rings of 64-bit words for
the compute engines. Each of the four queue slices (``u_slice_0`` to
``u_slice_3``) holds ``RINGS_PER_SLICE`` rings (16 in this build, 64 in all) in four
256x64 SRAM banks. When a ring fills past its high watermark, the spill/fill
engine moves the middle of the ring to DRAM in 64-byte segments and brings it
back later. This document specifies what is seen at the ports and registers.
Every figure that a testbench needs is given here once.

All times are in cycles of ``core_clk`` unless a ``ctl_clk`` cycle is named.
A transfer on a valid/ready port takes place in a cycle in which both are
high at the rising edge of the port's clock.

Ports
-----

Slice ``s`` (0 to 3) owns bits ``[s]`` of the one-bit signals, bits
``[6*s+5:6*s]`` of the ring numbers, bits ``[64*s+63:64*s]`` of the data
buses and bits ``[32*s+31:32*s]`` of ``enq_full`` and ``deq_avail``.

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Functional clock, 1.067 GHz (0.937 ns). The scan shift clock in shift mode.
   * - ``ctl_clk_en``
     - in
     - 1
     - Phase of ``ctl_clk``. Alternates every ``core_clk`` cycle. ``ctl_clk``
       rises on the ``core_clk`` edge that follows a cycle in which the
       registered ``ctl_clk_en`` is high.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset of the ``core_clk`` domain, active low.
   * - ``ctl_rst_n``
     - in
     - 1
     - Synchronous reset of the ``ctl_clk`` domain, active low, sampled on ``ctl_clk``.
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation. 1 holds the ``ctl_clk`` gate open.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs, 4 for each slice and 4 for the top.
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs.

.. list-table:: Enqueue and dequeue ports (north edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``enq_valid``
     - in
     - 4
     - Enqueue request.
   * - ``enq_ready``
     - out
     - 4
     - The slice takes an enqueue in this cycle.
   * - ``enq_ring``
     - in
     - 24
     - Ring number within the slice.
   * - ``enq_data``
     - in
     - 256
     - Word to enqueue.
   * - ``enq_full``
     - out
     - 128
     - Early warning that a ring is nearly full (see Enqueue).
   * - ``deq_valid``
     - in
     - 4
     - Dequeue request.
   * - ``deq_ready``
     - out
     - 4
     - The slice takes a dequeue request in this cycle.
   * - ``deq_ring``
     - in
     - 24
     - Ring number within the slice.
   * - ``deq_rsp_valid``
     - out
     - 4
     - Dequeue response. It has no ready: the fabric must take it.
   * - ``deq_rsp_empty``
     - out
     - 4
     - The response carries no word (retry later).
   * - ``deq_rsp_ring``
     - out
     - 24
     - Ring number of the response.
   * - ``deq_rsp_data``
     - out
     - 256
     - Dequeued word. Valid when ``deq_rsp_valid`` is high and ``deq_rsp_empty`` is low.
   * - ``deq_avail``
     - out
     - 128
     - The ring's next word can be read on chip.

The AXI4 manager port (south edge, ``core_clk``) carries ``m_axi_awid[3:0]``,
``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``,
``m_axi_awburst[1:0]``, ``m_axi_awvalid``, ``m_axi_awready``,
``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``, ``m_axi_wlast``,
``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``,
``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_arid[3:0]``,
``m_axi_araddr[39:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``,
``m_axi_arburst[1:0]``, ``m_axi_arvalid``, ``m_axi_arready``,
``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``,
``m_axi_rlast``, ``m_axi_rvalid`` and ``m_axi_rready``. The optional AXI4
signals (lock, cache, prot, qos, region, user) are not present; the
interconnect supplies its defaults.

The AXI4-Lite subordinate port (south edge, ``ctl_clk``) carries
``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_araddr[15:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid`` and ``s_axil_rready``. There is no protection signal.

.. list-table:: Alarm outputs (south edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Raised by
   * - ``alarm_pointer``
     - A mismatch between the two copies of any ring's state in any slice.
   * - ``alarm_ecc_corrected``
     - A single-bit error corrected in a descriptor read.
   * - ``alarm_ecc_uncorrectable``
     - A double-bit error, or a descriptor whose ring field is not its own ring, in a descriptor read.
   * - ``alarm_overflow``
     - An enqueue that was dropped, or a request to a ring number of ``RINGS_PER_SLICE`` or more.
   * - ``alarm_bus_error``
     - A write or read response on the AXI4 port other than OKAY.

Each alarm output is registered. It rises a few cycles after its cause is
processed (the latency is not bounded here and the testbench does not time
it) and stays high until software clears its bit in ``ALARM_STATUS``. A cause that is still
present (a pointer mismatch) raises it again in the next cycle. A core reset
clears every alarm.

Rings
-----

A ring is a FIFO of 64-bit words. Ring ``r`` of a slice has a region of
``SIZE`` words starting at word ``BASE`` of the slice's 1024-word store. Both
are multiples of 8. The region is split into two areas of ``SPLIT`` and
``SIZE - SPLIT`` words. Each area is a circular buffer with its own pointers.
One area is the head area and the other the tail area. After a geometry
write the first area (the ``SPLIT`` words at ``BASE``) is the head area.

The logical order of a ring is: the words of its head area, then its segments
in DRAM and in flight in the order in which they left, then the words of its
tail area. The rules below keep that order.

* An enqueue goes to the head area when the ring has no segment and its tail
  area is empty and the head area has a free word. Otherwise it goes to the
  tail area.
* A dequeue reads the head area. When the head area holds no word, the ring
  has no segment and the tail area holds a visible word, the two areas
  exchange roles and the dequeue reads the new head area.
* A spill takes the oldest 8 words of the tail area. A fill appends a segment
  to the head area.

Word ``p`` of the slice's store (``p = BASE + offset``) lives in bank
``(p[1:0] + r[1:0]) mod 4`` at row ``p[9:2]``. Any 8 consecutive words of
an area occupy two rows in each bank.

A ring with ``SIZE`` 0 is unused. ``SPLIT`` and ``SIZE - SPLIT`` must each
be at least 8, regions of different rings must not overlap and ``BASE +
SIZE`` must not exceed 1024. Where software breaks these rules, the data of
the rings concerned is undefined. No other ring is affected.

Visibility
~~~~~~~~~~

A word is visible to dequeue and spill when it has been written to its bank.
The slice makes an enqueued word visible exactly ``VIS_DELAY`` = 24 cycles
after the cycle in which it was taken at the port. A filled segment becomes
visible, all 8 words at once, after its last word is written. Counted from
the later of its last read beat and the moment every fill issued before it
is visible, this takes 23 cycles without contention and at most 125. The
bound allows each of the segment's 8 bank writes the 12 cycles of the bank
grant bound (design specification, Banks).

A dequeue sees the words that are visible at its ring lookup, in the cycle
after its transfer or later when it waits in the skid buffer. A dequeue
transferred at edge ``t`` returns a word enqueued at edge ``te`` when ``t >=
te + 24``, and, when its response comes ``d`` cycles after ``t + 5``, may also
return it when ``t + d >= te + 24``.

Counts
~~~~~~

The figures below are kept for each ring and are read in its ``STATUS``
register.

* ``held(area)``: words stored or reserved in the area, counting words still
  in a write buffer and words reserved for a fill or taken by a spill whose
  read has not finished.
* ``visible(area)``: words of the area that are visible and not yet dequeued
  or taken by a spill.
* ``segments``: segments of the ring that are in flight or in DRAM, from the
  acceptance of the spill until the last word of its fill is written. At most
  ``SLOTS_PER_RING``, the ring's share of the descriptor table (below).
* ``free_enq``: words that enqueues can still take. When the ring has no
  segment and its tail area holds nothing, ``free_enq = SIZE - held(head) -
  held(tail)``; otherwise ``free_enq = (SIZE - SPLIT') - held(tail)``, where
  ``SPLIT'`` is the size of the current head area.

Enqueue
-------

A transfer on ``enq_valid``/``enq_ready`` offers ``enq_data`` to ring
``enq_ring``. The slice takes at most one enqueue a cycle. ``enq_ready`` is
registered. It is low while the slice is in reset and while any bank's write
buffer holds 3 or more words. An ``enq_valid`` with ``enq_ready`` low is no
transfer, and the fabric may change or withdraw it.

A transferred enqueue is stored when the ring's ``free_enq`` is at least 1
at the moment it is processed, counting every earlier enqueue. Otherwise it
is dropped and ``alarm_overflow`` rises. An enqueue to a ring number of
``RINGS_PER_SLICE`` or more, or to an unused ring, is dropped and raises
``alarm_overflow``.

``enq_full[r]`` is registered and is high while ``free_enq`` of ring ``r``,
counting every enqueue transferred up to 3 cycles earlier, is at most 4
(``ENQ_FULL_MARGIN``). It is an early warning: a fabric that sends an enqueue
to ring ``r`` only when ``enq_full[r]`` was low in the previous cycle never has
an enqueue dropped, whatever it sent in the cycles before. ``enq_full`` of an
unused ring is high.

Dequeue
-------

A transfer on ``deq_valid``/``deq_ready`` asks ring ``deq_ring`` for one
word. ``deq_ready`` is low while the slice is in reset and while the dequeue
pipeline is stalled by bank contention. Responses come in request order,
one for each request. Without contention, the response is at the port 5
cycles after the request: a request transferred at rising edge ``t`` has its
``deq_rsp_valid`` sampled high at edge ``t + 5``. Contention with a spill or
fill in the bank's reserved slot, or with an aged write, can add cycles.

A slice serves its dequeues in request order. A spill read or fill write is granted ahead of a waiting dequeue read only in
the reserved slot of the dequeue's bank, which comes in every fourth cycle,
and not from a dequeue that has already lost a cycle unless the spill or fill
gave up the previous reserved slot to such a dequeue. Outside the reserved
slots a dequeue read waits only for aged writes. Without aged writes a dequeue
is therefore answered within 6 cycles while spill and fill stream, unless two
delayed dequeues meet one bank in two consecutive reserved slots.

* When the ring has a visible word in its head area (or gets one by the
  exchange of areas), the response carries the oldest word, with
  ``deq_rsp_empty`` low, and the word leaves the ring.
* Otherwise the response has ``deq_rsp_empty`` high and the ring is
  unchanged. This means "retry later", not that the ring holds nothing: the
  next word may be in a write buffer, in flight or in DRAM.
* A request to a ring number of ``RINGS_PER_SLICE`` or more is answered
  empty and raises ``alarm_overflow``.

``deq_avail[r]`` is registered and is high while ring ``r`` has a visible word
in its head area, or would get one by the exchange of areas. It lags the
ring's state by up to 3 cycles, so a request sent on it can still be answered
empty.

Requests that meet
~~~~~~~~~~~~~~~~~~

* An enqueue and a dequeue of one ring in one cycle: the dequeue does not see
  the enqueued word, which is not visible for ``VIS_DELAY`` cycles.
* Two dequeues of one ring in consecutive cycles: the second sees the first
  one's removal and returns the next word.
* A dequeue and a spill of one ring: they never take the same word. The
  dequeue reads the head area and the spill the tail area.
* A dequeue that must exchange the areas and a spill request of the same
  ring: the dequeue exchanges the areas and returns the oldest tail word,
  and the spill request is then refused, unless the slice accepted the spill
  before the dequeue's ring lookup. In that case the ring has a segment and
  the dequeue is answered empty.
* A fill and an enqueue of one ring: enqueues go to the tail area while the
  ring has a segment, so they never share an area.
* A geometry write and traffic to the same ring: the write is processed in
  the slice's ring pipeline between two requests. Whether a request that is
  in flight at that moment is served before or after it is free.

Spill and fill
--------------

Spill and fill are enabled by ``ENGINE_CTRL``. A ring wants a spill while
its tail area has at least ``max(HWM, 8)`` visible words, its head area holds
a word or it has a segment, it has fewer than ``SLOTS_PER_RING`` segments, and
its fills are not stopped. A spill request for a ring whose share is full is
refused. A ring wants a fill while ``held(head) <= LWM``, its head area
has at least 8 free words and it has a segment in DRAM whose spill has
received its write response. The engine serves the rings that want service
in round-robin order. The slice checks the condition again when it accepts
a request, and reserves the words (spill) or the head space (fill) at that
moment, so no request is served twice.

A fabric that obeys ``enq_full`` can fill a tail area to 4 words short of
its size whatever its timing, and to 1 word short, but no further, when it
enqueues to the ring in consecutive cycles. A ring is therefore sure to
reach the ``max(HWM, 8)`` visible tail words that a spill needs only with a
tail area of at least ``max(HWM, 8) + 4`` words, and never reaches them with
one of ``max(HWM, 8)`` words or fewer. The rules allow areas of 8 words, and
a ring with a tail area of 8 words stays on chip without an alarm.

A spill writes its 8 words to DRAM as one AXI4 burst. Its descriptor slot is
marked written only when the write response returns. A fill reads the ring's
oldest written slot, collects the burst, and writes the 8 words to the head
area after the words already there. A slot is freed when its fill's data has
been sent to the slice, which is after the last read beat.

Descriptors
~~~~~~~~~~~

The 2048-entry descriptor table is shared evenly by the rings that exist.
Each ring has ``SLOTS_PER_RING`` slots, the largest power of two not above
``2048 / (4 * RINGS_PER_SLICE)``, so 32 slots at 16 rings a slice (``PARAMS``
[15:8] reads it). Ring ``g = 32*s + r`` owns the entries from ``c *
SLOTS_PER_RING`` on, where ``c = RINGS_PER_SLICE * s + r`` is its place among
the rings that exist, and uses them in order as a FIFO. The entry of a slot is
also the ring's segment number in the spill window. A descriptor is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Segment number in the spill window, ``SLOTS_PER_RING*c + slot``
   * - 17:11
     - Ring ``g``
   * - 31:18
     - 0

It is stored as a (39,32) SEC-DED code word: data in bits 31:0, Hamming check
bits in 37:32 and overall parity in bit 38 (see ``rtl/vqm_secded_enc.v`` for
the parity masks). On a fill the descriptor is read and decoded. A single-bit
error is corrected, counted in ``ECC_COUNT`` and raises
``alarm_ecc_corrected``. A double-bit error, or a ring field other than
``g``, raises ``alarm_ecc_uncorrectable`` and stops the ring's fills: the
ring's bit in ``FILL_STOPPED`` is set, the ring no longer spills, and its
dequeues are answered empty once its head area is drained. A geometry write
to the ring clears the stop.

Slot states, for each slot of a ring in order: free, allocated (spill
accepted), written (write response received), reading (fill accepted and AR
issued), then free again after the fill's data is sent.

AXI4 use
~~~~~~~~

* Segment address: ``SPILL_BASE + 64*segment``, with the segment number of the
  slot's descriptor (``SLOTS_PER_RING*c + slot``). The spill window is 128 KiB,
  aligned to 128 KiB.
* Every burst is INCR, 4 beats of 16 bytes (``AxLEN`` = 3, ``AxSIZE`` = 4).
  Beat ``k`` carries word ``2k`` in bits 63:0 and word ``2k+1`` in bits
  127:64, word 0 being the oldest. Every write strobe is set, except in the
  reset drain.
* Every write uses ``AWID`` 0, so write responses return in issue order. At
  most 16 writes are outstanding.
* Reads use ``ARID`` 0 to 15, one per outstanding read, so at most 16 reads
  are outstanding. An ID is used again only after the last read beat of its
  previous read. Read data of different IDs may return in any order and
  interleaved. Fills are written to the slices in the order their reads were
  issued.
* The first write data beat is never sent before its address.
* Every AXI4 input is registered at the pin and every output is driven by a
  flop. After a transfer on AW, W or AR, that channel's VALID is low for at
  least one cycle. ``m_axi_bready`` is always high. ``m_axi_rready`` is high
  in every other cycle while a read is outstanding, and in the reset drain in
  every cycle from the third after an AR transfer until no read is owed (an
  AR transfer at edge ``t`` has ``m_axi_rready`` sampled high from edge
  ``t + 3``).
* A response other than OKAY raises ``alarm_bus_error``. The data is still
  used, so the ring keeps its order but its words may be wrong.

Registers
---------

The registers are reached through the AXI4-Lite port. Addresses are byte
addresses; bits 1:0 are ignored. A write must have every strobe set;
another strobe pattern is refused with SLVERR and writes nothing. An
unmapped address gives DECERR whatever the strobes. A write to a read-only
register is answered OKAY and changes nothing. Reserved bits read 0. The
subordinate serves one access at a time; when a write and a read are
presented together, the write goes first.

The AXI4-Lite inputs are registered at the pins. An access reaches the core
side one ``ctl_clk`` cycle after the later of its address and data
transfers, and the readies are high again no earlier than the ``ctl_clk``
edge after the response transfer. An address or data beat presented in the
``ctl_clk`` cycle right after a transfer of its own kind can be accepted
while the first access is still in progress. It is held and served after
the first access is answered.

When no reset intervenes, ``s_axil_bvalid`` or ``s_axil_rvalid`` is sampled
high at most 132 ``core_clk`` cycles after the ``ctl_clk`` edge that
transfers the last beat of the access (the later of its address and data
for a write). An access served behind another counts from the later of that
edge and the transfer of the response before it. A ring register access
holds the spill/fill engine and waits at the ring port of its slice behind
the spill and fill operations already under way, and a geometry write then
waits for a cycle without descriptor slot updates. Write responses and read
data that return on the AXI4 port meanwhile can lengthen both waits. Because
the engine starts no new spill or fill during the access, only a limited
number of them can come ahead, so the bound holds whatever the timing of the
AXI4 port.

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x0000
     - ``VERSION``
     - RO
     - 0x5651_0100
   * - 0x0004
     - ``PARAMS``
     - RO
     - [7:0] ``RINGS_PER_SLICE``, [15:8] ``SLOTS_PER_RING`` (32), [23:16] slices (4)
   * - 0x0010
     - ``ALARM_STATUS``
     - RW1C
     - [0] pointer, [1] ECC corrected, [2] ECC uncorrectable, [3] overflow,
       [4] bus error. The same as the alarm outputs.
   * - 0x0018
     - ``ECC_COUNT``
     - RO
     - [15:0] corrected errors, saturating. Cleared with ``ALARM_STATUS`` [1].
   * - 0x0020
     - ``SPILL_BASE_LO``
     - RW
     - [31:17] spill window address bits 31:17. Written only while no ring
       has a segment.
   * - 0x0024
     - ``SPILL_BASE_HI``
     - RW
     - [7:0] spill window address bits 39:32. Written only while no ring has
       a segment.
   * - 0x0028
     - ``ENGINE_CTRL``
     - RW
     - [0] spill enable, [1] fill enable
   * - 0x0030
     - ``TEST_INJECT``
     - WO
     - Safety-mechanism test, see below. Reads 0.
   * - 0x0040 to 0x004C
     - ``FILL_STOPPED0`` to ``3``
     - RO
     - Bit ``j`` of register ``k``: ring ``32k + j`` has its fills stopped.

.. list-table:: Ring registers, at 0x1000 + 0x20 * g for global ring g
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00
     - ``BASE``
     - RW
     - [9:3] first word of the region
   * - 0x04
     - ``SIZE``
     - RW
     - [10:3] words in the region, 0 for an unused ring
   * - 0x08
     - ``SPLIT``
     - RW
     - [10:3] words in the first area
   * - 0x0C
     - ``HWM``
     - RW
     - [10:0] high watermark of the tail area, in visible words
   * - 0x10
     - ``LWM``
     - RW
     - [10:0] low watermark of the head area, in held words
   * - 0x14
     - ``STATUS``
     - RO
     - [10:0] ``held(head) + held(tail)``, [16:11] ``segments`` (0 to
       ``SLOTS_PER_RING``), [17] fills stopped, [18] busy

Writing ``BASE``, ``SIZE`` or ``SPLIT`` is a geometry write. It empties the
ring: its pointers and segment count return to zero, the first area becomes
the head area, its descriptor slots are all freed, its next spill uses slot 0
and its fill stop is cleared. The ring's words on chip and in DRAM are
discarded. A geometry write is refused with SLVERR, and changes nothing, while
the ring is busy: while a spill of the ring is requested and its write
response has not returned, a fill of the ring is requested and its writes are
not done, a word of the ring is in a write buffer or in the visibility delay
line, or an enqueue of the ring, stored or dropped, was transferred in the
last two cycles (the cycle in which the slice decides the write and the one
before). ``HWM`` and ``LWM`` can be written at any time. All registers of a
ring are 0 after a core reset, so every ring is unused.

Rings ``g`` with ``g mod 32 >= RINGS_PER_SLICE`` and addresses 0x2000 and
above are unmapped.

``TEST_INJECT`` fields: [6:0] global ring, [9:8] target, [16] pointer
fault, [17] ECC single, [18] ECC double.

* Pointer fault: flips bit 0 of one register of the second copy of the ring's
  state. Target 0 is the head area's read pointer, 1 the tail area's write
  pointer, 2 the segment count, 3 the head area select. The data path uses the
  first copy, so the ring's words are not affected. ``alarm_pointer`` rises
  at least 5 ``core_clk`` cycles before the first cycle in which
  ``s_axil_bvalid`` is high, and is raised again in the cycle after each
  clear while the copies differ. A geometry write to the ring makes
  the copies equal. Later traffic of the ring may also bring them together
  (the faulty copy of an area select toggles on its own exchange), so only
  the first rise is specified for target 3. A ring number with ``g mod 32 >=
  RINGS_PER_SLICE`` is answered OKAY and nothing is flipped.
* ECC single or double: the next descriptor that the engine writes has data
  bit 0 (single), or bits 0 and 1 (double), inverted in the stored code word.

Resets
------

Both resets are synchronous and active low. ``core_rst_n`` is sampled on
``core_clk`` and ``ctl_rst_n`` on ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - Slices, engine, descriptor state, registers and alarms. The AXI4 port
       drains (below). ``ctl_clk`` keeps running.
   * - ``ctl_rst_n`` alone
     - 8 ``ctl_clk`` cycles
     - The AXI4-Lite subordinate. An access in progress, and one held behind
       it, is abandoned with no response. Its effect on the core side, if it
       has reached it, stands. The AXI4-Lite manager must be reset with it.
   * - Both together
     - 16 ``core_clk`` cycles, overlapping
     - Everything, the AXI4 drain state included. This is the power-up
       reset. The AXI4 interconnect must be reset with it.

While the core side is in reset, ``enq_ready`` and ``deq_ready`` are low and
no dequeue response is sent. Counting ``core_clk`` edges from the first edge
that samples ``core_rst_n`` low as edge 0, the slices and the engine take the
reset at edge 4, and ``enq_ready`` and ``deq_ready`` are low after edge 3, so
the last enqueue or dequeue transfer before the reset is at edge 3.
``deq_rsp_valid`` is low after edge 4, and a dequeue not answered by then
gets no response. The words held in the slices are cleared. Until edge 3 the
readies, and until edge 4 the dequeue response, may still show the cycles
before the reset (at power-up, any value). The core side stays in reset until the AXI4 drain
has finished and ``core_rst_n`` has been high for 3 cycles. The first cycle in which
``enq_ready`` or ``deq_ready`` is high again is a normal cycle: an access in
it is served.

**AXI4 drain.** At a core reset alone, transactions may be outstanding. The
manager issues no new address. An address already presented is held until
it is accepted. Every write beat still owed is sent with a zero strobe and
its data undefined, every write response and read beat is accepted and
dropped, and the drain ends when nothing is outstanding. The core side stays
in reset until then.

**AXI4-Lite in a ctl_clk reset.** The AXI4-Lite manager must be reset
together with ``ctl_rst_n`` and must hold its VALID outputs low while
``ctl_rst_n`` is low. An abandoned access gets no response, so a manager that
is not reset would wait for it forever. Counting ``ctl_clk`` edges from the
first edge that samples ``ctl_rst_n`` low as edge 0:

* Every access whose response has not been taken by edge 0 is abandoned,
  including one whose address or data is taken at edge 0.
* ``s_axil_bvalid`` and ``s_axil_rvalid`` are low after edge 1 and rise
  again only for an access taken after the reset.
* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` may still be
  high when edge 1 samples them and are low after it. A beat presented at
  edge 1 would be dropped, which the rule above excludes.
* The readies are high again after the second edge that samples
  ``ctl_rst_n`` high, so the first transfer after the reset can take place
  at the third. They stay low longer while the core side is in reset or
  still finishing an abandoned access.

**AXI4-Lite in a core reset.** While the core side is in reset or draining,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low. An
access accepted before the readies fall whose core side had not answered gets
SLVERR, and a write may or may not have taken effect. This covers an access
held behind the one in progress, and an access with only its address or its
data taken before the readies fall. Such an access never reaches the core
side, however late the manager takes the response ahead of it, so it has no
effect.

**Power-up.** Both resets must be low together for 16 ``core_clk`` cycles
after the clock starts. Any other start leaves the AXI4 drain state undefined.

``ctl_clk`` is never stopped or moved by a reset: its gate's enable is
``ctl_clk_en`` registered at the pin with no reset.

Test mode
---------

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every flop shifts on
``core_clk`` and the chains run from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 3 in ``u_slice_0``, 4 to 7 in ``u_slice_1`` and so on, 16 to 19 in
the top. Functional outputs are undefined in test mode.
