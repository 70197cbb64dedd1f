Run 24: the slice's static drop and a denser M5 grid
====================================================

Run 20's routed slice (``s18d``) failed sign-off's ``ir`` check at 0.483% on
VDD and 0.357% on VSS against 0.3%. This run finds where the drop comes from,
changes the slice's grid (``flow/scripts/pdn_slice.tcl``) and corrects the
pre-route estimate on a database with its clock tree
(``flow/scripts/grid_drop.tcl``). The new grid was built on copies of the
routed ``s18d`` database and of c06499a's floorplan and tree database
(``base``), and that tree database was routed globally on it. Nothing was
placed, detail-routed or signed off on the new grid. All figures rest on the
typical-only SRAM models and are estimates.

Where the drop is
-----------------

Sign-off's voltage maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
run 20's slice run) peak at two places::

    clkbuf_leaf_34_g_bank\[0\].u_bank.clk_regs,VDD,M1,30.8880,168.7500,0.696617
    clkbuf_leaf_10_g_group\[0\].u_group_gate.gated_clk,VSS,M1,29.9160,123.1200,0.002496

The VDD point is in the top row, among the output buffers of the north band.
The M6 pairs start with VSS at the bottom of the core, so the top pair's VDD
strap would fall outside the core and the last VDD strap stands at
163.98 um, 4.8 um below the top rows. Their current runs down the M5 straps
to it. The VSS point is in a cluster of clock leaf buffers of the ring-group
gates, 11 um east of the west bank column. Beyond these two, every area of
the spine where the tree's BUFx12 leaves stand together reads 2 to 3 mV.
The tree's BUFx12 buffers draw 8.0 mW of the 21.4 mW of cells in the
full-load run.

The sign-off figures are reproduced by ``analyze_power_grid`` on a copy of
``6_final.odb`` with the power report's figure for every instance
(``power/instances.tsv``, each bank 3.5 mW above its model) in an OpenROAD
run without Liberty views: 3.38 mV and 2.50 mV, the same as sign-off. That
script is our own and is not kept in the flow, since it repeats sign-off's
analysis. Scaling the
resistance of one group of layers at a time down to 1/1000 shows where the
drop is spent:

.. list-table:: Worst drop with one group of layers almost without resistance (mV)
   :header-rows: 1

   * - Layers scaled
     - VDD
     - VSS
   * - none (as routed)
     - 3.38
     - 2.50
   * - M1, M2 rails and V1
     - 1.09
     - 1.09
   * - V2, V3, V4 (the stacks from M2 to M5)
     - 2.80
     - 1.75
   * - M5
     - 2.76
     - 2.33
   * - V5
     - 3.32
     - 2.41
   * - M3 and M4, or M6
     - 3.38
     - 2.50

Most of the drop is spent in the 18 nm followpin rails between two M5 straps,
5.4 um apart, and the rest in the via stacks that feed the rails and in M5.
The M6 straps are the sources here, so M6 costs nothing. The worst points
are where a clock buffer cluster sits halfway between two M5 pairs, or at
the end of a row past its last pair.

The grid change
---------------

We tried the changes on the routed ``s18d`` database, its grid rebuilt by
``flow/trials/regrid.tcl`` (``VQM_DB``, ``VQM_PDN_TCL``, ``VQM_OUT_DB``) and
its cells at sign-off's powers:

.. list-table:: Worst drop on run 20's routed slice, sign-off's powers
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as routed (M5 pairs every 5.4 um from 0.3 um)
     - 3.38 mV, 0.483%
     - 2.50 mV, 0.357%
   * - M6 pattern 0.393 um lower, so that VDD has a strap at the top
     - 3.56 mV, 0.509%
     - 2.86 mV, 0.409%
   * - M5 pairs every 2.7 um
     - 1.75 mV, 0.250%
     - 1.48 mV, 0.211%
   * - M5 every 2.7 um and the M6 pattern lower
     - 1.85 mV, 0.264%
     - 1.63 mV, 0.233%
   * - M5 every 2.7 um and one more VDD strap at the top
     - 1.47 mV, 0.210%
     - 1.48 mV, 0.211%
   * - the same with the M5 pairs from 2.32 um (taken)
     - 1.37 mV, 0.196%
     - 1.43 mV, 0.204%

The grid taken has three changes:

- The rows' M5 pairs (0.12 um, 0.072 um apart) stand every 2.7 um instead of
  5.4 um, which halves the rails' span.
- The pattern starts at 2.32 um, so that a pair stands 0.1 to 0.2 um inside
  both ends of the rows between the bank columns (19.3 and 95.6 um). From
  0.3 um the east rows ended 2.3 um past their last pair, and c06499a puts
  six balancing buffers of bank 3's write-buffer clock at that end.
- One more VDD strap on M6 (0.288 um) stands 0.325 um below the top VSS
  strap, at 168.236 to 168.524 um, when the top pair's VDD strap would fall
  outside the core. It is a supply pin like the others.

The banks' own M5 grid and the M6 pairs are unchanged.

