Run 18: both levels on the frozen RTL to global route
======================================================

This is the first layout of the RTL frozen at 5007ca0. ``make build-slice``
ran on 12 threads. The slice's repair at global route now keeps 20% of the
slew limit and 25 ps of setup in hand (``SLEW_MARGIN``,
``SETUP_SLACK_MARGIN``), since run 14's routed setup came out 26.7 ps worse
than its estimate there. The top (``make build-top``, 3 threads) was laid out
on the slice's views from its global route, which we wrote from the ``base``
variant into ``build/vqm_slice/views-s9``. The abstract does not change in
the repair that follows.

Detailed routing was stopped at its start on both levels. The flow started
it on its own, but we route only with no overflow and timing nearly met. After the repair at global route the slice was at -135.1 ps and
the top at -75.6 ps. We then made four attempts on the slice's setup, each
judged at global route: ``s18a`` moves the input buffers beside their pins
before the tree, ``s18b`` takes hold cells off failing setup paths, ``s18c``
leaves hold to the repair at global route, and ``s18d`` clocks late-capture
registers later. The last brought the slice to -52.8 ps after a second
round of repair. Neither level was routed or signed off.

Slice
-----

Synthesis gives 46,596 cells (9,450 um2 with the banks). The floorplan holds
54% starting utilization in 2:3::

    [INFO FLW-0910] Cells 7410 um2 (scan flops counted), macros 2809 um2, core 112.752 x 167.940 um at 54.0%.

The die is 114.912 x 170.1 um (19,546 um2), 2.9% over the 19,000 um2 goal.

.. list-table:: Slice at SS (global-route figures are estimates)
   :header-rows: 1

   * - Stage
     - ``base`` / ``eco``
     - ``s18a`` / ``s18ae``
   * - After the tree, setup (placement estimate)
     - -94.4 ps, 872 endpoints
     - -94.4 ps, 874 endpoints
   * - Hold cells after the tree
     - 1,154 + 2,723 on scan inputs (5% cap reached)
     - 1,143 + 2,723 on scan inputs, the same cap
   * - Global route
     - no overflow; M2 58.4%, M3 70.1%, M4 42.1%, M5 52.4%, M6 18.5%
     - no overflow; 48.9% overall
   * - Setup at global route, before repair
     - -163.5 ps, 1,531 endpoints, TNS -119.9 ns
     - -136.2 ps, 1,390 endpoints, TNS -85.6 ns
   * - After the repair at global route
     - -135.1 ps, 1,331 endpoints; hold +5.0 ps
     - -107.8 ps, 1,280 endpoints, TNS -51.6 ns; hold +5.0 ps
   * - Cells after the repair
     - 56,557 (4,378 hold cells), 61% utilization
     -

The register clock pins arrive at 554 to 730 ps at SS (median 652) on the
global-route parasitics. Grouped by the register that starts the path and the
one that ends it, the misses on ``eco`` fall into a few classes:

.. list-table:: Setup misses after the repair, ``eco`` and ``s18ae``
   :header-rows: 1

   * - From, to
     - ``eco``
     - ``s18ae``
   * - ``slot_q`` to the write buffers
     - 286, -95.0 ps
     - 290, -107.8 ps
   * - ``deq_hot_q`` to the ring state (both copies)
     - 441, -49.0 ps
     - 428, -56.8 ps
   * - ``enq_ring`` pins to the ring state
     - 160, -135.2 ps
     - 160, -107.6 ps
   * - ``enq_hot_a_n`` to the ring state
     - 110, -39.2 ps
     - 128, -83.6 ps
   * - ``slot_q`` to the fill sequencer
     - 78, -75.4 ps
     - 78, -87.6 ps
   * - spill sequencer to the slow pipeline
     - 68, -82.2 ps
     - 64, -57.8 ps

Causes
~~~~~~

* **Ports used before a register.** The slow pipeline compares the
  ``enq_ring`` pins themselves with its stage-3 ring (``enq_next_hit`` in
  ``vqm_ring_slow.v``). The port's budget leaves 562 ps after the mean clock
  arrival, and the path has about 13 cells into both ring-state copies.
  The placer had also pulled each input buffer to its loads, so the port
  drove the long wire itself: 30.8 fF, 95 ps and 228 ps of slew at the
  buffer (``enq_ring[1]``, ``input100``).
* **Hold cells on setup paths.** Hold repair after the tree works on the
  placement estimate. It put a 138 ps HB4 behind ``deq_hot_q[10]``, shared by
  a hold load and the dequeue select into the ring state, which made the
  worst path at global route (-163.5 ps). After the repair the worst path
  starts at ``slot_q[1]`` through a BUFx4 and an HB4 (147 ps together). Setup
  repair can't take such a cell out without breaking the other load's hold.
