Design specification
====================

The virtual queue manager sits between the compute engines and the memory
NoC of an ADAS inference accelerator (ASIL B). The engines pass work to each
other through its rings (four slices of ``RINGS_PER_SLICE``). Each ring lives in on-chip SRAM, and a ring that
fills past its high watermark has its middle moved to DRAM in 64-byte
segments and brought back ahead of its tail. The block is built in ASAP7 for
``core_clk`` at 0.937 ns (1.067 GHz) as two levels: the queue slice
``vqm_slice``, hardened once and placed four times, and the top ``vqm_top``,
which holds the spill/fill engine, the bus interfaces and the slices.

What is seen at the ports and registers is in the interface specification.
This document is the plan: the units, their pipelines, the memories, the
clocks, the floorplan and the budgets that follow from them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``RINGS_PER_SLICE``
     - 16 (accepted 16 to 48; the end of the range nearest the cell
       estimate, run 2)
   * - Cells
     - about 42,900 a slice and 21,100 of the top's own at 16 rings a slice,
       about 193,000 in all (synthesized, run 11). These replace the first
       estimate of 24,000 and 15,000; the design was neither padded nor cut
       to meet it. With the late changes the slice synthesizes to 46,714
       cells and the top to 23,758 (run 17).
   * - Rings
     - 64
   * - Port layout
     - 32 rings a slice; ``enq_full`` and ``deq_avail`` bits of unused rings
       are constant
   * - Banks per slice
     - 4 x ``fakeram_256x64`` (1024 words)
   * - Descriptor table
     - 1 x ``fakeram7_2048x39``, shared evenly: ``SLOTS_PER_RING`` = 2048 / 64
       = 32 slots per ring at 16 rings a slice, entry ``32*c + slot`` for ring
       ``c = 16*s + r``. The share is the largest power of two not above
       ``2048 / (4 * RINGS_PER_SLICE)``, so a slot is 5 bits and a segment
       count 6 bits (0 to 32).
   * - Staging buffers
     - 2 x ``fakeregfile_128x64`` (16 segments each)
   * - Write buffer
     - 8 entries per bank (``WB_DEPTH``)
   * - Visibility delay
     - 24 cycles (``VIS_DELAY``)
   * - Enqueue early-warning margin
     - 4 words (``ENQ_FULL_MARGIN``)
   * - Dequeue latency
     - 5 cycles without contention

Slice
-----

Ring state
~~~~~~~~~~

Each ring has two areas, 0 and 1. Area 0 is the first ``SPLIT`` words of the
region. Each area has three pointers, each a word address in the slice's
store with a lap bit, and the area's first and last rows are stored with the
ring's configuration, so that an area of any multiple of 8 words wraps with a
compare and no adder:

* ``rd``: oldest word still stored. Space before it is free.
* ``vis``: end of the visible words.
* ``wr``: end of the written and reserved words.

with ``rd <= vis <= wr`` in ring order. A spill's words stay before ``rd``
of the tail area, and so stay stored, until the spill's reads are done; the
spill sequencer holds the position it reads from. While a ring has a spill
in the sequencer, its next spill is not accepted and its areas do not
exchange. Beside the pointers sit ``head_sel``
(which area is the head area), ``seg_dram`` (segments spilled and not yet
taken by a fill) and ``seg_total`` (segments accepted for spill and not yet
written back by a fill). The counts are 6 bits, because they run from 0 to
the whole share of 32. A 5-bit count would read 0 with 32 segments out, so
fill wanted would never rise and a 33rd spill could overwrite slot 0. The
slice asserts in simulation that no count passes the share and that no spill
is accepted with the share full. These registers are kept in two copies that are
updated by two separate copies of the next-state logic and compared every
cycle; a difference raises the pointer alarm. The addresses come from the
first copy. This is the duplicated-pointer FIFO of "A Unified Functional
Safety EDA Framework for Accurate Diagnostic Coverage Estimation" (Section
III.A and Figure 1), applied to the pointers that address the SRAM and to the
segment counts that decide which area a dequeue reads.

Each update to the state of one ring comes from one of these events, and
each event changes only its own fields:

.. list-table::
   :header-rows: 1

   * - Event
     - Change
   * - Enqueue stored
     - ``wr`` of the target area + 1, and the word enters the visibility delay line
   * - Delay line output
     - ``vis`` of the word's area + 1
   * - Dequeue with a word
     - ``rd`` of the head area + 1; ``head_sel`` toggles first if the areas exchange
   * - Spill accepted
     - ``seg_dram`` + 1, ``seg_total`` + 1; the sequencer takes the 8 words from ``rd`` of the tail area
   * - Spill reads done
     - ``rd`` of the tail area + 8
   * - Fill accepted
     - ``wr`` of the head area + 8, ``seg_dram`` - 1
   * - Fill writes done
     - ``vis`` of the head area + 8, ``seg_total`` - 1
   * - Geometry write
     - every field to 0

Several events can hit one ring in one cycle. They are all computed from the
state at the start of the cycle and merged. No pointer is changed by two
events in one cycle; the segment counts add the changes of every event in the
cycle (a spill and a fill accepted together, or a spill accepted as a fill's
writes finish). The pipeline model checks this. In particular an enqueue that meets an exchange of areas in the
same cycle was aimed at the tail area, which becomes the head area, so the
word lands after the head's words in order.

The delay line records the physical area (0 or 1), not "head" or "tail",
so an exchange of areas while a word is in flight does not misplace it.

Pipelines
~~~~~~~~~

Edges are counted from the edge ``t`` at which the port transfer happens.

Dequeue:

#. ``t``: input register (on the free-running clock).
#. Cycle after ``t``: ring lookup and state update in one cycle, from the
   first copy (read, decide, write back), so a second dequeue of the ring in
   the next cycle sees the first one's update with no bypass. Each ring
   decides beside its own state whether it gives a word and from which
   bank, and the decoded ring number picks one one-hot bank request, so
   the central pick is the last step before the lookup queue.
   ``t + 1``: lookup queue (valid, empty, ring, bank, row).
#. Bank request, arbitration and SRAM address mux. ``t + 2``: the SRAM
   samples its inputs.
#. SRAM read and 4:1 bank data mux. ``t + 3``: read-data register near the
   spine.
#. ``t + 4``: output register near the north pins. The response is sampled
   by the fabric at ``t + 5``.