Other pitches, each with a pair at both ends of the spine's rows and the top
VDD strap, bracket the choice:

.. list-table:: M5 pitch in the rows
   :header-rows: 1

   * - Pitch
     - M5 tracks in the rows
     - Routed slice, sign-off's powers, VDD / VSS
     - c06499a's tree database, estimate, VDD / VSS
   * - 5.4 um (old grid)
     - 7.1%
     - 0.483% / 0.357%
     - 0.492% / 0.472%
   * - 3.6 um
     - 10.7%
     - 0.270% / 0.261%
     - 0.367% / 0.384%
   * - 2.7 um (taken)
     - 14.2%
     - 0.196% / 0.204%
     - 0.286% / 0.285%
   * - 1.8 um
     - 21.3%
     - 0.156% / 0.156%
     - 0.238% / 0.232%

At 3.6 um the margin at sign-off's powers is 10%, and the estimate fails. At
1.8 um both pass with room, at three times the old grid's M5 and stacks.
Only the 2.7 um grid was routed globally (below).

Cost in routing tracks
----------------------

A strap takes every track whose centre lies within the strap widened by the
layer's spacing and half its minimum width, so a pair takes 8 M5 tracks. In
the rows the grid now takes 16 of every 112.5 M5 tracks (14.2%) where it
took 8 (7.1%). Over the banks nothing changes (96 of 348). The extra M6
strap takes 6 of the 2,624 M6 tracks across the core, at the north edge.
The stacks from M2 to M5 double with the pairs (10,831 on VDD against 5,411),
and each puts a pad on M3 and M4 over every rail it crosses.

.. list-table:: Global router's resources on c06499a's tree database (``make grt-vqm_slice``, 1 thread)
   :header-rows: 1

   * - Layer
     - Old grid
     - New grid
     - Change
   * - M2
     - 284,870
     - 284,769
     - 0.0%
   * - M3
     - 533,124
     - 509,682
     - -4.4%
   * - M4
     - 442,376
     - 430,977
     - -2.6%
   * - M5
     - 607,368
     - 574,182
     - -5.5%
   * - M6
     - 409,246
     - 409,246
     - 0.0%

These are the router's derated resources, with the layer adjustments of
``flow/scripts/fastroute_slice.tcl`` (none on M5). The stacks' pads cost
M3 almost as much as the straps cost M5.

The estimate before routing
---------------------------

``make grid-drop-vqm_slice`` on a placed database drew each cell's power from
timing at 20% input activity with every clock gate open. On ``s18d`` that is
154.3 mW of cells, seven times the full-load run's 21.4 mW, and the estimate
read 1.255% and 1.339%. It could not have been brought down with
``set_pdnsim_inst_power`` alone, because with Liberty views read
``analyze_power_grid`` adds a power given that way to the instance's power
from timing rather than replacing it (a run with every instance set to zero
still read 2.62 mV of average drop on VDD).

On a placed database the clock tree (every cell with an output on a clock
net) now keeps its power from timing with every gate open, and the other
cells share the rest of ``VQM_SLICE_CELL_MW`` (30 mW) in proportion to their
power from timing. Each cell is given the difference from its power from
timing. The tree draws 20.0 mW on ``s18d`` and 17.0 mW on c06499a, where
its BUFx12 buffers draw 8.0 mW in the full-load run, so the estimate reads
high:

.. list-table:: The estimate against sign-off's powers on run 20's routed slice
   :header-rows: 1

   * - Grid
     - Sign-off's powers, VDD / VSS
     - Estimate, VDD / VSS
     - Ratio
   * - as routed
     - 0.483% / 0.357% (sign-off)
     - 0.537% / 0.508%
     - 1.11 / 1.42
   * - M5 every 2.7 um and the top VDD strap
     - 0.210% / 0.211%
     - 0.296% / 0.301%
     - 1.41 / 1.43
   * - taken
     - 0.196% / 0.204%
     - 0.304% / 0.317%
     - 1.55 / 1.55

The estimate feeds the slice at squares on its M6 pins every 10.8 um where
sign-off feeds the whole pins. A trial with whole pins read 3.50 and 3.35 mV
on the routed grid (the tree there taken as its BUFx12 and ICG cells), so
the feed points add about 0.2 mV. On the routed grid its worst points lie
on the rails of sign-off's VSS point, 3 to 4 um west of it in the same
cluster (26.7 and 26.2 um against 29.9 um). Under its gate-open tree the
clusters read higher than sign-off's VDD point in the top row. We therefore
judge grid changes on the tree database
(``VQM_GRID_STAGE=4_cts``), whose estimate reads 1.1 to 1.55 times the
figure at sign-off's powers. It is a bound rather than a prediction, and on
the routed slice it puts the grid taken 1% to 6% over the limit.
The floorplan estimate, with its even row loads, sees no clusters: it read
0.216% on the old grid in run 16, and 0.195% here on c06499a's floorplan
with the old grid, where the placed slice reads well over the limit.

c06499a
-------