* **The clock tree's depth.** The free registers on ``core_clk`` wait behind
  14 BUFx12 delay cells (about 350 ps) so that they match the deepest gated
  branch. That branch goes through the slice gate, a group gate hung on a
  leaf of the slice gate's register tree, and a ring-state gate, each with
  a tree of its own below it. Launch and capture share only the root, so the
  5% derates cost about 57 ps on every register-to-register path at 590 ps
  of insertion. The launch and capture clocks of ``base``'s worst path (the
  capture edge counts from 937 ps)::

      launch   delaybuf_61_core_clk ... delaybuf_74_core_clk     61.9 -> 387.5 ps
      launch   deq_hot_q[10]/CLK                                  588.8
      capture  u_slice_gate.u_icg/GCLK                           1090.1
      capture  g_group[1].u_group_gate.u_icg/GCLK                1289.5
      capture  u_state_b/_12244_/GCLK                            1442.1
      capture  u_state_b/g_ring[13].rd1_n[3]/CLK                 1496.5

  In a trial session on ``base``'s tree database (not committed, placement
  estimate) we moved both group gates' clock pins onto the slice gate's
  output. The ring-state registers came 140 ps earlier (median 620 to 481
  ps), and every other register 42 ps later, from the slice gate's added
  load. Using that depth needs the root's delay chains shortened to match,
  which was not tried.
* **Long wires.** The worst path of ``base`` crosses from the configuration
  block into a ring-state copy over 45.9 fF (114 ps). The placement estimate
  gave none of this, so the tree step's repair saw those paths with room to
  spare.

Attempts
~~~~~~~~

``s18a`` moves each input buffer beside its pin before the tree
(``VQM_INPUT_BUFFERS_AT_PINS``, ``flow/scripts/pre_cts.tcl``). The
``enq_ring`` paths gained 28 ps at global route, and the worst path of the
level 27 ps after the repair. The same run also kept hold repair after the
tree 40 ps clear of setup (``-setup_margin 40``). It gave 1,143 hold cells
instead of 1,154 and kept the HB4 behind ``deq_hot_q[10]``, because on the
placement estimate that path had more than 40 ps in hand. That change was not
kept.

``s18b`` starts the repair at global route on ``s18a`` with a step
``unhold`` ahead of it (commits fdb72cd and 1225c84). It removed every hold
cell whose output lay on a failing setup path, 18 of them, so that the hold
steps after it would put the delay on the hold endpoints alone. The worst
path stayed at -107.7 ps, now on the ``enq_ring`` class, and the misses grew
to 1,485 endpoints and TNS -61.7 ns. The ``slot_q`` paths to the write
buffers gained (-107.8 to -73.2 ps), but hold repair put its cells back on
the ``deq_hot_q`` paths into the second ring-state copy (-56.8 to -102.1 ps),
because it buffers a driver's hold loads together and their setup looked
safe on the estimate it had then. The step was taken out again.

.. list-table:: ``s18ae`` against ``s18b``, after the repair at global route
   :header-rows: 1

   * - From, to
     - ``s18ae``
     - ``s18b``
   * - ``slot_q`` to the write buffers
     - 290, -107.8 ps
     - 279, -73.2 ps
   * - ``deq_hot_q`` to ``u_state_b``
     - 203, -44.3 ps
     - 335, -102.1 ps
   * - ``enq_ring`` pins to the ring state
     - 160, -107.6 ps
     - 160, -107.8 ps
   * - All
     - 1,280, TNS -51.6 ns
     - 1,485, TNS -61.7 ns

``s18c`` ran the tree step without hold repair (from ``base``'s placement,
with the input buffers at their pins), so that hold would be repaired only
at global route, where the long wires show. Setup came out no better:
-141.0 ps at global route and -112.0 ps after the setup repair (1,448
endpoints), against -136.2 and -104.0 ps on ``s18a``. The functional hold
repair there took 1,024 cells, and the scan inputs' pass, which has no cap
at global route, had put in 2,826 cells with the worst scan input still at
-78.6 ps when we stopped it after 25 minutes. Hold repair after the tree
stays.

``s18d`` applies useful skew ahead of the repair, on ``s18ae``'s database
(step ``skew``, ``flow/scripts/eco.tcl``). The 160 ring-state registers that
the ``enq_ring`` pins reach are free registers on the ungated tree, and the
paths they launch keep 476 to 678 ps of setup, while their D pins keep 34 to
108 ps of hold::

    u_state_b/open_vis1_q[5]/D  setup -107.6  launch +667.4  hold +108.6  clknet_leaf_3_core_clk_regs
    u_state_a/open_wr_q[2]/D    setup -104.0  launch +610.2  hold  +49.4  clknet_leaf_34_core_clk_regs
    u_state_b/open_rd_q[2]/D    setup -102.7  launch +553.5  hold  +39.6  clknet_leaf_47_core_clk_regs