The lookup queue holds two dequeues. One that loses arbitration waits at its
head, a second one waits behind it, and the pipeline stalls when both
entries are taken. The second entry can be read ahead of the head (see
Banks), and its word then waits in the queue until the entry leaves as the
head. ``deq_ready`` is registered, so the input stage has a two-entry skid
buffer.

Enqueue: input register at ``t``; lookup and state update in the next cycle;
at ``t + 1`` the word enters the delay line and the push register in front of
the banks, and at ``t + 2`` its bank's write buffer. ``enq_ready`` is
registered and falls while any write buffer holds 3 or more entries; with up
to 4 enqueues in flight behind that decision a buffer never holds more than 6
of its 8 entries.

``enq_full`` and ``deq_avail`` are computed for all rings in parallel from
the state registers and registered at the north pins. An enqueue transferred
at ``t`` changes the state at ``t + 1`` and ``enq_full`` at ``t + 2``, which
the fabric sees in the cycle after ``t + 2``. That is 3 cycles of enqueues it
cannot see, plus the one it is deciding, hence the margin of 4.

Banks
~~~~~

Each bank has one arbiter that decides in the cycle of the requests. Its
requesters are the dequeue reads of the two lookup queue entries, the head
of the bank's write buffer (enqueue writes), the spill sequencer's read and
the fill sequencer's write. A free-running 2-bit slot counter gives bank ``b`` a
reserved slot in every cycle in which the counter equals ``b``. The write
buffer keeps its head word in a register, loaded with the word that heads
the buffer after the edge, so the SRAM's write data comes from a flop and
the 2:1 mux between the fill and the buffer. Priority:

#. In the reserved slot: spill or a fill that is not held, round robin
   between them, unless the head dequeue of the lookup queue reads this
   bank and is late.
#. A write-buffer head that has waited 4 cycles or more (aged write).
#. The dequeue read of the queue head.
#. The dequeue read of the second queue entry.
#. A young write-buffer head.
#. Spill or fill, round robin.

The second entry's read goes ahead of young writes and of spill and fill
outside the reserved slot, so every dequeue read goes first at every grant
except the reserved slot and an aged write (design review row V5).

A head dequeue is late once it can no longer be answered in 5 cycles: it has
waited a cycle at the head, moved up from the second place, or waited in the
skid buffer. A late head keeps its bank's reserved slot, because a second lost
cycle would answer it after 7. A spill or fill that was not granted in a
reserved slot with a late head is owed a slot while it keeps asking, and a
late head does not keep the reserved slot from an owed sequencer. This bounds
the sequencers' wait at 12 cycles (three reserved slots).

A write to row ``X``, from the write buffer or the fill, is held in any cycle
in which either dequeue of the lookup queue requests row ``X`` of the same
bank. Such a read is always older than the write, because the write's space
was freed by it, so this keeps write-after-read order without a comparison
of ages. The second entry must be covered too, because its word is freed at
its lookup while it may still wait behind a stalled head, and an enqueue to a
full area can reuse that word at once. A held buffer write hands its turn to
the read that holds it, so it loses one cycle to it. When that read is the
second entry's, it is granted ahead of the head.

The interface specification's rule that a spill or fill is granted ahead of
a waiting dequeue read only in the reserved slot applies to the queue head.
Outside the reserved slot the head gives way to aged writes alone, and
``make formal`` asserts this among its priority spot checks. The second
entry's read gives way to the reserved slot, an aged write and the head's
read, and goes ahead of young writes and of spill and fill outside the
reserved slot (the priority list above). Its wait is bounded by the head's, because it becomes the head in the cycle after the head's read is
granted and from then on the head's rule applies.

A spill reads stored words whose space is freed only after all 8 reads of the
segment are granted, so a spill read never names the row of a waiting
buffer or fill write. The arbiter therefore does not hold writes against the
spill, and it checks this rule in simulation.

The arbiter grants in every cycle in which it has a request. With every head
dequeue on time, a spill request is granted within 8 cycles (two reserved
slots), and within 12 with late heads. A write-buffer entry is
written within 14 cycles of entering the buffer, given at most one new entry a
cycle and no new entry while the registered ready was low; the delay line
makes the word visible 22 cycles after it enters the buffer, so no read can
see a word still in a write buffer. The worst case is an entry with five ahead
of it, each losing one cycle to a dequeue of its row, with a reserved slot in
every fourth cycle. A fill request is granted within 8 cycles provided that
no dequeue read of its row is still waiting when the fill's data arrives; the
fill's data comes an AXI4 round trip after the dequeue that freed its space,
so this holds in the slice, but the arbiter alone does not guarantee it. The
fill bound is also 12 with late heads.

Spill and fill delay a dequeue read only in its bank's reserved slot. An
on-time head that loses the slot is granted in the next cycle unless an aged
write takes it, and a late head loses the slot only to an owed sequencer.
The latency bound that follows is stated in the interface specification
(Dequeue). Aged writes are not bounded against a dequeue read: they can take
every unreserved cycle of a bank while about three enqueues in four cycles go
to it.

``make formal`` proves these bounds by k-induction (SBY, smtbmc), with every
environment assumption written in the harness with its reason, and the write
buffer asserts its age bound in simulation.

Worst bank pattern: an adversarial fabric can send every enqueue to one bank
while dequeues also hit it. The rotation of banks by ring number means that
this pattern can last at most about ``RINGS_PER_SLICE`` enqueues before each
ring's next word moves on, so a round-robin fabric spreads its words over all
banks (the lockstep case of the design review, O3). The write buffer of 8
absorbs the 2 entries below the ready threshold and the 4 in flight, with two
to spare.

Spill and fill sequencers
~~~~~~~~~~~~~~~~~~~~~~~~~

Spill requests, fill requests, register accesses and the sequencers' done
events share one port into the ring state. It takes a snapshot of the ring,
decides, and writes back in a registered stage, so every write strobe comes
from a flop. Operations on different rings issue in consecutive cycles; one
on a ring that has an operation in flight waits. Spill and fill requests each
wait in a two-entry queue in arrival order, because the top keeps two of each
outstanding. A spill issues only while no other spill is between issue and
start, because the sequencer's queue is checked at issue and filled three
cycles later.

