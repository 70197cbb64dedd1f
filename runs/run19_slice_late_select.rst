Run 19: the slice's late select, congestion at 54%, and the frozen RTL's first detailed route
==========================================================================================

Run 18 left the slice 52.8 ps short of setup at SS after two rounds of
repair at global route. Two of its classes had causes in the RTL, so we
changed the RTL once more (commit c06499a, no change in behavior) and laid
the slice out again to the tree and to global route with the same flow on 3
threads. In parallel the best database of run 18 (``s18d``) went through
detailed routing on 11 threads, to measure the route of the 54% slice.

RTL change
----------

* **Enqueue pins into the ring state.** A geometry write is vetoed when an
  enqueue of its ring is at the pins. The slow pipeline compared the pins'
  ring with its stage-3 ring and fed the result through its busy term and
  decision into every ring-state gate enable (160 registers in two copies).
  The veto is now applied ring by ring at the last gate, from the pins'
  decode ``enq_pin_hot``, where the decoded stage-3 ring selects anyway
  (``write_next_geometry`` next to ``write_next_go``). An assertion in
  ``vqm_ring_slow.v`` states that the decoded ring matches its number at
  every geometry decision, and ``make share-check`` now also builds a slice
  whose configuration requests decode one ring off and requires that
  assertion to fire (``tests/cases/decoded_ring_shifted.sed``).
* **Hold cells behind the dequeue ring.** The skid buffer's entries are
  clocked by the gated slice clock and need hold delay from ``deq_hot_q``.
  Hold repair put it at the driver, in front of the direct path into the
  ring state as well (175 ps of BUFx4, BUFx4 and HB4 on ``deq_hot_q[13]``
  in ``s18d``). The entries now load from a copy of their own
  (``deq_hot_entry_n``, inverted so that synthesis keeps it apart).

``make bench-slice`` gives the same figures as before (0.900, 0.900 and
2.888 at full load, 6 cycles of latency), and a CI run of ``scripts/ci.sh``
from a clean clone passed all 14 steps (52 minutes on the busy machine),
with the top's mutants at 27 of 30 (15 of 20 control) and the same survivors.

Slice to the tree
-----------------

Synthesis gives 9,458 um2 with the banks (9,450 in run 18). The core came out
one row pair taller::

    [INFO FLW-0910] Cells 7419 um2 (scan flops counted), macros 2809 um2, core 112.752 x 168.480 um at 53.8%.

so the die is 114.912 x 170.64 um (19,609 um2).

.. list-table:: Slice after the tree at SS (placement estimate)
   :header-rows: 1

   * - Figure
     - Run 18, ``s18a``
     - Run 19, ``base``
   * - Setup after the tree step's repair
     - -94.4 ps, 874 endpoints
     - -74.6 ps, 995 endpoints, TNS -21.0 ns
   * - Hold cells
     - 1,143 + 2,723 on scan inputs
     - 250 + 1,838 on scan inputs

On the tree database the worst classes are now::

    u_deq_skid.count_q to u_state_a/u_state_b      567 endpoints  -47.7 ps
    write buffers to write buffers                  144            -32.1
    enq_ring pins to u_state_a/u_state_b             93            -61.2
    write buffers to the dequeue pipeline            27            -75.0

The ``enq_ring`` class now has 7 cells where it had about 13, and its
worst path loses most of its time at the input buffer, a BUFx2 driving
31.9 fF with 170 ps of slew into the pins' decoders, and to a capture clock
125 ps earlier than the port's reference (``open_vis1_q``, a gate-enable
register). The dequeue paths carry no hold cells now and start at the skid
buffer's count, which selects between the pins' ring and the entries'.

Global route
------------

.. image:: images/slice-run19-cts.png
   :width: 400

The slice of ``base`` after the tree (``make image-vqm_slice
FLOW_VARIANT=base VQM_IMAGE_STAGE=4_cts VQM_IMAGE_RESOLUTION=0.2``), the bank
columns at the west and east edges with their pins facing the spine.


Global route of this placement did not converge. Three rounds of 30
overflow iterations took 55 minutes, each round ending by taking the
non-default rule off one clock net, and we stopped it. Run 18's placement
had no overflow after 6 iterations. The overflow sat above the west bank
column's pin-side corner (x 0 to 20 um, y 120 to 127 um), where only M5 runs
vertically over the banks. Cell density in 6 x 4 um bins there was 77 to 83%,
against about 52% in run 18.

Two placement trials, each judged at the tree step or global route, were
taken out again:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Partial blockages at both columns' top and bottom pin-side corners,
       40% over 24.72 x 8 um, made after the tap cells and removed before
       detailed placement
     - the corners emptied, but 1,012 overflowing cells after 5 iterations
       at the middle of the west column's pin edge (x 20 to 45 um, y 85 to
       110 um); stopped
   * - Strips along both columns' pin edges, 30% over 5 um
     - setup after the tree -142.6 ps, TNS -104.0 ns, since the logic was
       pushed away from the banks; stopped before global route

Note that the detailed placer treats a partial blockage as hard (its row
check failed on 154 tap and end cells), and tapcell cuts the rows under any
blockage, so such blockages can only live between the two.

A global route of ``base`` with 5 iterations a round and congestion allowed
ended after 17 such rounds (26 minutes) with 180 overflowing cells (M5 137,
M3 41), and the flow then stopped on the incremental route after power
recovery, which does not allow congestion (GRT-0116). For a timing read we
routed the tree database in a session of our own with 2 iterations a round
(33 rounds, 411 overflowing cells: M5 273, M3 137) and took the global
routes' parasitics at SS, before any repair:

