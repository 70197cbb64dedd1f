Run 14: the slice routed on its new floorplan, the top again on its views
=========================================================================

Run 13 left the slice placed again with its banks two rows apart and
repaired at global route (variant ``eco``, -42.7 ps setup and -35.0 ps
hold on the global-route estimate), but not routed, and the top routed on
views from an older slice placement. This run routes that slice, writes
the slice's views from its global route first so that the top can be laid
out again on them at the same time, and adds a fast-corner hold session
to the top's repair. The RTL is unchanged (frozen at 252c5e4). Threads
were pinned per run: the slice's detailed route 11, the top's flow 4,
check sessions 1 to 4.

Slice views before the route
----------------------------

The slice's pins are placed by its own flow, so the views written from
the new placement (``make views-vqm_slice FLOW_VARIANT=eco
VQM_VIEWS_FROM=5_1_grt``, 2 min 45 s) differ from run 13's in their pin
positions as well as their timing (413 of the 440 signal pins moved, by up
to 15.0 um along their edge, ``deq_avail[11]`` the most). The top was therefore synthesized and
laid out again from its floorplan on these views (``make build-top``). The
clock tree path of the views, rise edge (ps)::

    corner   this run (eco, global route)   run 13 (r12a, global route)
    SS       472.8 - 640.6                  455 - 662
    TT       353.0 - 478.1                  340 - 499
    FF       285.1 - 386.9                  275 - 407

The detailed route does not move the pins, so the views written from the
routed slice keep this LEF's pins.

Slice detailed route
--------------------

The slice's ``eco`` variant (run 13's repair at global route of the
placement with the banks apart) routed on 11 threads beside the top's
route (5 h 46 min; run 13's passes had run on 12 threads)::

    [INFO DRT-0199]   Number of violations = 26785.    pass 0
    [INFO DRT-0199]   Number of violations = 5478.     pass 1
    [INFO DRT-0199]   Number of violations = 4277.     pass 2
    [INFO DRT-0199]   Number of violations = 380.      pass 3
    [INFO DRT-0199]   Number of violations = 67.       pass 4
    [INFO DRT-0199]   Number of violations = 4.        pass 5 (about 50 min)
    [INFO DRT-0199]   Number of violations = 3.        passes 6 and 7
    [INFO DRT-0199]   Number of violations = 0.        pass 8 (stubborn tiles, about 20 min)
    Total wire length = 667981 um.    peak memory 24.6 GB

The three markers that passes 6 and 7 kept were on M3 at about (63.6-66.3,
79.6-80.8) um, one of them a short of a signal net to VDD and two at tree
nets of ``u_state_b``; the stubborn-tiles pass cleared them. With the banks
of a column two rows apart nothing was left at the banks' pins. No antenna
violation. Filler cells (22 s), the final report (6 min 23 s) and the GDS
followed. This is the first slice of the project routed to no marker.

.. image:: images/slice-run14-final.png
   :width: 300

The flow's final report on the extracted wires (both corners in one session,
which serves the slice, since it has no generated clock)::

    tns max -7479.3
    wns max -69.4        u_state_a/_9043_/ENA (a ring-state clock-gate enable)
    worst slack min -30.9    g_bank[3].u_bank.u_sram/u_ram/wd_in[34]

Setup lost 26.7 ps against the global-route estimate (-42.7 ps), the
ring-state clock-gate enables, bank write data and addresses and the
dequeue pipeline's bank requests being the worst; hold is the bank inputs
that run 13's repair had left (-35.0 ps estimate). Pins over the 320 ps
slew limit reach 379.6 ps (``u_compare/_3232_/A1``).

The views from the routed slice (``make views-vqm_slice FLOW_VARIANT=eco``)
have a clock tree path of 471.3-676.3 ps at SS, 353.2-510.6 ps at TT and
286.6-418.3 ps at FF (rise), up to 36 ps longer at its late end than the
global-route views that the top was laid out on.

Top: placement, tree and global route
-------------------------------------

