Run 11: full pass on the current RTL with reworked clock trees
==============================================================

.. note::

   Run 12 found that the view script ran the extraction on the routed slice
   but never read it back, so the views written from run 11's final database
   were timed without wires (clock tree path 294 to 509 ps at SS where the
   extracted slice has 403 to 620 ps). The top's sign-off timing below was
   judged against those views, and the explanation given for its slice
   interface misses (a tree balanced to views with about 150 ps more
   insertion delay) rests on them.

Both levels were rebuilt from the current RTL (the spill/fill rework of run 9
and the directed segment case) in ``FLOW_VARIANT=base``: synthesis,
floorplan and placement with 4 threads, the trees with 4 to 6, the slice's
detailed route with 8 threads and the top's with 5, side by side. The top
was placed on slice views from the slice's placement and built its tree on
views from the slice's tree database; it was timed at sign-off on views from
the slice's final database.

Clock trees
-----------

Run 10 left three faults in the trees, and each was traced before this run.

**Slice clock slew.** Experiments on the run 10 placement (tree only, read
at typical with placement parasitics) showed the slew coming from leaf wires
of scattered gated registers (80 to 94 ps at ICG inputs and at the
``u_config`` ring registers). The tree builder's clustering settings changed
nothing, and neither did ``-delay_buffer_derate 0``; ``-no_insertion_delay``
made the latency spread worse. ``repair_clock_nets`` after the tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock slew (ps, TT)
     - Mean / max latency (ps, TT)
   * - as built
     - 78
     - 439 / 488
   * - wires buffered at 40 um
     - 47
     - 449 / 552
   * - wires buffered at 25 um
     - 40
     - 525 / 641

The flow now buffers clock wires at 40 um (``VQM_CLOCK_WIRE_LENGTH``).

**The slice view's insertion delay.** ``write_timing_model`` gave the run 10
view a clock tree path of 0 to 8,117 ps at the slow corner, while the
registers' arrivals lay between 457 and 638 ps. The top's tree builder takes
that path as the slice's insertion delay, and built the 37-buffer chain
ahead of the ``ctl_clk`` gate from it. Read from the arrivals, the values
also include the clock gates' enables before the tree (up to 3.6 ns with an
ideal clock). ``slice_views.tcl`` now writes the least and greatest arrival
at a register clock pin once the tree exists, and 0 before it. From the
slice's tree database::

    Clock tree path of core_clk set to min_rise 441.803101 max_rise 652.580872 min_fall 471.69290150000006 max_fall 713.6943055

**The top's gated branches.** On those views the top's tree balanced its
own registers with the slices (slice clock pins at 137 ps, slice registers
about 408 to 536 ps, the top's median register 480 ps at the fast corner),
but the ``ctl_clk`` registers came 218 ps late and one register bank's gate
135 ps after another's. ``clock_balance.tcl`` now takes delay buffers out
ahead of a late gate, or adds buffers at an early gate's clock pin, until
each gate's registers are within half a buffer of the median of the others,
outer gates first::

    [INFO FLW-0962] u_ctl_clock.u_ctl_gate.u_icg: 125 registers 218.4 ps from the median of the others, -13 buffers
    [INFO FLW-0963] Clock gate branches balanced: 16 delay buffers taken out, 7 buffers added

**Hold repair.** The HB delay cells are now free for hold repair, which runs
after the tree as well as at global route. After the slice's tree it took
hold TNS from -63.9 ns (7,194 endpoints, worst -152.4 ps) to -0.56 ns with
227 delay cells (6% more area). It ignores a bound on moves, and spent the
second half of its first pass with TNS unchanged, so it is now bounded by
two passes. The worst endpoint left (-82.1 ps, a scan input whose driver
also feeds setup-critical logic) is left to the routed ECO.

With two corners loaded, the flow's timer gives the generated ``ctl_clk``
the slow corner's latency at the fast corner too, as the sign-off notes
warn. The top's hold repair therefore saw misses up to -450 ps on crossings
into ``ctl_clk`` that a fast-corner session alone reads at about -60 ps,
and stopped at its share of buffers (1,475). Sign-off judges one corner at
a time.

Routing
-------

The slice's global route had no overflow (M2 49.8%, M3 64.8%, M4 33.3%,
M5 46.7%, M6 8.6%); its bounded repair left setup at -40.5 ps (171
endpoints) and hold at -64.2 ps (TNS -116.6 ps, after 29 more cells). The
top's had no overflow at 6% usage; setup read -153.9 ps on the scan inputs
of the slices, which the flow times at the functional period because it
leaves ``scan_en`` free, and hold -458 ps on the ``ctl_clk`` crossings above.

With layer adjustments of 0.50 on M2, 0.35 on M3 and 0.15 above (in place of
0.25 and 0.10), the slice's global route still overflowed after 16 of its 30
extra rounds, so the slice is congested as placed rather than misjudged by
the router; the run went on with the old adjustments.

The slice's first detailed routing pass again ended with about as many
markers as in run 10::

    [INFO DRT-0199]   Number of violations = 38285.