.. list-table:: Setup at global route before the repair (estimates)
   :header-rows: 1

   * - From, to
     - Run 18, ``s18a`` (no overflow)
     - Run 19, ``base`` (411 overflowing cells)
   * - Dequeue ring or skid count to the ring state
     - 667, -136.2 ps (from ``deq_hot_q``)
     - 699, -116.5 ps (from ``u_deq_skid.count_q``)
   * - ``enq_ring`` pins to the ring state
     - 160, -106.5 ps
     - 122, -97.8 ps
   * - Write buffers to write buffers
     - 288, -119.4 ps
     - 223, -62.5 ps
   * - All
     - 1,390, -136.2 ps, TNS -85.6 ns
     - 1,450, -116.5 ps, TNS -80.0 ns

The ``enq_ring`` class gained only 9 ps, although its logic went from about
13 cells to 5. Its worst path now spends 57 ps in the input buffer, a BUFx2
driving 41.4 fF with 232 ps of slew, and 218 ps in the AND5 of the pins'
decode that this slew drives. Its capture register, a ring-state gate
enable (``u_state_b/open_rd_q[12]``), is clocked 138 ps before the port's
reference, because the tree step moves the gate-enable registers early for
their own paths into the gates' enables::

    input101/Y (BUFx2)   fanout 11   41.4 fF   slew 232.3   57.3 ps
    _2461_/Y (AND5x1)                          slew  68.0  218.1 ps
    clock network delay: launch reference 601.2 ps, capture 463.0 ps

The dequeue class starts at the skid buffer's count, whose select fans out
to 34 loads and reaches the ring state through a chain of four buffers (a
BUFx2 on a long wire takes 160.6 ps) and ten cells of the read and advance.

The repair at global route then ran on that database in ``make
build-slice``'s order, one round (``design skew setup hold holdpins``, 20%
slew and 25 ps setup margins, 4 threads, 25 minutes). Its incremental route
needs ``VQM_ECO_ALLOW_CONGESTION=1`` (``flow/scripts/eco.tcl``) to end on an
overflowing route, so the database is for a timing read only::

    ECO: 996 registers clocked later by 629 tree buffers in 323 groups
    ECO: 2088 cells added
    worst slack max -69.6
    worst slack min 2.6

.. list-table:: Misses after one round of repair at global route (estimates)
   :header-rows: 1

   * - From, to
     - Endpoints, worst
   * - Write buffers to write buffers
     - 197, -39.0 ps
   * - Write buffers to the fill sequencer
     - 74, -61.5 ps
   * - Write buffers to the dequeue pipeline
     - 22, -69.6 ps
   * - Fill sequencer to the banks
     - 18, -66.6 ps
   * - All
     - 337, -69.6 ps, TNS -7.85 ns; hold +2.6 ps

Run 18's one round in the same order (``s18e``) ended at -96.5 ps. With the
two RTL causes gone, 7 paths into the ring state miss after the repair, by
at most 11.7 ps, and what is left starts at the write buffers, whose classes stood at -32.0
to -46.7 ps after run 18's two rounds (``s18d``). These figures stand on a
route with 411 overflowing cells, which will not hold once the placement
routes without overflow.

Detailed route of run 18's ``s18d``
-----------------------------------

``make route-vqm_slice FLOW_VARIANT=s18d`` on 11 threads, the frozen RTL at
54% after two rounds of repair at global route (-52.8 ps there):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time
   * - 0
     - 30,708
     - 38 min
   * - 1
     - 6,713
     - 72 min
   * - 2
     - 5,908
     - 65 min
   * - 3
     - 631
     - 42 min
   * - 4
     - 236
     - 13 min
   * - 5
     - 80
     - 11 min
   * - 6
     - 23
     - 55 min
   * - 7
     - 12
     - 14 min
   * - 8, 9, 10
     - 6, 6, 1 (an M3 short)
     - about 40 min together

The first pass left most markers on M2 (end-of-line keep-out 6,594, shorts
1,811) and M3 (metal spacing 2,868). Against run 14's slice at 48% (26,785,
5,478, 4,277, 380 in 41, 77, 65 and 49 minutes) the passes take about as long
and end higher. From pass 6 on the router works tile by tile on few markers
and its CPU time equals its elapsed time, so the threads no longer help.
The route stopped after pass 10, as ``DETAILED_ROUTE_ARGS`` sets, with one
M3 short left, after 5 h 34 min (40 h 26 min of CPU time), and the flow
wrote the filled and routed database. Its final report, extraction and
sign-off were not run.

Top on the slice of c06499a
---------------------------

The slice's views came from ``eco``'s global-route database with the global
routes' parasitics (``make views-vqm_slice FLOW_VARIANT=eco
VQM_VIEWS_FROM=5_1_grt``), so they carry that route's overflow. The top was
laid out on them to global route on 8 threads (``make build-top``'s stages
and its slow-corner session, 48 minutes): the die is unchanged at 530.928 x
265.68 um, global route has no overflow (5.99% of the resources used), and
the slow-corner repair at global route gives::

    ECO: 21 buffers at the slices' clock pins
    ECO: 195 cells added
    worst slack max -68.5
    worst slack min 2.4

against -95.8 ps on run 18's views with global-route parasitics. The top's
fast-corner sessions, its worst paths and its detailed route were not run.

Open
----

* The slice of c06499a has no global route without overflow. Its setup
  after one round of repair, -69.6 ps on 337 endpoints, is read on a route
  with 411 overflowing cells.
* The die grows to 19,609 um2 with the extra row pair, 3.2% over the goal.
* After the repair the write buffers' paths remain (to each other, to the
  fill sequencer and the dequeue pipeline, and the fill sequencer to the
  banks).
