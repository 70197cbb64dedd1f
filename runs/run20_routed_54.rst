Run 20: the routed 54% slice and the top at 2:1 on it
=====================================================

Run 19 left run 18's ``s18d`` (the RTL of 5007ca0, 54% starting
utilization, 114.912 x 170.1 um) detailed-routed to one marker, with no
final report. This run finished that database, signed it off as it
stands, and routed the top at 2:1 on its views. Both levels were then
signed off in whole runs (``runs/signoff.csv``). These are the first
routed databases of either level at the outlines that the limits hold, and
the first routed layouts since the first freeze.

The slice's netlist is older than the RTL at ``main``: commit c06499a
changed the slice after ``s18d`` was synthesized (no change in behavior),
and that RTL's own placement does not route globally without overflow (run
19). Sign-off's ``rtl`` check therefore fails on this slice (below).

Slice
-----

The flow's final stage (``make final-vqm_slice FLOW_VARIANT=s18d``, then
``names`` and ``gds``) and the views (``make views-vqm_slice
FLOW_VARIANT=s18d``) ran on 4 threads in 22 minutes. The detailed route's
last marker stays::

    violation type: Short
        srcs: net:VDD net:net9086
        bbox = (33.9270, 98.5330) - (33.9300, 98.5670) on Layer M3

The whole sign-off run (``signoff run signoff/vqm_slice.toml -D
variant=s18d --record``, 38 minutes) ends::

    SIGNOFF FAIL vqm_slice (not signed off): 19 passed; failed: rtl, structure, routing, lvs;
    open: ir, slack, clocks, electrical, goals

.. list-table:: Routed slice at 54%, sign-off (run 14's slice at 48% for comparison)
   :header-rows: 1

   * - Figure
     - Run 14 (48%, first freeze)
     - Run 20, ``s18d`` (54%, 5007ca0)
   * - Die
     - 118.8 x 176.6 um, 20,978 um2
     - 114.912 x 170.1 um, 19,547 um2
   * - Setup, SS
     - -69.3 ps, 455 endpoints, TNS -7.45 ns
     - -99.2 ps, 1,095 endpoints, TNS -30.5 ns
   * - Hold, FF / TT / SS
     - -30.9 / -11.8 ps / met
     - -3.0 ps (8 endpoints) / met / met
   * - Slew over 320 ps, SS
     - 104 pins
     - 57 pins (worst 421.3 ps)
   * - Port registers off the mean arrival, SS
     - 135 of 744
     - 181 of 917 (85.2 ps against 46.85)
   * - Clock slew at TT
     - 97.6 ps
     - 54.4 ps (met)
   * - Static drop VDD / VSS
     - 0.397% / 0.363%
     - 0.483% / 0.357% (estimate)
   * - Router markers, shorts
     - 0
     - 1 (VDD to ``net9086`` on M3)
   * - Power at full load
     -
     - 47.8 mW, of which 26.4 mW memories (estimate)

The setup class is the one that commit c06499a addresses: the worst path
runs from ``enq_ring[2]`` to ``u_state_b/open_rd_q[2]``, a ring-state
gate-enable register. The routed figure is 46 ps worse than the -52.8 ps
that the repair at global route estimated. Hold is nearly met, since the
repair at global route now keeps the scan inputs' own margin and the bank
write data no longer needs delay cells. The clock slew limit at TT is met
for the first time in the slice.

The ``rtl`` check compares the final netlist with the RTL at the checkout::

    fail registers: 491 of 9771 registers' next states differ from the RTL: u_fill_seq.data_ring[0], ...
    note: 24 registers of the RTL have no partner: deq_hot_entry_n[14], ...

which is c06499a's skid-entry copy and the per-ring veto. ``equiv`` (the
final netlist against its own synthesized netlist) passes. ``structure``
failed on an allow row for ``cfg_rsp_rdata[16]``, a bit that the first
freeze's RTL tied low and the frozen RTL's ``STATUS`` fields drive; the row
was removed (commit 4df0bc8).

