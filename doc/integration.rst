Integration notes
=================

These notes are for the chip team that places ``vqm_top`` between the
compute fabric and the memory NoC. The behaviour at the ports is in the
interface specification; this page covers what the surroundings must
provide.

The physical figures come from the last routed databases, run 15's top on
run 14's slice. Both runs predate the RTL freeze at commit 5007ca0, so they
describe the RTL of the first freeze (see Known limits).

Clocks
------

* ``core_clk`` is the memory controller's clock, 1.067 GHz (0.937 ns), so
  spill and fill cross no clock domain on the AXI4 port.
* ``ctl_clk`` is made inside the block by a clock gate on ``core_clk`` that
  sits beside the clock root. A pin register with no reset samples
  ``ctl_clk_en`` at every ``core_clk`` edge and drives the gate's enable, and
  the gate passes the ``core_clk`` pulse that follows an edge at which the
  register took a 1.
* The system clock controller drives ``ctl_clk_en``. It must alternate every
  ``core_clk`` cycle and be high in the cycle that ends one ``core_clk``
  period before each rising edge of the AXI4-Lite manager's 533 MHz clock.
  ``ctl_clk`` then rises on the same ``core_clk`` edges as that clock. The
  AXI4-Lite manager and interconnect must run on it.
* In the constraints ``ctl_clk`` is a generated clock on the gate's output
  (``-edges {1 2 5}``). It rises with ``core_clk``, falls half a
  ``core_clk`` period later and repeats every 1,874 ps.
* No reset reaches the ``ctl_clk_en`` register, so ``ctl_clk`` runs as soon
  as ``core_clk`` and ``ctl_clk_en`` do, and a reset never stops or moves it.
  ``ctl_clk_en`` must alternate through the power-up reset, because
  ``ctl_rst_n`` is sampled on ``ctl_clk``.
* In test mode the divider gate is held open and the whole design shifts and
  captures on ``core_clk`` (``scan_clk``, 10 ns).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the top's own
registers, with the memories and slices left out. The chip's clock tree
should treat the ``core_clk`` pin as a sink with that insertion delay, so
that the flops on the far side of each port are clocked at the block's mean
arrival. Any difference moves the port budgets by the same amount.

The means below are sign-off's own figures from run 15's whole run (its
``clocks`` check). The ranges were read in an OpenROAD session on run 15's
final database and SPEF with ``constraints/vqm_top.func.sdc``, one corner a
session on one thread, as the arrival of the rising edge at each clock pin.
The session's own mean of the top's registers agrees with sign-off's to
0.1 ps. Nominal ranges have the SDC's derates unset. Derated ranges keep
them (0.95 early and 1.05 late, 0.90 and 1.10 on the memories). Times are in
ps from the ``core_clk`` pin, driven by the BUFx4 that the SDC sets.