Global placement 16 min 44 s, tree 6 min 39 s, global route 10 min 57 s
(4 threads). The global route ends without overflow (352,856 um; M4 8.2%
of its capacity, the most). The flow's repair at that stage runs with both
corners loaded, so its hold repair chased the false ``ctl_clk`` misses of
run 13 again (758 endpoints, -429.0 ps at ``u_axil.req_wdata[7]/SI``)
before the ECO sessions below.

Top: repair at global route, one corner a session
-------------------------------------------------

At SS alone (variant ``ecoss``): ``sliceskew``, ``repair_design``, setup
repair over every failing endpoint, hold repair, ``holdpins``, and the new
step ``setupdump``, which writes every endpoint's setup slack after the
legalization (9,467 endpoints)::

    u_slice_0: setup into -51.5, out of 128.3, hold into 184.0 ps; clock pin +104.1 ps with 4 buffers
    u_slice_1: setup into -53.5, out of 217.9, hold into 186.2 ps; clock pin +98.9 ps with 4 buffers
    u_slice_2: setup into -58.5, out of 122.1, hold into 203.5 ps; clock pin +102.2 ps with 4 buffers
    u_slice_3: setup into -44.1, out of 47.2, hold into 175.5 ps; clock pin +53.8 ps with 2 buffers
    worst slack max  -58.5 -> -12.7
    worst slack min -117.7 ->  +4.2     (47 cells added, 155 resized, 147 of them to a faster VT)

At FF alone (variant ``eco``), ``holdpins`` with ``VQM_HOLD_PIN_SETUP_FILE``
naming the SS session's slacks: a pin takes a delay cell only while its SS
slack, less 50 ps for each cell put on it, leaves 60 ps. Run 13's
fast-corner session without that limit had put 12 cells on pins that then
missed setup at SS by 73.1 ps. Here::

    worst slack min -35.3 -> -35.3 (FF)
    ECO: 18 delay cells on hold endpoints' own pins, 156 endpoints left for setup

The 156 are the AXI4 manager's read-data registers (128 of them
``u_axi_manager/r_data_q``), ``r_owed``, ``b_owed`` and a few more. Read
from ``r_data_q[59]``, global-route estimate::

    corner  port reference clock   capture clock   hold    SS setup of the same pin
    SS      910.4 ps               1019.2 ps       +4.2    +79.1
    FF      512.5 ps                601.1 ps       -35.3

The port budget counts ``m_axi_rdata``'s minimum input delay of 0 from the
mean register clock arrival (``at_mean_arrival``), and these registers,
behind the ``u_axi_manager`` clock gate and two tree levels of fanout 16 and
18, sit 89 to 109 ps after it at both corners. The SS hold repair put an
``HB4xp67`` on each path (105 ps at SS, 42 ps at FF); the 35 ps that FF
still needs would cost about 2.5 times as much at SS, more than the 79 ps
of setup that the same pin has there. So these misses need the registers'
clock earlier (the tree), not more delay cells.

Top detailed route
------------------

On 4 threads beside the slice's route (2 h 34 min), no antenna violation::

    [INFO DRT-0199]   Number of violations = 8935.     pass 0
    [INFO DRT-0199]   Number of violations = 1018.     pass 1
    [INFO DRT-0199]   Number of violations = 823.      pass 2
    [INFO DRT-0199]   Number of violations = 9.        pass 3
    [INFO DRT-0199]   Number of violations = 3.        passes 4 and 5
    [INFO DRT-0199]   Number of violations = 0.        pass 6
    Total wire length = 308102 um.

Filler cells and the final report followed; the merged GDS waits for the
slice's. The sign-off figures of the routed top: standard-cell area
3,773.9 um2 in a 149,320 um2 die, 308,100 um of wire, 20,354 timed
endpoints.

.. image:: images/top-run14-final.png
   :width: 600

Top timing on its routed database
---------------------------------

One corner a session on ``6_final.odb`` with the flow's extracted
``6_final.spef``, on the slice's global-route views above (ps)::

    corner  worst setup  TNS     worst hold
    SS      -9.7         -22.5   -27.5     u_regs/_2817_/ENA; u_axi_manager/r_data_q[59]/D
    FF      +205.2       0.0     -36.6     u_axi_manager/r_data_q[59]/D

