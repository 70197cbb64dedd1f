Run 25: the slice of 8ba658e at global route, and what the finer M5 grid costs
==============================================================================

Commit 8ba658e mends two faults at the slice's fabric ports (design
specification, RTL freeze), so the slice was laid out again from synthesis
in ``make build-slice``'s order on 8 threads (variants ``base`` and ``eco``),
on the flow's grid of run 24 (M5 pairs every 2.7 um in the rows and one
more VDD strap at the top). Its detailed route was not started: it takes
over 5 hours (runs 20 and 22), longer than was left. From the same netlist a
second layout (``g54``, ``g54eco``) ran on the grid before run 24 (M5 pairs
every 5.4 um, ``tests/cases/pdn_slice_m5_5p4.sed`` applied to a copy of
``flow/scripts/pdn_slice.tcl`` given as ``PDN_TCL``).

.. image:: images/slice-run25-grt.png
   :width: 300

Synthesis gives 46,842 cells and 9,476.5 um2 with the banks (46,667 and
9,458 at c06499a). The floorplan is unchanged::

    [INFO FLW-0910] Cells 7438 um2 (scan flops counted), macros 2809 um2, core 112.752 x 168.480 um at 53.9%.

Both grids route globally without overflow, the new one after 12 extra
iterations and the old one after 4. The new grid's static drop on the
floorplan (``make grid-drop-vqm_slice``, full-load estimate of 44.0 mW) is
0.194% on VDD and 0.195% on VSS.

Timing
------

.. list-table:: The same netlist on the two grids (SS; global-route figures are estimates)
   :header-rows: 1

   * - Figure
     - M5 pairs every 2.7 um (``base``, ``eco``)
     - M5 pairs every 5.4 um (``g54``, ``g54eco``)
   * - Routability inflation in global placement
     - +18.45%, placement area +22.95%
     - +9.63%, placement area +14.44%
   * - Setup after the tree step (placement estimate)
     - -131.9 ps, TNS -70.1 ns
     - -73.7 ps, TNS -16.8 ns
   * - Global-route wirelength
     - 766,608 um
     - 725,227 um
   * - Setup / hold before the repair at global route
     - -199.4 / -31.3 ps
     - -112.3 / -24.9 ps
   * - Registers clocked later, cells added by the repair
     - 1,303, 3,456
     - 721, 2,002
   * - Setup / hold after it
     - -184.2 ps (TNS -32.0 ns) / +3.0 ps
     - -88.0 ps (TNS -2.8 ns) / +4.5 ps

The placer's routability mode reads the global router's congestion, and the
M5 pairs every 2.7 um take twice the M5 tracks in the rows (14.2% against
7.1%, run 24). It inflated the cells twice as much and spread them, so the
netlist's paths were already 58 ps worse after the tree step, before any
route. The repair at global route then could not close them: its setup step
stayed at -146.6 ps for most of its iterations, and legalizing its 3,456
cells moved cells up to 50.2 um.

The worst path is the same on both grids: a write buffer's count in
``g_bank[3]`` through the spill sequencer's bank choice into the enable of a
clock gate in the dequeue pipeline (``u_deq_pipe/_2682_/ENA``), about 20
logic levels. The gate's clock arrives at 429.5 ps and the launching
register's at 685.9 ps, so the gate's enable loses 256 ps of the period::

    u_deq_pipe/_2682_/ENA (ICGx1_ASAP7_75t_L) 1312.79 1496.98 -184.19 (VIOLATED)
    u_fill_seq/area_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1469.06 1608.87 -139.82 (VIOLATED)

On the old grid the rest are ``g_bank[3]``'s write buffer head word (-46.9
ps) and the fill sequencer (-41.6 ps). Run 21's slice of c06499a on the old
grid read -17.3 ps after the same repair, so this placement is also 70 ps
worse than that one on the same grid, with the same path class at its top
(-8.9 ps there).

What follows
------------

- The finer M5 grid that met the slice's IR limit in run 24's analysis costs
  about 58 ps of setup through placement. The next grid must give the rows
  their drop without taking M5 from the router where the placer spreads,
  for example pairs every 2.7 um only over the rows that run 24 found short
  of a strap, or more M6 in place of M5.
- The dequeue pipeline's clock gate whose enable comes from the spill
  sequencer's bank choice is the slice's worst path on both grids. Its
  enable can come from a register, or the group can go without a gate.
- Not run: detailed route, sign-off, views and the top on either slice.