.. list-table:: Clock arrival, run 15's top on run 14's slice (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - TT
     - FF
   * - Top's registers on ``core_clk``, mean
     - 4,150
     - 862.9
     - 642.2
     - 518.2
   * - the same, nominal
     -
     - 791.5 to 924.2
     - 589.2 to 685.9
     - 475.8 to 551.9
   * - the same, derated
     -
     - 751.9 to 970.4
     - 559.7 to 720.2
     - 452.0 to 579.5
   * - Top's registers on ``ctl_clk``, mean
     - 124
     - 871.7
     - 648.6
     - 523.4
   * - the same, nominal
     -
     - 849.6 to 890.4
     - 632.7 to 661.8
     - 511.0 to 533.3
   * - Memory clock pins, nominal
     - 5
     - 981.3 to 1024.6
     - 732.2 to 764.5
     - 592.0 to 618.2
   * - Slice clock pins, nominal
     - 4
     - 266.4 to 313.6
     - 195.7 to 232.6
     - 156.2 to 186.9
   * - Slice's own tree, mean (run 14)
     - 9,270 a slice
     - 565.5
     - 423.4
     - 344.0
   * - Slice's own tree, derated (run 14)
     -
     - 471.3 to 676.3
     - 353.2 to 510.6
     - 286.6 to 418.4

The slice's own tree is measured from its ``core_clk`` pin. Its mean is from
run 14's whole sign-off run of the slice, and its derated range is the clock
tree path of run 14's slice timing models (``make views-vqm_slice``). A slice
register therefore arrives at about 858 ps at SS (292.2 ps to the pin on
average, then 565.5 ps), 640 ps at TT and 518 ps at FF, close to the top's
own mean.

* Without derates the top's ``core_clk`` registers spread over 132.7 ps at
  SS, 96.7 ps at TT and 76.1 ps at FF. The earliest are the AXI4 read
  channel's registers, which are clocked ahead on purpose (Port budgets).
  Without them the spread is 125.3, 90.4 and 70.6 ps.
* Sign-off held every port register within 13.7 ps of the mean at SS on
  ``core_clk`` (242 registers) and within 10.0 ps on ``ctl_clk`` (107),
  against 46.9 and 93.7 ps. The worst clock slew at TT was 45.2 ps against
  60 ps.
* ``ctl_clk`` is balanced as a branch of the ``core_clk`` tree. Its registers'
  mean is 8.8 ps after the ``core_clk`` mean at SS.

Resets
------

Both resets are synchronous and active low. The block has no reset
synchronizer. Each reset pin is taken by a single pin register
(``rtl/vqm_reset.v``), because the kit's scan flops have no asynchronous
reset. The chip's reset controller must therefore assert and release
``core_rst_n`` synchronously to ``core_clk`` and ``ctl_rst_n`` synchronously
to ``ctl_clk``, within the budgets in the table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sampled on
     - Minimum length
     - Budget at the pin
   * - ``core_rst_n`` alone
     - ``core_clk``
     - 16 ``core_clk`` cycles
     - 469 ps on ``core_clk``
   * - ``ctl_rst_n`` alone
     - ``ctl_clk``
     - 8 ``ctl_clk`` cycles
     - 937 ps on ``ctl_clk``
   * - Both together (power-up)
     -
     - 16 ``core_clk`` cycles, overlapping, after the clocks start
     -

* Power-up: hold ``core_rst_n`` and ``ctl_rst_n`` low together, and reset
  the AXI4 interconnect port of the block at the same time. This is the only
  start that clears the AXI4 drain state, which is reset one ``core_clk``
  edge after both pin registers hold a 0.
* ``core_rst_n`` alone may be asserted with AXI4 traffic outstanding. The
  block finishes or drops every outstanding transaction itself and holds its
  core side in reset until the drain ends, with no time-out, so the NoC must
  keep serving the port. Software sees AXI4-Lite stall until the drain
  ends.
* ``ctl_rst_n`` alone must be applied together with a reset of the AXI4-Lite
  manager, because an access in progress gets no response.

The lengths are the interface specification's and are what the testbench's
``resets`` run applies. The RTL needs fewer cycles. The core reset passes the
pin register, the drain hold and two more stages. Counting the edge at which
the pin register takes the 0 as the first, the engine, the register block and
the slices see their reset low after the fourth ``core_clk`` edge, and the
slices' ring state is cleared at the sixth. The AXI4-Lite subordinate is
reset by its pin register's output directly.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock
arrival of the top's registers (``set_input_delay`` and
``set_output_delay`` with ``at_mean_arrival``, from the SDCs in
``constraints/``). The block's own share of a path is the period less the
budget and the 30 ps setup uncertainty. Every input is driven by a
``BUFx4_ASAP7_75t_R``. ``signoff/vqm_top.limits.toml`` sets the same budgets
under its ``[[timing.port]]`` entries, with the control and scan pins and the
whole shift mode at half a period.

.. list-table:: Budgets at the top's pins (ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Mode and clock
     - Input, max / min
     - Output, max / min
     - Load
   * - Fabric, north edge
     - ``enq_valid``, ``enq_ring``, ``enq_data``, ``deq_valid``,
       ``deq_ring`` in; ``enq_ready``, ``enq_full``, ``deq_ready``,
       ``deq_rsp_*``, ``deq_avail`` out
     - func, ``core_clk``
     - 330 / 0
     - 330 / 0
     - 4 fF
   * - AXI4 manager, south edge
     - ``m_axi_*``
     - func, ``core_clk``
     - 515 / 0
     - 515 / 0
     - 10 fF
   * - AXI4-Lite subordinate, south edge
     - ``s_axil_*``
     - func, ``ctl_clk``
     - 845 / 0
     - 845 / 0
     - 10 fF
   * - AXI4-Lite reset
     - ``ctl_rst_n``
     - func, ``ctl_clk``
     - 937 / 0
     -
     -
   * - Alarms, south edge
     - ``alarm_*``
     - func, ``core_clk``
     -
     - 470 / 0
     - 10 fF
   * - Clock phase, reset and test
     - ``ctl_clk_en``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - func, ``core_clk``
     - 469 / 0
     -
     -
   * - Scan
     - ``scan_in``, ``scan_out``
     - func, ``core_clk``
     - 469 / 0, hold only
     - 469 / 0, hold only
     - 10 fF
   * - Every port
     - all but ``core_clk``
     - shift, ``scan_clk`` (10 ns on ``core_clk``)
     - 5000 / 0
     - 5000 / 0
     - 10 fF