A spill request (``spill_req_ring``) is checked against the spill condition
of the interface specification and accepted or refused. A dequeue of the
ring does not exchange the areas between an accepted spill's decision and
its state write, because the spill reads the tail area that its snapshot
found. In the cycle between the snapshot and the decision the dequeue may
exchange them, and the spill is then refused because its snapshot is stale.
A refused spill locks nothing. The acknowledge
leaves in the cycle after the decision, for accepted and refused spills
alike. One accepted spill can wait while the previous one reads, so the top
can send its next request while the words of the previous spill still
stream. The sequencer reads the 8 words from ``rd`` of the tail area, two
from each bank in any order, and sends each word with its index (0 is the
oldest) to the top, one a cycle. It takes the bank of the reserved slot
first, unless the head dequeue read is waiting for that bank. The dequeue would
lose the slot and stall its pipeline, so the spill then asks for a free
cycle of another bank. Outside the reserved slot it asks for the oldest word
left in a bank with no dequeue read of either lookup queue entry and no
write-buffer head, and only when there is none for the oldest word left.
Such a bank can still have the fill sequencer's write as a requester, and the
two share it round robin, so the spill can lose that cycle to the fill. The
grant bound (Banks) covers this case. This did not shorten the reads at full load (see Spill and fill
rate below). It passes over at most one reserved slot between two
of its grants, and never when all its words left are in that bank, so its
wait stays bounded. Segments are read one after the other, so the top's
4:1 spill mux sees one segment at a time. When all 8 reads are granted, the
"spill reads done" event frees the space.

A fill request is checked and accepted or refused in the same way, and
reserves 8 words of head space. The data arrives later, one word a cycle in
index order, into one of two 8-word segment buffers. On its first word the
fill sequencer reads the ring's head area through the shared port. The
segment is written from ``vis`` of the head area (the first reserved word,
because fills of one ring complete in acceptance order and no enqueue writes
the head area while the ring has a segment). When all 8 are written, the
buffer is free and the "fill writes done" event waits in its own register
for the shared port.

Segments are looked up and written in arrival order, so one segment can
arrive while the one before it is written. The lookup of a ring waits until
the done event of that ring's previous segment has been taken, because only
then does ``vis`` hold the right position. ``fill_ready`` is high while a
buffer is free beyond the segment that is arriving, so the top can send
segments back to back.

Slice-to-top interface
~~~~~~~~~~~~~~~~~~~~~~

Every slice pin is registered inside the slice, and every top flop that meets
a slice pin is placed next to it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (slice)
     - Width
     - Meaning
   * - ``spill_wanted``
     - out
     - R
     - Levels, one per ring (spill condition).
   * - ``fill_wanted``
     - out
     - R
     - Levels, one per ring (fill condition, without the written-slot check).
   * - ``spill_req_valid``, ``spill_req_ring``
     - in
     - 1, 6
     - Spill request, for a ring with none waiting. The slice queues two.
   * - ``spill_ack_valid``, ``spill_ack_ok``
     - out
     - 1, 1
     - Accepted (ok) or refused.
   * - ``spill_word_valid``, ``spill_word_index``, ``spill_word_data``
     - out
     - 1, 3, 64
     - The 8 words of an accepted spill, any order. The top never refuses one.
   * - ``fill_req_valid``, ``fill_req_ring``
     - in
     - 1, 6
     - Fill request, for a ring with none waiting. The slice queues two.
   * - ``fill_ack_valid``, ``fill_ack_ok``
     - out
     - 1, 1
     - Accepted (ok) or refused.
   * - ``fill_word_valid``, ``fill_word_ring``, ``fill_word_index``, ``fill_word_data``
     - in
     - 1, 6, 3, 64
     - Fill data, index order, one segment at a time.
   * - ``fill_ready``
     - out
     - 1
     - A segment buffer is free; the top may send the next segment.
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_ring``, ``cfg_req_reg``, ``cfg_req_wdata``
     - in
     - 1, 1, 6, 3, 19
     - Register access. ``cfg_req_reg``: 0 ``BASE``, 1 ``SIZE``, 2 ``SPLIT``,
       3 ``HWM``, 4 ``LWM``, 5 ``STATUS``, 7 fault injection (``wdata``
       [1:0] target). One outstanding per slice.
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_rdata``
     - out
     - 1, 1, 18
     - Response. ``error`` for a refused geometry write. ``STATUS`` reads
       [10:0] held words, [16:11] segments and [17] busy; the top adds the
       fill stop.
   * - ``alarm_pointer``, ``alarm_overflow``
     - out
     - 1, 1
     - Mismatch (level) and dropped request (one-cycle pulse per event).
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     -
     - Clock, reset from the top's reset pipeline, scan.

Clock gates
~~~~~~~~~~~

Only the port input registers, the slot counter and the wake logic run on
the free clock. A slice gate near the slice's clock root passes the clock
while the slice has any work (a request at its input registers, a pipeline
stage or write buffer or delay line occupied, a spill, fill or register
access in progress). Below it, each group of 8 rings has a gate for its ring
state, enabled in the cycle before any event that updates a ring of the
group. Synthesis infers enable gates for the remaining registers with an
enable (8 flops or more on one enable net).

Every gate enable comes straight from a flop, apart from the exceptions
listed at the end of this section. A gate sits early in the tree,
while the flop that launches its enable sits at a leaf, so the enable path
loses most of the clock's insertion delay. In run 14's routed slice the
enables of the gates that synthesis had inferred for the ring state were the
worst setup paths at SS. The worst was launched from a segment count at
659.8 ps of clock delay and captured at its gate's clock pin at 470.4 ps,
with the lookup decision between them (six gates and five buffers), and
missed by 69.3 ps. These enables took 43 of the 455 failing endpoints and
0.87 ns of the 7.45 ns of TNS.

We apply the rule in three ways:

* An enable that is known a cycle early is computed then and registered on
  the free clock. The slice and group gates have always worked this way.
  The ring state's vis and segment-count gates now do too, and they open in
  exactly the cycles in which their update strobes fire.
* The lookups decide from the state they update in the same cycle, so the
  rd, head and wr strobes cannot be known a cycle early. Their gates open for
  every ring that a lookup may reach in the next cycle, and the strobe picks
  the new or the old value in the data path. The register therefore loads
  its own value when the strobe is low, and its function is exact. The pick
  is written as an AND-OR, because synthesis would otherwise fold the strobe
  back into the gate's enable.
* A register that follows the bank grant (the head entry of the lookup queue,
  the write buffer's head word, and the fill sequencer's write position and
  done event) has no inferred gate. It runs on the slice gate's clock with
  the grant in an AND-OR at its D pins.