Run 10 showed its repair iterations taking an hour or more each at that
count, which would not have ended within the session, so the slice was
routed again with the first pass only to reach a GDS and a whole sign-off
run, knowing that ``drc`` and ``lvs`` would fail on the markers left. The
first try (``-droute_end_iter 1``) also runs one repair pass, so it was
stopped and run with ``-droute_end_iter 0``, on 14 threads (49 minutes).
The stock step writes no database when nets are left with markers, so
``flow/scripts/save_route.tcl`` writes it first. The flow's final report on
that route, with the markers' wires extracted as drawn::

    wns max -117.3
    tns max -42302.5
    worst slack min -55.0

Setup is 77 ps worse than at global route, which puts the detours of the
congested route into the timing.

The picture shows where: the wiring is densest in the column between the
west and east banks, where the slice's pipelines to all four banks sit. The
first thing to try is a floorplan that gives that column more width (banks
at the corners, or the slice less tall), ahead of lower utilization.

.. image:: images/slice-run11-final.png
   :width: 300 The top's first pass ended with 8,848 markers and its
repair iterations ran to the end (below).

Top
---

Synthesis gave 21,072 cells of the top's own. The first synthesis had run
before the slice's new views were written and kept the old 32-ring slice
outline (148.2 x 221.4 um), which made a 664 x 332 um die; the top was
synthesized again after the views, giving a die of 518.8 x 259.7 um. The
tree step's bounded setup repair ended at -213.9 ps on the slices' scan
inputs, which the flow times at the functional period.

Detailed routing converged in 1 hour 53 minutes on 5 threads::

    [INFO DRT-0199]   Number of violations = 8848.
    [INFO DRT-0199]   Number of violations = 1207.
    [INFO DRT-0199]   Number of violations = 669.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

.. image:: images/top-run11-final.png
   :width: 600

Sign-off of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vqm_top.toml --only ...`` ran every check that does
not need the slice's GDS or its own whole run, on slice views from the
slice's tree database (``build/signoff/top-early``)::

    SIGNOFF FAIL vqm_top (not signed off): 13 passed; failed: rtl, structure, crossings, power, ir, slack, clocks, electrical; not applicable: antenna; not run: bench, coverage, mutants, gatesim, frozen, drc, lvs, rebuilt, levels, goals, faults, record

- ``slack``: setup -122.8 ps at SS from ``m_axi_awready`` to
  ``u_axi_manager/w_owed[4]`` (140 endpoints); hold -120.6 ps at SS and
  -85.1 ps at FF, mostly on crossings into ``ctl_clk``
  (``u_regs/ack_rdata`` to ``u_axil.s_axil_rdata``) and scan inputs.
- ``clocks``: 91.0 ps of clock slew at typical on
  ``u_axi_manager/read_seg[2]`` (6 of 4,275 clock pins over 60 ps).
- ``electrical``: 5 pins over the slew limit at SS (357 ps against 320).
- ``rtl``: 123 of 4,492 registers' next states differ from the RTL, and
  ``u_axil.state[2]`` has no RTL partner, while the final netlist equals the
  synthesized one (``equiv`` passes). Synthesis recodes FSMs
  (``FSM_RECODE``): the subordinate's 2-bit ``state`` (three states) is
  three one-hot flops in the netlist.
- ``structure`` and ``crossings``: the constant outputs and unread inputs
  that the interface fixes, and bit 16 of each slice's configuration read
  data, which is tied low in the slice and has no arc in its view. They are
  now listed in ``signoff/vqm_top.toml`` with their reasons.
- ``power`` and ``ir`` could not run without the slice's GDS.