* In the functional mode ``scan_en`` and ``test_mode`` are held at 0. The
  setup of the paths from ``scan_in`` and to ``scan_out`` is cut there by
  name, because a slice's timing model keeps its scan arcs in every mode.
  Those ports keep their hold checks, and the shift mode times both.
* The AXI4 read channel's registers (``r_data_q``, ``r_last_q``,
  ``r_resp_q``, ``read_done_id``) are clocked ahead of the mean on purpose,
  so that their hold at the ``m_axi_r*`` pins can be met at FF. Their budget
  still counts from the mean (``[[timing.offset]]`` in
  ``signoff/vqm_top.toml``). In run 15 the earliest of them arrives 42.1 ps
  ahead of the mean at FF without derates.
* Run 15 met setup on every port in both modes. Its hold misses at ports
  are listed under Known limits.

AXI4 port
---------

* The block issues only INCR bursts of 4 beats of 16 bytes, aligned to 64
  bytes, inside a 128 KiB spill window that software places with
  ``SPILL_BASE_LO`` and ``SPILL_BASE_HI``. The window is aligned to 128 KiB
  and must be memory that nothing else writes.
* Writes use ID 0 and must complete in order, as AXI4 requires for one ID.
  Reads use IDs 0 to 15 and may complete in any order and interleaved. At
  most 16 writes and 16 reads are outstanding.
* ``m_axi_bready`` is always high. ``m_axi_rready`` is high in every other
  cycle while a read is outstanding, and in every cycle of the reset drain.
* The optional signals (lock, cache, prot, qos, region, user) are not
  present at the block. The interconnect supplies its defaults (normal,
  non-secure data access, non-cacheable is acceptable).

Fabric side
-----------

* Each slice takes at most one enqueue and one dequeue a cycle. The response
  channel has no ready, so the fabric must take every response.
* A fabric that sends an enqueue to ring ``r`` only when ``enq_full[r]`` was
  low in the previous cycle never loses a word.
* An empty dequeue response means "retry later". ``deq_avail`` tells which
  rings have a word readable on chip.

Software sequence
-----------------

#. After reset, program ``SPILL_BASE_LO`` and ``SPILL_BASE_HI``.
#. For each ring in use write ``BASE``, ``SIZE`` and ``SPLIT`` (regions of one
   slice must not overlap and must fit in 1024 words), then ``HWM`` and
   ``LWM``.
#. Set ``ENGINE_CTRL`` to enable spill and fill.
#. On an alarm, read ``ALARM_STATUS``, ``ECC_COUNT`` and ``FILL_STOPPED``,
   then clear the status by writing ones. A ring with stopped fills is
   recovered by a geometry write, which discards its contents.

Test mode and scan chains
-------------------------

Every flop of both levels is a scan flop on one of 20 chains, and every
chain shifts on ``core_clk``. Shift mode holds ``scan_en`` and
``test_mode`` at 1. ``scan_en`` selects ``SI`` in every flop and opens every
clock gate, and ``test_mode`` opens the ``ctl_clk`` gate. The shift clock
(``scan_clk``) is 100 MHz on the ``core_clk`` pin. All scan and test pins
are on the south edge, east of ``core_clk``.

The flow swaps every flop for its scan twin after the floorplan
(``flow/scripts/scan_swap.tcl``) and stitches the chains by location from
the placement (``flow/scripts/scan_stitch.tcl``), four a level. The chains'
members and order therefore change with each layout, and test patterns must
be made from the delivered netlist. Every stage inverts (``SDFH`` has only
``QN``), so a chain of odd length delivers its data inverted.