.. list-table::
   :header-rows: 1

   * - Ring-state gate
     - Registers
     - Open in the cycle after
     - Function of the enable
   * - rd
     - ``rd0``, ``rd1``, ``head``
     - a dequeue transfer of the ring at the pins, the ring held in or
       entering the skid buffer, a geometry write, spill done or fault
       injection of the ring, reset
     - wider, strobes pick in the data path
   * - wr
     - ``wr0``, ``wr1``
     - an enqueue transfer of the ring at the pins, a geometry write, fill
       accept or fault injection of the ring, reset
     - wider, strobes pick in the data path
   * - vis0, vis1
     - ``vis`` of one area
     - the delay line's next output for the ring and area, a geometry write,
       a fill done of the area, reset
     - exact
   * - seg
     - ``seg_dram``, ``seg_total``
     - spill accept, fill accept, fill done or geometry write of the ring,
       reset
     - exact

The bit that fault injection flips in ``seg_total`` keeps its own enable
and no gate. Bit 0 of the other injection targets is now behind its field's
gate, since the gate opens on an injection.

Each copy of the ring state registers its own enables, five a ring, so
the slice holds 160 of them, and every gate of a copy takes its enable from
that copy's register. The events behind them (the decoded transfers at the
pins, the rings in the skid buffer, the shared port's next write and the
delay line's next output) are formed once and feed both copies, as the
update strobes do. One register for both copies would defeat the compare.
An upset to 0 in the cycle before its event would lose the update in both
copies alike, and no alarm would rise. On the segment gate that leaves the
count at 31 with 32 segments out, so a 33rd spill would be accepted and
overwrite slot 0. With a register in each copy the same upset changes one
copy only, and ``alarm_pointer`` rises.

The enable registers are part of the wake logic and run on the free clock,
because an enqueue or dequeue at the pins opens its ring's gate in the next
cycle, while the slice gate may still be closed. Every ring-state enable
implies the group gate's enable of the same cycle, so the group gates are
unchanged.

In the slice synthesized from commit 70e5084 (``make synth-vqm_slice``)
each of the 160 ring-state gates takes its enable from a register through
buffers and inverters only, where run 14's synthesis had 224 gates behind 2
to 11 logic levels. The picks in the data path and the write buffers' head
registers cost 3,692 cells, 336 of them flops, and 416 um2 (9,431.8 against
9,015.5 um2 of synthesized cells). Their effect on clock power is not
measured yet.

The enable registers of the second copy add 80 flops. With them, and with
the changes below, the slice synthesized from commit 8949c3a
(``make synth-vqm_slice FLOW_VARIANT=fixs``) has 9,459.9 um2 of cells
against 9,499.8 um2 at 013f811, and each of its 160 ring-state gates takes
its enable through buffers and inverters only from an enable register in
its own copy.

.. list-table::
   :header-rows: 1

   * - Change
     - Modules
     - Area at 013f811 (um2)
     - Area at 8949c3a (um2)
   * - enable registers in each copy (80 flops more), delay line with the
       slice's own ring bits (46 flops fewer)
     - ``u_state_a``, ``u_state_b``, slice top
     - 986.6, 1,020.0, 423.3
     - 1,020.0, 1,050.0, 355.5
   * - area bounds of the written ring taken from its snapshot, not read
       again from the configuration
     - ``u_config``, ``u_slow``
     - 563.6, 807.7
     - 524.7, 815.6
   * - fill sequencer's position in an AND-OR
     - ``u_fill_seq``
     - 490.1
     - 496.1

A module's area moves by up to 40 um2 between syntheses with no change of its
own (``u_flags`` read 540.1 and 511.1 um2 with the same RTL), so each row is
good to about that much. Write-buffer entries held as complements removed 70
to 80 inverters in three of the four buffers, but their area did not fall,
and that change was dropped.

The rule has these exceptions, gates that synthesis infers with an enable
formed through logic from flops. Their slack is from run 14, and no layout
has been timed since the fill sequencer's change.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Logic levels, synthesis of 70e5084
     - Setup slack, run 14
   * - lookup queue's second entry
     - the lookup, with the head's leave on its grant
     - 14
     - +21.7 ps
   * - skid buffer entries
     - push and pop
     - 2 to 4
     - +64.6 ps
   * - write-buffer entries, configuration rows, spill sequencer
     - a push or write and a decoded pointer or ring
     - 1 to 4
     - +178.2 ps or more
   * - fill sequencer's segment buffers (16 gates) and next position
     - a word at the input registers and its index, or a start while the
       writes run
     - 1 to 2 inside the sequencer, synthesis of 8949c3a
     - not timed

The second entry keeps its gate, because its D pins take the take decision
straight from the lookup (-14.1 ps at ``empty1_q``), where an AND-OR would
add a level. The fill sequencer's write position had four gates behind the
bank grant (15 to 16 levels, -30.3 ps worst and 3 failing endpoints in run
14). Its position and done registers now take the grant in an AND-OR, and
its next position loads on every start while the writes run. That copy is
left unused when the start meets the last write of a segment, so the grant
no longer reaches that gate's enable.

``make gate-check`` binds ``tests/cases/vqm_gate_check.sv`` into every slice
of the bench, once for each copy of the ring state, and holds the registered
enables against the strobes in every cycle of the twelve bench runs. ``make gate-check-selftest`` shows it failing
on a vis gate that stays shut on a fill's done event
(``tests/cases/gate_check_vis_cut.sed``).

``make upset-check`` runs the slice bench of the descriptor share
(``tests/cases/share_full_slice_tb.v``) with ``+upset``. It forces ring 0's
segment gate enable in the second copy to 0 for the cycle of the first spill
accept and requires ``alarm_pointer`` 8 cycles after that spill's
acknowledge. The same run on the
slice edited by ``tests/cases/upset_enable_shared.sed``, in which both copies
take the second copy's enable register, must end without an alarm.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is timed alone with budgets at its pins that follow from the top.
On the south edge the top's register on the other side of each pin is placed
next to it, so a path between the two spends the period on two
clock-to-output and setup times and a short wire. We split the period evenly:
469 ps of input and output delay at every south pin. The north pins go
straight to the top's fabric pins through a port buffer and a few microns of
wire. The fabric's budget at the top pins is 330 ps, and the buffer (about
25 ps at the slow corner) and the wire (under 10 ps) raise it to 375 ps at the
slice pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Input delay
     - Output delay
     - Load
   * - ``enq_*``, ``deq_*``
     - 375 ps
     - 375 ps
     - 4 fF
   * - all others
     - 469 ps (50%)
     - 469 ps (50%)
     - 10 fF
   * - shift mode, all
     - 5 ns (50%)
     - 5 ns (50%)
     - 10 fF (4 fF north)

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every minimum delay is 0.

