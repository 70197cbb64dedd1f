Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases S1 to S6. Each row gives the failing case, its severity, the fix that
the plan or the specification now carries, and the test or run that covers
it. The status column says whether that test or run exists in this
repository and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - Ring of 32 words, high watermark 24: after a spill of words 8 to 15
       the tail wraps onto the unread head, so the 33rd enqueue overwrites
       word 0 or the ring is full after two useless bursts.
     - high
     - Head and tail areas with their own pointers; enqueue writes the tail
       area, spill takes its oldest segment, fill appends to the head area.
     - Message model; bench ``directed`` (push far past the on-chip size)
     - exists: both pass
   * - O2
     - Ring 7 empty, its enqueued word waits in bank 2's write buffer behind
       ring 3's dequeues; a dequeue of ring 7 reads the old SRAM word.
     - high
     - A word is visible only once written (visibility delay with a proven
       write deadline).
     - Pipeline model; formal write-age bound; bench ``directed``
       (enqueue then dequeue of one ring while its bank is busy)
     - exists: models pass, write age proved at 14 cycles, bench passes
   * - O3
     - Rings moving in step send every enqueue and dequeue to one bank for a
       whole pass; in-order sequencers wait a pass; about 2.1 accesses a cycle.
     - high
     - Bank rotation by ring number; sequencers take words in any bank
       order; write buffer sized for the worst pattern; grant in every cycle
       with a request and a bounded wait for spill and fill.
     - Bench ``lockstep``; formal proof of the arbiter
     - exists: 1.000 enqueue and dequeue a cycle; proof passes
   * - O4
     - Ring 9 has one free word; enqueues in cycles 0, 1 and 2 and the fabric
       sees ``enq_full`` no earlier than cycle 3.
     - medium
     - ``enq_full`` rises at 4 free words, counting enqueues up to 3 cycles
       back; the margin is stated in the interface specification.
     - Bench ``directed`` (back-to-back enqueues to a nearly full ring)
     - exists: passes
   * - L1
     - Spills on two IDs whose responses return out of order mark a later
       slot written; a slot freed at fill start takes a new spill over DRAM
       still being read.
     - high
     - All writes on ID 0; a written state for each slot; a slot is freed
       after its fill's last read beat.
     - Message model; bench DRAM model that delays and reorders responses
     - exists: passes
   * - L2
     - A watermark crossing handled as an event is lost when the head drains
       during a spill, and the ring never refills.
     - high
     - "Spill wanted" and "fill wanted" are levels served round robin; the
       segment count rises when the spill is accepted.
     - Message model; bench ``directed`` (drain the head during a spill)
     - exists: passes
   * - L3
     - A core reset stops or moves ``ctl_clk`` in the middle of an AXI4-Lite
       read.
     - high
     - ``ctl_clk_en`` from the system's clock controller, registered at the
       pin with no reset, enables the divider gate.
     - Bench ``resets`` (core reset alone during AXI4-Lite transfers, and the
       bench's check that ``ctl_clk_en`` alternates)
     - exists: passes
   * - L4
     - A core reset with a write burst half sent and reads outstanding lets
       old beats and responses meet new transactions.
     - high
     - The manager drains: addresses held until accepted, owed beats sent
       with zero strobes, responses taken and dropped, core held in reset
       until nothing is outstanding.
     - Bench ``resets`` with the AXI4 protocol monitor
     - exists: passes
   * - L5
     - AXI4-Lite accepts a ring write while the slices are in reset, and the
       write is lost.
     - medium
     - The subordinate holds its ready signals low while the core side is in
       reset or draining.
     - Bench ``resets`` (writes during a core reset and in the first cycle
       after it)
     - exists: passes
   * - B1
     - A checkerboard of bumps at 50 um pitch and the stock mesh drop about
       3% at the top against a 2.0% share.
     - medium
     - 2.1% for the top and 0.3% for the slice; M8 and M9 straps sized from
       the bump current; each bump fed across its pad; drop checked on the
       floorplan.
     - Grid drop run on the top floorplan; sign-off ``ir`` at both levels
     - grid drop run exists (run 3: 1.23% and 1.30% at the floorplan); the top's sign-off configuration feeds the grid at its bumps (``make bump-sources``); sign-off ir run: slice 0.397%/0.363% against 0.3% at the banks (run 14), missed and listed; top within 2.1% on both rails since M7 is four times as dense over the memories (run 15; run 14: 2.369% on VDD at the spill staging buffer, run 11: 2.476%/2.826%)
   * - B2
     - The locked cell count read as a planned size.
     - low
     - None needed: the lock is a ceiling at twice the estimate; the first
       synthesis sets ``RINGS_PER_SLICE``.
     - Cell counts of the first synthesis in the run records
     - exists (runs 2 and 4); RINGS_PER_SLICE set to 16
   * - B3
     - No fakeram macro has a GDS.
     - low
     - Every SRAM stays an abstract in the GDS; DRC and LVS take them as
       black boxes.
     - First GDS run
     - exists (run 11): both levels have a GDS with the SRAMs as abstracts, and DRC and LVS took them as black boxes; the slice's cut route fails both
   * - S1
     - Five enqueues in flight when ``enq_full`` rises are dropped although
       space was kept for them, and a model written from the same sentence
       agrees.
     - high
     - An enqueue is dropped only when the ring has no free word, counting
       buffered writes; ``enq_full`` is only the early warning.
     - Bench ``directed`` (obeying fabric, no loss, no alarm) and ``errors``
       (exact drop point with spill off)
     - exists: passes
   * - S2
     - A tail of 11 words with high watermark 10 is spilled twice because the
       level falls only after the pointer update crosses the pins; the
       second spill reads five stale words. Fills alike.
     - high
     - The slice checks the condition again at acceptance and reserves the
       words or head space; the engine starts nothing without acceptance.
     - Message model; bench ``directed`` (spilled once, never twice)
     - exists: passes
   * - S3
     - With only fills writing the head area, the first spill of an empty
       ring takes its front, and dequeue waits on DRAM.
     - high
     - Enqueue into the head area while it has room, the tail is empty and
       there is no segment; exchange the areas when the head drains with no
       segment.
     - Both models; bench ``directed`` (11 words with high watermark 10, and
       the exchange of areas)
     - exists: passes
   * - S4
     - Nothing clears the AXI4 drain state at power-up, so random counts hold
       the block in reset for ever.
     - high
     - Both resets low together clear the drain state and every AXI4 valid;
       the NoC port is reset with them; a core reset alone still drains.
     - Bench ``resets`` (both together from a random start); four-state
       runs from an all-unknown start (``make sim4``); gate-level simulation
       from random starts
     - bench run and the four-state RTL run exist and pass (the RTL run in
       CI); the four-state run of the synthesized slice passes; the
       gate-level run from random starts (``make sim-random-starts``, 16
       seeds) exists and passes on the synthesized and on the run 11 final
       netlists
   * - S5
     - A dequeue whose next word is in DRAM has no defined answer; holding it
       blocks the slice's only dequeue port, for ever after a double-bit
       error.
     - high
     - The answer is ``deq_rsp_empty`` at once, meaning retry later;
       ``deq_avail`` means the next word is readable on chip.
     - Bench ``directed`` (next word in DRAM) and ``errors`` (stopped ring)
     - exists: passes
   * - S6
     - A bit flip in an area pointer or the segment count escapes the
       duplicated-counter check.
     - medium
     - Every pointer, the area select and both segment counts are in both
       copies and compared; fault injection reaches each.
     - Bench ``errors`` (each ``TEST_INJECT`` target)
     - exists: passes for every target

Revisions after the first full pass
-----------------------------------

The revisions that the first full pass called for (sizes, the descriptor
share, outlines, the throughput figures and registered bus ports) had a
review round of their own, which recomputed the outlines, the descriptor
share and the throughput arithmetic and reported cases R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Full-load figures taken over slices 1 to 3 only, because a run that
       spills every word of slice 0 needs four bank accesses a cycle for one
       enqueue a cycle. At one enqueue and one dequeue a cycle spill and fill
       run at one rate s and the slice makes 2 + 2s accesses, so s = 0.5
       meets both requirements at three.
     - high
     - The figures are the lowest over all four slices. The full-load run
       sends at least half of slice 0's words through DRAM, and the run
       that spills every word stays as a capacity report without a goal.
     - Bench ``full_load`` and ``streaming``
     - exists: runs and prints the lowest over all four slices; goals missed (see the README)
   * - R2
     - The full-load window drained 600 words and its counts did not add up
       (at least 2.748 accesses a cycle were needed for what it reported,
       against 2.672).
     - high
     - A steady window that starts and ends with the same occupancy, only
       answers that carry a word counted, spill and fill word counts
       printed, and the access count checked against the sum of the four
       word counts.
     - Bench ``full_load`` consistency check, seen to fail once
     - exists: the gap was empty answers counted as dequeues (509 of 1,930); the ledger holds on every run; ``make bench-selftest`` failed on a cut fill count when the check was added
   * - R3
     - At 2:1 the south strip is about 88 um high and can't hold the 166.6 um
       descriptor table upright, and no turned orientation had pin access.
     - medium
     - One more pin-access trial of the turned macro with the router's
       via-in-pin layers; failing that, the upright table at the west edge
       stands as a stated departure.
     - Pin-access trial on the macro alone
     - trial run (run 16): no access point for any of the 92 signal pins in any turned orientation, so the upright table stands as a departure
   * - R4
     - A registered READY repeats beats on every channel the block drives
       (a 4-beat burst goes out as B0, B0, B1, B2, B3).
     - high
     - Source channels get a two-entry register slice whose READY drives only
       the load enable and skid select; receiving channels register VALID
       and payload at the pin with one spare entry.
     - Bus monitor assertion that WLAST comes on beat AWLEN + 1; bench cases
       with READY held high through whole bursts on every channel
     - exists: both pass
   * - R5
     - At 32 slots a 5-bit segment count reads 0 when a ring spills all 32
       slots, so fill wanted never rises and a 33rd spill may overwrite
       slot 0.
     - medium
     - A 6-bit count in the slice and the engine, and an assertion that it
       never exceeds the share.
     - Bench case that fills one ring's share to exactly 32 segments and
       offers a 33rd spill
     - exists: ``make share-check`` and the bench ``descriptor_share`` case pass; the share check cut fails

Review of the changed specification
-----------------------------------

The late RTL changes (two spill and two fill requests out in the engine,
the 32-slot share, registered bus ports and gate enables from flops) were
reviewed from the requirements and the changed design and interface
specifications alone, without the RTL. The review reported cases V1 to V10.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - A streaming ring's enqueue rate is bounded by its spill rate, so a
       full-load run whose slice 0 traffic all goes to streaming rings needs
       s = 1.0 and four bank accesses a cycle.
     - high
     - The full-load ring mix is what makes s = 0.5 enough: 12 of slice 0's
       16 rings spill and 4 stay on chip.
     - Bench ``full_load`` window and word ledger
     - exists: 10 of 16 rings spill; goals missed
   * - V2
     - With two requests out, the engine can pick a second spill while the
       last staging segment is promised to the first (AWREADY held low), or
       a second fill while the last read ID is promised, so spilled words
       overwrite unsent beats or an ARID is reused.
     - high
     - Staging segments and read IDs are reserved at pick time and
       released on a refusal; assertions on both.
     - Engine assertions; DRAM model holding AWREADY and RVALID until the
       limits
     - the RTL already reserved at pick time; ``make engine-check`` passes and each reservation cut fails its assertion; bench limits case (see the test plan)
   * - V3
     - One enable register gates both copies of a ring's state, so a flip of
       that register loses an update in both copies with no pointer alarm.
     - high
     - Each copy has its own enable registers.
     - Bench fault case on an enable register
     - fixed: 160 enable registers; ``make upset-check`` passes and the shared-flop input stays silent
   * - V4
     - An access held in the AXI4-Lite spare entry across ``ctl_rst_n``
       takes effect and is answered after the reset.
     - medium
     - The pin valid bits are reset; a held access during a core reset is
       answered SLVERR; ready latencies and the manager reset rule stated.
     - Bench reset case in each cycle of a back-to-back pair
     - fixed: readies low in a ``ctl_clk`` reset, held parts answered SLVERR; bench reset cases (see the test plan)
   * - V5
     - A fill is granted ahead of the second lookup entry's read outside the
       reserved slot, against the interface rule for waiting dequeues.
     - medium
     - The rule is stated for what the arbiter does, with its bound.
     - Formal bank proof; bench ``latency`` spill-and-fill phase
     - fixed: dequeue first at every grant, late-head rule; ``make formal`` (task ``late``) and ``make formal-cases`` (two arbiter mutants fail); ``latency`` worst answer 6 cycles
   * - V6
     - The rule that every gate enable comes from a flop is contradicted by
       the fill sequencer's gates (15 to 16 levels from the bank grant).
     - medium
     - The fill sequencer's gates take the AND-OR pick; the exceptions that
       stay are named with their slack.
     - ``make gate-check``; slice timing
     - fixed for the fill sequencer; the exceptions are named in the specification; not yet placed
   * - V7
     - The rate table did not add up and its second column was measured with
       the old reference model.
     - medium
     - Table rewritten from the bench's own figures.
     - Bench ``full_load`` and ``streaming``
     - text rewritten
   * - V8
     - The free-cycle spill rule said a free bank has no other requester; the
       fill sequencer can ask for it too.
     - low
     - Text corrected; the 8-cycle grant bound stands.
     - Formal bank proof
     - text corrected
   * - V9
     - The RREADY timing text contradicted the cycle in which the pin
       register is written out.
     - low
     - Text corrected to what the RTL does.
     - Bench back-to-back read beats
     - text corrected; the RTL already did this
   * - V10
     - The limit on outstanding fill requests was stated three ways.
     - low
     - One rule, stated once in the design specification, with an engine
       assertion.
     - Engine assertion
     - text and assertion; ``make engine-check`` (three outstanding fails)

Hand-off review
---------------

The hand-off documents and views were reviewed as chip integration would
read them, with no flow run. The review read the README, the integration
notes, the power results, the interface specification where the notes refer
to it, the requirements, the constraints, the pending list, and the hand-off
views with their manifest (LEF, Liberty, SDC and netlists, not the GDS). It
reported findings H1 to H16 against the views of run 14's slice and run
15's top. The status column says what the documents now state and what is
still needed.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Row
     - Finding
     - Severity
     - Status
   * - H1
     - The views hold the first freeze's RTL, which differs from the
       interface specification, and the notes did not say how.
     - high
     - fixed in the documents: the differences are tabled under the
       integration notes' known limits; views of the frozen RTL are open
   * - H2
     - The notes contradicted themselves on derates and scan arcs in the
       models, and did not say that the top's models are unfit for
       sign-off.
     - high
     - fixed in the documents; the top's models carry the AXI4-Lite and
       ``ctl_rst_n`` arcs on ``core_clk`` (ctl_clk deleted in the model
       session); ``write_timing_model`` sets every derate aside, so
       ``make handoff`` sets each model's arcs to the derated flat figures
       of its own session, and the slice's models meet the check at every
       corner (runs 14 and 15); open: the top's models within the tolerance
       on the ports whose paths enter or leave a slice, the earliest clock
       to output, which one table cannot give, and the README and manifest
       marking the top's models unfit
   * - H3
     - "Setup met on every port" rests on the slice's optimistic models.
     - medium
     - fixed in the integration notes; open: the README's sign-off row
   * - H4
     - No clock figure and corner to balance to, and the models' clock tree
       path was described wrongly.
     - medium
     - fixed in the documents
   * - H5
     - The SDC copies' reference registers were misdescribed, and the copies
       lack propagated clocks and the memories' derates.
     - medium
     - fixed in the documents, which say what integration must add; the
       copies are unchanged
   * - H6
     - The manifest gives a modified checkout's commit for every file, and
       the hand-off folder holds unlisted files.
     - medium
     - fixed: the manifest gives each file's level, corner, mode, run and
       the checkout's full commit, and refuses a checkout with uncommitted
       ``rtl/``, ``flow/``, ``constraints/`` or ``scripts/``; logs and check
       results go to ``build/handoff-work/``, and the manifest fails on an
       unlisted file (runs 14 and 15); each file's RTL commit is now listed,
       from the record that synthesis writes beside its results, or given by
       hand for an older database (252c5e4 for runs 14 and 15, listed as by
       hand); open: no database synthesized with the record has been handed
       off
   * - H7
     - "DRC and LVS clean" without their bounds, and no rule for the
       replacement memories.
     - medium
     - fixed in the integration notes; open: the README's slice row
   * - H8
     - Slew misses missing from the known limits and open items.
     - medium
     - fixed in the integration notes; open: the README's open items
   * - H9
     - Two full-load powers (210.7 and 160.6 mW) not reconciled, and the
       1.25 times factor of the drop limit not explained.
     - medium
     - fixed in the documents
   * - H10
     - The power results did not say they rest on the first freeze and the
       old workload, and gave half instead of 60% for the new run.
     - medium
     - text fixed; open: the figures, until ``make power-report`` runs on the
       new full-load run and views of the frozen RTL, and the README's
       power row
   * - H11
     - No outline for the frozen RTL.
     - medium
     - fixed in the documents as planned; open until a top of the frozen RTL
       is laid out
   * - H12
     - Who provides the bumps, and where the block must sit on the bump
       grid, was not stated.
     - medium
     - fixed in the documents
   * - H13
     - Strap counts and die area did not match the LEF.
     - low
     - fixed in the integration notes; open: the die area in the README and
       the pending list
   * - H14
     - The Liberty models have no supply pin declarations, and the LEF marks
       ``core_clk`` as a signal pin.
     - low
     - fixed: ``make handoff`` adds ``voltage_map``, ``pg_pin`` and each
       pin's related supplies to every model and ``USE CLOCK`` on
       ``core_clk`` to both abstracts, and refuses files without them
       (runs 14 and 15)
   * - H15
     - The pending list's hold row quotes run 11 for the slice.
     - low
     - open: the pending row must give run 14
   * - H16
     - Nine inputs without parasitics where eight are listed.
     - low
     - fixed in the power results

Release review
--------------

The hand-off of run 20 (slice ``s18d`` and top ``t20``, RTL of 5007ca0) was
reviewed again as chip integration would read it, with no flow run, by a
reviewer with no part in the work. The review parsed the manifest, both
abstracts, the six timing models, both netlists and SDCs and the GDS record
headers, and read the model checks at every corner. Findings R1.1 to R1.19
are below. Several were written against the integration
notes before they were brought to run 20, and the status says where that
update settled them.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Row
     - Finding
     - Severity
     - Status
   * - R1.1
     - The README, integration notes and pending list said the views were
       runs 14 and 15 while the folder held run 20's.
     - high
     - fixed: all three and the run 20 record describe run 20's views
   * - R1.2
     - The insertion delay to balance to was run 15's.
     - high
     - fixed: sign-off's mean at SS on run 20, 877.9 ps (652.8 and 525.6 ps
       at TT and FF); the 934 ps of the run 20 record is the clock
       arrival that the top's input delay counted from in that path
       report, not sign-off's mean
   * - R1.3
     - The register-map table described the first freeze's map.
     - medium
     - fixed: the table now compares the earlier views with run 20's
   * - R1.4
     - Scan chain lengths and flop count were run 15's.
     - medium
     - fixed: 20 chains at the top and four in each slice, 43,926 flops
       (run 20)
   * - R1.5
     - Outline, M9 straps and bump offsets were run 15's die.
     - medium
     - fixed: 530.928 x 265.68 um, 84 ``VDD`` and 85 ``VSS`` straps, bumps
       at x = 15.464 + 50i and y = 32.84 + 50j um
   * - R1.6
     - The SDC copies' reference registers were misnamed and their offsets
       from the mean unknown.
     - medium
     - fixed in the notes: the copies' registers are named and lie within
       0.7 ps of the mean (OpenSTA sessions on the hand-off netlist)
   * - R1.7
     - The delivered GDS keeps supply shorts (top) and an M3 short (slice),
       while the notes said DRC and LVS were clean.
     - high
     - stated in the known limits; open: the top on the whole-outline
       abstract and a slice routed without the short
   * - R1.8
     - The memories are undefined references in both GDS files, not empty
       cells.
     - medium
     - fixed in the notes
   * - R1.9
     - Every model declared ``VDD`` and ``VSS`` both as ``pg_pin`` and as
       signal input pins.
     - high
     - fixed: ``scripts/handoff_supplies.py`` removes the supply terminals
       that ``write_timing_model`` writes as pins and fails a model that
       keeps one (case ``supply_as_signal.lib`` in
       ``make check-handoff-selftest``); the folder must be made again
   * - R1.10
     - The top's models fail their check at SS, TT and FF, unmarked.
     - medium
     - fixed in the README, the notes and the manifest (view ``timing model
       (not for sign-off)``); open: the models within tolerance
   * - R1.11
     - The supply budget and combined drop were run 15's.
     - medium
     - fixed in the notes: 229.0 mW, and the combined drop over 3% on both
       rails at 1.25 times full load
   * - R1.12
     - The power notes contradicted themselves on routed parasitics, and
       the full-load figures were not reconciled for run 20.
     - medium
     - fixed in ``doc/power.rst``
   * - R1.13
     - The manifest did not record the source databases and views folder.
     - medium
     - fixed: a ``source`` column; the command with its folders is in the
       notes and the run 20 record
   * - R1.14
     - The top was signed off on other slice views than the delivered ones,
       and run 20's flat timing was not in the notes.
     - medium
     - fixed in the notes (known limits, timing at the ports)
   * - R1.15
     - The notes did not say that sign-off's ``rtl`` check fails on both
       netlists.
     - medium
     - fixed in the notes
   * - R1.16
     - One SPEF serves every corner, not stated.
     - low
     - fixed in the notes
   * - R1.17
     - The slew misses in the known limits were runs 14 and 15's.
     - low
     - fixed in the notes
   * - R1.18
     - The runs table did not render (a row of 20 cells).
     - low
     - fixed
   * - R1.19
     - Smaller items: the README picture, placed-WNS rows, cell counts
       against ``runs/signoff.csv``, model areas, input capacitances, the
       top check's SPEF lines for tie cells named ``u_slice_*``.
     - low
     - the picture fixed (run 20's top); the rest left as they stand

Of the earlier findings, the review found H2, H4, H5, H7, H9 and H13
standing against the views before the notes were brought to run 20, and
H3, H6, H8, H12 and H14 standing in part. After that update H7 (supply
shorts) and H14 (R1.9, now fixed) are the ones whose cause stays in the
layout or the tools; H6 stays open until a database with its own RTL
record is handed off.
