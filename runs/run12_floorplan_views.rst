Run 12: slice floorplan for routing, view extraction, top on the new slice
==========================================================================

Run 11 left the slice's detailed route cut after its first pass (38,285
markers) and the top failing its timing on the slice's final views. This
run changes the slice's floorplan and global-route guides for the detailed
router, finds that run 11's final views were timed without wires, and
rebuilds the top on the new slice outline with the flow fixes listed below.
The RTL is unchanged (frozen at 252c5e4). Threads were pinned per run:
slice stages with 7, the slice's detailed route with 10, the top with 4 and
its detailed route with 5, side by side on 15 cores.

Slice floorplan and placement
-----------------------------

Run 11's first detailed-route pass left its markers spread over the whole
logic area, not in one patch: of the 35,037 located markers 14,013 were on
M2 and 12,560 on M3, the largest kinds M2 end-of-line keep-outs (5,928), M3
spacing (4,412, 1,973 of them to the supply vias of the M2-M5 stacks) and
M2/M3 shorts (2,950 and 2,764). Its final database stood at 61.5%
utilization against 54% (-2/+6). Two placements were made from the same
synthesis at ``FLOORPLAN_UTILIZATION = 48`` (core 116.640 x 174.420 um,
47.9% at the floorplan), side by side with 7 threads each:

.. list-table::
   :header-rows: 1

   * - Variant
     - Placement
     - Setup after the tree's repair
     - Hold after the tree's repair
     - Global route (0.25 / 0.10)
   * - r12a
     - one site of padding each side, density 0.60
     - -3.3 ps
     - -34.8 ps (6.3% hold cells)
     - no overflow; setup -24.5 ps, hold -4.9 ps after repair; 754,665 um
   * - r12b
     - no padding, density 0.58
     - -41.7 ps
     - -14.0 ps (6.5% hold cells)
     - no overflow; setup -71.7 ps, hold -31.9 ps after repair; 697,322 um

Run 11 read -10.5 ps and -40.5 ps at the same two points. r12a was taken
(now the configuration).