.. list-table:: Scan chains, run 15's top on run 14's slice
   :header-rows: 1

   * - Chains
     - Ports
     - Flops in
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8, 12
     - ``scan_in[4s]``, ``scan_out[4s]``
     - slice ``s``
     - 2,317
     - inverted
   * - 1, 5, 9, 13
     - ``scan_in[4s+1]``, ``scan_out[4s+1]``
     - slice ``s``
     - 2,318
     - true
   * - 2, 6, 10, 14
     - ``scan_in[4s+2]``, ``scan_out[4s+2]``
     - slice ``s``
     - 2,317
     - inverted
   * - 3, 7, 11, 15
     - ``scan_in[4s+3]``, ``scan_out[4s+3]``
     - slice ``s``
     - 2,318
     - true
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - top
     - 1,068
     - true
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - top
     - 1,069
     - inverted
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - top
     - 1,068
     - true
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - top
     - 1,069
     - inverted

That is 41,354 flops, 9,270 in each slice and 4,274 in the top, and a load
takes 2,318 shift cycles. The lengths were traced from ``scan_in`` to
``scan_out`` on the final netlists by ``make scan-shift-vqm_top`` in run 15's
project checks, which then shifted 10,126 bits through all 20 chains with
no error. The flow's stitch reports of both runs (``scan_chains.rpt``) give
the same lengths.

* The memories have no test port and are not on any chain.
* No mode of its own constrains capture (``scan_en`` at 0 with
  ``test_mode`` at 1). The SDCs cover the functional and shift modes only,
  so at-speed capture is not timed.
* No test patterns have been generated, so the fault coverage is not known.

Supplies, bumps and layers
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal. The
top's grid takes the bump current on an M8 and M9 mesh over the whole die
and passes it down through M7 to the slices' M6 supply pins and to the top's
own straps and rails.

.. list-table:: Supply pins of the top's abstract (run 15)
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shapes
   * - ``VDD``
     - POWER
     - M9
     - 87 straps, 1.6 um wide, from y = 1.071 to 272.169 um
   * - ``VSS``
     - GROUND
     - M9
     - 88 straps, 1.6 um wide, from y = 1.071 to 272.169 um

The M9 straps run north to south, ``VDD`` and ``VSS`` alternating every
3.125 um (6.25 um a pair), and the M8 straps run east to west at the same
pitch (``flow/scripts/pdn_top.tcl``). The abstract is the one that
``make handoff`` wrote from run 15's final database.

Bumps stand on a 50 um checkerboard centred on the die, each on a 16 um pad
(``flow/scripts/bump_grid.tcl``). On run 15's die of 546.48 x 273.24 um the
bump centres are at x = 23.24 + 50i um (i = 0 to 10) and y = 36.62 + 50j um
(j = 0 to 4). A bump is ``VDD`` where i + j is even, so the south-west bump
is ``VDD``, and there are 28 ``VDD`` and 27 ``VSS`` bumps. Each pad covers
three M9 straps of its own net, and sign-off feeds each bump at four points
on each of them (336 ``VDD`` and 324 ``VSS`` points under ``[power]`` in
``signoff/vqm_top.toml``, written by ``make bump-sources``). The map follows
the die, so a die of another size moves every bump, and ``make
bump-sources`` must be run again on it.

In run 15's whole sign-off run the static drop at full load was 2.004% on
``VDD`` and 1.795% on ``VSS`` (14.0 and 12.6 mV at the staging buffers)
against the top's share of 2.1%, at the 210.7 mW that sign-off's power
check gives for the full-load run at TT. Both figures are estimates, because
the memories have typical-only models and count at their specified power. The slice's own drop (run 14: 0.397% on
``VDD``, 0.363% on ``VSS``, against 0.3%) is still open.

.. list-table:: Layers of the top
   :header-rows: 1

   * - Layer
     - Signals
     - Supply
   * - M1
     - cell pins only
     - rails on every row
   * - M2
     - yes
     - rails on every row
   * - M3, M4
     - yes
     - none
   * - M5
     - yes, and every signal pin
     - straps every 5.4 um (2.7 um over the memories)
   * - M6
     - yes
     - straps every 5.4 um (2.7 um over the memories), the slices' supply
       pins
   * - M7
     - yes, the highest routing layer
     - a pair every 10.8 um over the whole block (2.7 um over the memories)
   * - M8
     - no
     - mesh, east to west
   * - M9
     - no
     - mesh, north to south, the supply pins

The top's signals are routed up to M7 (``MAX_ROUTING_LAYER`` in
``flow/vqm_top/config.mk``), and sign-off found no net above M7 in run 15.
The abstract obstructs M1 to M9 from x = 1.08 to 545.424 um over the full
height, so the block leaves no routing layer free above it. Chip-level
signals must go around it, and the chip reaches it only through its 1,439
signal pins on the north and south edges and its bumps.

