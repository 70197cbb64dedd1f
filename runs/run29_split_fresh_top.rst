Run 29: the write-strobe split on a freshly built top, and its test
==================================================================

``make signoff`` from a clean checkout of 028615c stopped in the routed
top's split session (``eco-edit-vqm_top``, variant ``r1sp``)::

    [ERROR FLW-0957] The gate at D of u_axi_manager/m_axi_wstrb\[14\]$_DFFE_PP_ reads its value on 0 pins, not one

That session ran after the three routed hold sessions. Those databases
were not available here. This run builds a top of the same commit's RTL
(8ba658e) to its repair at global route. It reads the kept register there,
runs the split step of 028615c and the split step of this commit, and
tests the step on small netlists of its own. The slice under this top is
only the CI placement's (``ci-place``, global placement), so the top's
timing figures below do not describe a real slice. They are estimates and
are not compared with other runs.

What was run
------------

In a scratch work tree of 028615c, with the split variables passed to the
global-route ECO (this commit's ``flow/flow.mk`` passes them):

#. ``make ci-place NUM_CORES=8`` (the slice's synthesis and global
   placement, 726 s), ``make views-vqm_slice
   FLOW_VARIANT=ci VQM_VIEWS_FROM=3_3_place_gp`` (89 s);
#. ``make synth-``, ``floorplan-``, ``place-``, ``cts-``, ``grt-vqm_top
   FLOW_VARIANT=base`` (the top's own thread count; 51 min in all);
#. the three sessions at global route of ``make build-top`` (``ecoss``,
   ``ecoff``, ``eco``, with the same steps and settings; 6 min);
#. ``make grt-eco-vqm_top FLOW_VARIANT=eco VQM_ECO_VARIANT=sp0
   VQM_ECO_STEPS=splitreg`` with the Makefile's register and ports, on
   028615c's step, and the same into ``sp1`` on this commit's
   ``flow/scripts/split_register.tcl``.

Then, on that top (variant ``eco``, the split not in it):

5. ``make route-vqm_top FLOW_VARIANT=eco NUM_CORES=10`` (90 min, 0
   markers), ``final-`` and ``names-vqm_top``;
6. the edit sessions of ``make build-top-routed-eco`` in its new order,
   split first (``r1sp``), then hold pins at SS with the setup dump
   (``r1ss``), at FF (``r1ff``) and in the shift mode (``r1sh``), each
   going on from the one before (``VQM_ECO_FROM_STAGE=6_0_edit``). The
   parasitics came from the flow's OpenRCX extraction, not from sign-off,
   since the slice under this top is only a placement;
7. sign-off's ``rtl`` check on ``r1sh``'s edits, copied as ``6_final.odb``
   of a variant of their own (as in run 28).

The round's last session (slew upsizing and the ECO route into ``r1``) was
not run.

The kept register
-----------------