Both placements also carried a bank grid with M5 and M6 straps of its own at
half the rows' pitch, for the banks' drop (2.76 mV at the banks' pins against
1 to 2 mV in the logic in run 11's sign-off ir). pdngen left 214 M4-M5
crossings at the banks' edge without a via (PDN-0110, 110 before), and the
CI's grid check on that floorplan then found the banks and the new straps
unconnected::

    [WARNING PSM-0039] Unconnected instance g_bank\[0\].u_bank.u_sram/u_ram/VDD at location (9.440um, 67.344um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The full flow runs no such check before sign-off, so it was seen only there.
The bank grid went back to run 11's (the banks' bars on the rows' M5 straps),
and the slice was placed again from its floorplan with the r12a settings
(r12c below). The routing figures of r12a stand as a comparison of guides,
since the bank grid changes only the straps over the banks.

Global route and detailed route
-------------------------------

With run 11's adjustments (0.25 on M2, 0.10 above) the padded placement's
first detailed-route pass still ended with::

    [INFO DRT-0199]   Number of violations = 32479.

and the first repair pass had done 10% of its work after 5 minutes on 10
threads, so that route was stopped (kept as ``r12cut``). The global route was
made again from the same tree database with 0.45 on M2 and 0.25 on M3-M6.
It overflowed at first only along the east banks' pin face and had 2
overflowing cells after 15 extra rounds, none at the end. Demand moved off
the crowded layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - 0.25 / 0.10 (um, usage)
     - 0.45 / 0.25 (um, usage)
   * - M2
     - 219,034 (49.6%)
     - 187,656 (59.6%)
   * - M3
     - 481,436 (65.5%)
     - 462,888 (74.0%)
   * - M4
     - 169,212 (31.4%)
     - 230,694 (48.1%)
   * - M5
     - 227,733 (41.2%)
     - 250,124 (51.3%)
   * - M6
     - 26,591 (6.2%)
     - 83,827 (25.1%)

The flow's repair after that global route stopped in its incremental
re-route::

    [ERROR GRT-0183] Net u_config/_1235_: heap underflow during 3D maze routing.

so the slice now routes globally without repair there, and what the tree's
repair leaves goes to the routed ECO. The first detailed-route pass with the
new guides, against the old adjustments on the same placement and run 11
(markers as the router counts them while the pass runs, 10 threads):

.. list-table::
   :header-rows: 1

   * - Share of the first pass
     - run 11 (54%)
     - r12a, 0.25 / 0.10
     - r12a, 0.45 / 0.25
   * - 30%
     - 9,860
     - 8,786
     - 6,390
   * - 60%
     - 17,985
     - 15,362
     - 10,997
   * - 80%
     - 26,250
     - 22,195
     - 15,738
   * - end of the pass
     - 38,285
     - 32,479
     - not reached

The last route was stopped at 80% of its first pass once the bank grid was
found unconnected, so no routed slice database comes from run 12. The new
guides leave about 40% fewer markers than run 11 at each point of the first
pass; whether the repair passes then converge in reasonable time is not
known yet.

Views from the routed slice
---------------------------

Timing a register clock pin of run 11's final slice in three ways at SS
(driving cell on the clock port, 9,274 registers)::

    flow SPEF (read_spef)            min 482.2  median 568.4  max 638.5 ps
    placement estimate, M5 clock RC  min 484.7  median 575.9  max 648.5 ps
    placement estimate, platform RC  min 497.7  median 582.3  max 653.0 ps

The view script had written 294 to 509 ps for the same database: it ran
OpenRCX but never read the result back, so the timer saw no wires at all.
Every arc of run 11's final views was timed that way, and so was the top's
whole sign-off run 11 against them (setup -264.3 ps, hold -177.0 ps on the
slice interfaces); the explanation given there, a top tree balanced to views
150 ps later than the routed slice, rested on those views. The script now
writes the extraction as SPEF and reads it back (403 to 620 ps from run 11's
final database without a driving cell), and before routing it estimates
clock wires on M5 as the tree was built. From the new slice's global-route
database the views read 455 to 662 ps at SS, 340 to 499 at TT and 275 to 407
at FF.

Top
---

The top was synthesized, placed and given its tree on those views, so that
it could start while the slice routed:

- Synthesis without FSM extraction (``VQM_SYNTH_NOFSM``): the AXI4-Lite
  state keeps its two RTL bits (``u_axil.state[1:0]``); 20,895 cells.
- Die 546.5 x 273.2 um for the larger slice (core 544.3 x 271.1, south strip
  90.2 um).
- Bumps centred on the die (``flow/scripts/bump_grid.tcl``): run 11's grid
  started 50 um from the west and south edges, which left the staging
  buffers in the south-west corner without a VSS bump within 60 um. With
  run 11's netlist and floorplan the grid-drop estimate moves from 7.45 mV
  (VDD) / 10.84 mV (VSS) to 8.07 / 5.70 mV; 28 VDD and 27 VSS bumps.
- Each memory clock pin has its own buffer, a copy of the leaf's driver fed
  from the leaf's parent net: on run 11's placement the four staging-buffer
  clock pins (25 fF each) had shared one leaf, whose flops read 86.6 ps of
  clock slew at typical. With the buffers the worst is 39.7 ps, and the
  staging buffers' own clock slew falls from 197 ps to 21 ps.
- The functional SDC cuts the setup of the scan ports' paths by name: with
  ``scan_en`` held at 0 no flop takes its scan input, but the slice's timing
  model keeps its scan arcs in every mode (run 11: -264.3 ps from
  ``scan_in[1]`` into ``u_slice_0``). Hold stays, and the shift SDC times
  the paths at ``scan_clk``.

The top's global route had no overflow (5.67% usage, 350,018 um). Timed in
one-corner sessions on that database (placement estimate, M5 clock wires,
the new SDC): setup -170.3 ps at SS on the slices' ``core_rst_n`` inputs
and -136.1 ps on the AXI4 write/read-owed counters, hold -87.3 ps at SS and
-65.5 ps at FF on 15 or so scan inputs (SI) of ``ctl_clk`` flops behind
``core_clk`` flops in the top's chains. The flow's own repair had spent its
setup moves on the scan input paths, which the SDC now cuts.

The top's detailed route (5 threads) ended its first pass with::

    [INFO DRT-0199]   Number of violations = 9317.

against 8,848 in run 11, and converged in 2 hours 0 minutes on 5 threads::

    [INFO DRT-0199]   Number of violations = 951.
    [INFO DRT-0199]   Number of violations = 665.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

(307,386 um of wire, 273,578 vias). It stands on slice views from the
slice's global route, so it is to be given its tree again on the routed
slice's views, and its one-corner ECO (setup on the reset and AXI4 paths,
hold on the ``ctl_clk`` scan inputs) was not run. The flow's final report
on the routed top (both corners loaded, extracted parasitics read per
corner; at FF the ``ctl_clk`` figures carry the slow latency, see run 11)::

    wns max -153.8                      u_slice_3/core_rst_n (SS)
    tns max -6366.8
    hold at SS                          -91.7  u_fill_steer.fill_req_ring[7]/SI
                                        -79.0  u_axil.s_axil_rresp[0]/D (ctl_clk)
    hold at FF, core_clk                -24.8  u_desc_ram/u_ram/we_in

Its grid check passed on both supplies (PSM-0040), with a worst static
drop of 1.08% in the flow's own analysis (fed over every M9 strap, not at
the bumps as sign-off feeds it).

.. image:: images/top-run12-route.png
   :width: 600

Slice placed again (r12c)
-------------------------

With the bank grid taken back, the slice was placed again from its
floorplan with the r12a settings. Its pins came out where r12a's were (all
442 pin shapes equal), so the top's layout still fits it. After the tree,
setup repair's last-gasp step stopped OpenROAD::

    odb::dbDatabase::commitEco(odb::dbBlock*) in /usr/local/bin/openroad.bin
    rsz::RepairSetup::repairSetup_LastGasp(...)
    Command terminated by signal 6

so the slice skips that step (``SKIP_LAST_GASP = 1``). The tree step then
ended setup repair at +0.8 ps (from -137.6 ps before repair) and went on
to hold repair, which ended at -15.4 ps (TNS -52.9 ps, 6.0% more area).
Its global route, with the same adjustments as the r12a comparison, still
had about 330 overflowing cells after 25 extra rounds (1,368 report lines
at round 25, against 8 for r12a at round 15) and was still running at the
end of this record: the second placement crowds differently from the first,
so the adjustments of 0.45 / 0.25 do not carry over safely.

Not run in run 12
-----------------

A routed slice database, the slice's final views, the routed ECO, the GDS
of either level (the top's merge needs the slice's), ``signoff run`` at either level, flat timing and the
project target scripts. Run 11's whole sign-off runs remain the last at
both levels.