A repair round on the routed database (``make eco-vqm_slice
FLOW_VARIANT=s18d VQM_ECO_VARIANT=s20e VQM_ECO_STEPS="design skew setup
hold holdpins"`` with sign-off's parasitics, 10 threads) ran three times.
Its edits were the same each time: 493 registers clocked later by 271 tree
buffers, 580 cells added in all, 1,297 nets to route again. The kernel's
out-of-memory killer stopped the first two in the route's first pass (24.3
and 21.2 GB resident, beside the top's detailed route and its sign-off
run). The third stopped half way through that pass::

    [ERROR DRT-1231] Pin u_config/g_ring\[6\].derived_n\[17\]$_DFFE_PP_/SE does not have access point

so the ECO's placement left a scan-enable pin without an access point. No
repaired slice was routed.

Top
---

The top was not laid out again. Run 18's ``base`` global route (on the
floorplan views ``views-s9`` of the same slice floorplan) was repaired in
``make build-top``'s three sessions on the routed slice's views, into
variants ``t20ss``, ``t20ff`` and ``t20``:

.. list-table:: Top repair at global route on the routed slice's views
   :header-rows: 1

   * - Session
     - Before
     - After
   * - Functional, SS
     - -171.8 / -44.8 ps
     - -85.7 / +5.4 ps, 14 buffers at the slices' clock pins, 66 cells
   * - Functional, FF
     - hold -16.8 ps
     - 6 delay cells, 7 endpoints left for setup
   * - Shift, FF
     - hold -14.1 ps
     - +4.1 ps, 26 delay cells

Before the detailed route the four slices were moved to the routed
abstract (``flow/trials/swap_slice_master.tcl``), whose obstructions reach
0.037 to 114.755 um where the floorplan's stopped at the core edge. The
detailed route on 10 threads took 1 h 35 min (peak 17.7 GB)::

    [INFO DRT-0199]   Number of violations = 9573.
    [INFO DRT-0199]   Number of violations = 1025.
    [INFO DRT-0199]   Number of violations = 635.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run of ``t20`` on the routed slice's views
(``signoff run signoff/vqm_top.toml -D variant=t20 -D slice_variant=s18d
-D slice_views=build/vqm_slice/views_s18d --record``):

.. list-table:: Routed top at 2:1, sign-off (run 15 for comparison)
   :header-rows: 1

   * - Figure
     - Run 15 (first freeze)
     - Run 20, ``t20``
   * - Die
     - 546.48 x 273.24 um, 149,320 um2
     - 530.928 x 265.68 um, 141,057 um2
   * - Setup, SS
     - met
     - -56.6 ps, 26 endpoints, TNS -0.52 ns (``enq_ring[14]`` into ``u_slice_2``)
   * - Functional hold, SS / TT / FF
     - -17.7 / -21.0 / -24.9 ps
     - -8.2 / -7.8 / -13.3 ps (3 / 6 / 16 endpoints)
   * - Shift hold, SS / TT / FF
     - -74.4 / -57.1 / -50.2 ps
     - -28.6 / -29.6 / -32.0 ps (56 / 71 / 86 endpoints)
   * - Slew over 320 ps, SS
     - 5 pins
     - 7 pins (worst ``u_regs/_2214_/Y`` 381.6 ps)
   * - Port registers off the mean arrival, SS
     -
     - 3 of 219 (58.9 ps)

The pin registers of the frozen RTL took the AXI4 response counters out of
the hold misses: the worst functional hold is now ``m_axi_wready`` into
``m_axi_wvalid``'s register (-13.3 ps at FF), and the shift-mode misses are
the AXI4-Lite pin registers (``s_axil_arvalid`` to ``ar_in_valid``). The
setup miss is the slice's ``enq_ring`` class as its model sees it: the top's
input delay counts from a clock insertion of 934 ps, of which 430 ps are a
chain of 18 BUFx12 delay cells that match the slices' internal insertion.
The slices' models are nominal, and the slice's own derates are not in
them (``doc/integration.rst``, Model check), so the top's figures are
optimistic by about that amount.

The ``rtl`` check fails on the top as well, though the top's RTL has not
changed since 5007ca0 and ``equiv`` and ``gatesim`` (the bench's runs on the
final netlist) pass::

    fail outputs: 15 of 862 outputs differ from the RTL: m_axi_wstrb[0], m_axi_wstrb[1], ...
    fail registers: 16 of 5111 registers' next states differ from the RTL: u_engine_fill.busy_match,
        u_engine_fill.state[1], u_engine_fill.u_requests.ring_q[0][1], ...

