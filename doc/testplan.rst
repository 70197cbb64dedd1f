Test plan
=========

The block is tested at its ports by one self-checking testbench, ``vqm_tb``
in ``tb/``. It drives the north ports as a fabric would, runs an AXI4-Lite
manager on its own copy of ``ctl_clk``, and answers the AXI4 port with a DRAM
model. Every check comes from the interface specification. Nothing in the
bench looks inside ``dut``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``vqm_tb``
     - Clocks, resets, fabric, AXI4-Lite manager and the runs below
   * - ``vqm_ref_model``
     - Reference model of the rings, registers and alarms, fed from the ports
   * - ``vqm_axi_dram``
     - AXI4 subordinate with random delays, read data out of order and
       interleaved across IDs, error responses for chosen segments, 1 MiB
       sparse memory
   * - ``vqm_axi_monitor``
     - AXI4 rules, burst shape, ID use, outstanding limits and the reset drain
   * - ``vqm_axil_monitor``
     - AXI4-Lite rules, matched responses and ready low in a core reset

``core_clk`` runs at ``+period_ns`` (0.937 ns by default). ``ctl_clk_en``
toggles after every ``core_clk`` edge, and the bench derives its AXI4-Lite
clock from it with the same register and gate as the block, so both see the
same ``ctl_clk`` edges. Stimulus changes a fraction of a cycle after an edge
and every checker samples on the falling edge, so no check depends on the
order of events within a time step. Each run starts with the power-up reset
(both resets low together for 16 cycles) and ends by draining every ring.

Ring numbers and regions are derived from ``RINGS_PER_SLICE``, which the
bench includes from the RTL's configuration header. Every run is meant to
pass with 16 to 32 rings a slice, and the bench fails at once outside that
range because it relies on the 32-ring port layout of a slice. Where a run
fills a slice, each ring gets a region of ``8 * (128 / RINGS_PER_SLICE)``
words (32 words at 32 rings, 64 at 16), so the 1024 words of the store stay
in use.

Reference model
---------------

The model keeps, for each of the 128 rings, its words in logical order
(head area, segments, tail area), tagged with the cycle of their enqueue and
with their place (on chip, in DRAM, being read back). The rules it applies:

* A dequeue answer with a word must carry the oldest word of the ring, and
  never a word whose segment has not come back from DRAM. The word must have
  been enqueued at least ``VIS_DELAY - 1`` cycles before the request, or,
  for a request held up by contention, before the latest lookup its response
  allows (the response time less 5 cycles).
* Responses come in request order, for the requested ring, and no sooner than
  5 cycles after the request.
* A ring that cannot spill (spill disabled, or ``max(HWM, 8)`` larger than
  both areas, since its last geometry write) is modelled exactly: its areas,
  the exchange of areas and ``free_enq``. For such a ring an empty answer is
  an error once the oldest word has been visible for more than one cycle,
  drops are predicted, and ``enq_full``, ``deq_avail`` and ``STATUS`` are
  compared once the ring has been quiet for 6 cycles.
* A dequeue may act on its ring at any time from its request until 4 cycles
  before its response, and the flags may lag that by up to 3 cycles. The
  model therefore keeps every area state that some order of the ring's
  dequeues in flight and its enqueues can give, lets an enqueue choose its
  area and its drop in any of them, drops the states that disagree with a
  settled ``enq_full``, and compares a ring's flags and ``STATUS`` only with
  no dequeue of it in flight and no sooner than 1 cycle after its last
  response.
* A ring that can spill has no predicted drops, so the fabric must obey
  ``enq_full`` for it. An empty answer is legal for it unless the ring's
  oldest word was visible and has never left the chip. That word is then in
  the head area, or in the tail area with the head area empty and no
  segment, so the answer had to carry it, after an exchange of areas if
  need be. Only a spill accepted before the lookup can have taken it, and
  such a spill shows on AXI4 later. The model therefore holds the word as
  owed and fails the run when a dequeue returns it before a spill has
  taken it.
* Each spill burst must hold 8 consecutive words of the ring that follow its
  earlier segments, in slot order. A read must name the ring's oldest
  segment, after its write response, and must return the spilled data.
* The descriptor table is shared evenly, so a ring has ``2048 / (4 *
  RINGS_PER_SLICE)`` slots (32 at 16 rings a slice). Slice ``s`` owns the 512
  segments from ``512 * s`` of the spill window and its ring ``r`` the slots
  from ``32 * r``, so a segment's address is ``SPILL_BASE + 64 * (512 * s +
  32 * r + slot)``. A spill while the ring already has 32 segments in DRAM or
  being read back is an error.
* ``STATUS`` is read as ``[10:0]`` held words, ``[16:11]`` segments (0 to 32),
  ``[17]`` fills stopped and ``[18]`` busy, and ``PARAMS [15:8]`` as 32.
* An alarm may rise only after a cause the model saw (a dropped enqueue, a
  ring number out of range, an error response) or one the run allows, must
  be high 10 cycles after a cause, and may fall only after its clear.
* Rings ``RINGS_PER_SLICE`` to 31 of every slice must show ``enq_full`` high
  and ``deq_avail`` low in every cycle outside a reset.
* A geometry write answered OKAY is an error while the ring has a spill
  whose write response has not returned or a fill read still outstanding.
* Register accesses are followed in order of acceptance, so the subordinate
  may take the next address before it answers the last one.

In a core reset, with ``core_clk`` edges counted from the first that
samples ``core_rst_n`` low as edge 0, ``enq_ready`` and ``deq_ready`` must be
low from edge 4 on, no dequeue response may come from edge 5 on, and the
AXI4-Lite readies must be low at the ``ctl_clk`` edges from edge 6 on. The
core side must not leave reset while the AXI4 port has anything
outstanding.