The new grid was built on ``base``'s tap-cell database in the flow's own
floorplan stage (``do-2_4_floorplan_pdn do-2_floorplan``, variant
``ir24c7``), with no PDN warning, and on a copy of ``base``'s tree database
(``4_cts.odb``, grid rebuilt). The cells were placed on the old grid, so the
new stacks stand over cells that were placed without them.

.. list-table:: The estimate on c06499a's databases (``make grid-drop-vqm_slice``, 1 thread, about 3 min each)
   :header-rows: 1

   * - Grid
     - Floorplan, VDD / VSS
     - Tree database, VDD / VSS
   * - as on ``main`` (``tests/cases/pdn_slice_m5_5p4.sed``)
     - 0.195% / 0.195%
     - 0.492% / 0.472%, fails (FLW-0988)
   * - M5 every 2.7 um from 0.3 um and the top VDD strap
     - 0.194% / 0.195%
     - 0.352% / 0.362%, fails
   * - taken
     - 0.194% / 0.195%
     - 0.286% / 0.285%, passes

With the grid taken the worst points are a clock buffer of bank 2's write
buffer in the south band (110.27, 31.59 um) and one of ``u_state_b``'s tree
north of the west banks (15.01, 135.00 um)::

    VDD worst drop 2.00 mV, 0.286% of 0.70 V, over 60801 nodes, at clkbuf_3_2_0_g_bank\[2\].u_bank.u_write_buffer\/_1986_ (110.2680, 31.5900)
    VSS worst drop 1.99 mV, 0.285% of 0.70 V, over 60801 nodes, at clkbuf_1_0__f_u_state_b\/_06095_ (15.0120, 135.0000)
    PASS: both rails within the limit of 0.3%

At the ratios measured on the routed slice with the new grid (1.41 to 1.55)
that is 0.18% to 0.20% at sign-off's powers, about a third under the limit.
The estimate itself passes by 5%. The tree database with the old grid
is the check's failing input: ``make grid-drop-vqm_slice
VQM_GRID_STAGE=4_cts`` stops with ``[ERROR FLW-0988] Static drop over 0.3%:
VDD 0.492%, VSS 0.472%``.

Global route
------------

``make grt-vqm_slice`` ran on both tree databases on one thread with the
flow's settings (30 rounds at most, overflow allowed):

.. list-table:: Global route of c06499a's tree database
   :header-rows: 1

   * - Figure
     - Old grid (``ir24old``)
     - New grid (``ir24c7``)
   * - Overflow
     - 0 after 5 extra rounds
     - 0 after 29 extra rounds (468, 206, 26 and 9 cells after rounds 5, 10, 15 and 20)
   * - ``global_route`` time
     - 2 min 17 s
     - 30 min 47 s
   * - Whole stage
     - 6 min 57 s
     - 35 min 42 s (peak 2.8 GB)
   * - Wirelength
     - 720,423 um
     - 752,086 um (+4.4%)
   * - Demand M3 / M4 / M5 / M6
     - 364,384 / 174,686 / 287,937 / 61,472
     - 368,386 / 187,233 / 280,907 / 79,659

The route closes, but only just: the router needed 24 more rounds and moved
demand from M5 to M4 and M6. After round 20 the last nine overflowing
cells were vertical ones in a row beside the west bank column (x 19.4 to
30.2 um, y 92.9 to 94.1 um), one or two tracks over a capacity of 12 to 23.
This is the cost to weigh against the detailed route's 5.5 h on the old
grid, and it was not measured there.

Checks that must fail
---------------------

``make grid-drop-selftest FLOW_VARIANT=ir24c7 NUM_CORES=1`` (4 min 24 s)
first passed where it must fail: the banks without their own M5 straps read
0.235% with the rows' pairs every 2.7 um over them. Its case
(``tests/cases/pdn_slice_banks_rows_only.sed``) now also puts the rows' pairs
back at 5.4 um, as before run 16, and the test passes::

    pdn_slice_banks_rows_only: fails as it must (FLW-0988)    VDD 0.321%
    pdn_slice_banks_own_m6: fails as it must (FLW-0987)
    grid_limit_0.01: fails as it must (FLW-0988)              VDD 0.194%, VSS 0.195% over 0.01%

The estimate on the tree database fails on the old grid
(``tests/cases/pdn_slice_m5_5p4.sed``, above). That case is not yet a step of
``make grid-drop-selftest``, whose cases are built on the tap-cell database.

Not run
-------

- Placement, clock tree, detailed route and sign-off on the new grid. The
  figures above rest on grids rebuilt under cells placed on the old grid.
- A global route of the 3.6 um and 1.8 um grids.
- The detailed router's access to pins under the added stacks, and the
  route's time. Run 20's slice took 5.5 h to route.
- ``make grid-drop-vqm_top``. Both estimates count each memory at its
  specified power only, where sign-off adds the model's own (3.1 mW for each
  slice bank in run 20).
- The slice's views and the top's grid on them: the slice gains one M6 VDD
  pin at its north edge.