Top
---

Spill/fill engine
~~~~~~~~~~~~~~~~~

The spill side picks a ring with ``spill_wanted`` in round-robin order among
the rings, provided that spill is enabled, its descriptor FIFO has a free slot,
the staging buffer has room (below) and no geometry write is in progress. It
sends the request to the ring's slice. On acceptance it allocates the ring's
next slot, writes the descriptor (SEC-DED coded) to the table, takes the 8
words into a staging segment, and queues the AXI4 write. On the write
response the slot is marked written. Because the slice acknowledges a spill
before the words of the previous one are in, accepted spills owe their words
in acceptance order, up to four segments, and requests go only to the slice
whose words are owed. A picked ring has its slot read in the cycle after the
pick, and the request leaves in that cycle, or is dropped there when the
ring's share is now full, it is stopped or it already has a request out.

The fill side picks a ring with ``fill_wanted`` and a written slot that has
not been read, in round-robin order, provided that fill is enabled, the ring
is not stopped and no geometry write is in progress. It reads and decodes the
slot's descriptor first, so a double-bit error stops the ring before the
slice reserves anything. It then sends the fill request when a read ID is
left for it (below). On acceptance it takes the next read ID in rotation, and
the read waits in a two-entry queue for the AR register. Read beats are
written to the fill staging buffer at ``8 * id + 2 * beat``. The oldest issued
read whose beats are all in is sent to its slice, 8 words in index order, and
its slot is freed.

At most two spill requests and two fill requests are outstanding in the
engine, counted over all four slices. A spill request is outstanding from its
pick to its acknowledge, and a fill request from its send to its acknowledge
or, once accepted, to its AR transfer. The requests of a kind that wait for
acknowledges are for different rings of one slice, so each slot read from the
counters is exact and a refused request needs no undo. Each slice queues the
two requests of a kind at its ring port. The engine asserts the fill count and
its single slice, the request queues assert that no third request waits for
an acknowledge, and the slice asserts that no third request reaches its port.

A second request can over-commit a shared resource if the resource is checked
at pick time but taken only at acceptance. The engine therefore counts every
request that can still take one:

.. list-table::
   :header-rows: 1

   * - Resource
     - Held
     - Condition
   * - Spill staging segment (16)
     - From the spill's last word to its write response
     - At the pick, the free segments exceed the spills picked, waiting for
       an acknowledge or owing words. Every spill word therefore finds its
       segment free, and the engine asserts it.
   * - Read ID (16)
     - From acceptance until the data has been sent to the slice
     - At the send, the free IDs exceed the fill requests waiting for an
       acknowledge. The engine asserts that no ID is taken while outstanding
       and that at most 16 are held.
   * - Descriptor slot of a ring
     - From acceptance (``alloc``) until the fill's data is sent (``freed``)
     - At the slot read, from counters that a ring's acceptance has already
       updated, because a ring with a request out is never read again
       before its acknowledge.
   * - Fill segment buffer of a slice (2)
     - From the first word until the last write of the segment
     - Not reached by the requests. A segment is sent only on ``fill_ready``,
       and a ready seen less than 7 cycles after the start of a segment to
       the same slice is ignored as stale.

A refused request, or one dropped at its slot read, releases what it counted
at the next edge. ``make engine-check`` runs each engine on its own with 15
segments held, no read completing, or the AR register busy, and the engine
accepts exactly 1 spill, 16 fills and 2 fills. Copies of the engines without
each condition (``tests/cases/engine_*.sed``) fail their assertions there.

Descriptor state for each ring (in flops): slot counters ``alloc``,
``written``, ``issued`` and ``freed``, each 6 bits with wrap (a slot and a
lap bit), and the stop bit. Only the ``RINGS_PER_SLICE`` rings of each slice
have it (1,600 flops at 16 rings). Write responses return in issue order, so
``written`` counts them. The engine's ports keep the 128 ring numbers of the port layout, and a
number past ``RINGS_PER_SLICE`` reads zero counters, never opens a spill or a
fill and changes no state.
The table holds the coded descriptors; one port serves the spill's write and
the fill's read.

A geometry write is refused by the engine while it has, for that ring, a
request outstanding, a staging segment, an allocated slot not yet written or
an issued read not yet delivered. Only then is it passed to the slice, which
refuses it while the ring has a spill or fill in its sequencers or a word in
a write buffer or in the delay line. This closes the gap, found by the
message model, between a spill's last read and its write address.

The 4:1 spill mux and the fill steering cross the south strip to the
slices. Each has a register at the slice side and one at the engine side.

AXI4 manager
~~~~~~~~~~~~

Writes take the staging segments in order. The write data of a beat is two
reads of the 64-bit staging buffer, so W beats are at most one every two
cycles, which is the engine's rate of one word a cycle. Read beats are written
at the same rate, with ``m_axi_rready`` low in every other cycle. The B
response order is kept in a 16-entry FIFO of ring numbers.

The drain state (addresses presented, write beats owed, responses owed, read
beats owed per ID) is reset only when both resets are low together, so a
core reset alone drains the port.

No AXI4 input reaches a counter, a clock-gate enable or more than one gate of
handshake logic before a flop, and every output leaves a flop. In the routed
top of run 15, ``m_axi_awready`` reached the response counters (``b_owed``,
``r_owed``, ``w_owed``) through the handshake logic. They missed hold by
24.9 ps at FF with only 7 to 25 ps of setup left at SS, so no delay cell
fitted. The port registers depend on the direction of the channel.

* AW, W and AR: the VALID register and its payload registers drive the pins.
  READY only clears the VALID register and sets a transfer flag. A VALID
  register is loaded only while it is low, so the payload registers' load
  enables, and the clock gates that synthesis builds from them, come from
  flops. The cost is an idle cycle after each transfer. W runs at one beat in
  two cycles anyway, and its skid behind the W register is the second entry
  of its register slice. AW and AR carry one transfer a segment.
* R and B: VALID and the payload are registered at the pins. ``m_axi_bready``
  is tied high and ``m_axi_rready`` leaves a flop. The read pin registers load
  whenever RREADY is high, so their gate is enabled from that flop. A beat
  taken in cycle ``n`` (RREADY high) is written to the fill staging buffer
  from the pin registers in cycles ``n + 1`` (low half) and ``n + 2`` (high
  half). RREADY is low in ``n + 1``, so the pin registers keep the beat, and
  high in ``n + 2`` while a read is outstanding, so the next beat can be
  taken in the cycle that writes the last half. A taken beat never waits and
  R needs no spare entry.
