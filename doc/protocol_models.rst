Protocol models
===============

We check the ring protocol with two Murphi models in ``model/``, run with
rumur. The message model follows one ring through the slice, the spill/fill
engine and the DRAM with no notion of time, so every order of messages is
tried. The pipeline model follows the slice's ring-state pipeline cycle by
cycle. Both keep every word as a sequence number counted from the oldest live
word of its ring, so a dequeue must return 0, and both leave idle fields
undefined.

``make -C model`` (or ``make model``) builds and runs five configurations,
with 4 checker threads (``THREADS``) and a limit of 900 s (``LIMIT``) each,
and fails if any of them reports an error or runs out of time. ``make -C
model findings`` runs the specification as written and deliberately broken
models, and fails unless each reports an error. Generated C, binaries and
logs go to ``build/model/``.

Message model
-------------

``model/vqm_messages.m`` holds one ring (``RINGS`` = 1) with areas of 8 and
16 words, segments of 8 words, a share of 2 descriptor slots (``SLOTS``, the
design's ``SLOTS_PER_RING`` of 32 scaled down), 2 read IDs, one spill
staging segment and at most 2 enqueues between the port and visibility.
``HWM`` and ``LWM`` are both 8. Areas are kept as counts from ``rd`` (held,
visible, taken by a spill) with the word in each position.

It covers:

* enqueue to the head or tail area, the write-buffer write and visibility in
  enqueue order,
* dequeue with the exchange of areas,
* ``spill_wanted``, the spill request, accept or refuse with its
  reservation, the segment read, the staging segment, the AXI4 write on ID 0
  and its in-order response, and the slot states free, allocated, written,
  reading and free,
* ``fill_wanted`` with the written-slot check, the fill request, accept or
  refuse with its head reservation, the read with any return order across
  IDs, delivery in issue order, the fill write and visibility,
* a geometry write, checked first by the engine and then by the slice.

A message that arrives where its receiver does not expect it is an explicit
error rule (spill ack or spill words with no request, write response or fill
for a slot in the wrong state, fill data with no reserved space at ``vis``).
The invariants check pointer order, that each live word has exactly one
owner, that the head area never holds words taken by a spill and that
``seg_dram <= seg_total <= SLOTS``. The counts range over 0 to ``SLOTS``,
one value more than the slots, which is why the design's counts have a bit
more than its slot index. The liveness property requires that from every
state a state with no live word can be reached.

It leaves out time (so the fixed 24-cycle delay becomes any delay in order),
a second ring, descriptor ECC and the fill stop, bus errors, the reset drain,
dropped enqueues (the fabric sends only to a ring with room),
``enq_full``, ``deq_avail`` and the duplicated state.

Pipeline model
--------------

``model/vqm_pipeline.m`` holds one ring of 4 words (areas of 2 words, 2-word
segments) in 2 banks. One rule is one clock cycle, with the enqueue,
dequeue, spill request, fill request and fill data inputs chosen freely in
each cycle. Every event is computed from the state at the start of the cycle
and the changes are merged by adding them per field. It has:

* ``rd``, ``rsv``, ``vis`` and ``wr`` for each area as offset and lap bit,
  ``head_sel``, ``seg_dram`` and ``seg_total``,
* the enqueue input register and lookup,
* the dequeue input register, the two-entry skid buffer with its registered
  ready, the lookup and the two-entry lookup queue, whose second entry can be
  read ahead of the head and keeps its word until it leaves as the head,
* a write buffer of 3 entries per bank, with ``enq_ready`` registered and
  low at 2 entries, and a write aged after 2 cycles,
* the bank arbiter of the design specification with the 2-bit slot counter
  (table below), the head's late flag, the owed flags of spill and fill, the
  fill's round robin, and the row hold of both lookup queue entries against
  write-buffer and fill writes,
* a visibility delay line of 4 stages,
* the spill sequencer (each bank reads its oldest outstanding word) and the
  fill segment buffer (the whole segment arrives in one cycle, each bank
  writes its oldest outstanding word at ``vis`` of the head area).

The arbiter grants in this order, as the RTL does:

.. list-table::
   :header-rows: 1

   * - Priority
     - Requester
   * - 1
     - In the bank's reserved slot, spill or a fill not held by a dequeue
       read, round robin, unless the head dequeue reads this bank and is late
       and neither is owed a slot
   * - 2
     - Aged write
   * - 3
     - Head dequeue of the lookup queue
   * - 4
     - Second dequeue, read ahead of the head
   * - 5
     - Young write
   * - 6
     - Spill or fill, round robin

A write held by a dequeue read of its row hands its turn to that read. The
head is late when it has stayed a cycle, moved up from the second entry or
come from the skid buffer. A sequencer that asked in a reserved slot kept by
a late head is owed the next one while it keeps asking.

It checks that no dequeue or spill read finds a word that is not in the SRAM,
that no write lands on a word not yet read, that no spill read names the row
of a waiting write or of the fill, dequeue order as the answers leave the
lookup queue, pointer order, ``seg_dram <= seg_total <= SLOTS``, that no two
events change one pointer in one cycle, and the same liveness property as
the message model. It also checks the dequeue latency of the interface
specification. Every dequeue counts its cycles from the port transfer. One
that leaves the queue head at a count of 1 is answered after 5 cycles, so the
invariant "dequeue answered within 6 cycles" fails on a dequeue still in
flight at a count of 3. A cycle that an aged write takes from a waiting dequeue read, or
a reserved slot that a late head loses to an owed sequencer, excuses every
dequeue until the dequeue pipeline is next empty.

The model runs a second time with one bank, where all traffic meets in one
write buffer. One ring's words take the banks in turn, so its back-to-back
dequeues meet the reserved slots in a fixed phase. A probe invariant run
once on the first configuration found no late head of the ring in its
bank's reserved slot, so the late-head rule was never used there. The third
run (``pipeline_rings``)
therefore adds dequeues of other rings, which share the lookup queue and read
bank 0 on rows of their own, as several rings do in the slice. It keeps one
descriptor slot (``SLOTS`` 1), which holds it to about 1.4 million states.

It leaves out geometry writes, ``enq_full``, ``deq_avail``, the duplicated
state, the response registers after the SRAM read (they cannot stall) and
the top, which is a queue of spilled segments. Its sequencers ask every bank
that holds one of their outstanding words in the same cycle, where the RTL's
ask one bank at a time and the spill avoids the bank of a waiting head. The
sizes of the write buffer, the age and the delay line are smaller than the
design's, so the model does not confirm the 20-cycle and 22-cycle figures of
the design specification. Those are left to the SBY proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 804,796
     - 3,859,148
     - 152 s
     - No error
   * - ``messages_no_geometry``
     - 128,728
     - 503,316
     - 25 s
     - No error
   * - ``pipeline``
     - 337,216
     - 1,928,320
     - 96 s
     - No error
   * - ``pipeline_one_bank``
     - 686,496
     - 3,780,992
     - 161 s
     - No error
   * - ``pipeline_rings``
     - 1,354,928
     - 9,031,200
     - 497 s
     - No error

The figures are from one run of ``make model THREADS=1 LIMIT=1800`` on the
models as described here. Times are wall-clock with one checker thread on the
shared machine, liveness included. The pipeline runs grew from 165,696 and
412,544 states with the two-entry lookup queue and the late-head rule. With
geometry writes enabled the liveness property can also be met by a geometry
write that discards the words, so it is checked in full only in
``messages_no_geometry``.

The negative runs of ``make findings``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Error
     - States
   * - ``finding_delay_line``
     - Busy as written (write buffer only)
     - Geometry write accepted with a word before visibility
     - 31
   * - ``finding_spill_busy``
     - Busy as written (AXI4 outstanding only)
     - Geometry write accepted with a spill before its write
     - 3,466
   * - ``finding_fill_during_geometry``
     - Fill side not held by a geometry write
     - Fill accepted for a ring with no written slot
     - 130,729
   * - ``finding_count_merge``
     - One event per count per cycle asserted
     - Two events change one segment count in one cycle
     - 20,651
   * - ``negative_short_delay``
     - One bank, 2 delay stages
     - Dequeue reads a word that is not in the SRAM
     - 1,124
   * - ``negative_no_fill``
     - Fill never wanted
     - Liveness violated
     - 42,288
   * - ``negative_share_overrun``
     - Spill wanted with the share full
     - ``seg_total`` written past ``SLOTS``
     - 104,475
   * - ``negative_late_head_cut``
     - ``pipeline_rings`` with ``tests/cases/pipeline_late_head_cut.sed``:
       the reserved slot goes to spill or fill even when the head is late
     - Dequeue answered within 6 cycles (invariant failed)
     - 150,713

These are from ``make -C model findings THREADS=2``. The states explored
before the first error depend on how the two threads share the search, so
they differ from run to run. In the trace of ``negative_late_head_cut`` a
dequeue of another ring waits in the skid buffer behind a head that lost its
reserved slot to the spill, comes up late, and loses bank 0's next reserved
slot to the fill.

Decisions
---------

The specifications leave these open. The models take the choice below.

* D1. "The head area holds no word" for the exchange means ``held(head) =
  0``. The exchange happens even when the tail's word is not yet visible; the
  dequeue is then answered empty and ``head_sel`` has toggled. The RTL
  exchanges only when the tail area holds a visible word (interface
  specification, Rings), so the model allows exchanges that the RTL makes
  later. The model was not changed, so its order checks do not cover the
  RTL's rule for a tail whose words are not yet visible.
* D2. The slice takes a spill request only while its spill sequencer is
  idle. The request waits. The top keeps up to two spill and two fill
  requests outstanding (design specification, Spill/fill engine), but never
  two of a kind for one ring, so the one-ring models see one request of a
  kind at a time as before.
* D3. A spill is finished when its write response arrives, and a fill when
  its writes are done.
* D4. Several events on one ring in one cycle are merged by adding their
  changes to each field.
* D5. The row hold also applies to fill writes, because a fill reserves
  space freed by a dequeue whose read may still be waiting.
* D6. The fill sequencer addresses its writes from ``vis`` of the head area.
  It has two segment buffers, so one segment can arrive while the one before
  it is written, and a buffer is free once its 8 writes are granted. The
  lookup of a ring's next segment waits until the "fill writes done" event
  of its previous segment has updated ``vis``. The models keep one segment
  buffer, released in the cycle of that event. The ring state sees the same
  order of events, because the slice looks up and writes a ring's next
  segment only after that event. Only the arrival of the data in the second
  buffer comes earlier, and it changes no ring state.
* D7. The engine gives the next read ID in rotation. Because fills are
  delivered in issue order, that ID is always the free one (checked).
* D8. A geometry write is checked by the engine first (requests of the ring
  outstanding, staging, slots allocated and not written, reads issued and not
  delivered) and then by the slice (sequencers, reserved fill space, segment
  buffer, write buffers and delay line). An accepted write resets the slice
  state and the ring's descriptor state together.

Findings
--------

* F1. A word that has left its write buffer but not yet reached the end of
  the delay line is not counted as busy. A geometry write accepted in that
  window is followed by the delay-line output, which moves ``vis`` of the
  reset ring past ``wr``. The ring then offers a word it does not hold.
  Proposed rule: the ring is busy while any of its words is in the delay line.
* F2. Between the spill's reads done and its AXI4 write address, the spill
  is neither in the slice nor on the AXI4 port. A geometry write accepted
  then leaves the engine with a staging segment and a slot for the discarded
  ring, whose old words come back by a later fill. Proposed rule: the ring is
  busy from the spill request until its write response.
* F3. The spill side stops picking during a geometry write but the fill side
  does not. A fill request sent after the engine's check and answered after
  the reset can be accepted against a newer spill whose write has not
  returned, so the engine reads a slot that is not written. In the RTL the
  request would have to wait longer than ``VIS_DELAY`` plus a spill, which
  the pipeline does not allow, but nothing in the specification bounds it.
  Proposed rule: the fill side also picks no ring while a geometry write is
  in progress.
* F4. The ring-state table says every event changes only its own fields. A
  spill accepted and a fill accepted in one cycle both change ``seg_dram``,
  and a spill accepted and a fill's writes done both change ``seg_total``.
  The pipeline model reaches both. The merge must add the changes. No
  pointer field was changed by two events in one cycle in any passing run.
* With the sizes of the pipeline model, a delay line of 2 stages after the
  write buffer lets a dequeue read a word still in a one-bank write buffer,
  and 3 stages are enough. This only shows that the check works; the
  design's margin is for the SBY proof.

Tests for a port-level bench
----------------------------

Ring 0 of slice 0 in each test, with ``BASE`` 0, ``SIZE`` 32, ``SPLIT`` 16,
``HWM`` 8 and ``LWM`` 8 unless stated. Dn are distinct data words.

T1, word in the delay line (F1):

#. ``ENGINE_CTRL`` = 0. Start an AXI4-Lite write of ``SIZE`` = 32 for ring 0.
#. Enqueue D0 to ring 0 at an offset from the write. Repeat the test for
   every offset from 40 cycles before the write response to the response.
#. Expected: the write gets SLVERR whenever D0 is in the delay line at the
   slice's check. After an OKAY, ``STATUS`` reads 0, ``deq_avail[0]`` stays
   low and a dequeue is answered empty. Enqueue D1, wait 24 cycles, dequeue
   twice: D1, then empty. ``alarm_pointer`` stays low.

T2, spill before its write (F2):

#. ``ENGINE_CTRL`` = 3. Hold ``m_axi_awready`` and ``m_axi_wready`` low.
#. Enqueue D0 to D23. Wait until ``STATUS`` shows 1 segment and 16 held
   words (the spill's reads are done).
#. Write ``SIZE`` = 32 for ring 0. Expected: SLVERR.
#. Release the AXI4 write channels and wait for the write response. Enqueue
   E0 to E7 and dequeue until empty, waiting for fills. Expected: D0 to D23
   and then E0 to E7 in order (the write was refused), with no other word.

T3, fill request across a geometry write (F3):

#. ``ENGINE_CTRL`` = 1 (spill only). Enqueue D0 to D23 and wait for the
   write response of the spill (1 segment). Dequeue D0 to D15.
#. Write ``ENGINE_CTRL`` = 3 and write ``SIZE`` = 32 for ring 0, sweeping the
   gap between the two writes over 0 to 16 ``ctl_clk`` cycles.
#. Expected: when the geometry write gets OKAY, no AXI4 read of the ring's
   slot is issued after its response, ``STATUS`` shows 0 segments, and new
   words E0 to E23 come back in order with no D word among them.

T4, spill and fill accepted in one cycle (F4), at the slice ports:

#. Give ring 0 one spilled segment (``seg_dram`` = 1), 8 or fewer words in
   the head area with 8 free, and 8 visible words in the tail area.
#. Drive ``spill_req_valid`` and ``fill_req_valid`` for ring 0 in the same
   cycle.
#. Expected: both acks ok, ``STATUS`` segments goes from 1 to 2, the 8
   spilled words leave on ``spill_word``. Send the first segment's 8 words on
   ``fill_word`` and then, after ``fill_ready``, a fill of the second
   segment; dequeue everything and check the order. The segment count then
   reads 0.