The check's points file lists those 15 ``m_axi_wstrb`` bits and 16 of the
fill engine's request registers as unmatched, and 21 registers of the
descriptor table's decoder as undecided. All 16 ``m_axi_wstrb`` registers
take the same value, so synthesis keeps one of them. Run 15's top passed
this check on the first freeze's RTL. The cause is traced under Top rtl
check below.

Three further failures come from reusing the top's floorplan:

* ``macros``: the database kept the floorplan abstract's library beside the
  swapped one, and the check found that master first by name. A database
  written again from the DEF with the routed abstract alone
  (``flow/trials/rebuild_top_db.tcl``, variant ``t20r``) passes
  ``macros`` (15 of 15).
* ``routing``, ``lvs`` and ``drc``: three shorts between the top's M6 channel straps
  and the slices' obstructions (VSS at ``u_slice_0``'s east edge, VDD at
  ``u_slice_1``'s west and ``u_slice_2``'s east edge), and two supply shorts
  into the slices in the GDS trace. The top's grid was drawn on the
  floorplan abstract, and its M5 and M6 straps run up to 0.2 um inside the
  slices' outlines, in the die margin outside the slice's core that the
  slice's detailed route used (its M5 wires at x = 114.0 to 114.7 um). The
  views now obstruct the slice's whole outline (commit 141291c), so a top
  laid out on them keeps its grid outside; that was not run. One of the
  contacts is real: the top's VSS strap on M5 at x = 152.520 to 152.640 um
  abuts the slice's own M5 wire of net ``_1472_`` (x = 152.496 to 152.520
  um, ending at y = 127.63 um), which the GDS check reports as
  ``M5.AUX.3``, "M5 may not bend", at (152.52, 127.61), and LVS as VSS
  shorted into ``u_slice_0``.

The ``ir`` check stopped with an error, because the feed points in
``signoff/vqm_top.toml`` were still those of run 15's larger die::

    error drop/VDD: power.sources: ['M9', 27.928, 30.62] lies on no wire of VDD

``make bump-sources FLOW_VARIANT=base`` wrote them again from this
floorplan.

Flat timing
-----------

``make flat-timing VQM_SLICE_FINAL_VARIANT=s18d VQM_TOP_FINAL_VARIANT=t20``
(the top's and the slice's final netlists and SPEF, four slice copies, 21
minutes on 2 threads)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
    func   slow     -128.088  -126065.273    -31.655      -91.176
    func   fast      119.666        0.000    -31.776     -237.383
    shift  slow     4266.654        0.000    -31.655     -167.885
    shift  fast     4511.448        0.000    -31.776     -966.890

The worst setup path runs from ``enq_ring[14]`` to
``u_slice_2/u_state_b/open_rd_q[2]``, the slice's own class with the top's
input wire in front. The worst hold path crosses the slice boundary, from
``u_slice_3/u_spill_seq/word_data_n[29]`` to the top's
``u_spill_mux/word_data_s[221]``. On the slice's nominal models the top's
sign-off read -56.6 ps and -13.3 ps, so the models hide 72 ps of setup and
18 ps of hold on these paths.

The target checks on the same databases pass (``make check-clock-gating
check-slvt check-idle-srams check-floorplan-final
VQM_SLICE_FINAL_VARIANT=s18d VQM_TOP_FINAL_VARIANT=t20``): 95.9% of the
flops behind clock gates (slice 95.6%, top 98.1%), SLVT 21.5% of the cells,
none of the 21 memory enables asserted in the idle run, outlines 1.480 and
0.500. The starting utilization there (54.0%) took the synthesized cells of
the build's ``base`` variant, which now holds c06499a's slice (7,419 um2
against 7,410 um2 for 5007ca0). The power ratios are in ``doc/power.rst``. ``make scan-shift sim4`` on the
same netlists passes: every one of the 43,926 flops is on a chain, the slice's
four chains (2,440 to 2,441 flops) and the top's 20 (1,218 to 2,441) shift
their patterns, and the four-state runs of the final netlists pass (1,000
cycles checked after reset at the top, 300 in the slice).

