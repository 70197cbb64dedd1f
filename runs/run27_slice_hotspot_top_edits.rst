Run 27: the slice's route stops on one region, and the routed top's edits in three sessions
===========================================================================================

This run routes run 25's slice of 8ba658e (variant ``g54eco``, M5 pairs every
5.4 um, -88.0 ps at global route, estimate) in one part on 14 threads, alone
but for a one-thread session of the top, and makes the routed top's repair
edits (run 26's top, variant ``eco``) in sessions that share one route.
Neither route ended: the machine session stopped both, and the slice's route
saved nothing.

Slice: ten passes, then one region left
---------------------------------------

``make route-vqm_slice FLOW_VARIANT=g54eco NUM_CORES=14
POST_DETAIL_ROUTE_TCL=$PWD/flow/scripts/save_route.tcl``, the configuration's
passes 0 to 10. Markers after each pass, and the pass's time:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Markers
     - 32,413
     - 8,557
     - 7,686
     - 1,259
     - 584
     - 446
     - 332
     - 187
     - 142
     - 138
   * - Minutes
     - 37.5
     - 53.3
     - 42.4
     - 49.2
     - 36.8
     - 35.9
     - 27.4
     - 25.0
     - 29.0
     - 21.4

The session ended in the eleventh pass (10% done, 138 markers), 6 h after
the start, so no database was written. The last passes ran on about one
thread (pass 9: 26 min of processor time in 21 min). The marker reports of
each pass (``-drc_report_iter_step 1``) show why::

    5_route_drc.rpt-7.rpt 187 markers: 144 in (40-50, 60-70) um, 27 in (40-50, 70-80), 14 in (50-60, 120-130)
    5_route_drc.rpt-9.rpt 138 markers: 134 in (41.6-46.2, 66.6-69.5) um

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      6      0      7      0      0
    EOL                  1      0      0      0      2      0      2      0
    Metal Spacing        8      0     37      0      8      0      9      0
    Short                9      1      9      0      5      0      3      1
    eolKeepOut           9      0      0      0     12      0      9      0

134 of the 138 markers lie in one region of 4.6 x 2.9 um. The cells that touch
it (an OpenROAD session on ``5_1_grt.odb``): 32 ``BUFx12`` clock tree buffers
(the roots ``clkbuf_0_*`` of the gated trees of ``u_state_a`` and
``u_state_b``, their first-level buffers and the balancing buffers
``clkbal*``), 14 clock gates, 22 scan flops, 15 ``XOR2x2`` and 13 ``AO22x1``.
The nets in the markers are mostly those trees' clock nets. The clock tree
put every gated tree's root buffer beside its gate, and the gates stand
together near their enables. Other clusters of ``BUFx12`` (28 in 4 x 4 um at
(14, 132) um, 27 at (10, 38) um) routed clean by pass 9; this one, with the
gates and registers among the buffers, did not shrink after pass 7.

Fix, in run 28: the ECO step ``spread`` pads the cells of that box and
legalizes them with their neighbours at global route, before the route
starts again. The router's own snapshot after each pass
(``flow/scripts/route_snapshots.tcl``) keeps what a route has done when the
session stops.

Top: the routed repair's edits
------------------------------

On run 26's routed top (``eco``) with sign-off's parasitics of that run
(``signoff run --only timing``, slice views from global route, so estimates),
each session an ``eco-edit-vqm_top`` that writes ``6_0_edit.odb`` and goes on
from the one before:

.. list-table::
   :header-rows: 1

   * - Variant
     - Session
     - Cells
     - Worst hold before / after (flow, ps)
   * - ``r1ss``
     - functional, SS: hold pins, setup slacks written for the next sessions
     - 2
     - -39.2 / +0.6 (setup -52.5)
   * - ``r1ff``
     - functional, FF: HB1 cells on hold pins within the SS setup slack
     - 18 more
     - -29.0 / -5.5
   * - ``r1sh``
     - shift mode, SS and FF: HB4 cells (120 ps held at SS), four a pin at most
     - 114 more
     - -97.1 / -1.3

Three functional endpoints at FF were left for setup::

    [WARNING FLW-0973] Hold endpoint u_axi_manager/b_resp_q[0]$_DFF_P_/D left: setup slack 32.7 ps
    [WARNING FLW-0973] Hold endpoint u_axi_manager/b_resp_q[1]$_DFF_P_/D left: setup slack 25.1 ps
    [WARNING FLW-0973] Hold endpoint u_spill_buf/u_regfile/ren_in left: setup slack 35.1 ps

and in the shift mode ``b_resp_q[0]`` (its setup slack after the functional
cells, -37.3 ps in that session's own mode). The shift session first read
+5.1 ps where sign-off read -108.0 ps: the flow's clock gates kept the
conditions on their clock arcs, and the shift mode's case analysis stopped
the clock at every gate (fixed before this session, ``flow/scripts/icg_libs.sh``).

The route session (``eco-vqm_top FLOW_VARIANT=r1sh ... VQM_ECO_STEPS=slewsize``)
upsized 6 drivers for slew (none left) and routed 134 new cells and 227 nets.
Its first pass over the whole top took 2 h 55 min on one thread (741
markers) and the session ended in its second.

Top: sign-off's rtl check on run 26's top
-----------------------------------------

``signoff run signoff/vqm_top.toml --only rtl -D variant=eco -D
slice_variant=g54eco`` (432 s) on the top whose synthesis keeps the engines'
array words apart::

    fail outputs: 15 of 862 outputs differ from the RTL: m_axi_wstrb[0], m_axi_wstrb[1], ...
    error registers: 49 of 5113 registers' next states are undecided, with differences elsewhere

The fill engine now pairs. The outputs that differ are the write strobes:
the RTL loads one value into all sixteen ``m_axi_wstrb`` registers, which
have no reset, and synthesis kept one flip-flop
(``u_axi_manager/m_axi_wstrb[14]$_DFFE_PP_``) behind sixteen output buffers.
From independent start states the two designs differ until the first load,
and the random runs load rarely, so the check found no partner for the other
fifteen. The 49 undecided registers (the descriptor table's read path and
some segment registers) rest on the same random runs. Run 28 splits the
register by ECO.