Hand-off views
--------------

``make handoff HANDOFF_RUN=<run>`` collects the views of both levels into
``build/handoff/`` from the final databases that ``make signoff`` leaves
(``eco`` variant of each level). When the levels come from different runs,
``HANDOFF_SLICE_RUN`` and ``HANDOFF_TOP_RUN`` name them. Nothing in that
folder is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``vqm_slice/vqm_slice.lef``
     - abstract of the slice, occupied layers bloated
     - the slice's views (``make views-vqm_slice``), copied
   * - ``vqm_slice/vqm_slice_{slow,typical,fast}.lib``
     - timing model at SS, TT and FF
     - the slice's views, copied
   * - ``vqm_slice/vqm_slice.gds``, ``.spef``
     - layout and extracted parasitics
     - the slice's final database, copied
   * - ``vqm_top/vqm_top.gds``
     - merged layout of the top, four slices included
     - the top's final GDS, copied once checked
   * - ``vqm_top/vqm_top.lef``
     - abstract of the top
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``vqm_top/vqm_top_{slow,typical,fast}.lib``
     - timing model of the top at SS, TT and FF
     - ``write_timing_model`` on the slices' models
   * - ``<level>/<level>.v``
     - logical netlist, without filler, tap and decap cells
     - ``write_verilog -remove_cells``
   * - ``<level>/<level>.phys.v``
     - netlist with every physical cell and the supply pins
     - ``write_verilog -include_pwr_gnd``
   * - ``vqm_top/vqm_top.spef``
     - extracted parasitics of the top
     - the top's final database, copied
   * - ``vqm_top/vqm_top.{func,shift}.sdc``
     - constraints of each mode at the top's pins
     - ``scripts/handoff_sdc.py``
   * - ``MANIFEST.csv``
     - every file above with its level, view, corner, mode, run, commit,
       size and SHA-256
     - ``scripts/handoff_manifest.py``

Each timing model is written in an OpenROAD session of its own corner, from
the level's flow SDC with ``scan_en`` and ``test_mode`` free and without
input drivers, so that every arc exists and no driver is folded into it.
The slice's views made by ``make views-vqm_slice`` already meet this and are
copied; ``make handoff`` stops if one of their SDCs sets a driving cell. The
clock tree path of each model is the least and greatest clock arrival at a
register of the level, a slice's register counted through its own model.
The memories have typical views only, so every model rests on them and is
an estimate in its memory paths.

The top's GDS is checked with KLayout before it is copied: the slice cell
must hold its own layout and be placed four times. The three memory macros
are empty cells, because the kit has no layout for them, and are replaced by
the memory vendor's cells at integration.

The SDC copies are ``constraints/vqm_top.func.sdc`` and ``vqm_top.shift.sdc``
with these changes:

* the sourcing of the sign-off helper is removed, and each port budget names
  its reference register directly (``-clock core_clk -reference_pin ...``).
  The register is the one the helper picks on the final database at SS, TT
  and FF, so every budget still counts from the mean clock arrival of the
  block's registers,
* the ``VQM_VIEWS`` condition around ``set_driving_cell`` is removed, and the
  BUFx4 driver that the block was signed off with stays,
* every ``set_timing_derate`` is removed. The block's derates, the 10% on
  the typical-only memories included, are inside the timing models. An
  integration that times the netlists flat must apply them again.

ctl_clk stays a generated clock on the block's internal gate output, so the
copies need the netlist. With the timing models there is no ctl_clk pin and
no AXI4-Lite arc (below).

Model check
~~~~~~~~~~~

``make check-handoff`` compares each model with an OpenSTA session of the
same level's netlist and SPEF at the model's corner, under the SDC the model
was written with (``scripts/check_liberty_model.py``,
``flow/scripts/check_liberty_model.tcl``). At the top the four slices are
linked to the slice's netlist, with the slice's SPEF on each copy. The
session computes each figure the way ``write_timing_model`` does:

* clock tree path: the least and greatest arrival at a register clock pin,
  rise and fall,
* setup and hold of each input, rise and fall: the data delay from the port
  at time 0, the capturing clock's latency and the check's own time, the
  worst over every endpoint of each clock,
* clock to output, rise and fall: the latest and the earliest arrival at the
  port from the launching clock edge. The model has one table for both, read
  at the port's ``set_load``.