Pictures
--------

.. image:: images/slice-run20-final.png
   :width: 400

The routed slice (``make image-vqm_slice FLOW_VARIANT=s18d
VQM_IMAGE_RESOLUTION=0.2``).

.. image:: images/top-run20-final.png
   :width: 600

The routed top (``make image-vqm_top FLOW_VARIANT=t20
VQM_IMAGE_RESOLUTION=0.4``), the descriptor table at the west edge.

Not run
-------

The repair on the routed slice (stopped, above), a routed ECO of the top,
the random-start runs of ``make project-checks`` on these databases, a
top laid out on the whole-outline abstract, and a slice of c06499a's RTL
past its first detailed-route pass (run 21). ``make handoff`` and ``make
check-handoff`` ran on ``s18d`` and ``t20`` afterwards (Hand-off
below).

Top rtl check
-------------

The top's ``rtl`` failure comes from two things that synthesis does to
this RTL and that the check does not undo. Neither changes the logic.

Since 6e604f2 the fill and spill engines hold their two waiting requests in
two-entry arrays (``ring_q``, ``slot_q`` and ``segment_q`` of
``vqm_engine_requests``), and the fill engine's AR queue is built the same
way. Every port of these arrays has a constant address, so the coarse step
of the flow's Yosys script merges the ports (``memory_share``) and folds the
two words into one word of twice the width (``opt_mem_widen``). The
synthesis memory list (``mem.json``) records
``u_requests.ring_q SIZE 1 WIDTH 14``, and ``memory_map`` then names the
flops after word 0, so the RTL's ``ring_q[1][k]`` is ``ring_q[0][7+k]`` in
``1_2_yosys.v``. The same script on ``vqm_engine_requests`` alone
(``synth -run begin:fine``) reports::

    Widening base width of memory segment_q in module vqm_engine_requests by factor 2.
    Widening base width of memory slot_q in module vqm_engine_requests by factor 2.
    Widening base width of memory ring_q in module vqm_engine_requests by factor 2.

In the netlist the upper half of the word loads the pushed request
directly, behind a clock gate of its own::

    DFFHQNx1_ASAP7_75t_L \u_requests.ring_q[0][10]$_DFFE_PP_  (
      .CLK(_1536_),
      .D(lookup_ring[3]),

The check reads the RTL without these two passes. Its first read script
(``read_slang-written``) runs ``proc -norom``, ``memory_collect`` and
``memory_map``, so it sees two 7-bit words, and the RTL names in its points
file are of that kind. A second read with Yosys's coarse synthesis
(``read_slang-optimised``) was written about 25 minutes later, and how the
check used it is not in its files. The check paired most of the folded bits
anyway: all 15 of the AR queue, all 24 of the spill engine's queue (one of
them undecided) and 10 of the fill engine's 24. The other 14 were left
without a partner on each side::

    only in the final netlist: u_engine_fill.u_requests.ring_q[0][10]
    only in the RTL: u_engine_fill.u_requests.ring_q[1][3]

The check then reports every register whose next state reads those bits
as different. These are the head entries that take the second entry on a
pop (5 ring, 8 segment and 1 slot bit), ``state[1]`` through ``ring_out``
and ``busy_match`` through ``out_ring_second``, 16 registers in all.

The 16 ``m_axi_wstrb`` registers have the same data and enable, and
synthesis keeps one of them (``\m_axi_wstrb[14]$_DFFE_PP_``, buffered to
the other 15 outputs). Run 15's synthesis netlist (variant ``r15eco``) has
the same register and buffers, and the check passed on it. The check's
files do not show why the merge is no longer found; the strobes and the 14
request bits are the only RTL registers without a partner in its points
file.

