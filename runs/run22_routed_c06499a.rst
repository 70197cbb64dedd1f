Run 22: c06499a's slice through detailed route, and the top on the whole-outline abstract
==========================================================================================

Run 21's repaired slice (``eco``, c06499a, -17.3 ps after one round of repair
at global route) was detailed-routed from its saved global route on 12
threads. While it routed, the top was laid out again from synthesis on the
slice's views of that global route (``views-r21``), which carry c06499a's
pin positions, the 170.64 um height and the abstract that obstructs the
whole outline.

Top on the whole-outline abstract
---------------------------------

The top's floorplan sizes itself from the slice's abstract and came out as
before: 530.928 x 265.68 um, core 528.768 x 263.52 um, south strip 88.56 um,
4,874 flops swapped to scan flops. Placement, tree and global route ran in
``make build-top``'s order on 3 threads (variant ``base``, then ``ecoss``,
``ecoff`` and ``eco``). Global route ended with no overflow::

    M5             1530981         25904            1.69%             0 /  0 /  0
    M6             1010209         64364            6.37%             0 /  0 /  0
    Total          8759782        532133            6.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 355378 um

In run 20 the top's M5 and M6 supply straps, drawn on the slice's floorplan
abstract, ran into the slices' die margin, which the slice's own router
uses, and sign-off found three routing shorts, two LVS shorts and one real
M5 short there. We counted the top's supply shapes on M1 to M6 that overlap
a slice's outline in an OpenROAD session on each global-routed database:

.. list-table:: Top supply shapes on M1 to M6 inside a slice outline
   :header-rows: 1

   * - Slice
     - Run 20 (``t20``)
     - Run 22 (``eco``)
   * - ``u_slice_0``
     - 64
     - 0
   * - ``u_slice_1``
     - 32
     - 0
   * - ``u_slice_2``
     - 31
     - 0
   * - ``u_slice_3``
     - 0
     - 0

With the whole outline obstructed, the grid stays outside every slice.

The repair sessions at global route gave, at SS on the slice's global-route
views (estimates):

.. list-table:: Top repair at global route, run 22
   :header-rows: 1

   * - Session
     - Before
     - After
   * - Functional, SS (``ecoss``)
     - -224.6 / -164.4 ps
     - -97.1 / +6.5 ps, the slices' clock pins 120 to 144 ps later (5 or 6
       buffers each), 114 cells
   * - Functional, FF, hold at the pins (``ecoff``)
     - hold -40.3 ps
     - 20 delay cells, 145 endpoints left for setup's sake
   * - Shift, FF, hold at the pins (``eco``)
     - hold -18.3 ps
     - no cell added

Read again in a session of the flow on ``eco``'s global route, the worst
setup paths are the top's fabric inputs into the slices' ``enq_ring`` pins
(-42.5 ps into ``u_slice_2/enq_ring[1]``, TNS -0.17 ns, 12 endpoints, all
on ``enq_ring``, ``enq_valid`` and ``deq_valid``). The slice's model gives
those pins 101 ps of setup, its own ``enq_ring`` class.

The top's detailed route started on 3 threads beside the slice's route. The
kernel's out-of-memory killer stopped it after 52 min in its first pass::

    Command terminated by signal 9
    Elapsed time: 52:18.25[h:]min:sec. CPU time: user 6657.77 sys 187.81 (218%). Peak memory: 13823084KB.

It held 13.8 GB on 3 threads, beside the slice's route at 25 GB and two
model checks. The top is routed only after the slice.

.. figure:: images/top-run22-grt.png
   :width: 100%

   The top at global route on the whole-outline abstract (run 22, ``eco``).

Slice detailed route
--------------------

``make route-vqm_slice FLOW_VARIANT=eco NUM_CORES=12`` from run 21's saved
global route. Its first passes repeat run 21's on 10 threads exactly:

.. list-table:: Markers after each pass
   :header-rows: 1

   * - Pass
     - Run 22 (c06499a, 12 threads)
     - Run 20's ``s18d`` (5007ca0, 10 threads)
   * - 0
     - 33,585
     - 30,708
   * - 1
     - 8,961
     - 6,713
   * - 2
     - 8,342
     - 5,908
   * - 3
     - 1,549
     - 631
   * - 4
     - 690
     - 236
   * - 5
     - 397
     - 80
   * - 6
     - 289
     - 23
   * - 7
     - 264
     - 12
   * - 8
     - 233
     - 6

The passes took 44 min, 1 h 23 min, 1 h 5 min, 46 min, 31 min, 24 min,
24 min, 20 min and 27 min (``s18d``: 38 min, 1 h 12 min, 1 h 5 min, 42 min,
13 min, 11 min, 55 min, 14 min and 11 min on 10 threads). The two extra threads
gained nothing, since three single-thread jobs and the hand-off's sessions
ran beside the route. The route keeps more markers after each pass than
``s18d`` did, and from the fourth pass on it gains less. The markers after
the sixth pass are mostly on M3 (90 metal spacing, 54 shorts, 27 end-of-line
keep-out) and M4::

    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      6      0      7      0
    EOL                  1      7      0      4      0      2
    Metal Spacing        2     90      0     23      0     11
    Short                3     54      1      6      0      2
    eolKeepOut           3     27      0     27      0     12

Not run
-------

From the fifth pass on each pass removed only 10 to 30% of the markers, so
the route would have needed many more passes, and it was stopped after the
ninth (233 markers, 6 h 15 min), with no database written. The slice's final
report, GDS, views and sign-off run, the top's detailed route on it and the
top's sign-off are therefore not run. The markers that stay are M3 spacing
and shorts in numbers that ``s18d`` cleared by its seventh pass. We did not
locate them, since the router writes its marker report only at its end.
