Run 28: room for the slice's router, route snapshots, and the write strobes split at the top
=============================================================================================

Run 27's slice route kept its markers in one region of clock tree buffers and
clock gates, and lost ten passes with its session. This run gives the router
room there, starts the slice's route again with the router's snapshot after
each pass, and splits the write-strobe register that keeps sign-off's ``rtl``
check from passing at the top.

Slice: the spread session at global route
-----------------------------------------

``make grt-eco-vqm_slice FLOW_VARIANT=g54eco VQM_ECO_VARIANT=g54sp
VQM_ECO_STEPS=spread VQM_ECO_SPREAD='41.0 65.8 47.0 70.2' NUM_CORES=8``
(new step ``spread``, ``flow/scripts/eco.tcl``): the cells that touch the box
take two sites of padding on each side and are legalized with every cell
within 2 um of it, then the incremental global route::

    ECO: 114 cells padded by 2 sites, 359 cells legalized around them
    total displacement        160.1 u
    max displacement            3.4 u
    original HPWL          534910.5 u
    legalized HPWL         535084.2 u
    worst slack max -88.0
    worst slack min 4.3

Setup is unchanged at global route (-88.0 ps, estimate) and hold moves from
+4.5 to +4.3 ps. The first try stopped with ``STA-0126``
(``set_placement_padding -instances`` takes the timer's instances); the step
now calls the placer's own ``dpl::set_padding_inst`` on the database's.

Slice: the route with snapshots
-------------------------------

``make route-vqm_slice FLOW_VARIANT=g54sp NUM_CORES=12`` with
``POST_DETAIL_ROUTE_TCL=flow/scripts/save_route.tcl``; the route target now
sources ``flow/scripts/route_snapshots.tcl`` before the router, which turns on
the router's ``snapshot`` debug group, so that it writes
``drt_snapshots/drt_iterN.odb`` (104 MB) after each pass that leaves markers.
The top's ECO route ran beside it on 3 threads until 18:31.

.. list-table:: Markers after each pass (g54sp, 12 threads; run 27's g54eco on 14 threads)
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - g54sp
     - 33,242
     - 8,806
     - 7,889
     - 1,759
     - 814
     - (stopped)
   * - g54eco
     - 32,413
     - 8,557
     - 7,686
     - 1,259
     - 584
     - 446
   * - g54sp minutes
     - 48.8
     - 67.2
     - 64.7
     - 60.9
     - 45.2
     -

The route was stopped at the session's end in pass 5; its last
snapshot (``drt_iter4.odb``) stays in the build folder, and ``make
route-resume-vqm_slice FLOW_VARIANT=g54sp
VQM_ROUTE_RESUME_FROM=.../drt_snapshots/drt_iter4.odb`` goes on from it
(not yet run on a snapshot).

The spread did not help by pass 3: 1,759 markers against 1,259, and the
column x = 40 to 50 um, y = 60 to 90 um holds 960 of them (g54eco: 571),
468 in (40-50, 70-80) um just above the padded box. That column (an
OpenROAD session on ``g54sp/5_1_grt.odb``) holds 947 cells at 59%
utilization, among them 139 ``BUFx12`` clock buffers (122 of the clock
trees, 17 balancing buffers ``clkbal*``), 44 clock gates and 165 scan
flops: the gated trees of the ring state stand in one column, and padding
one box of it moved the crowd up by a row or two. The cause is the clock
tree's structure there (every gated tree's root and first-level buffers
beside its gate, and the balancing chains), not one cluster; the next
layout needs the trees' buffers spread or smaller, at the tree step. After
pass 4, 701 of the 814 markers lie in that column (g54eco: 431 of 584).

.. image:: images/slice-run28-pass4.png
   :width: 300

The slice after pass 4 (``drt_iter4.odb``): M6 (blue) carries the middle of
the core between the bank columns.

Top: the write strobes split
----------------------------

New step ``splitreg`` (routed stage): for each output port of
``m_axi_wstrb`` other than bit 14 it copies the kept flip-flop
``u_axi_manager/m_axi_wstrb[14]$_DFFE_PP_`` with the inverter from its QN
and the ``AO21`` that forms D and holds its own value (whose feedback pin
takes the copy's output), names the copy as synthesis names the kept one,
moves the port's output buffer to it, and chains the copies for scan right
after the kept register (the chain's next stage, ``w_beat[1]``, shifts from
the last copy). An edit session on run 27's edits (``eco-edit-vqm_top
FLOW_VARIANT=r1sh VQM_ECO_VARIANT=r1sp VQM_ECO_CORNERS=slow
VQM_ECO_STEPS=splitreg``, sign-off's parasitics of run 26)::

    [INFO FLW-0945] 134 cells of the earlier edit carried into this session
    ECO: 15 registers split from u_axi_manager/m_axi_wstrb\[14\]$_DFFE_PP_, each with its inverter and D gate, chained after it (1 scan stage moved after the last)
    ECO: 179 new or resized cells written to 6_0_edit.cells; the route follows in a later session
    worst slack max -52.5
    worst slack min 2.6

Sign-off's ``rtl`` check on that database (copied as ``6_final.odb`` of a
variant of its own, ``signoff run signoff/vqm_top.toml --only rtl``, 487 s)::

    FAIL  rtl          7 of 8 items passed, 487 s
            fail pending/*: nothing fails under the pending row vqm_top:rtl: remove the row
            note: not a full proof: 30 of 16939 compare points rest on 20000 random cycles (u_desc_table.u_dec.corrected, u_desc_table.u_dec.uncorrectable, u_axi_manager.seg_ring[102] and 27 more)

Every item of the comparison passes, outputs and registers among them (run
27: 15 outputs different, 49 registers undecided); 30 compare points rest
on the random runs, as the note says. The pending row was taken out. The scan chains of that netlist were
not traced (``make scan-shift`` runs on final views).

Top: the route of the edits, stopped
------------------------------------

``make eco-vqm_top FLOW_VARIANT=r1sp VQM_ECO_VARIANT=r1 VQM_ECO_CORNERS=slow
VQM_ECO_STEPS=slewsize NUM_CORES=3``: 6 drivers upsized for slew (none
left), 179 cells added, 277 nets routed again. The router's passes walk the
whole top (969 markers after the first, 1 h 35 min; 675 after the second),
and the third stopped on a pin it could not reach::

    [ERROR DRT-1231] Pin u_axi_manager/seg_ring\[61\]$_DFFE_PP_/SE does not have access point
    [INFO FLW-0997] ECO route 1: net6379 at u_axi_manager/seg_ring\[61\]$_DFFE_PP_/SE loses its wires

The route then starts again from the database with that net's wires gone
(``flow/scripts/eco_route.tcl``, the first time this was seen on a real
ECO), and its pin access and first pass over the whole top again. No new or
resized cell of the edits stands within 2 um of that flip-flop in
``r1sp/6_0_edit.odb``, so the cause was not found. With two hours left the
route was stopped, so no routed top of the edits exists: ``make
build-top-routed-eco`` makes it from ``make build-top``'s routed top.