We take the failure as a limit of the check on this design, not a fault of
the flow. ``equiv`` (final netlist against ``1_2_yosys.v``) passes, and the
two modules of ``1_2_yosys.v`` that hold the failing points were proved
against their RTL with a check of our own, ``make module-equiv``
(``scripts/module_equiv.py``). It reads the RTL with ``memory_map`` as the
sign-off check does, maps each folded word back to its RTL words, pairs
registers by name and proves every pair and every output with Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``), from matching
start states. A flop behind a clock gate is modelled as a flop with an
enable. This holds while the enable settles before the clock edge, which
timing checks at every gate. ``make module-equiv`` with
``VQM_TOP_SYNTH_V`` set to t20's ``1_2_yosys.v`` took 5 min 17 s on one
thread and passes:

.. list-table:: Synthesis netlist of t20 against the RTL, by module
   :header-rows: 1

   * - Module
     - RTL registers
     - Netlist registers
     - Paired (folded)
     - Points proven
     - Time
   * - ``vqm_engine_fill`` (with its arbiter)
     - 480
     - 480
     - 480 (39)
     - 555 of 555
     - 164 s
   * - ``vqm_axi_manager``
     - 969
     - 942
     - 942 (0)
     - 1,105 of 1,105
     - 152 s

The manager's 27 RTL registers without a partner are the 15 merged strobes
and bits [5:0] of ``m_axi_awaddr`` and ``m_axi_araddr``, which only ever
load zero and which synthesis ties low. All the outputs they drive are
among the proven points. The RTL with bit 0 of the second request's ring
flipped on its way in (``tests/cases/engine_requests_second_flipped.sed``,
``make module-equiv-selftest``, 3 min 8 s) fails on exactly that
register::

    equivalence points: 555, proven 554, unproven 1
    unproven: Unproven $equiv ...: \u_requests.ring_q[1][0]_gold \u_requests.ring_q[1][0]_gate

Not checked here: the spill engine, which synthesis flattened into
``vqm_top`` and which has no module of its own in the netlist (the sign-off
check left one of its folded bits undecided, on its random runs), and the
descriptor decoder's 21 undecided registers, which are not among the
failing items. The final netlist is covered only through ``equiv``. The
``vqm_top:rtl`` pending row should name the check's limit and this
stand-in.

Hand-off
--------

``make handoff`` ran on ``s18d`` and ``t20`` at 35b1150 in 27.5 min on two
threads, with the slice's views written again from ``s18d`` into
``views-s18d-ho`` (whole-outline obstruction, derated figures)::

   make views-vqm_slice FLOW_VARIANT=s18d VQM_VIEWS_DIR=.../views-s18d-ho NUM_CORES=2
   make handoff HANDOFF_RUN=run20 HANDOFF_SLICE_RESULTS=.../s18d HANDOFF_TOP_RESULTS=.../t20 \
       HANDOFF_SLICE_VIEWS=.../views-s18d-ho HANDOFF_SLICE_RTL_COMMIT=5007ca0 HANDOFF_TOP_RTL_COMMIT=5007ca0

On ``t20r`` it stopped in the top's first model session::

   derate_model vqm_top_slow.lib: FAIL: 24533 drivers without parasitics in the session

because the database written again from DEF has lost the module hierarchy
and its SPEF names (``u_regs/place5616``) find no net, so ``t20r`` serves
only the ``macros`` check. ``make check-handoff`` on the views:

.. list-table:: Model check on run 20 (worst model minus flat)
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Latest clock to output
     - Verdict
   * - slice SS, TT, FF
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - pass, 1,252 figures within 5 ps
   * - top SS
     - +2.3 ps
     - -77.7 ps (``scan_in[0]``)
     - +123.1 ps (``enq_ready[3]``)
     - FAIL, 47 figures
   * - top TT
     - +1.4 ps
     - -90.1 ps (``scan_in[0]``)
     - +93.4 ps
     - FAIL, 46 figures
   * - top FF
     - +1.1 ps
     - -101.2 ps (``scan_in[0]``)
     - +80.3 ps
     - FAIL, 46 figures

Every port of the top whose paths stay in the top agrees to 0.0 ps; the
misses are the latest clock to output of 42 fabric outputs, whose paths
leave a slice, the hold of ``scan_in[0]`` and the earliest arrival at
``scan_out[0]``. The release review of these views found that every model
also declared ``VDD`` and ``VSS`` as signal pins beside their ``pg_pin``
groups; ``scripts/handoff_supplies.py`` now takes them out and fails a
model that keeps one.