The visibility rule is read at the dequeue's ring lookup. A dequeue
transferred at least 24 cycles after the enqueue must return the word, and
one held up by contention may return it once its latest lookup (the response
time less 5 cycles) is 24 cycles after the enqueue. The model allows one
cycle more on each side, a word from 23 cycles and an empty answer up to 24,
and is strict outside that window.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review case
   * - ``full_load``
     - All four slices enqueue and dequeue every cycle. Ten of the 16 rings
       of slice 0 stream through DRAM, and its other rings and the other
       slices stay on chip (see Throughput figures). The fabric picks rings
       in round robin, then at random for a second window. Prints the rates
       of every slice in each window, ``enq_per_cycle`` and
       ``deq_per_cycle`` (lowest slice of either window),
       ``bank_accesses_per_cycle`` (slice 0, round robin) and the
       round-robin window ``full_load_start_ns`` and ``full_load_end_ns``.
     - Power workload, R1, R2
   * - ``latency``
     - Uncontended dequeues one at a time, words visible, spill and fill off.
       Every answer carries a word after exactly 5 cycles. Then 1500 cycles
       at half load on slice 0 with four of its rings spilling and filling,
       in which every answer must come within 6 cycles unless two delayed
       dequeues meet one bank in two consecutive reserved slots (see V5
       below). Prints ``deq_latency_cycles``, the longest of both parts.
     - V5
   * - ``streaming``
     - The full-load traffic with every ring of slice 0 streaming through
       DRAM. Prints slice 0's capacity, with no goal:
       ``streaming_enq_per_cycle``, ``streaming_deq_per_cycle``,
       ``streaming_spill_per_cycle``, ``streaming_fill_per_cycle`` and
       ``streaming_bank_accesses_per_cycle``. It runs after ``latency`` in one
       sign-off run (``+test=latency,streaming``), since the sign-off bench
       takes at most twelve runs.
     - R1
   * - ``idle``
     - Rings configured and empty, spill and fill enabled, no traffic. No
       AXI4 activity, alarm or ``deq_avail``. Prints ``idle_start_ns`` and
       ``idle_end_ns``.
     -
   * - ``one_slice``
     - Slice 0 alone enqueues and dequeues every cycle with spill disabled.
       Prints ``one_slice_start_ns`` and ``one_slice_end_ns``.
     -
   * - ``lockstep``
     - Bases at multiples of 8, four words in every ring, a round-robin fabric
       over all rings. One enqueue and one dequeue every cycle in every slice,
       every answer a word. Prints ``lockstep_enq_per_cycle`` and
       ``lockstep_deq_per_cycle``. Then ``same_row_after_dequeue`` (below).
     - O3
   * - ``resets``
     - ``core_rst_n`` alone with a write burst half sent and reads outstanding,
       and at each cycle of a register read and of a register write (OKAY or
       SLVERR, and the register reads 0 or the written value after the
       reset). ``ctl_rst_n`` alone at each cycle
       of a register write and of a read. Both together. Three resets from a
       random state. Every reset is at its minimum length, requests are held
       through it and served in the first ready cycle, and normal traffic is
       checked after each. ``axi_back_to_back``, ``lite_spare_reset`` and
       ``core_reset_in_traffic`` (below).
     - L3, L4, L5, R4, V4, V9
   * - ``errors``
     - Enqueues to a full ring (exactly 16 of 20 stored), ring numbers out of
       range (``RINGS_PER_SLICE`` and 31 when a slice has fewer than 32 rings,
       then 32, 47 and 63), bad strobes, unmapped addresses (holes in both
       blocks, and from 0x2000 up the addresses that lose only bit 13, 14 or
       15 to a mapped register), geometry write while busy,
       write and read error responses, single and double descriptor errors
       through ``TEST_INJECT``, pointer faults on each of the four targets.
     -
   * - ``directed``
     - Named cases, each with its own result line: a ring pushed far past its
       on-chip size, enqueue followed at once by dequeues of the same ring
       with its bank busy, back-to-back enqueues on ``enq_full``, the head
       area drained while a spill is in flight, a tail of exactly HWM+1
       words, the front words of a new ring staying on chip, a ring whose
       next word is in DRAM, an enqueue to every ring of every slice while
       it has a segment, just after a dequeue has made room in its head area
       (the word must come back after the segment), and the exchange of
       areas. Then the port-level tests T1 to T3 of the protocol models (see
       below) and an approach to T4.
       ``spill_round_robin`` and ``every_ring_served`` (below) check that the
       engine serves every ring, ``descriptor_share`` (below) fills one
       ring's share of slots, ``staging_and_read_limits`` (below) runs
       the engine into its staging and read-ID limits, and
       ``exchange_beside_spill`` (below) probes the exchange of areas beside
       a spill request.
     - O1, O2, O4, L2, R5, V2, second review, F1 to F4
   * - ``random``
     - Random geometry, watermarks, traffic and DRAM delays on all slices,
       with fills switched off for a while. Between ``STATUS`` reads the run
       reads a register of each ring that does not exist in turn (DECERR),
       and ``FILL_STOPPED`` must read 0 at the end. Seeds 1 to 3.
     - L1
   * - ``registers``
     - Reset values, read and write of every field, reserved bits, W1C,
       ``VERSION``, ``PARAMS``, address bits 1:0, write before read. The
       registers of rings ``RINGS_PER_SLICE`` to 31 of each slice answer
       DECERR, writes to them reach no other ring, and ``FILL_STOPPED``
       still reads 0 after them. A write and a read whose ``bready`` and
       ``rready`` stay low for 5 ``ctl_clk`` cycles keep their responses
       unchanged until taken. ``lite_back_to_back`` (below).
     - R4

Throughput figures
------------------

Full load is every slice taking an enqueue and a dequeue in every cycle while
spill and fill stream to slice 0. In steady state at one enqueue and one
dequeue a cycle, spill and fill run at one rate ``s`` (words a cycle), and
slice 0 makes ``2 + 2s`` bank accesses a cycle. Three accesses a cycle
therefore need ``s >= 0.5``, so at least half of slice 0's words must pass
through DRAM. The ``full_load`` run configures 10 of its 16 rings to spill
(``SIZE`` 64, a 16-word tail area, both watermarks 8) and keeps a backlog of
80 words in each, 16 more than the region, so every word of those rings passes
through DRAM. Its other 6 rings and every ring of slices 1 to 3 stay on chip.
With the fabric spreading its words evenly, ``s`` can reach 0.625, which
asks 3.25 bank accesses a cycle and stays below the spill and fill rate that
the ``streaming`` run measures. With 12 spilling rings ``s`` would have to
reach 0.75, above that rate, because a spilling ring's enqueues are bounded
by its spills. The run
does not force the share: where spill or fill can't keep up, the spilling
rings show ``enq_full`` and no ``deq_avail``, the fabric serves the on-chip
rings instead and the share falls. The run prints the share, and the goal on
``bank_accesses_per_cycle`` judges it.