The tolerance is 5 ps, under the 8 ps hold uncertainty of every clock of the
block, so that a model error can't exceed the margin meant to cover it.
The slice is checked on every port. The top is checked on every scalar port
and on every 16th bit and the last bit of each bus. A figure outside the
tolerance, an arc without a flat path, a flat path without an arc, a path
through the block, a driver with loads but no parasitics, an unreadable line
of the model or of the figures and a session that fails are all failures.
``make check-handoff-selftest`` shows the comparison failing on the cases in
``tests/cases/liberty_model/`` (one arc moved by 12 ps, a port without its
arcs, a file cut short) and passing on their sound twin.

We ran both targets on run 14's slice and run 15's top (``make handoff
HANDOFF_SLICE_RUN=run14 HANDOFF_TOP_RUN=run15``, 5 min 26 s on 2 threads,
18 files in the manifest). The slice's models fail the check at every
corner. Worst difference, model less flat, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree path
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
   * - SS
     - 0.0
     - -46.3
     - -41.2
     - -117.7
     - +90.0
   * - TT
     - 0.0
     - -35.7
     - -29.6
     - -79.7
     - +62.1
   * - FF
     - 0.0
     - -30.0
     - -24.0
     - -59.1
     - +46.6

Every setup and hold figure of the slice misses by about the same amount
(at SS, median -36 ps), and always in the optimistic direction. The model's
capturing clock latency sits midway between the early and the late arrival
(``cfg_req_reg[0]`` at SS: 538 ps against 505 ps early and 571.5 ps late), so
the model leaves out the cell and net derates on the slice's own tree.
Clock to output misses more on long output wires (``spill_word_data[1]``),
because the model's load axis drops the wire inside the slice, and its
single table stands for the earliest arrival as well. The top's model has no
arc on any AXI4-Lite port or on ``ctl_rst_n``, because ``write_timing_model``
relates checks only to a clock defined on a port and ctl_clk is defined on
the divider gate. The top's check sessions were stopped before they gave
figures, so the top's model is unchecked.

Known limits
------------

* Neither level is signed off. The misses stand in ``signoff/pending`` with
  their figures, and the main ones are in the README's open items.
* Run 14's slice and run 15's top were laid out from the RTL of the first
  freeze (252c5e4), before the RTL was frozen again at 5007ca0 with 32
  descriptor slots a ring, two requests out per slice and every AXI4 and
  AXI4-Lite input registered at the pin. Every physical figure on this page
  (clock arrivals, chain lengths, die size and bump map, pins, views)
  describes that earlier RTL. The late RTL's slice was laid out at 54%
  through its first detailed-route pass (run 17), and a top at 2:1 on those
  slices stopped in its tree step, so no view of the frozen RTL exists.
* In run 15 the paths from ``m_axi_awready`` to the AXI4 response counters
  missed hold by 17.7, 21.0 and 24.9 ps at SS, TT and FF, and in the shift
  mode ``s_axil_wdata`` to the AXI4-Lite registers' ``D`` pins missed by
  74.4, 57.1 and 50.2 ps. The pin registers of the frozen RTL are meant to
  remove both, which only a new layout can show.
* At full load slice 0 takes 0.900 enqueues and dequeues a cycle while
  spill and fill stream to it, against 1.0 (bench ``full_load`` at
  9d86d8e), because its dequeue port is held not ready in 322 of 3,222
  cycles. Slices 1 to 3 reach 1.000.
* The memories are abstracts. Their cells in both GDS files are empty,
  because the kit has no layout for them, and the memory vendor's cells
  replace them at integration. Sign-off's DRC and LVS took them as black
  boxes. DRC ran its deck on a sample of windows (308 of 1,540 at the top,
  44 of 216 in the slice). The kit has no LVS deck, so LVS traced metal and
  vias to the cells' pins without extracting devices, and at the top it
  traced the slice to its pins only.
* The memories have typical Liberty views only and carry a 10% derate in
  every corner. Every timing, power and IR figure that rests on them is an
  estimate, the hand-off timing models included.
* The slice's timing models fail their check against flat timing at every
  corner (Model check, above), and the top's models were not checked.
* Sign-off's equivalence check compared the netlists with ``scan_en`` and
  ``test_mode`` at 0 only. The chains are covered by the project's scan shift
  simulation, and capture is not timed (Test mode and scan chains).