Every register that misses setup is clocked later by BUFx12 tree buffers
at its own clock pin, as many as its setup needs (25 ps each at SS) and as
its D pin's hold (13.5 ps each at FF, keeping the 15 ps margin) and its
launched paths (keeping 25 ps) allow, at most 6. That took 947 registers
in 287 groups with 464 buffers. The setup repair then ran on all failing
endpoints (41 minutes on 3 threads)::

    ECO: 947 registers clocked later by 464 tree buffers in 287 groups
    worst slack max -52.8
    worst slack min 3.8

.. list-table:: ``s18ae`` against ``s18d``, after the repair at global route
   :header-rows: 1

   * - From, to
     - ``s18ae``
     - ``s18d``
   * - ``enq_ring`` pins to the ring state
     - 160, -107.6 ps
     - 84, -52.1 ps
   * - ``deq_hot_q`` to the ring state
     - 428, -56.8 ps
     - 307, -46.8 ps
   * - ``slot_q`` to the write buffers and the fill sequencer
     - 368, -107.8 ps
     - none
   * - write buffers to the fill sequencer and themselves
     -
     - 63, -35.6 ps
   * - All
     - 1,280, TNS -51.6 ns
     - 458, TNS -5.9 ns

The ``enq_ring`` registers left are those whose D pins have the least hold
(``clknet_leaf_47``: 33.8 ps, one buffer). The step is now part of the
slice's repair at global route in ``make build-slice`` (after ``design``,
ahead of ``setup``). Run in that order as one round on ``s18a`` (variant
``s18e``, 992 registers, 589 buffers), it left -73.3 ps after the setup
repair, and -96.5 ps (hold +4.5 ps) once the hold passes had put in their
cells and the level was legalized and routed again (2,272 cells added).
``s18d``'s -52.8 ps comes from a second round on a repaired database, in
which the hold passes add few cells. A second round on ``s18e`` in the same
order (variant ``s18f``: 524 registers, 261 buffers, 585 cells added) gave
-67.4 ps with hold +5.0 ps, so ``make build-slice`` still makes one round
and a second is a choice for the next run.

What is left on the slice is mostly the ``enq_ring`` class, which needs an
RTL change: the slow pipeline's decision taken for both values of
``enq_next_hit`` and selected by it last, as the RTL's comment intends
("applied last"). Synthesis maps it as written, since ABC is off
(``SYNTH_ARGS = -noabc``). The hold cells on shared drivers need hold repair
that splits a driver's loads by their setup slack, or delay cells at the
hold endpoints' own pins from the start.

Top
---

On 16.2 um table channels the top's die is 530.928 x 265.68 um (141,057
um2), over the 137,000 um2 goal, because the slices are 114.912 um wide.
With these channels the tree step passed. The table channel of 10.8 um in
run 17 had failed it. Global route has no overflow (5.93% of the resources
used). The repair at global route ran in its three sessions:

.. list-table:: Top, global-route estimate
   :header-rows: 1

   * - Session
     - Before
     - After
   * - Functional, SS (skew at the slices' clock pins, design, setup, hold)
     - -161.4 / -44.8 ps
     - -75.6 / +5.4 ps, 13 buffers at the slices' clock pins, 65 cells
   * - Functional, FF (hold on endpoints' own pins)
     - hold -16.8 ps
     - 6 delay cells, 7 endpoints left for setup
   * - Shift, FF
     - hold -14.8 ps
     - 2 delay cells, 3 endpoints left for setup

The worst path is the same class as the slice's. A top input
(``enq_ring[13]``, 330 ps of external delay) reaches ``u_slice_2`` after
one buffer, and the slice's model asks 75.2 ps of setup there, because of
the slice's own ``enq_ring`` path above. A second SS session on
``s18ae``'s views (variant ``ecoss18``, the same abstract) gave -75.7 ps.
Views written from a global-routed slice took the placement estimate
(``flow/scripts/slice_views.tcl``), which misses the long wires that global
route finds, so the top's figure did not follow the slice's. The views now
take the global routes' parasitics. On views written that way from
``s18ae`` (``views-s18g``) the top's SS session reads -95.8 ps, 20 ps worse
than on the placement estimate, which is the slice's own ``enq_ring`` class
seen from the top.

Picture
-------

.. image:: images/slice-run18-grt.png
   :width: 400

The slice of ``eco`` at global route (``make image-vqm_slice
FLOW_VARIANT=eco VQM_IMAGE_STAGE=5_1_grt VQM_IMAGE_RESOLUTION=0.2``).

Not run
-------

Detailed routing of either level past its start, the final reports, GDS,
views from a routed slice, sign-off, and the project checks. The power
results were taken on these databases at global route (Power).