In the warm-up every ring is filled to its backlog (32 words in slices 1 to
3), then traffic runs both ways. A ring at its backlog takes an enqueue only
after a dequeue, which holds the words of each slice near steady. Each phase
ends once no slice has gained or lost more than 8 words in 200 cycles. The
bench then records the counts of every slice in each of 3500 cycles. The
window of a slice is the earliest stretch of at least 2000 of them that
starts and ends with the slice holding the same number of words, counted over
all its rings, on chip and in DRAM. A slice with no such stretch fails the
run. Its enqueued and dequeued words are then equal, which the bench checks.
The power window (``full_load_start_ns`` to ``full_load_end_ns``) is slice
0's. The counts are:

* Enqueued: enqueues stored (the model predicts drops, and the fabric obeys
  ``enq_full``).
* Dequeued: answers that carry a word. Empty answers are counted apart.
* Spilled and filled: 8 words for each write burst and for each read burst
  of the slice's segments, at the burst's last beat.

``enq_per_cycle`` and ``deq_per_cycle`` are the lowest of the four slices'
rates over their own windows, here and with random ring choice (below), and
``bank_accesses_per_cycle`` is the sum of
the four counts of slice 0 over its window. The bench checks the counts
against the model's words. The words of the slice in DRAM or on their way back
at the close, less those at the opening, must equal the words spilled less
the words filled. ``make bench-selftest`` builds the bench with
``tests/cases/bench_fill_count_cut.sed``, which makes the model count 6
words for a fill burst, and requires the ``full_load`` run to fail on that
check. The run's first error must be the ledger's (``slice N word counts do
not add up``), with the simulator's stop on the next line and exit status 1.
``BENCH PASS`` anywhere in the log, a time-out (``TB_SELFTEST_LIMIT``,
3600 s), any other first error, or a log with neither an error nor a verdict
fails the target. ``make bench-selftest-judge-check`` applies the same
judgement to three bad logs, ``tests/cases/bench_selftest_*.txt``
(``BENCH PASS`` after an unrelated error and the ledger's error, another
first error, and a run that ended with status 139 and no verdict), and
requires it to refuse each. On the
RTL of 2b41bf1 the self-test failed as required at cycle 15657 (``slice 0
word counts do not add up: 1744 spilled and 1320 filled, but its words in
DRAM went from 616 to 600``), and the judgement refused all three bad
logs.

Note that the bench counts bank accesses from the ports and does not watch
the banks themselves. The sign-off bench must not reach inside ``dut``, and
the same runs are repeated on the netlists, where the slice's internal names
are gone.

Random ring choice
~~~~~~~~~~~~~~~~~~

The round-robin fabric puts the words of consecutive requests in different
banks. After its window the ``full_load`` run offers every slice, in every
cycle, an enqueue to a ring chosen at random among those below their
backlog with ``enq_full`` low, and a dequeue of a ring chosen at random
among those showing ``deq_avail``. A request that is not taken is offered
again until it is, an enqueue only while its ring's ``enq_full`` stays low.
The load is otherwise the same. After 1500 cycles the bench measures 8000.
With this fabric the words held by a slice drift (slices 1 to 3 lost 14 to
22 words over the window below), so the window is the whole stretch, and
enqueued and dequeued words are counted apart. The run prints for each slice
``full_load_random_enq_per_cycle_sN``, ``full_load_random_deq_per_cycle_sN``
(answers that carry a word) and the share of cycles with each ready low
(``full_load_random_enq_ready_low_percent_sN`` and
``full_load_random_deq_ready_low_percent_sN``), the longest answer over all
slices (``full_load_random_deq_latency_cycles``) and slice 0's
``full_load_random_bank_accesses_per_cycle``. The round-robin rates are
printed as ``full_load_round_robin_enq_per_cycle_sN`` and
``full_load_round_robin_deq_per_cycle_sN``. The run fails if a slice moves
no word in either window. Built with ``tests/cases/full_load_random_idle.sed``,
which stops the fabric where it should switch to random choice, the run
failed on 0691c8b at cycle 25157 with ``slice 0 moved no words with rings
chosen at random``.

The figures below come from the sign-off bench (``signoff run
signoff/vqm_top.toml --only lock,design,bench``) on commit 0691c8b, run
``test=full_load`` with the bench's default seed 1.

.. list-table::
   :header-rows: 1

   * - Slice
     - Round robin, enqueues / dequeues a cycle
     - Random, enqueues / dequeues a cycle
     - Random, ``enq_ready`` / ``deq_ready`` low
     - Random, answers after more than 6 cycles (longest)
   * - 0
     - 0.900 / 0.900
     - 0.910 / 0.912
     - 0.83% / 8.39%
     - 176 of 7329 (9)
   * - 1
     - 1.000 / 1.000
     - 0.992 / 0.994
     - 0.76% / 0.58%
     - 31 of 7954 (8)
   * - 2
     - 1.000 / 1.000
     - 0.993 / 0.996
     - 0.68% / 0.40%
     - 10 of 7968 (7)
   * - 3
     - 1.000 / 1.000
     - 0.994 / 0.996
     - 0.60% / 0.43%
     - 21 of 7966 (9)

Slice 0 makes 2.925 bank accesses a cycle in the random window. With seeds 2
to 4 (``+seed=N``, the same build) slices 1 to 3 read 0.994 to 0.997 both
ways and slice 0 0.908 to 0.912, with the longest answer after 9 cycles each
time, so the figures are steady at this window length. With random ring
choice the slices that do not spill therefore miss one enqueue and one
dequeue a cycle by 0.3 to 0.8%. They have no spill or fill, so by the
interface specification their readies fall only for write buffers at 3
words and for aged writes. Slice 0 reads lower in round robin, and
``enq_per_cycle`` and ``deq_per_cycle`` stay 0.900.

Full-load shortfall
~~~~~~~~~~~~~~~~~~~

On the RTL of commit 5865557, and again on the RTL of f51b2ab with the
engine's reservations, the ``full_load`` run gives 0.889 enqueues and
dequeues a cycle and 2.900 bank accesses, against 1.0, 1.0 and 3.0. The
counts below are the same on both. Slices 1
to 3 reach 1.000 with rings picked in round robin and 0.992 to 0.996 with
rings picked at random. The fabric probe of the run counts, for slice 0 in its
window, each cycle without an enqueue or a dequeue by what the fabric saw
when it chose:

.. list-table::
   :header-rows: 1

   * - Slice 0, window of 2247 cycles
     - Cycles
   * - Dequeue offered with ``deq_ready`` low
     - 249
   * - No ring with ``deq_avail`` and words, or only rings dequeued in the
       last 3 cycles
     - 0
   * - Enqueue offered with ``enq_ready`` low
     - 54
   * - ``enq_full`` high on every ring below its backlog
     - 194
   * - Every ring without ``enq_full`` at its backlog
     - 0

The window holds 1998 enqueues and 1998 dequeues, none of them empty
answers, with 1264 words spilled and 1256 filled. The fabric had a ring to
dequeue in every cycle, so every cycle without a dequeue is one in which the
block held ``deq_ready`` low, 11.1% of the window. A steady window starts
and ends with the same words held, so its enqueues equal its dequeues. The
enqueue side can therefore do no better than the dequeue side, and its lost
cycles are the rings that wait for a dequeue at their backlog or show
``enq_full``, and write buffers that hold ``enq_ready`` low.

Over the whole trace of 3500 cycles, ``deq_ready`` was low in 307 stretches
of one cycle, 26 of two, 6 of three, 5 of four and 1 of five (402 cycles,
11.5%). The first stretches start at cycles 12161, 12167, 12174 and 12180.
Slices 1 to 3 run the same fabric without spill or fill and show no stall,
so the stalls come with the spill reads and fill writes of slice 0. Single
cycles fit a spill or fill taking a bank's reserved slot from a waiting
dequeue read, which the interface specification allows in one cycle of
every four. The cause is in the block, within its stated rule, and the
fabric model is left as it is. At ``s`` near 0.56 the block loses about one
dequeue cycle in nine, so the full-load goals are not met with this mix.

With the dequeue-first arbiter of commit 5007ca0 the run gives 0.900, 0.900
and 2.888 over a window of 3222 cycles (2900 words each way, 1744 spilled,
1760 filled). ``deq_ready`` is low in 322 of its cycles (10.0%), the fabric
again had a ring to dequeue in every cycle, and the trace holds 273
stretches of one cycle, 20 of two, 5 of three, 4 of four and 1 of five. The
cause stands.

We traced slice 0 cycle by cycle in the same run on the RTL of c06499a, which
gives the same figures (0.900, 0.900 and 2.888, window of 3222 cycles). The
trace came from a monitor bound into a bench build of our own, because the
sign-off bench must not reach inside ``dut``. Each of the 322 cycles with
``deq_ready`` low follows a cycle in which the lookup did not fire because
the lookup queue held two entries, and the queue filled in each case because
the head's read was not granted. The skid buffer never held ready low for
another reason. A lost grant costs exactly one dequeue, because the queue
lets at most one entry leave a cycle and the fabric sends one a cycle. The
window holds 321 lost grants (the stall in its first cycle comes from grants
lost before it), by the requester that took the head's bank:

.. list-table::
   :header-rows: 1

   * - Head's bank taken by
     - Slot
     - Head on time
     - Head late
   * - Fill write
     - reserved
     - 178
     - 0
   * - Fill write, owed a slot
     - reserved
     - 4
     - 2
   * - Spill read
     - reserved
     - 37
     - 0
   * - Aged write
     - reserved
     - 2
     - 7
   * - Aged write
     - unreserved
     - 41
     - 50

The 321 lost grants form 276 runs. A run starts with the fill in the
reserved slot in 178 of them, the spill in 37, an aged write in 55 and an
owed fill in 6. The late heads that then lose to aged writes are mostly the
same dequeues a cycle or two later. The fill writes its words in index
order, so in its bank's reserved slot it asks whatever the dequeue does. The
spill sequencer moves away from the head's bank in that slot, but it passes
over at most one reserved slot between grants, so the 37 are spills that had
already passed one. In all, 221 lost grants come from the reserved-slot rule
and 100 from aged writes.

We tried two changes in bench builds of the same kind. Neither was kept,
and the RTL is unchanged:

* A head dequeue keeps its bank's reserved slot whether or not it is late,
  and only an owed spill or fill takes it. This is the arbiter that the
  ``late`` task of ``make formal`` already allows, since that task leaves
  ``deq_late`` free. Over the 3500 traced cycles 97 head grants were lost
  (77 to aged writes, 20 to owed sequencers), about one dequeue in 36.
  The run then failed its own check, because slice 0 never held the same
  words 2000 cycles apart (958 to 995 words).
* The same change with writes aged at 8 cycles rather than 4. Only 28 head
  grants were lost, all to owed sequencers, but the run failed the same check
  (957 to 848 words). This change would also move the write buffer's proved
  age bound of 14 cycles.

So the reserved-slot rule alone cannot bring the dequeue rate to 1.0, because
aged writes still take about 2% of the head's cycles at this mix, and neither
change gives a steady window for the figures. No small change meets the
full-load goals, and they remain unmet.