* The counters count the registered transfer flags (``aw_taken``,
  ``ar_taken``, ``b_q``, ``r_q``), one cycle after each transfer. The drain is
  busy while any of these flags is set.

A full-rate register slice would put READY on its output register's load
enable, which synthesis turns into a clock gate enabled from a port, or it
would need a third copy of the payload. We keep the idle cycle instead.

An assertion in the manager checks that WLAST comes exactly on beat
AWLEN + 1 of each burst, counted on the registered W transfers. With WLAST
made one beat early (``tests/cases/axi_manager_wlast_early.sed``) it fires in
the bench's ``full_load`` run.

The W data of a burst now starts one cycle later after its AW transfer, and
RREADY rises one cycle later after an AR transfer, so a spill and a fill each
spend about one cycle more on the bus. The dequeue latency (5 cycles) lies on
the slice path and does not change, and no other latency figure in this
specification changes.

The read-data registers take ``m_axi_rdata`` through one input buffer. Their
hold budget counts from the mean clock arrival of all the top's registers,
early against late, and with about 500 ps of insertion delay (the top's
registers are balanced to the slices' internal trees) the 5% derates alone
cost them about 50 ps at FF. A delay cell that mends that at FF costs about
2.5 times as much at SS, more than their setup slack there (run 14: -33.7 ps
of hold at FF with 79 ps of setup at SS). So the clock gate of these
registers is clocked about 48 ps (FF) ahead of the other registers: the flow
moves the gate's clock pin up its own branch of the tree
(``flow/scripts/clock_balance.tcl``, ``VQM_EARLY_PORTS``), where a tree buffer
costs about 1.6 times its FF delay at SS. The gate's enable is the
``m_axi_rready`` flop. In run 15 it was ``m_axi_rvalid`` through the
handshake, and its setup bounded how far the gate could move, which set the
48 ps.

AXI4-Lite subordinate and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The subordinate runs on ``ctl_clk``. It takes one access at a time and passes
it to the register block on ``core_clk`` with a four-phase request and
acknowledge. Because both clocks come from one tree and ``ctl_clk`` rises only
on ``core_clk`` edges, these are ordinary timed paths. The core side changes
the signals that the ``ctl_clk`` side samples only on edges where the
registered ``ctl_clk_en`` shows a ``ctl_clk`` edge, so each is held for a
whole ``ctl_clk`` cycle.

The ready outputs are ``ctl_clk`` flops. Each is loaded with the value that
the accept condition will have after the edge, from the register block's next
acknowledge and the next core reset state, so no port is reached from a
``core_clk`` flop. Driven through logic from those flops, the readies had one
``core_clk`` period less the 845 ps output budget.

Every AXI4-Lite input is registered at the pin as well. In run 15 the shift
mode missed hold by 74.4 ps at SS at the D pins of ``req_wdata``, which took
``s_axil_wdata`` directly behind a clock gate enabled from ``s_axil_wvalid``.

* AW, W and AR: a pin register loads while its ready is high, and its valid
  bit is VALID sampled with the ready. The valid bits are cleared by the
  ``ctl_clk`` reset and the payload has no reset. The held access registers
  (``aw_addr``, ``req_wdata``, ``ar_addr``) load from the pin registers, so
  their enables come from flops.
* A ready is decided one ``ctl_clk`` cycle ahead without the port, so a
  second beat of a kind can be taken in the cycle after the first. The pin
  register is the spare entry that holds it until the first access has left
  its held register.
* B and R: BREADY or RREADY clears the VALID register, and the access state
  leaves RESPOND one edge later, on the registered transfer.

An access reaches the register block one ``ctl_clk`` cycle later than with the
inputs taken directly, and the readies rise one ``ctl_clk`` cycle later after
the response, so back-to-back accesses each take two ``ctl_clk`` cycles more.
The payload pin registers' D pins take the ports through their load select
only, and a valid bit takes VALID through its load select and the reset term,
so delay cells have their setup slack to work in. That hold is unchecked
until the top is routed again.

The readies are reset low. Loaded high in reset, they let a manager finish a
handshake whose beat the cleared pin register then dropped. The reset rule
for the manager and the ready timing around ``ctl_rst_n`` are given in the
interface specification (Resets).

A core reset must also reach the access held in the spare entry. Each pin
register and each held register has a stale flag (``aw_in_stale``,
``aw_stale`` and so on), set while ``core_busy`` is high. A pin register's
flag is cleared when it loads from the port, and a held register takes the
flag of the pin register it loads from. An access with a stale part, or one that
would start while ``core_busy`` is high, enters WAIT_ACK with ``req`` low and
is answered SLVERR at the next edge. Without the flags, the held access
started when the response ahead of it was taken. If the manager took that
response after the core reset ended, the held access reached the freshly
reset registers and was answered OKAY, where the interface specification
requires SLVERR for every access cut by a core reset. The flags are fed from
``core_busy`` and from flops, never from a port.

A held access can start one edge after the response before it is taken, so
an assertion checks that the register block's acknowledge is low when an
access starts. With RESPOND skipped and the held flags kept
(``tests/cases/axil_sub_ack_overlap.sed``) it fires.

``ctl_clk`` divider
~~~~~~~~~~~~~~~~~~~

``ctl_clk_en`` is registered at the pin (no reset) and enables a clock gate on
``core_clk``, which passes every second pulse. The gate sits beside the
``core_clk`` root, so ``ctl_clk`` is balanced as a branch of the same tree.
In test mode the gate is held open.

Resets
~~~~~~

``core_rst_n`` and ``ctl_rst_n`` are registered at the pin. The core reset is
held internally while the AXI4 drain runs and then pipelined through one more
stage to each slice's pin and one inside the slice, so the slices and the
engine take and leave reset at the same edges. The slice's ``enq_ready`` and
``deq_ready`` registers take the reset from the pin, one edge ahead of the
logic behind them, and are held low until that logic leaves reset. Reset at
the same edge as the input registers, they were loaded from a slice not yet
in reset and let the fabric transfer a request at the edge that cleared it.

Spill and fill rate
-------------------

At one enqueue and one dequeue a cycle on every slice, spill and fill of
slice 0 run at one rate ``s`` and its banks see ``2 + 2s`` accesses a cycle,
so the full-load goals (1.0 enqueue, 1.0 dequeue, 3.0 bank accesses) need
``s`` of at least 0.5 words a cycle each, one segment per 16 cycles, without
taking enqueue or dequeue cycles.

The ring mix of the full-load run is what makes ``s`` = 0.5 enough. Some of
slice 0's rings stream through DRAM and the others stay on chip. A streaming
ring can enqueue no faster than its words spill, so at one enqueue a cycle
``s`` equals the share of the slice's enqueues that go to streaming rings, and
the run's mix keeps that share at about one half. A slice whose every ring
streams would need ``s`` = 1 and four bank accesses a cycle. That case is
reported as a capacity figure and has no goal.

A request's loop runs from the engine's pick through two steering registers,
the slice's input register, the request queue, the three stages of the shared
ring port, the acknowledge register and two registers back. The engine now
keeps two spill and two fill requests outstanding. A spill's 8 reads need at
least 9 cycles in the sequencer (the load, 8 grants and the finish that loads
the next segment), and the next spill of the slice can only start reading
after that.

We measured the bench's ``full_load`` run (2000-cycle window, slice 0) on the
RTL before and after the change to two requests outstanding. Both runs used
the earlier bench, in which every ring of slice 0 streamed through DRAM, and
its window was not steady (1,330 enqueues against 1,930 dequeue transfers
before the change). The spill, fill and sequencer figures come from counters
at the slice 0 pins and in its spill sequencer.

* Before: the bench's own figures. Its dequeue figure counts transfers, empty
  answers included, while its bank figure counts the words returned. The run
  did not print the words returned. If the pin counters cover the same
  window, 2.672 - 0.665 - 0.67 - 0.63 leaves about 0.71 words returned a
  cycle, so about 0.26 of the 0.965 were empty answers.
* After: measured with the old reference model, which decodes segment
  addresses as ``16*g + slot`` and so stopped at the first spill write. The
  run was continued past its errors (``+verilator+error+limit``), so no word
  was checked. Dequeues and words returned were not recorded, and the bank
  figure summed from the pin counters cannot be checked against them, so it
  is left out.

.. list-table::
   :header-rows: 1

   * - Figure (slice 0)
     - Before (one request out)
     - After (two out, old reference model)
   * - Spill reads, load to finish
     - 10.8 cycles
     - 11.1 cycles
   * - Spill words a cycle
     - 0.67
     - 0.72
   * - Fill words a cycle
     - 0.63
     - 0.64
   * - Enqueues a cycle
     - 0.665
     - 0.724
   * - Dequeue transfers a cycle
     - 0.965
     - not recorded
   * - of which words returned (derived)
     - about 0.71
     - not recorded
   * - of which empty answers (derived)
     - about 0.26
     - not recorded
   * - Bank accesses a cycle
     - 2.672
     - left out
   * - Cycles a dequeue waited while the reserved slot went to a spill or fill
     - 69
     - 91

The request-to-request intervals recorded with these runs are left out. They
count refused requests too, and the fill interval after the change (11.1
cycles) does not agree with its fill rate (0.64 words a cycle, one segment in
12.5 cycles).

On the all-streaming mix each segment took about 11 cycles in the sequencer,
which capped the spill at about 0.72 words a cycle and the enqueue rate with
it. That cap is above the 0.5 that the new mix needs, but no run has measured
the goals on that mix with the current reference model, so they stand as
unmet. Should the new mix still fall short, the next step is to let the
sequencer load the next segment in the cycle of the last grant, and to let a
segment's reads overlap the previous one's last grants, which needs a second
read position in the sequencer.

Floorplan
---------

The slice is sized from its own cells. Its core holds the synthesized cells,
with every flop counted at the area of its scan twin, and the banks at 54%
starting utilization, in a 2:3 outline (width to height). Widths are whole
multiples of 0.432 um and heights of two rows, so that each copy lands on the
top's tracks. The tree, the hold cells and repair come on top of that, so the
final utilization is higher; it is the project's own figure and is reported,
not held. With the frozen RTL (46,596 cells, 7,410 um2 with scan twins, and
2,809 um2 of banks, run 18) this gives a core of 112.752 x 167.94 um and,
with the 1.08 um margin, a die of 114.912 x 170.1 um (19,546 um2). That is
above the goal of 19,000 um2 that the outline was
given at the first freeze (111.9 x 166.9 um for 6,940 um2 of cells). The
margin can only be 0 or 1.08 um, since the die must keep both the track grid
and whole row pairs. The floorplan check holds the starting utilization
within one point.

* The four banks stand in two columns of two, flush with the west and east
  core edges and centred in height. The bank pins are all on one edge, so the
  west column is mirrored and every pin edge faces the logic between them.
* The fabric ports (``enq_``, ``deq_``) are on the north edge and everything
  else on the south edge, with ``core_clk`` and ``scan_en`` in the middle.
* Signals use M1 to M6. The slice's M6 straps are its supply pins.

The top is about 2:1. The four slice dies stand in a row along the north
edge with three 10.8 um channels between them, which carry no cells. Above
the slices a strip of 4.32 um (eight rows) holds the north port buffers, and
every fabric port sits straight above the slice pin it feeds. The ports of
ring numbers that no slice has are constant and sit above the channels. The
south strip holds the engine, the staging buffers and the bus interfaces.
Its height is what its cells need at 50% utilization, grown where needed to
keep the outline at 2:1.

* The descriptor SRAM (20.3 x 166.6 um) stands upright at the west edge,
  mirrored so that its pins face east, with a 16.2 um channel to slice 0 that
  holds a few rows for buffers. Lying along the south edge would need the
  macro turned by 90 degrees, and in every such orientation the router finds
  no access point for its first pin (``rd_out[0]``, DRT-0073), nor for the
  staging buffers' ``rdata_out[0]``. On the macro alone no signal pin has
  one in a turned orientation, with or without the router's via-in-pin
  layers (run 16).
* The two staging buffers stand upright in the south strip east of that
  channel, 12.96 um apart, with their pins facing east.
* The AXI4 pins are on the south edge east of the memories, then the
  AXI4-Lite, alarm, reset and scan pins. ``core_clk`` enters in the middle of
  the south edge.
* Signals use M1 to M7, and M8 and M9 carry power only.

With the run 5 slice the top's die is 511.9 x 256.0 um.

Power grid
----------

The block is fed by bumps on a 50 um checkerboard, VDD and VSS alternating,
each on a 16 um pad. The top's grid takes the bump current on M8 and M9 and
passes it down through M7 to the slices' M6 pins and to the top's own M5 and
M6 straps and rails. The static drop at full load is budgeted at 2.1% of the
supply in the top's grid and 0.3% inside a slice, since the two drops add.

We size the grid for an estimated full load of 199 mW at 0.70 V, or 284 mA
on each rail: four slices at 45 mW (placed power at 20% input activity with
the clock gates open, plus the banks), the descriptor table at 5 mW, the
staging buffers at 3 mW each and 8 mW of top logic. The die holds 60 bump
sites, 30 a rail, so a bump carries 9.5 mA on average and about 10.7 mA over
the slices, where the density is 1.37 W/mm2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Resistance
   * - M9, M8
     - 1.6 um, VDD and VSS alternating every 3.125 um (6.25 um a pair)
     - 0.25 ohm/um a strap
   * - M7
     - 0.544 um, a pair every 10.8 um (2.7 um over the memories)
     - 0.74 ohm/um
   * - M6
     - 0.288 um, a pair every 5.4 um (2.7 um over the memories)
     - 1.32 ohm/um
   * - M5
     - 0.12 um, a pair every 5.4 um
     - 3.9 ohm/um

Spreading from a bump through a mesh of sheet resistance R gives about
I / (2 pi) x R x (ln(r_cell / r_pad) - 1/2). With a cell radius of 42 um and a
pad radius of 8 um that is 3.1 mV at 10.7 mA, where one strap pair per 50 um
would give about 25 mV. Eight pairs to the bump pitch put at least 4 um of each
pad's own net under it. M7 is the top's highest signal layer, and the straps
take 10% of it over the slices and 12% in the south strip. The memory grid's
halo is 0.5 um, inside the rows' 1 um, so that the first rail above a memory
still meets the M5 straps. Over the memories M7 is four times as dense as in
the rows: a staging buffer is 8.4 um wide and drew 9 mW in the full-load run (an
estimate on its typical-only model),
and at 5.4 um one VDD strap crossed it, which made it the worst drop of the
top (2.369% against 2.1%, run 14).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - ``u_slice_N/u_bank_0`` to ``u_bank_3``
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.00
     - ``vqm_sram_256x64``
   * - ``u_desc_ram``
     - ``fakeram7_2048x39``
     - 1
     - 20.33 x 166.60
     - ``vqm_sram_2048x39``
   * - ``u_spill_buf``, ``u_fill_buf``
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - ``vqm_regfile_128x64``

Only typical Liberty exists for these macros, so they carry a 10% derate in
every corner, and timing and power figures that rest on them are estimates.
Their read data is valid only in the cycle after the access, so every read is
captured in that cycle. The models in ``models/`` are written from each LEF's
pins.

Verification plan
-----------------

.. list-table::
   :header-rows: 1

   * - What
     - How
   * - Protocol order and ownership
     - Murphi models in ``model/`` (``make model``)
   * - Behaviour at the ports
     - Self-checking top-level testbench in ``tb/`` against the reference
       model, with an AXI4 DRAM model that delays and reorders responses
   * - Bank grant and wait bounds
     - SBY proof in ``formal/`` and the bank assertion
   * - Ring-state gate enables against their strobes
     - ``make gate-check``, a checker bound into the bench's slices
   * - An enable upset in one copy of the ring state raises the alarm
     - ``make upset-check``, a slice bench that forces one enable register
   * - Equivalence, timing, layout
     - ``signoff`` at both levels

RTL freeze
----------

The RTL was first frozen at commit 252c5e4 and frozen again at commit
5007ca0. Between the two it changed for these reasons, each given in its
commit:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - 32 descriptor slots a ring from the shared table, 6-bit segment counts
     - the requirement that descriptors per ring follow from the shared
       table; review row R5
   * - two spill and two fill requests out per slice, staging segments and
       read IDs reserved at pick time
     - the full-load goals (run 15: 0.665, 0.965, 2.672); review row V2
   * - every AXI4 and AXI4-Lite input registered at the pin, outputs from
       flops, the AXI4-Lite spare entry reset
     - port hold at the response counters (run 15: -24.9 ps at FF with 7 to
       25 ps of setup at SS); review rows R4 and V4
   * - ring-state gate enables from registers of their own copy, the fill
       sequencer's grant at its D pins, the write buffers' head word in a
       register
     - slice setup at the gate enables and bank write data (run 14: -69.3
       and -62.8 ps); review rows V3 and V6
   * - dequeue first at every bank grant, with the late-head rule
     - a 7-cycle dequeue answer with spill and fill active (bench
       ``latency``); review row V5

The throughput goals at full load are still missed at the freeze (bench
``full_load``, enqueues and dequeues 0.900 a cycle on slice 0, 2.888 bank accesses a cycle, at 9d86d8e), because slice 0's dequeue port is held not
ready in about one cycle in ten while spill and fill stream (test plan,
Throughput figures). They stand in the sign-off pending list. From here on
an RTL change needs a reason from a report, a review row or a failing test,
given in its commit, and CI measures line and branch coverage as well.

After the freeze one change was made for timing, with no change in
behavior, at commit c06499a (reasons in its commit, from run 18 at global
route):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - a geometry write's veto by the enqueue at the pins taken ring by ring
       from the pins' decode at the ring-state gate enables, with an
       assertion that the decision's decoded ring matches its number
     - slice setup from ``enq_ring`` through the slow pipeline's ring
       compare into 160 ring-state gate enables (-52.1 ps at SS)
   * - the skid buffer's entries load from a dequeue-ring register of their
       own
     - hold cells (175 ps at SS) for those entries on the gated slice clock
       sat on the dequeue select into the ring state (-46.8 ps at SS)

Then two faults at the fabric ports, each found by a bench probe, were
mended together in the last change to ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Change
     - Fault
   * - a dequeue is kept from exchanging the areas only by a spill that the
       decision accepted; a dequeue that exchanges them in the cycle after a
       spill's snapshot makes the decision refuse that spill
     - a dequeue that had to exchange the areas was answered empty in the
       cycles of a spill request of its ring that was then refused
   * - the slice's ``enq_ready`` and ``deq_ready`` take the reset at the
       slice's pin, one edge ahead of the logic behind them, which takes it
       from a register inside the slice; the top drives the slices' reset
       one stage earlier
     - at a core reset the readies were high at the edge at which the
       slices' input registers were cleared, so that transfer was dropped