An ECO round on the routed top (``make eco-vqm_top CORNERS=fast
VQM_ECO_STEPS="design hold"`` with sign-off's parasitics) was run with the
fast corner alone, so that ``ctl_clk`` carries its own latency. Its hold
repair took 435 endpoints from -85.1 ps to the 15 ps margin with about 460
delay cells, and its slew repair left no violation in the flow's timer.
Setup at the slow corner is not checked inside that session.

Slice sign-off
--------------

``signoff run signoff/vqm_slice.toml --record -j 8`` on the slice's final
database, GDS and views from it (build/signoff/slice, 31 minutes)::

    SIGNOFF FAIL vqm_slice (not signed off): 19 passed; failed: gatesim, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants
     - pass (mutants: survivors in the spill sequencer and a clock-gate
       enable among others)
   * - equiv, rtl, structure, crossings, size
     - pass
   * - slack
     - setup -117.4 ps at SS (1,505 endpoints, TNS -42.3 ns); hold -55.0 ps
       at SS and -40.9 ps at FF on 2 to 4 scan inputs
   * - clocks
     - 5 of 744 port registers beyond 46.9 ps of the mean arrival (51.9 ps)
   * - electrical
     - 50 pins over the slew limit at SS (worst 393 ps against 320)
   * - routing, drc, lvs
     - the cut route's markers: 1,422 shorts, M4 and V4 spacing and the
       like
   * - power, ir
     - 41.6 mW at full load (estimate); drop 0.394% on VDD and 0.363% on
       VSS against 0.3%, at the bank memories
   * - gatesim
     - every run from the all-ones start and 3 of 39 random starts stopped
       at time 0 on the AXI4 manager's skid assertion, before the
       synchronised reset reached it; the other 36 random starts passed

The views from the final database carry a clock tree path of 294 to 509 ps
at SS, against 442 to 653 ps from the tree database that the top was
balanced to, so the top's tree is about 150 ps late against the final
slice at the slow corner.

The gatesim fault is in the bench's use of the RTL's assertions, not in the
design: they describe states reached from a reset. The bench now turns them
off until its power-up reset is done (``$assertoff`` and ``$asserton``).
With that bench, ``signoff run signoff/vqm_slice.toml --only gatesim``
passes (24 of 24 items: each bench run on the synthesized and the final
netlist, from all ones and three random starts).

Project checks on the final views
---------------------------------

Run on the slice's final database and the top's before its ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-power``
     - pass: idle 7.41 mW and one slice 25.35 mW against 90.61 mW at full
       load (8.2% and 28.0%), standard cells with extracted parasitics;
       memories (63.1 mW at full load) left out; estimates
   * - ``make check-idle-srams``
     - pass: none of 21 memory enables toggles in the idle run
   * - ``make check-clock-gating``, ``make check-slvt``
     - pass: 97.2% of flops gated; 22.1% SLVT over the top and four slices
   * - ``make check-floorplan-final``
     - slice utilization 61.5% against 54% (-2/+6) after the checker was
       corrected to leave fill and decap cells out (it read 98.1%); top
       outline and channels pass
   * - ``make sim4``
     - pass (RTL and synthesized slice)
   * - ``make sim-random-starts``
     - first run: every seed passed its functional checks, but the
       cross-seed comparison failed on ``scan_out``, which on the final
       netlist shows each chain's last flop, a data register with no reset;
       with ``scan_out`` masked, all 16 seeds pass
   * - ``make scan-shift``
     - pass: 20 chains of the top and its slices, 1,068 to 2,318 flops,
       10,125 bits checked
   * - ``make flat-timing``
     - fail: func slow setup -114.2 ps, hold -137.7 ps; func fast hold
       -92.6 ps; shift hold -228.4 ps (slow) and -143.3 ps (fast); the script
       also printed 44 "object 'NULL' not found" warnings, which it counts as
       failures

Top sign-off
------------

``signoff run signoff/vqm_top.toml --record -j 13`` on the routed top
before its ECO (the ECO's detailed route was still repairing its first
pass and was stopped for time), with the views from the slice's final
database (build/signoff/top, 53 minutes)::

    SIGNOFF FAIL vqm_top (not signed off): 17 passed; failed: gatesim, macros, power, ir, drc, lvs, levels; open: rtl, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: setup -264.3 ps at SS from ``scan_in[1]`` into ``u_slice_0``,
  hold -177.0 ps at SS from ``u_slice_3/spill_word_data`` into
  ``u_spill_mux``, and output hold -132.7 ps on ``scan_out``. Against the
  early run on the tree-database views these are the slice's interface
  paths: the final slice clocks its registers about 150 ps earlier at SS
  than the views the top's tree was balanced to.
- ``macros``: the final slice LEF differs from the one the top was laid out
  with in its implant-layer obstructions.
- ``drc`` and ``lvs``: M4 spacing and bends inside the slice copies, and 5
  shorts (one of them VDD to VSS), with the slice's cut route under them.
- ``gatesim``: random start seed2 of the final netlist stopped on the
  AXI4-Lite monitor's check of responses in a ``ctl_clk`` reset at its
  second edge; the monitor now allows one more edge.
- ``power``, ``ir`` and ``levels`` could not run: the configuration named
  the slice's report folder rather than its ``report.json``.
- ``rtl``, ``clocks``, ``electrical`` and ``goals`` stay open with their
  rows (2 slew pins, 91 ps clock slew, the recoded state machine, the
  throughput goals).

With the report path and the AXI4-Lite monitor corrected, ``signoff run
signoff/vqm_top.toml --only power,ir,levels,gatesim`` (build/signoff/top-fix)
passed ``gatesim`` (24 of 24 bench items) and ``power`` (3 of 3). Its
``ir`` reads 2.476% on VDD and 2.826% on VSS against 2.1%, worst at the
fill staging buffer ``u_fill_buf/u_regfile`` in the south-west corner
(estimate), and ``levels`` stays open on the slice's failing run.

Next
----

- Slice: a floorplan that widens the column between the banks, then a
  detailed route that converges; hold on the two scan inputs by ECO.
- Top: synthesis without FSM recoding, the tree and placement again on the
  final slice views, the fast-corner hold ECO and setup on the slices' and
  the AXI4 ports' paths.
- Both: a whole sign-off run each from ``make signoff``.