The earlier ``full_load`` run streamed every word of slice 0 through DRAM
and reported enq 0.665, deq 0.965 and bank 2.672 over a fixed 2000-cycle
window (run 15's sign-off bench). Its log gives the counts of slice 0:

.. code-block:: text

   slice 0 window: 1330 enqueues, 1421 words dequeued, 1330 spilled, 1264 filled
   slice 0 window: 1330 enqueue and 1930 dequeue transfers, 1421 words returned

``deq_per_cycle`` counted dequeue transfers, and 509 of the 1930 were empty
answers, which carry no word and make no bank access. The bank figure summed
the words (1330 + 1421 + 1330 + 1264 = 5345, 2.672 a cycle), so it was right
for its window, but the dequeue rate of words was 0.711, and the window
drained 91 words rather than 600. Every enqueued word was spilled (1330 of
1330), so no word bypassed DRAM there. The floor of 2.748 accesses a cycle
rested on 1930 dequeued words, which the run never had.

That run is kept as ``streaming``, with the figures of slice 0 alone and no
goal.

Descriptor share
----------------

``descriptor_share`` (``directed``) configures ring 2 of slice 1 with
``SIZE`` 32, ``SPLIT`` 16, ``HWM`` 8 and ``LWM`` 0, and enables spill alone,
so segments pile up in DRAM. The fabric obeys ``enq_full`` and sends 16 +
8 x 32 + 12 words. The ring must spill exactly 32 segments, and in 600 more
cycles no 33rd, although 12 visible words in its tail area exceed ``HWM``.
``STATUS`` must then read 32 segments and 28 words held, with ``enq_full``
high and no overflow. With fills enabled, every word must come back in order
and ``STATUS`` must read 0.

Exchange of areas and core reset
--------------------------------

* ``exchange_beside_spill`` (``directed``). Rings 8 and 10 of slices 1 to 3
  serve in turn as probe rings, each with ``SIZE`` 64 over the region of the
  ring above it, which is left unused, ``SPLIT`` 8, ``HWM`` 16 and ``LWM``
  0, while slice 0 streams through DRAM on rings 0 to 7. A probe enqueues 24
  words, 8 into the head area and 16 into the tail area, so the ring wants a
  spill once they are all visible. 8 to 100 cycles later 8 dequeues in
  consecutive cycles drain the head area, and a ninth follows 1 to 8 cycles
  after the eighth. Unless a spill has taken the oldest tail word, the ninth
  must return it, which the model judges (Reference model). After an empty
  ninth answer the ring is dequeued again until the word comes out or a
  spill burst carries it. A ring is emptied for its next probe by a geometry
  write once its segments are back and 40 cycles have passed since its last
  fill beat, while the other probe ring runs. The case makes 252 probes and
  prints how their ninth answers went. ``HWM`` stays 16, so the spill is
  wanted from the cycle in which the words are visible, where the fault
  report wrote ``HWM`` 8 at that point. A register write takes about 32
  cycles, and three of them for each probe would take the case well over its
  budget of 4 s. On the RTL of 8ba658e the ninth answer carried a word in
  172 probes and was empty beside a spill in 80, and the case takes about
  1.2 s of the ``directed`` run.
* ``core_reset_in_traffic`` (``resets``). Every ring of every slice holds 4
  words, and the lockstep fabric offers an enqueue and a dequeue on every
  slice in every cycle when ``core_rst_n`` alone falls for 16 cycles. Both
  readies of every slice must be low from edge 4 until ``core_rst_n`` has
  been sampled high at 3 edges (edge 18). From edge 8 one enqueue and one
  dequeue of ring 0 are held on each slice. Each must be transferred at the
  first edge with the readies high and served: the dequeue is answered
  (empty, since every ring is unused after the reset) and the enqueues raise
  ``alarm_overflow``.

Registered bus ports
--------------------

* The AXI4 monitor requires ``WLAST`` on beat ``AWLEN + 1`` of each write
  burst, taking the bursts in the order of their addresses.
* ``axi_back_to_back`` (``resets``). The DRAM model holds ``AWREADY``,
  ``WREADY`` and ``ARREADY`` high, and holds write responses and read beats
  for half of every 24 cycles, then sends them back to back. Spill traffic
  on slice 0 and on-chip traffic on slice 2 run for 1500 cycles and drain.
  Then slices 0 and 1 spill until a write burst is half sent with reads
  outstanding, where a core reset at its minimum length cuts it. After the traffic, after the reset drain and after
  the traffic that follows, the DRAM model must have taken exactly ``AWLEN +
  1`` beats for each address, answered each burst once, and completed every
  read it took, with nothing left over. The model checks every word.
* ``lite_back_to_back`` (``registers``). ``BREADY`` and ``RREADY`` stay
  high, and each of AW, W and AR presents its next access in the cycle after
  its last handshake. 32 writes to ``HWM`` and ``LWM`` of the rings of slice
  2 must get exactly 32 OKAY responses, and 32 reads of the same registers
  exactly 32 responses with the written values, in order.

No check counts the cycles of the port path itself. Where the specification
gives no figure, the bench waits with a time-out of 400 ``ctl_clk`` cycles
for a register access and 4000 cycles for the reset drain.

Protocol model cases
--------------------

The ``directed`` run holds the port-level tests of the protocol models
(Protocol models, section "Tests for a port-level bench"), on ring 0 of
slice 0 with ``BASE`` 0, ``SIZE`` 32, ``SPLIT`` 16 and both watermarks 8.

* ``geometry_with_word_in_delay_line`` (T1). With the engine off, a
  geometry write of ``SIZE`` meets an enqueue placed 40 cycles before its
  expected response up to the response. A refusal is legal only if the word
  can still be in the write buffer or the delay line at some cycle between
  the write's acceptance and its response. An OKAY is an error when the word
  was enqueued more than 4 cycles before the acceptance and is still in the
  delay line at the response. After an OKAY the word must be gone unless it
  was enqueued at most 4 cycles before the acceptance, where it may be served
  after the write. The model then checks ``STATUS``, ``deq_avail``, an empty
  answer, a new word D1 and an empty answer after it. The sweep must see both
  outcomes.
* ``geometry_with_spill_before_write`` (T2). The DRAM model holds
  ``awready`` and ``wready`` low. Once ``STATUS`` shows the spill's reads
  done (busy, 1 segment, 16 words), the geometry write must get SLVERR. After
  the release, eight more words are enqueued and the model checks that all
  32 come back in order.
* ``fill_request_across_geometry`` (T3). After a spill with fills off and
  16 dequeues, ``ENGINE_CTRL`` = 3 is followed by a geometry write after 0 to
  16 ``ctl_clk`` cycles. After an OKAY, ``STATUS`` must read 0 and any later
  AXI4 read of the ring is an error. New words must come back in order with
  no old word among them. At least one write of the sweep must be accepted.
* T4 needs the slice's spill and fill requests for one ring in one cycle,
  which only the slice ports can force, so it is left to a slice-level
  bench. The nearest case at the top is ``spill_and_fill_wanted_together``:
  a ring with one segment in DRAM, 8 words in its head area and 8 visible
  words in its tail area wants both when one ``ENGINE_CTRL`` write enables
  the engine. The model checks the order of all words and ``STATUS`` reads
  0 segments at the end. In a one-off run with the slice ports traced, the
  fill request followed the spill request by 6 cycles, so the two do not
  meet in one cycle in this case.

Engine service and bank order
-----------------------------

These cases check rules that hold for every ring and every bank, so they run
over all of them.

* ``spill_round_robin`` (``directed``). Only rings 0, ``RINGS_PER_SLICE / 2``
  and ``RINGS_PER_SLICE - 1`` of each slice are configured (``SIZE`` 32,
  ``SPLIT`` 16, ``HWM`` 8, ``LWM`` 0), and the fabric enqueues to them every
  cycle, faster than the engine can spill. In round-robin order each of the
  12 rings must spill at least 3 segments in 1000 cycles (about 5 in the
  runs so far). The case runs first, while every other ring is unused.
* ``every_ring_served`` (``directed``). Every ring has ``SIZE`` 32, ``SPLIT``
  16 and both watermarks 0, so it wants a spill at 8 visible words in its
  tail area and a fill once its head area is empty. Each ring in turn gets
  24 words with spill off, so that it wants a spill while the engine is
  asleep, and must spill within 600 cycles of the ``ENGINE_CTRL`` write that
  enables spill. A geometry
  write to every ring then drops its segment in DRAM, and ``FILL_STOPPED``
  and ``STATUS`` must read 0. All rings then want a spill at once and must
  all be served within 4000 cycles. Last, each ring in turn has its head
  area dequeued with fills off and must issue its fill read within 600
  cycles of the enable. A fill that read a slot dropped by the geometry
  write is an error in the model.
* ``same_row_after_dequeue`` (``lockstep``). Every ring has ``SIZE`` 16 and
  ``SPLIT`` 8. Ring 0 has a full head area and an empty tail area, and every
  other ring holds 4 words placed so that its next read and its next write
  are in the same bank as ring 0's next word. Each pass sends one dequeue and
  one enqueue to every other ring, which fills that bank's write buffer with
  aged writes, puts ring 0's dequeue at a chosen place among them and sends
  ring 0's enqueue at once if ``deq_ready`` is high as that dequeue is taken,
  or else after two edges in a row with ``deq_ready`` high, which shows that
  the dequeue has been looked up. The enqueue then takes the word the waiting
  dequeue has freed, so the write and the read name one row of one bank, and
  the write must wait for the read. Between passes ring 0 is emptied by a
  geometry write, refilled and moved on to the next pass's bank, so every
  pass starts with a full head area and an empty tail area and no enqueue of
  the case has a free outcome. The bench fails if ring 0's ``enq_full`` is
  high when its enqueue is due. The 40 passes cover each bank of every slice
  with ten places of the dequeue (0 to 9 flood dequeues ahead of it). In a
  one-off run with the arbiters traced, every bank of every slice met the
  case, with 4 and with 9 flood dequeues ahead (32 meetings).

Review cases of the changed specification
-----------------------------------------

The design review of the changed specification reported cases V1 to V10.
The bench covers those whose failing case can be built at the ports, and a
small bound module covers the one that needs a fault inside the slice.

* ``staging_and_read_limits`` (``directed``, V2). Rings 0 to 8 of slice 0
  have ``SIZE`` 32, ``SPLIT`` 16 and both watermarks 8, and the fabric
  enqueues to them with spill alone enabled. The DRAM model holds
  ``AWREADY`` low, so no spill leaves the staging buffer, and the nine
  rings keep two requests of slice 0 out while the engine takes its last
  segments. The sum of the rings' ``STATUS`` segment counts must reach 16
  and still read 16 after 300 more cycles, and no write address may be
  taken. After the release the model compares every W beat with the
  spilled words. The head areas are then drained with the engine off, the
  DRAM model holds every read beat and fills are enabled. Each ring has room
  for two fills, so 18 fills are wanted against 16 read IDs, and the reads
  must reach exactly 16 outstanding and stay there. The fills past the 16th
  are what test the read-ID reservation. An engine that does not count a
  request still waiting for its acknowledge sends another one while the
  last free ID is promised to that request, and both are accepted. With
  eight rings only 16 fills were ever wanted, so no request met the limit
  and the case passed on such an engine. The AXI4 monitor fails a second
  read on an ID that is outstanding and a 17th read, and the final drain
  checks every filled word.
* ``upset-top-check`` (V3). ``tests/cases/upset_enable_top.sv`` is bound
  into the bench, which it reaches through, so it stays out of the sign-off
  runs. In the ``full_load`` run it forces the second copy's segment-count
  gate enable of ring 0 of slice 0 to 0 for one edge, at its first update
  after a spill's write address has been taken (``+upset=seg``), or its
  read-pointer enable at its first update after a dequeue transfer
  (``+upset=rd``). A force takes a constant bit select, so the ring is
  fixed. ``alarm_pointer`` must rise within 40 cycles. The bad
  input ``tests/cases/upset_enable_shared_top.sed`` makes both copies take
  the second copy's enable flops, as one flop served both before the
  enables were duplicated, and the same upsets must then raise no alarm.
  The case needs the per-copy enable flops (``u_state_a`` and ``u_state_b``
  each with its own ``open_seg_q`` and ``open_rd_q``). On the RTL of commit
  e9e40f8, which has them, both upsets raised ``alarm_pointer`` 5 cycles
  later. With the bad input on the same RTL neither raised it: the
  segment-count upset ran into the 40-cycle time-out, and after the
  read-pointer upset the model failed at the next dequeue of ring 0, which
  returned a word it had already returned. On f51b2ab, where one flop in
  the slice still serves both copies, the bound module does not build.
* ``lite_spare_reset`` (``resets``, V4). Two accesses are presented back to
  back at the pins, the second in the ``ctl_clk`` cycle after the first
  one's transfer, so it waits in the spare entry, with ``BREADY`` and
  ``RREADY`` low. The registers are ``LWM`` of unused rings of slice 3.

  * ``ctl_rst_n`` low for 8 cycles, 0 to 6 cycles after the pair, for a
    write pair and a read pair. No response may follow. A read offered as
    the reset ends must not be taken at the first or second edge that
    samples ``ctl_rst_n`` high, and must be taken at the third when the
    first access had been answered before the reset. The second write must
    not have reached its register.
  * A core reset 0 to 6 cycles after the pair, with the responses taken only
    once the core side is out of reset, for a write pair and a read pair.
    The second access must get SLVERR and the first SLVERR or OKAY, and the
    second write's register must read 0. The run prints how often the first
    got SLVERR.
  * Only the data of a write taken before a core reset and its address after
    it. The write must get SLVERR and its register must read 0.

  The AXI4-Lite monitor also fails any of the three readies high at the
  second or a later edge that samples ``ctl_rst_n`` low, outside the
  power-up reset.
* Dequeue first (V5). The interface specification (Dequeue) grants a spill
  read or fill write ahead of a waiting dequeue read only in the reserved
  slot of its bank, and not from a dequeue that has already lost a cycle
  unless the spill or fill gave up the previous reserved slot to such a
  dequeue. Without aged writes an answer therefore comes within 6 cycles,
  unless two delayed dequeues meet one bank in two consecutive reserved
  slots. The ``latency`` run's spill-and-fill phase checks that rule as it
  shows at the ports. The first of the two delayed dequeues keeps its slot
  (or loses it to a sequencer owed from the slot before), and the second
  loses the slot 4 cycles later and is read in the next cycle. So an answer
  after more than 6 cycles passes only when an answer after more than 5
  came 5 or 4 cycles before it, or when it follows such an answer in an
  unbroken run of answers one cycle apart, which carry its delay. The run
  prints how many answers took more than 5 cycles and how many passed as
  such a meeting.

  The ports show neither aged writes nor the banks, so the check cannot
  tell a cycle lost to an aged write from any other. The phase runs at half
  load so that aged writes do not take the banks, and a late answer there
  that has no delayed partner fails the run. On the RTL of 2b41bf1 the phase
  gave 728 answers, 41 of them after 6 cycles and none after more, with 46
  spills and 44 fills, and ``deq_latency_cycles`` reads 6. On the bad
  input ``tests/cases/arbiter_late_slot_cut.sed`` (no head seen late, an
  entry of ``make bench-review-check``) the run fails at cycle 2998 with a
  dequeue of ring 5 answered after 7 cycles and no delayed answer 4 or 5
  cycles before it. The pipeline model (Protocol models) checks the same
  bound cycle by cycle, with a cut of the late-head rule as its bad input.

  Two of the top's sign-off mutants in this logic survive the bench, in the
  CI dry run at 9d86d8e and again in the CI dry run at 9817982 on this
  bench (27 of 30 caught, 15 of 20 in the control logic, the same eight
  survivors, numbered 102 and 109 there). In the first, ``~late_head`` is
  stuck at 1 in the spill's candidate term of bank 3 of slice 1, and in the
  second the spill grant is inverted in the
  owed flag of bank 2 of slice 3. The latency phase runs on slice 0 alone,
  and the slice's spill asks for a reserved slot that a waiting head needs
  only when all its words left are in that bank, and the first survived
  every run. The second lets a late head keep every reserved slot from
  the spill. That shortens answers and lengthens the spill's wait, which the
  ports do not bound. Both stay listed as misses of the bench. Task
  ``late`` of ``make formal`` checks every grant of one arbiter against its
  own model of the late head and the owed flags. On the RTL of 2b41bf1 it
  passed by k-induction, and ``make formal-cases`` showed the late-slot cut
  failing it at step 1.
* Read beats back to back (V9). ``axi_back_to_back`` (``resets``) already
  has the DRAM model present a read beat in every cycle in which
  ``m_axi_rready`` is high, for half of every 24 cycles, and the model
  checks every filled word against the spilled data.

``make bench-review-check`` builds the bench on bad inputs and requires the
named run to fail, with its first error inside the named case and matching
the named words. The two engine inputs are those of ``make engine-check``, and
the arbiter input is one of ``make formal-cases``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run and case
     - First error
   * - ``tests/cases/axil_ready_in_ctl_reset.sed`` (AW ready loaded high in
       a ``ctl_clk`` reset while the core side is out of reset)
     - ``resets``, any
     - ready high at edge N of a ``ctl_clk`` reset
   * - ``tests/cases/axil_spare_stale_cut.sed`` (parts taken before a core
       reset no longer marked)
     - ``resets``, ``lite_spare_reset``
     - the second must be SLVERR
   * - ``tests/cases/engine_spill_no_reserve.sed``
     - ``directed``, ``staging_and_read_limits``
     - a spill check
   * - ``tests/cases/engine_fill_no_reserve.sed``
     - ``directed``, ``staging_and_read_limits``
     - a read check
   * - ``tests/cases/arbiter_late_slot_cut.sed`` (no head seen late, so
       spill and fill take every reserved slot)
     - ``latency``, any
     - an answer after more than 6 cycles with no delayed answer 4 or 5
       cycles before it
   * - ``tests/cases/exchange_lock_refused.sed`` (a refused spill locks its
       ring against the exchange of areas at its decision)
     - ``directed``, ``exchange_beside_spill``
     - the areas had to exchange
   * - ``tests/cases/slice_reset_late.sed`` (the slices take their reset one
       edge later, with their readies)
     - ``resets``, any
     - ready high at edge 4 of a core reset

On f51b2ab both reset inputs failed as required (``ready high at edge 2 of
a ctl_clk reset`` and ``core reset, write pair: answered 2 and 0, the second
must be SLVERR``), and the fill input was missed: ``staging_and_read_limits``
passed on it with 16 reads outstanding, because its eight rings wanted only
16 fills. With the nine rings of the case now, the target passes on the
four entries (on the RTL of 2b41bf1, ``make bench-review-check
TB_THREADS=2``). The arbiter entry was added after that run and passed on
its own, with ``REVIEW_CASES`` set to it, and the exchange and reset
entries passed together on the RTL of 8ba658e in the same way
(``TB_THREADS=4``). Each of these two bad inputs gives the first error that
the RTL before 8ba658e gave at the same cycle. The first error of each:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First error
   * - ``axil_ready_in_ctl_reset``
     - ``ready high at edge 2 of a ctl_clk reset (aw 1 w 0 ar 0)``
   * - ``axil_spare_stale_cut``
     - ``core reset, write pair: answered 2 and 0, the second must be
       SLVERR``
   * - ``engine_spill_no_reserve``
     - the engine's assertion ``spill word into staging segment 0, still
       held``
   * - ``engine_fill_no_reserve``
     - the engine's assertion ``read ID 0 taken while outstanding``
   * - ``arbiter_late_slot_cut``
     - ``latency cycle 2998: dequeue of ring 5 answered after 7 cycles with
       spill and fill active, and no delayed answer 4 or 5 cycles before it``
   * - ``exchange_lock_refused``
     - ``MODEL cycle 88924: ring 8 of slice 1 answered the dequeue of cycle
       88912 empty at cycle 88917, when its oldest word 500000a2d7af51f3 was
       on chip and visible, and no spill took that word: the areas had to
       exchange``
   * - ``slice_reset_late``
     - ``MODEL cycle 2249: ready high at edge 4 of a core reset (enq 1111 deq
       1111)``

Both engine inputs fail first on the engine's own assertions, which the
sign-off bench does not have on a netlist. In a one-off build of the fill
input with those assertions removed as well, the AXI4 monitor failed the
``directed`` run one cycle later, at the read address (``read ID 0 issued
while outstanding``), inside ``staging_and_read_limits``. The spill input
has not been run that way, so the bench's own staging check has still not
been seen to fail by itself.

Coverage
--------

``make bench-coverage`` builds the bench with Verilator's line coverage
(``--coverage-line``, C++ at -O0), runs the twelve runs and merges their data
with ``verilator_coverage``, which also writes annotated sources. It measures:

* Lines: the source lines that Verilator's points name in their line
  spans (the ``S`` field of each point, the lines ``verilator_coverage``
  annotates). A line is reached when a point that names it is. Continuous
  assignments name no line, except through their ``?:`` arms.
* Branches: every arm. These are the line points of ``if``, ``elsif``,
  ``else`` and ``case`` items, and Verilator's points of type ``branch``,
  which are both arms of each ``?:`` and the arms of an ``if`` written on
  one line (an ``if`` with no ``else`` included).

A point is reached when its count summed over the runs is at least 1.
Verilator keeps one counter for a source point across every instance of a
module, so a module's instances count as one, and the slice level counts the
slice's modules as reached in any of the four slices. The top level counts
the RTL files of ``design.json``, the slice level those of the slice's design
file. The check fails below 90% of either measure at either level, when a run
fails or leaves no data, and when ``--leave-out RUN`` drops a run from the
merge. With only the ``latency`` run merged it reads 72.8% of lines and 69.7%
of branches at the top, and fails. The line figures equal those of the
sign-off coverage check at both levels, whose branch count differs (725 of
730 at the top, 377 of 378 at the slice).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``vqm_top``
     - 1574 of 1584 (99.4%)
     - 847 of 851 (99.5%)
   * - ``vqm_slice``
     - 794 of 797 (99.6%)
     - 467 of 468 (99.8%)

These figures are from a CI run at 9d86d8e. The list of points not reached
below was written for the first freeze's RTL and was not checked again
against these counts.

The points not reached, and why:

* The ``default`` items of the state machines of the AXI4-Lite subordinate
  and of both engine sides. No input leads to an unused state code.
* The skid buffer's push into a full buffer while it pops. Its registered
  ready is low whenever it holds two entries, so no push meets a full buffer.
* The spill side dropping a pick at the request stage because the ring's
  descriptor FIFO filled or its fills stopped in the few cycles since the
  pick. This needs a double-bit descriptor error in exactly those cycles,
  which no run places.

Logic that no port test reaches
-------------------------------

Some changes to the RTL alter no behaviour at the ports under legal use, so
no test of this bench can catch them. These were found as survivors of the
sign-off mutants and worked through by hand from the RTL.

* A ring-group clock gate enable held high costs only power. Its gated clock
  can be seen only inside the slice, and the sign-off bench stays at the
  ports (it must not reach inside ``dut``, and its runs are repeated on the
  netlists). The idle power figure on the final netlist is the check for it.
* The fill steering's activity flag counts its slice-side word valid, which
  is set only after a cycle in which the engine-side word valid was high and
  held the engine's registered gate enable. Without that term the gate still
  passes the edge that clears the word valid, and only an idle edge after it
  is dropped.
* A bank write enable held high during reads writes the fill bus into the
  word being read. Every read frees its word (a dequeue at its lookup, a
  spill when its reads are done), and the SRAM model returns the old data,
  so the extra write only costs power.
* The write-buffer age saturates at 31, and a head is written within 16
  cycles, so a counter that wraps instead is never seen.
* A spill read and a write-buffer head can name the same row of a bank only
  when two regions overlap, because a spill's words stay stored until all
  its reads are done. Overlapping regions leave the data undefined.
* The visibility delay line's valid bits are reset. A stage that came out of
  reset set would advance ``vis`` of one ring 3 cycles after the reset, but
  every ring is unused after a core reset and the geometry write that must
  come before its use clears its pointers.
* A register access to a slice that waits for every operation in its ring
  pipeline, rather than only for one on its own ring, is late by a few
  cycles. The specification gives no latency for register accesses.
* A pointer fault that also flips the head area's read pointer in the
  second copy, whatever its target, raises ``alarm_pointer`` as the fault
  alone does. The two differ only in whether later traffic brings the copies
  together, which the specification leaves free for target 3, and the data
  path uses the first copy.
* An arbiter that no longer grants the second queue entry's read ahead of
  the head when that read holds a buffer write changes the order of the two
  by a cycle, inside the contention that the specification leaves unbounded.
* A fill write that is not held against a dequeue read of its row needs a
  dequeue that still waits when the fill's data arrives, an AXI4 round trip
  after that dequeue freed the space. Only aged writes can hold a dequeue
  that long, and no run builds that case.

A spill sequencer that counts a reserved slot as passed in every cycle takes
the reserved slot even while a dequeue read waits for that bank. It stays
within the ``latency`` run's bound of 6 cycles, which the interface
specification allows, and is caught only because slice 0 of the
``streaming`` run then finds no steady window.

Known limits
------------

* The empty-answer rule is strict only for rings that cannot spill. For a
  spilling ring it covers only a word that never leaves the chip, and it
  accepts an empty answer whose word a spill takes later, even a spill
  accepted after the lookup, which the ports cannot tell apart. A word
  that is owed when its ring is emptied or reset is never judged, and a
  missing word shows as an order error at the final drain.
* The model keeps a single list of words for each ring. An enqueue that is
  dropped in some area states and kept in others while ``enq_full`` is high
  is therefore reported as an error. The runs never overrun a ring while
  dequeuing it.
* A pointer fault is checked to hold through an alarm clear only before any
  traffic. A dequeue on a ring whose second copy has a flipped head select
  exchanges the areas in that copy and can bring the copies back together.
  For target 3 the run prints ``alarm_pointer`` after five dequeues and a
  clear (0 in the runs so far) but does not check it.
* The T1 case allows an enqueue taken up to 4 cycles before the geometry
  write's acceptance to be served after the write. The specification gives
  no bound for a request in flight, so this margin is the bench's.
* The ``STATUS`` busy bit is checked only where a write response is held.
* Reset values of ``SPILL_BASE`` and ``ENGINE_CTRL`` are not given by the
  specification and are printed, not checked.