Synthesis keeps ``m_axi_wstrb[14]$_DFFE_PP_`` for the sixteen bits, as in
run 26: ``INVx1`` ``_3314_`` from QN, and ``AO21x1`` ``_3316_`` (A1 the
register's value, A2 ``_1493_``, B ``w_load_normal``) at D. After the
three sessions at global route, D is still driven by that AO21. The port
path is QN, inverter, a ``BUFx2`` from the repair (``net2037``), then each
port's output buffer. The scan stage after the register no longer shifts
from QN directly. The shift-mode session put ``hold11415``
(``HB4xp67``) between QN and it.

On that database, 028615c's step did not stop, but it left the scan chain
wrong without an error::

    ECO: 15 registers split from u_axi_manager/m_axi_wstrb\[14\]$_DFFE_PP_, each with its inverter and D gate, chained after it (0 scan stage moved after the last)

That step looked for the next stage among QN's own loads only. The kept
register's QN then fed both the first copy and ``hold11415``, so the chain
forked there, and the fifteen copies ended on no scan stage. No test of
028615c showed this.

This commit's step on the same database (``sp1``)::

    ECO: 15 registers split from u_axi_manager/m_axi_wstrb\[14\]$_DFFE_PP_ with 60 cells (the loop of 2 cells and the port's path each), chained after it (scan stages moved after the last: 1)
    ECO: 60 cells added
    total displacement        116.6 u
    max displacement            2.5 u
    worst slack max -290.1
    worst slack min 9.1

Each copy has its own ``INVx1`` and ``AO21x1`` (A2 and B shared) and a copy
of the port path's ``BUFx2``, which drives the port's output buffer. The
chain, read back from the database, is ``w_beat[0]``, ``m_axi_wstrb[14]``,
``[0]`` to ``[13]``, ``[15]``, ``hold11415``, then the stage that followed
the kept register before. The split top's scan chains were not traced. That
needs the slice's final netlist, and this slice is only a placement.

The routed round in its new order
---------------------------------

On the routed top, the split session gives the same split as at global
route (60 cells, 1 scan stage moved). The three hold sessions carry those
cells and go on::

    r1sp  ECO: 15 registers split from u_axi_manager/m_axi_wstrb\[14\]$_DFFE_PP_ with 60 cells (...) (scan stages moved after the last: 1)
    r1ss  ECO: 1 delay cells on hold endpoints' own pins, 0 endpoints left for setup     worst slack min +4.9 (SS)
    r1ff  ECO: 13 delay cells on hold endpoints' own pins, 0 endpoints left for setup    worst slack min +0.2 (FF)
    r1sh  ECO: 5 delay cells on hold endpoints' own pins, 4 endpoints left for setup     worst slack min -4.1 (shift)

The four shift-mode endpoints left for setup are ``b_resp_q[0]``,
``m_axi_wvalid``, ``b_q`` and ``u_reset.core_rst_pin_q`` (functional setup
slack -54.1 to -14.7 ps at SS, on this top's views). Sign-off's ``rtl``
check on the edits::

    PASS  rtl          7 of 7 items passed, 301 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 30 of 16939 compare points rest on 20000 random cycles (...)

The error that was reported
---------------------------

``tests/cases/split_reg_repaired.v`` has a hold delay cell on D (as the
``holdpins`` step puts on a hold endpoint's own pin), a buffer on the
feedback net, a two-level loop, and a hold delay cell on the scan path. On
it, 028615c's step stops with the reported message::

    [ERROR FLW-0957] The gate at D of u_axi_manager\/m_axi_wstrb\[2\]$_DFFE_PP_ reads its value on 0 pins, not one

On ``split_reg_plain.v``, the structure above without repairs, it
passes. So a delay cell or buffer between the gate and D is enough to give
the reported error. Which session put a cell there on the machines that
reported it was not seen here.

``make split-check`` (CI step; 52 s in the CI run on a clean clone of
377281d) splits both
cases with the flow's own procedure. Each port must reach a flip-flop named
for its bit. The netlists before and after the split must give the same
outputs at every cycle of a 400-cycle random functional Verilator run.
``scripts/scan_shift.py`` must find every flip-flop on the chain and flush
it. The check is seen failing as it must on four bad inputs:

* a port not driven from the register (FLW-0959);
* the netlist not split (FLW-0963);
* a copy whose D takes the new value past its loop (156 cycles different);
* a scan stage left on the kept register (the chain forks at its QN).

``make build-top-routed-eco`` now runs the split first, on the routed
database, before the three hold sessions. The hold sessions then see the
copies' scan inputs. The edit sessions ran in that order on the routed top
above. The round's ECO route has not been run on them.

That CI run (``.ci/run`` on a clean clone of 377281d, empty HOME) passed
15 steps and failed none, in 53 min.

.. image:: images/top-run29-split-grt.png

The top ``sp1`` at global route (``make image-vqm_top FLOW_VARIANT=sp1
VQM_IMAGE_STAGE=5_1_grt VQM_IMAGE_RESOLUTION=0.4``), on the slice views
of the CI placement.
