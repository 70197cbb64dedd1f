Run 15: the top on the routed slice's views, its read channel clocked early
===========================================================================

Run 14 left the top laid out on views from the slice's global route
(sign-off ``macros``: 12 differences from the routed slice's LEF), its
AXI4 read-data registers 33.7 ps short of hold at FF with only 79 ps of
setup at SS, 30 pins over the slew limit and 3 endpoints 10.4 ps short of
setup after routing, and a static drop of 2.369% at the spill staging
buffer. This run lays the top out again from its floorplan on the routed
slice's views (``build/vqm_slice/views``, run 14), with four flow changes.
The slice is run 14's, unchanged; its whole sign-off run was made again
with the current pending rows. The RTL is unchanged (frozen at 252c5e4).
Threads were pinned per run: the top's flow 8, its detailed route 12,
check sessions 1 to 4.

Changes
-------

- **Read channel clocked early** (``flow/scripts/clock_balance.tcl``,
  ``VQM_EARLY_PORTS = m_axi_r*``, ``VQM_EARLY_PS = 48``). The registers that
  take an ``m_axi_r*`` input through at most four gates are found after the
  tree is built (136 of them), and a clock gate whose registers are mostly
  such registers is brought 48 ps (FF) ahead of the median instead of to it.
  What the delay chain ahead of the gate cannot give, the gate's clock pin
  moved up its own branch of the tree gives (past non-inverting tree
  buffers, to the net whose arrival is nearest the target). On this
  placement::

      [INFO FLW-0964] 136 registers on m_axi_r* to be clocked 48 ps early
      [INFO FLW-0965] u_axi_manager/_4863_: clock pin moved up its branch, 51.6 ps earlier of 54.0 wanted
      [INFO FLW-0962] u_axi_manager/_4863_: 135 registers 56.7 ps from the median of the others (48 ps early wanted), +0 buffers

  The same move now also serves gates that were late by more than the
  chain ahead of them (the ``ctl_clk`` gate: 31.6 ps after 13 delay buffers
  out; five of the register block's gates, 13 to 29 ps). The amount was
  judged on a trial tree of this placement (variant ``ctsx``): at 68 ps the
  read data had +25 ps of hold at FF, but the gate's enable, which comes
  from ``m_axi_rvalid`` through two gates, was 22 ps short at SS and the data
  31 ps short behind the HB4 that hold repair had put in front of it; 48 ps
  splits the difference. The registers are listed under
  ``[[timing.offset]]`` in ``signoff/vqm_top.toml``.
- **M7 over the memories at 2.7 um** (``flow/scripts/pdn_top.tcl``; 5.4 um
  before). One VDD strap crossed each 8.4 um staging buffer. The pre-route
  estimate (``make grid-drop-vqm_top``) read 8.24 mV at the staging buffers
  before and 6.13 mV after.
- **Margins at the global-route repair**: the slow-corner session keeps 20%
  of the slew limit and 20 ps of setup in hand (``VQM_TOP_ECO_MARGINS`` in
  the Makefile).
- **A shift-mode session** after the two functional ones
  (``VQM_ECO_MODE_SDC``, HB4 cells, within the slow corner's setup). On this
  database it found nothing to mend (shift hold +9.6 ps at FF on the
  global-route estimate; see the sign-off figures below for what it misses).

A cut of the shift mode's hold checks at scan flops' ``D`` and clock gates'
``ENA`` pins was also tried (commit 4e9d72d) and taken back after the whole
sign-off run below: it left 214 input ports with no hold check in the shift
mode, which ``constrained`` refuses.

Placement, tree and global route
--------------------------------

Synthesis, floorplan and placement on the routed slice's views (global
placement 15 min 0 s). The denser M7 over the memories changed nothing
below M7, and global placement gave the same cells the same places as a
placement made before the change. Tree 6 min 47 s, global route 6 min 9 s,
no overflow (M2 at 10.5% of its capacity, the most; 354,484 um).

Repair at global route, three sessions
--------------------------------------

Global-route estimate, ps::

    session                      before               after
    ecoss  SS, func              setup -56.8          setup +0.4, hold -1.1 (44 cells; 12 of them at the slices' clock pins)
    ecoff  FF, func, holdpins    hold -17.0           hold -17.0 (1 cell; 18 endpoints left for their SS setup)
    eco    FF, shift, holdpins   hold +9.6            nothing to do

The 18 endpoints left at FF are the AXI4 manager's ``r_owed``, ``b_owed``,
``w_owed`` and ``b_error_q``, whose SS setup slack (7 to 25 ps, one at
-28.4 ps) has no room for a delay cell. The read-data registers on the same
estimate: hold +6.7 ps at FF and +40.9 ps at SS, setup +2.5 ps at SS; their
gate's enable +16.8 ps at SS (run 14: hold -35.3 ps at FF).

Detailed route
--------------

On 12 threads (1 h 2 min), no antenna violation::

    [INFO DRT-0199]   Number of violations = 8843.     pass 0
    [INFO DRT-0199]   Number of violations = 1211.     pass 1
    [INFO DRT-0199]   Number of violations = 696.      pass 2
    [INFO DRT-0199]   Number of violations = 22.       pass 3
    [INFO DRT-0199]   Number of violations = 5.        passes 4 and 5
    [INFO DRT-0199]   Number of violations = 0.        pass 6
    Total wire length = 309583 um.

Filler cells, the final report (9 min 20 s), ``make names-vqm_top`` and the
GDS, merged with run 14's slice GDS, followed.

.. image:: images/top-run15-final.png
   :width: 600

Whole sign-off run
------------------

``signoff run signoff/vqm_top.toml -D variant=eco -D slice_variant=eco
--record`` (figures in ``runs/signoff.csv``)::

    SIGNOFF FAIL vqm_top (not signed off): 21 passed; failed: macros, ir, clocks, constrained;
        open: slack, electrical, levels, goals

- ``macros`` and ``ir`` failed only on their pending rows, which had nothing
  left under them: the top's slice LEF is now the routed slice's, and the
  static drop is within 2.1% on both rails (run 14: 2.369% on VDD). Both
  rows are removed.
- ``clocks``: seven registers behind the read channel's early gate besides
  ``r_data_q`` (``r_last_q``, ``r_resp_q``, ``read_done_id``) were 57 ps
  from the mean at SS against 46.9 ps; they join the ``[[timing.offset]]``
  entry.
- ``constrained``: the shift-mode cut above (``port_hold``: 214 ports timed
  for setup with hold cut); taken back.
- ``slack``: setup met in both modes at every corner. Function hold
  -17.7 / -21.0 / -24.9 ps at SS / TT / FF, from ``m_axi_awready`` to
  ``u_axi_manager/b_owed[1]/D`` (7 / 21 / 48 endpoints); the read-data
  registers no longer appear. With the cut taken back, the shift mode's hold
  (``signoff run ... --only slack,constrained,exceptions,clocks,sdc``, own
  ``--out``): -74.4 / -57.1 / -50.2 ps at SS / TT / FF from
  ``s_axil_wdata[10]`` to ``u_axil.req_wdata[10]/D`` (run 14: -134.1 ps at SS).
- ``electrical``: 5 pins over the 320 ps slew limit at SS, worst
  ``_1869_/Y`` at 332.5 ps (run 14: 30 pins, 386.6 ps).
- ``drc`` and ``lvs`` of the merged GDS pass; ``power``, ``gatesim``,
  ``mutants``, ``rtl``, ``equiv``, ``routing``, ``bench`` and ``coverage``
  pass.
- ``levels``: the slice's run says OPEN. ``goals``: the throughput figures
  of the frozen RTL, unchanged.

The whole run made again after the cut was taken back and the offset entry
widened (``--record``; its changed figures, the shift-mode hold and the
exception counts, follow in ``runs/signoff.csv``)::

    SIGNOFF OPEN vqm_top (not signed off): 25 passed; open: slack, electrical, levels, goals

Project checks on the final netlists
------------------------------------

``make project-checks`` on run 14's slice and this top: power ratios
8.1% and 28.1% of 97.4 mW standard-cell power at full load (estimate,
memories left out), 97.2% of flops gated, SLVT 21.1% over the top and four
slice copies, no memory enable in the idle run, outlines and utilization met
(top die 546.5 x 273.2 um, core utilization 62.2%), scan shift through all
20 chains (10,126 bits), the four-state runs and 16 random starts pass
(the same three were also run on run 14's top netlist, and pass).
Flat timing across both levels (``make flat-timing``) fails as the slice's
own timing does::

    flat_timing: FAIL: func slow: setup WNS -69.269 ps, TNS -29793.480 ps
    flat_timing: FAIL: func slow: hold WNS -27.725 ps, TNS -216.913 ps
    flat_timing: FAIL: func fast: hold WNS -30.904 ps, TNS -2623.573 ps
    flat_timing: FAIL: shift slow: hold WNS -86.117 ps, TNS -2448.104 ps
    flat_timing: FAIL: shift fast: hold WNS -51.635 ps, TNS -4562.058 ps

The last target of that run, the shift-cut proof, could not run: its
script had been removed while the run was under way (the cut was taken
back, above).

Not done in this run
--------------------

The slice was not laid out again: its detailed route alone took 5 h 46 min
in run 14, and its misses (setup -69.3 ps, hold -30.9 ps at FF, slew, the
banks' static drop, port-register skew and clock slew) stay as run 14 left
them.