Against the global-route estimate the extracted wires cost 3 ps of setup
(``u_regs/_2817_/ENA``, a clock-gate enable behind ``u_slice_0/cfg_rsp_valid``,
and two of the spill arbiter's ``masked_any`` bits) and 32 ps of hold at SS on
the read-data registers, whose clock wires the global-route estimate
undercounts. The flow's own two-corner final report reads ``ctl_clk``
setup -156.9 ps and hold -381.4 ps at FF, which are the false two-corner
figures of run 13; in a session at each corner alone ``ctl_clk`` has 135.0 ps
(SS) and 516.4 ps (FF) of setup.

Sign-off groups run ahead of the whole run (``signoff run
signoff/vqm_top.toml --only ...``, each with its own ``--out``):

- ``rtl`` passes: the top synthesized without FSM recoding matches its RTL
  (7 of 15,119 compare points rest on random cycles), so the pending row goes.
- ``crossings`` failed on 16 crossings from ``scan_in`` into the slices'
  scan inputs: the functional SDC cuts those paths for setup, so the search
  takes ``scan_in`` as asynchronous there. They are listed as a static
  crossing in the functional mode (not captured while ``scan_en`` is 0; the
  shift mode times them), and the group passes.
- ``clocks`` passes (the top's 91.0 ps clock slew of run 11 is gone with a
  buffer at each memory clock pin), so its pending rows go.
- ``electrical``: 30 pins over the 320 ps slew limit at SS, worst
  ``_1832_/Y`` at 386.6 ps, on wires that the global-route estimate
  under-read; listed.
- ``placement``, ``grid``, ``routing``, ``structure``, ``sdc``,
  ``constrained``, ``exceptions`` pass; ``antenna`` is not applicable (the kit
  has no antenna rules).

Slice names and its whole sign-off run
--------------------------------------

The first whole slice run (``signoff run signoff/vqm_slice.toml -D
variant=eco --record``) could not read the final netlist::

    ERROR: Cannot add cell `\u_config/clkbal10420' because a signal with the same name was already created

The clock-balance step (``flow/scripts/clock_balance.tcl``) gives its
buffers and their nets one name stem, and in this slice 117 nets came out
with their buffer's name, so ``rtl``, ``structure``, ``crossings``, ``equiv``,
``power`` and ``ir`` stopped and ``parasitics`` found those 117 nets without
wires. A new step after the final stage (``make names-LEVEL``,
``flow/scripts/rename_clashes.tcl``) renames such nets on the final
database and writes the netlist, DEF and extracted SPEF again; cells, wires
and GDS stay as they are. Yosys refuses the old netlist and reads the
renamed one. The first run was stopped after 25 minutes and the whole run
made again on the renamed database (``build/signoff/slice``, 32 minutes)::

    SIGNOFF FAIL vqm_slice (not signed off): 20 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``routing``, ``drc`` and ``lvs`` failed only on their pending rows, since
nothing fails under them any more (run 11 had 38,285 markers, 11 DRC rules
broken and 1,422 shorts); the rows are gone. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -69.3 ps at SS (``u_state_a/g_ring[0].seg_n[8]`` to the
       ring-state clock-gate enable ``u_state_a/_9043_/ENA``; 455 of 19,144
       endpoints, TNS -7.45 ns); hold -30.9 ps at FF and -11.8 ps at TT on
       bank write data (29 endpoints); SS hold met
   * - electrical
     - 104 pins over the 320 ps slew limit at SS, worst
       ``u_compare/_3232_/A1`` at 379.6 ps
   * - clocks
     - 135 of 744 port registers more than 46.9 ps from the mean clock
       arrival at SS (68.8 ps worst); clock slew 97.6 ps at TT at 11 of
       9,270 clock pins
   * - ir
     - 0.397% on VDD (2.78 mV) and 0.363% on VSS at the banks, against 0.3%
       (estimate, typical-only memory models; 43.3 mW at full load)

``bench``, ``coverage``, ``mutants``, ``gatesim`` (24 of 24), ``rtl``, ``equiv``,
``power``, ``grid``, ``macros``, ``placement``, ``parasitics``, ``corners``,
``sdc``, ``constrained``, ``exceptions`` and ``crossings`` pass.

Flat timing
-----------

``make flat-timing`` on both levels' final netlists, the top's SPEF and the
slice's SPEF on each of the four copies (ps)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow      -69.269   -29805.848    -27.101    -1680.858
    func   fast      187.844        0.000    -30.904    -3802.019
    shift  slow     4402.710        0.000   -122.895    -6110.584
    shift  fast     4618.072        0.000    -77.542    -7158.239

The functional figures are the slice's own paths (four copies) and the
top's AXI4 read-data registers; it fails, and stands in the pending list.

Top sign-off
------------

The top's whole run (``signoff run signoff/vqm_top.toml -D variant=eco -D
slice_variant=eco --record``, ``build/signoff/top``) was started beside the
slice's, on the routed slice's views, so its ``power`` and ``ir`` found no
slice report yet and stopped; they and ``levels`` were run again with
``--only`` once the slice's run had ended (``build/signoff/top-fix``).
The whole run ended (77 minutes)::

    SIGNOFF FAIL vqm_top (not signed off): 20 passed; failed: power, drc, lvs; open: macros, ir, slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

``drc`` (308 of 1,540 windows drawn; run 11 had 15 rules broken) and ``lvs``
failed only on pending rows with nothing left under them, which are gone,
and ``power`` passes in the rerun. ``goals`` are the three throughput goals
of the current RTL (0.665, 0.965, 2.672). In detail:

- pass: ``rtl`` (the RTL match of run 11's open row), ``equiv``,
  ``structure``, ``crossings`` (with the scan-input entry above),
  ``gatesim`` (24 of 24), ``mutants``, ``coverage``, ``clocks``, ``lvs``
  (run 11 had 5 shorts in the merged GDS), ``routing``, ``placement``,
  ``grid``, ``corners``, ``sdc``, ``constrained``, ``exceptions``,
  ``power`` (3 of 3 in the rerun, 210.4 mW).
- open: ``slack`` (setup -10.4 ps at SS, 3 endpoints, on the routed slice's views; hold -37.6 / -35.3 /
  -33.7 ps at SS / TT / FF on the AXI4 read-data registers; shift hold
  -134.1 ps at SS on scan flops' D pins), ``electrical`` (30 pins over the
  slew limit), ``macros`` (the routed slice's LEF differs from the one the
  top was laid out with in 12 items, the implant-layer obstructions among
  them), ``ir`` (VDD 2.369%, 16.6 mV at the spill staging buffer
  ``u_spill_buf/u_regfile`` against 2.1%; VSS meets; estimate),
  ``levels`` (the slice's run says FAIL).

Project checks
--------------

``make check-targets`` on both final databases, netlists and extracted
SPEF (standard cells; memories left out of the ratios, typical-only models,
so estimates)::

    run        window ns              cells mW       seq      comb     clock
    idle        2470.517-4344.517       7.9444    1.7448    1.5919    4.6086
    one_slice   2669.161-4543.161      27.3997    6.0408   10.5016   10.8583
    full_load  10418.151-12292.151     97.1403   22.8076   40.5313   33.8080
    idle / full_load = 8.2% (target at most 15%)
    one_slice / full_load = 28.2% (target at most 40%)
    flops behind a clock gate: 40189 of 41354, 97.2% (target at least 90%)
    SLVT over the top and 4 slice copies: 52372 of 247666 cells, 21.1% (target at most 25%)
    PASS: none of 21 memory enables asserted in the idle run
    core 116.640 x 174.420 um, utilization 55.7%, aspect 1.495      (slice)
    core 544.320 x 271.080 um, utilization 62.2%, aspect 0.498      (top)

All pass. The slice's utilization on its final database is 55.7% against
54% -2/+6 (61.5% in run 11), so its pending row goes. ``scan-shift``,
``sim4`` and ``sim-random-starts`` were not run on run 14's netlists.
