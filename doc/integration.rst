Integration notes
=================

These notes are for the chip team that places ``vqm_top`` between the
compute fabric and the memory NoC. The behaviour at the ports is in the
interface specification; this page covers what the surroundings must
provide.

The physical figures and the hand-off views come from run 20's routed
databases, the slice ``s18d`` (114.912 x 170.1 um) and the top ``t20``
(530.928 x 265.68 um), both synthesized from the RTL frozen at commit
5007ca0. The RTL has since moved to c06499a, which changes the slice's
logic but not its behaviour, and neither level is signed off (Known
limits). A figure that run 20 does not have is marked with the run it
comes from.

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

The figure to balance to is the mean at SS, 877.9 ps from the ``core_clk``
pin, because setup is signed off at SS. The chip's clock tree tool should
take it as the insertion delay of the ``core_clk`` pin. The clock tree path
in the Liberty models is not this figure (Hand-off views), and a tool that
balances to it moves the budgets. At TT and FF the mean is 652.8 and
525.6 ps. Where the chip's tree lands away from these at a corner, the
budgets at that corner move by the difference.

The means below are sign-off's own figures from run 20's whole runs (its
``clocks`` check on ``t20`` and ``s18d``). The ranges at the top were read
in OpenSTA sessions on the hand-off netlist and SPEF of ``t20``, with the
delivered ``vqm_top.func.sdc`` and ``set_propagated_clock``, the slices as
their delivered models, one corner a session on one thread (about 30 s and
580 MB each), as the arrival of the rising edge at each clock pin. No
report of the flow or of sign-off gives these ranges. A nominal range runs
from the earliest early arrival to the latest late arrival with no derate
set. The two arrivals of a register differ even so, by 12 ps at FF to
25 ps at SS on average, because the kit's Liberty pins carry capacitance
ranges and the early analysis takes their lower ends. Derated ranges add
the derates of ``constraints/vqm_top.func.sdc`` (0.95 early and 1.05 late,
0.90 and 1.10 on the memories). Times are in ps from the ``core_clk`` pin,
driven by the BUFx4 that the SDC sets.

.. list-table:: Clock arrival, run 20 (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - TT
     - FF
   * - Top's registers on ``core_clk``, mean
     - 4,675
     - 877.9
     - 652.8
     - 525.6
   * - the same, nominal
     -
     - 799.6 to 1,024.7
     - 594.4 to 761.6
     - 478.5 to 613.2
   * - the same, derated
     -
     - 759.7 to 1,075.9
     - 564.7 to 799.7
     - 454.6 to 643.8
   * - Top's registers on ``ctl_clk``, mean
     - 199
     - 875.7
     - 650.5
     - 523.9
   * - the same, nominal
     -
     - 856.3 to 906.5
     - 637.4 to 673.1
     - 514.3 to 541.7
   * - Memory clock pins, nominal
     - 5
     - 976.4 to 1,010.0
     - 728.2 to 752.6
     - 588.4 to 607.4
   * - Slice clock pins, nominal
     - 4
     - 283.6 to 347.6
     - 210.9 to 256.6
     - 169.9 to 205.4
   * - Slice's own tree, mean
     - 9,763 a slice
     - 587.5
     - 435.9
     - 350.7
   * - Slice's own tree, derated
     -
     - 466.1 to 715.9
     - 348.5 to 530.4
     - 281.8 to 429.2

The slice's own tree is measured from its ``core_clk`` pin. Its mean is from
the whole sign-off run of ``s18d``, and its derated range is the clock tree
path of the slice's delivered timing models, from the latency reports of
its views (``build/vqm_slice/views-s18d-ho/vqm_slice_<corner>.latency.rpt``).
A slice register therefore arrives at about 900 ps at SS (312 ps to the pin
on average, then 587.5 ps), 668 ps at TT and 537 ps at FF, 12 to 22 ps
after the top's own mean.

* Without derates the top's ``core_clk`` registers spread over 225.1 ps at
  SS, 167.2 ps at TT and 134.7 ps at FF. The earliest are the AXI4 read
  channel's registers, which are clocked ahead on purpose (Port budgets).
  Without them the spread is 213.6, 157.0 and 124.5 ps. The latest at SS
  are two registers well after the rest, the descriptor decoder's
  ``u_desc_table/u_dec.corrected`` (1,024.7 ps) and
  ``u_engine_fill/lookup_slot[5]`` (990.9 ps). Every other register arrives
  by 948.2 ps.
* Sign-off held the top's port registers on ``core_clk`` within 46.85 ps of
  the mean at TT and FF (219 registers, worst 42.7 and 32.7 ps), but at SS
  3 of them are further off, the worst ``u_regs/alarm_bus_error`` 58.9 ps
  early. On ``ctl_clk`` all 111 lie within 9.6 ps, against 93.7 ps. The 135
  AXI4 read channel registers are not held to the mean. In the slice 181
  of 917 port registers are more than 46.85 ps off at SS (``enq_ring_q[2]``
  85.2 ps early), 27 at TT and 21 at FF. The worst clock slew at TT is
  39.3 ps at the top and 54.4 ps in the slice, against 60 ps.
* ``ctl_clk`` is balanced as a branch of the ``core_clk`` tree. Its registers'
  mean is 2.2 ps before the ``core_clk`` mean at SS.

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
  ``signoff/vqm_top.toml``). In run 20 the earliest of them
  (``r_data_q[29]``) arrives 47.1 ps ahead of the mean at FF without
  derates, by its early arrival (Insertion delay and skew).
* Run 20's sign-off of the top missed setup at SS on 26 endpoints. Twenty
  are fabric inputs into a slice's ``enq_ring`` and ``enq_valid`` pins, the
  worst ``enq_ring[14]`` into ``u_slice_2`` at -56.6 ps. Four are AXI4 read
  and response inputs into their pin registers, by at most 2.3 ps
  (``m_axi_rdata[51]``), and two are internal clock-gate enables. Setup is
  met at TT and FF and in the shift mode. On the fabric ports and the scan
  ports of chains 0 to 15 the path starts or ends inside a slice, where
  sign-off timed the slice's Liberty model as the flow writes it, without
  derates. On run 20's slice that
  model is optimistic by up to 50.7 ps in setup, 43.0 ps in hold and
  36.1 ps in clock to output at SS (the amounts by which ``make handoff``
  moved its arcs, Model check), so those ports are not shown to meet even
  where sign-off passed them. Run 20's ``make flat-timing`` reads
  -128.1 ps on the same ``enq_ring[14]`` path, but it reports only the
  worst path of each check, not each port. The hold misses at ports are
  listed under Known limits.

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
  cycle while a read is outstanding, and in the reset drain in every cycle
  from the third after an AR transfer until no read is owed.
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

#. After reset, program ``SPILL_BASE_LO`` and ``SPILL_BASE_HI``. Write them
   again only while no ring has a segment, because every later fill reads at
   the new base, and a ring with segments in DRAM then gets other data
   without an alarm.
#. For each ring in use write ``BASE``, ``SIZE`` and ``SPLIT`` (regions of one
   slice must not overlap and must fit in 1024 words), then ``HWM`` and
   ``LWM``.
#. Set ``ENGINE_CTRL`` to enable spill and fill.
#. On an alarm, read ``ALARM_STATUS``, ``ECC_COUNT`` and ``FILL_STOPPED``,
   then clear the status by writing ones. A ring with stopped fills is
   recovered by a geometry write, which discards its contents.

The register map is the interface specification's, and run 20's netlists
hold it. The views delivered earlier from runs 14 and 15 hold the map of
the first freeze, which differs in ``PARAMS`` and ``STATUS``. Both read the
same ``VERSION``, so software can tell them apart only by ``PARAMS``
[15:8] (32 slots a ring in run 20, 16 in the first freeze).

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

.. list-table:: Scan chains, run 20
   :header-rows: 1

   * - Chains
     - Ports
     - Flops in
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8, 12
     - ``scan_in[4s]``, ``scan_out[4s]``
     - slice ``s``
     - 2,440
     - true
   * - 1, 5, 9, 13
     - ``scan_in[4s+1]``, ``scan_out[4s+1]``
     - slice ``s``
     - 2,441
     - inverted
   * - 2, 6, 10, 14
     - ``scan_in[4s+2]``, ``scan_out[4s+2]``
     - slice ``s``
     - 2,441
     - inverted
   * - 3, 7, 11, 15
     - ``scan_in[4s+3]``, ``scan_out[4s+3]``
     - slice ``s``
     - 2,441
     - inverted
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - top
     - 1,218
     - true
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - top
     - 1,219
     - inverted
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - top
     - 1,218
     - true
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - top
     - 1,219
     - inverted

That is 43,926 flops, 9,763 in each slice and 4,874 in the top, and a load
takes 2,441 shift cycles. The lengths were traced from ``scan_in`` to
``scan_out`` on run 20's final netlists (``s18d`` and ``t20``) by
``make scan-shift``, which found no flop off a chain and then shifted
10,014 bits through all 20 chains with no error. The top's stitch report
(``scan_chains.rpt`` of ``t20base``, the placement that ``t20`` was
repaired from) gives the same lengths.

* The memories have no test port and are not on any chain.
* No mode of its own constrains capture (``scan_en`` at 0 with
  ``test_mode`` at 1). The SDCs cover the functional and shift modes only,
  so at-speed capture is not timed.
* No test patterns have been generated, so the fault coverage is not known.

Outlines
--------

.. list-table:: Outlines (die)
   :header-rows: 1

   * - Level
     - Delivered views (run 20, RTL of 5007ca0)
     - Earlier views (first freeze)
   * - Slice
     - 114.912 x 170.1 um (19,547 um2) at 54% starting utilization in
       2:3, routed (``s18d``)
     - 118.8 x 176.6 um at 48%, routed (run 14)
   * - Top
     - 530.928 x 265.68 um (141,057 um2) at 2:1, routed (``t20``)
     - 546.48 x 273.24 um (149,320 um2), routed (run 15)

The slice is sized at 54% starting utilization in 2:3, every flop counted at
its scan twin's area (``FLOORPLAN_UTILIZATION``, ``FLOORPLAN_ASPECT`` and
``FLOORPLAN_MARGIN`` in ``flow/vqm_slice/config.mk``). On the frozen RTL the
floorplan gives a core of 112.752 x 167.94 um and the die above. Run 20
routed it to one marker, an M3 short between ``VDD`` and a signal (Known
limits).

The top is held at 2:1 (``TOP_ASPECT`` in ``flow/vqm_top/config.mk``). Its
width is the descriptor table's column with its 16.2 um channel, four slices
and three 10.8 um channels, and its height follows from the width
(``flow/scripts/floorplan_top_size.tcl``). On slices 114.912 um wide that
gives the die in the table, with a core of 528.768 x 263.52 um. Run 20
routed it with no router marker, but its supply straps short into the
slices' die margin (Known limits). Both dies are over their area targets,
the slice's 19,000 um2 by 2.9% and the top's 137,000 um2 by 3.0%, and the
outlines move again when a slice of the current RTL is laid out.

The pin sides are those of the earlier views. The top has 1,439 signal
pins, all on M5: 864 on the north edge (the fabric pins, x = 59.148 to
528.732 um) and 575 on the south edge (the AXI4, AXI4-Lite, alarm, reset,
clock, test and scan pins, x = 190.092 to 417.228 um). ``core_clk`` is at
x = 265.452 um, at the middle of the south edge, and the test and scan pins
lie east of it. Pin positions are read from run 20's abstract and change
with each layout of the top.

Supplies, bumps and layers
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal. The
top's grid takes the bump current on an M8 and M9 mesh over the whole die
and passes it down through M7 to the slices' M6 supply pins and to the top's
own straps and rails.

.. list-table:: Supply pins of the top's abstract (run 20)
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shapes
   * - ``VDD``
     - POWER
     - M9
     - 84 straps, 1.6 um wide, centres from x = 7.652 to 526.402 um, from
       y = 1.071 to 264.609 um
   * - ``VSS``
     - GROUND
     - M9
     - 85 straps, 1.6 um wide, centres from x = 4.527 to 529.527 um, from
       y = 1.071 to 264.609 um

The M9 straps run north to south, ``VDD`` and ``VSS`` alternating every
3.125 um (6.25 um a pair), and the M8 straps run east to west at the same
pitch (``flow/scripts/pdn_top.tcl``). The abstract is the one that
``make handoff`` wrote from ``t20``'s final database, on a die of
530.928 x 265.68 um.

Bumps stand on a 50 um checkerboard centred on the die, each on a 16 um pad
(``flow/scripts/bump_grid.tcl``). On run 20's die the bump centres are at
x = 15.464 + 50i um (i = 0 to 10) and y = 32.84 + 50j um (j = 0 to 4),
counted from the die's south-west corner. A bump is ``VDD`` where i + j is
even, so the south-west bump is ``VDD``, and there are 28 ``VDD`` and 27
``VSS`` bumps. Each pad spans three M9 straps of its own net, two of them
fully and the third in part. Sign-off feeds each bump at four points on the
centre line of each of the three (336 ``VDD`` and 324 ``VSS`` points under
``[power]`` in ``signoff/vqm_top.toml``, written by ``make bump-sources``
from run 20's floorplan). The south-west ``VDD`` bump, for example, is fed on
the straps at x = 7.652, 13.902 and 20.152 um, at y = 26.84, 30.84, 34.84
and 38.84 um. The map follows the die, so a die of another size moves every
bump, and ``make bump-sources`` must be run again on it.

The bumps and their pads belong to the chip. The block's views contain no
bump, pad or redistribution layer, and its supply pins are the M9 straps
alone. The block's mesh and its sign-off drop assume a feed at every bump
position above, so the block must be placed with that map on the chip's
50 um bump grid (for run 20's die, its south-west corner 15.464 um west and
32.84 um south of a ``VDD`` bump). A feed at other points needs the drop
to be analysed again.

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
``flow/vqm_top/config.mk``), and run 20's sign-off found no net above M7.
The abstract obstructs M1 to M9 from x = 1.08 to 530.327 um over the full
height, so the block leaves no routing layer free above it. Chip-level
signals must go around it, and the chip reaches it only through its 1,439
signal pins on the north and south edges and its bumps.

Static drop
~~~~~~~~~~~

Run 20's top drops 2.191% on ``VDD`` and 2.183% on ``VSS`` (15.3 mV on
each) at full load, against its share of 2.1%. Both peaks lie over
``u_slice_0``, the slice that spill and fill stream to, and their cause was
not looked into further. The figure comes from ``signoff run --only ir``
on ``t20`` (``build/signoff/top_ir``) after ``make bump-sources`` had
written the feed points above, because the whole sign-off run had stopped
its ``ir`` check on run 15's feed points, which lie on no strap of this
die. The slice's own
drop in run 20 is 0.483% on ``VDD`` and 0.357% on ``VSS`` against 0.3%,
peaking at the bank clock buffers beside ``g_bank[0]``. All of these
figures are estimates, because the memories have typical-only models and
count at their specified power. Run 15's larger die met the top's share
(2.004% and 1.795%).

Two full-load figures stand for the same window of the ``full_load`` run
(11,642.8 to 14,661.8 ns, 3,222 cycles, 60% of slice 0's words through
DRAM), both on run 20's final netlists and extracted parasitics at TT:

.. list-table:: Full-load power, run 20, TT
   :header-rows: 1

   * - Figure
     - Slices
     - Memories
     - Block
   * - Sign-off's ``power`` check
     - every copy at the slice's own sign-off figure, 47.8 mW, which is
       ``u_slice_0``'s power with 3.5 mW added to each bank
     - the model's power plus the specified 3.5, 5 and 3 mW
     - 229.0 mW
   * - Power notes, Results
     - every copy at the activity of its own instance
     - the model's power only
     - 172.5 mW (109.4 standard cells, 63.1 memories)

Sign-off thus counts slices 1 to 3, which stay on chip in the run, at the
power of the slice that spill and fill stream to, so 191.1 mW of its
229.0 mW are the four slices. We give 229.0 mW for the chip's supply
budget, because it is the larger and the drop was checked at it. The
power notes break the lower figure down by level and group, and give the
idle and one-slice runs. On runs 14 and 15, with the old full-load run that
sent every word of slice 0 through DRAM, the two figures were 210.7 and
160.6 mW.

The requirement limits the drop to 3% per rail at 1.25 times full-load
power. Static drop is proportional to the current, so sign-off checks it at
full-load power against 2.4% (3% / 1.25), shared as 2.1% for the top and
0.3% for the slice, and no run was made at 1.25 times the power. Added as
the shares are, run 20's two levels drop 2.674% on ``VDD`` and 2.540% on
``VSS`` at full load, which is 3.343% and 3.175% at 1.25 times. Both rails
are over the limit, because both levels miss their shares.

Hand-off views
--------------

``make handoff HANDOFF_RUN=<run>`` collects the views of both levels into
``build/handoff/`` from the final databases that ``make signoff`` leaves
(``eco`` variant of each level). When the levels come from different runs,
``HANDOFF_SLICE_RUN`` and ``HANDOFF_TOP_RUN`` name them. Nothing in that
folder is committed, and it holds only the files in the table below. The
session logs, the SDCs each model was written with, the resolved SDCs and the
results of ``make check-handoff`` and its self-test are written to
``build/handoff-work/`` instead.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``vqm_slice/vqm_slice.lef``
     - abstract of the slice, occupied layers bloated
     - the slice's views (``make views-vqm_slice``), copied, clock pin
       marked (Supplies and clock pins)
   * - ``vqm_slice/vqm_slice_{slow,typical,fast}.lib``
     - timing model at SS, TT and FF, functional mode
     - the slice's views, arcs set to their sessions' derated figures
       (Model check), supplies added
   * - ``vqm_slice/vqm_slice.gds``, ``.spef``
     - layout and extracted parasitics
     - the slice's final database, copied
   * - ``vqm_top/vqm_top.gds``
     - merged layout of the top, four slices included
     - the top's final GDS, copied once checked
   * - ``vqm_top/vqm_top.lef``
     - abstract of the top
     - ``write_abstract_lef -bloat_occupied_layers``, clock pin marked
   * - ``vqm_top/vqm_top_{slow,typical,fast}.lib``
     - timing model of the top at SS, TT and FF, functional mode, not fit
       for sign-off (Model check)
     - ``write_timing_model`` on the slices' models, arcs set to the
       session's derated figures, supplies added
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
     - every file above with its level, view, corner, mode, run, source
       folder, commit, RTL commit, size and SHA-256
     - ``scripts/handoff_manifest.py``

The manifest gives each file's corner as SS, TT or FF, or ``all`` for a file
that serves every corner, and its mode as ``func``, ``shift`` or ``all``.
The run is the one that made the level's database, and the source is the
folder it was copied from (the level's results folder, or for the slice's
abstract and models the views folder), as ``HANDOFF_SLICE_RESULTS``,
``HANDOFF_TOP_RESULTS`` and ``HANDOFF_SLICE_VIEWS`` named it. The commit is
the full hash of the checkout that ran ``make handoff``. The slice's models and
abstract were written earlier by ``make views-vqm_slice`` and are only
copied and edited here, so for them the commit names the checkout that
delivered them, not the one that wrote them.

The RTL commit is the commit of the RTL that the level's database was
synthesized from. A database does not hold it, so the canonicalize step of
synthesis writes ``rtl_commit.txt`` beside its results as it reads the
sources (``flow/scripts/rtl_commit.tcl``, ``SYNTH_CANONICALIZE_TCL`` in
each level's ``config.mk``). The file gives the checkout's commit and
whether ``rtl/`` had changes not yet committed, and the ECO targets copy it
into each new variant with the netlist. The manifest reads it from each
level's results folder, and ``make handoff`` stops before any work when the
record is missing or unreadable, names a commit that is not in the
repository, or says that ``rtl/`` was modified.

Databases synthesized before the record was added have none, runs 14, 15
and 20 among them. Their RTL commit is then named by hand, and the
manifest's ``rtl_record`` column says ``by hand`` instead of ``synthesis``.
Run 20's views were made from databases outside the ``eco`` variants, so
the results folders and the slice's views are named as well::

   make handoff HANDOFF_RUN=run20 \
       HANDOFF_SLICE_RESULTS=build/vqm_slice/results/asap7/vqm_slice/s18d \
       HANDOFF_TOP_RESULTS=build/vqm_top/results/asap7/vqm_top/t20 \
       HANDOFF_SLICE_VIEWS=build/vqm_slice/views-s18d-ho \
       HANDOFF_SLICE_RTL_COMMIT=5007ca0 HANDOFF_TOP_RTL_COMMIT=5007ca0

A commit given by hand is expanded to its full hash, and it must agree with
the record where one exists. ``make check-handoff-selftest`` shows the
manifest failing on a results folder without a record and on one whose
record says the RTL was modified
(``tests/cases/handoff_manifest/rtl_modified/``).

Run 20's ``make handoff`` took 27 min 30 s on 2 threads at commit 35b1150,
the top's three model sessions taking most of it. The manifest lists 18
files, every one with run ``run20``, commit 35b1150 and RTL commit 5007ca0
(``by hand``). The slice's
views in ``views-s18d-ho`` were written for it from ``s18d``'s final
database by ``make views-vqm_slice FLOW_VARIANT=s18d
VQM_VIEWS_DIR=build/vqm_slice/views-s18d-ho NUM_CORES=2``. Their nominal
models are the same as those of ``views_s18d``, on which ``t20`` was laid
out and signed off, but for the file dates. Their abstract obstructs the
slice's whole outline (0 to 114.912 um), where the one under ``t20``
stopped at 0.037 and 114.755 um (Known limits).

``make handoff`` refuses to start, and the manifest script refuses to write
the manifest, while the checkout has a modified or untracked file under
``rtl/``, ``flow/``, ``constraints/`` or ``scripts/``. We chose a refusal
over a column that flags such a set, because a view that no commit can
rebuild is of no use to the chip team, and a flag in one column of a CSV is
easily missed. The script also fails if the hand-off folder holds a file
that the manifest does not list, or lacks one that it does.
``make check-handoff-selftest`` shows this failing on a folder of placeholder
files with a stray log (``tests/cases/handoff_manifest/unlisted.txt``).

Each timing model is written in an OpenROAD session of its own corner, from
the level's flow SDC (``flow/vqm_top/flow.sdc``, ``flow/vqm_slice/flow.sdc``)
and without input drivers, so that no driver is folded into an arc. That SDC
frees ``scan_en`` and ``test_mode`` but cuts the setup from ``scan_en``, and
at the top the functional SDC also cuts the setup from ``scan_in`` and to
``scan_out``. ``scan_en`` therefore has hold arcs only in both models, and
so has ``scan_in`` in the top's model. Every model is of the functional
mode, and no model of the shift mode exists. The slice's views made by
``make views-vqm_slice`` are copied with their arcs set to the derated
figures of their sessions, and ``make handoff`` stops if one of their SDCs
sets a driving cell or a view has no figures. The memories have typical
views only, so every model rests on them and is an estimate in its memory
paths.

``write_timing_model`` relates a setup, hold or clock-to-output arc only to
a clock whose source is a port of the block. In a session of the top at SS
on run 15's database, with the tool's ``make_timing_model`` debug trace on,
it measured every AXI4-Lite input against ctl_clk and then wrote the pin
without any arc, because ctl_clk's source is the divider gate's output. The
model sessions' logs say nothing about the dropped arcs. From the trace::

    make_timing_model: s_axil_awaddr[3] ^ hold -> clock ctl_clk ^ 767.445
    make_timing_model: s_axil_awaddr[3] ^ setup -> clock ctl_clk ^ -728.612
    make_timing_model: ctl_rst_n ^ setup -> clock ctl_clk ^ -715.597

The top's model session therefore deletes ctl_clk
(``flow/scripts/handoff_top_model.tcl``) once the SDC and parasitics are read
and the clock tree path is taken. core_clk then reaches the AXI4-Lite
registers through the divider gate with the gate's own delay, and because
ctl_clk rises with core_clk (``-edges {1 2 5}``), the arcs are written on the
``core_clk`` pin at its rising edge with the values the trace shows
(``s_axil_awaddr[3]`` rise: setup -728.6 ps, hold 767.4 ps). No timing may
follow the delete, because the AXI4-Lite budgets keep reference pins of the
deleted clock and the next arrival search stopped OpenROAD
(``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``).
``write_timing_model`` sets the port delays aside while it runs, so it is
not affected.

Each of run 20's top models has setup and hold arcs on 70 inputs (every
AXI4-Lite input and ``ctl_rst_n``) and clock-to-output arcs on the 41
AXI4-Lite outputs, as on runs 14 and 15, where every other arc and the
clock tree path were also compared with models written without the delete
and agreed to 0.1 ps at all three corners. That comparison was not made
again on run 20. Four of the 114 AXI4-Lite pins have no arc:
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are not connected in the
netlist.

The block samples and drives the AXI4-Lite pins only at ctl_clk's rising
edges, every second ``core_clk`` edge, but the models relate them to every
``core_clk`` edge. A chip-level analysis with the models therefore gives an
AXI4-Lite path one ``core_clk`` period (937 ps) where the block's SDC gives
it ctl_clk's 1,874 ps. Setup is pessimistic by one ``core_clk`` period, and
hold is checked at the same edge as in the SDC.

The clock tree path of each model spans the least and the greatest clock
arrival at a sink of the level, with the session's derates. In run 20's
top models both ends of the rising edge are slice registers counted
through the slice's own model. The least is 723.2 ps at SS (257.0 ps to
``u_slice_2``'s clock pin and 466.1 ps inside it), the greatest 1,066.1 ps
(350.1 ps to ``u_slice_3``'s pin and 715.9 ps inside). The span is 541.1 to
790.6 ps at TT and 437.7 to 638.3 ps at FF. The falling edge reaches
1,194.4 ps at SS and 845.6 ps at TT at the descriptor table's decoder
register ``u_desc_table/u_dec.corrected``. The model sessions drive the
``core_clk`` pin with no cell, so at the slice pins these arrivals are 5
to 15 ps earlier than the derated ones of the sessions behind the clock
arrival table, which have the SDC's BUFx4 in front. Neither end is the figure to balance to (Insertion delay
and skew). The figures are those of the model sessions' latency reports
(``build/handoff-work/logs/vqm_top_<corner>.latency.rpt``).

The top's GDS is checked with KLayout before it is copied: the slice cell
must hold its own layout and be placed four times. In run 20 it held
733,124 shapes of its own and 222 child cells, placed four times. The memories
(``fakeram_256x64`` in the slice, ``fakeram7_2048x39`` and
``fakeregfile_128x64`` in the top, 19 instances) are references to cells
that neither GDS file defines, because the kit has no layout for them.
KLayout reads each such reference as an empty cell of that name. The memory vendor's cells replace them at
integration. Each must match the abstract it replaces in footprint, pin
names, pin shapes and layers, and obstructions. Its timing must be no worse
than the kit's model with the 10% derate, and its power no higher than the
specified 3.5, 5 and 3 mW, or the timing and drop figures here do not hold.
DRC and LVS took the memories as black boxes (Known limits).

The SDC copies are ``constraints/vqm_top.func.sdc`` and ``vqm_top.shift.sdc``
with these changes:

* the sourcing of the sign-off helper is removed, and each port budget names
  a reference register directly (``-clock core_clk -reference_pin ...``),
* the ``VQM_VIEWS`` condition around ``set_driving_cell`` is removed, and the
  BUFx4 driver that the block was signed off with stays,
* every ``set_timing_derate`` is removed.

Each reference register was picked once by ``at_mean_arrival``, in an
OpenROAD session that read all three corners together
(``flow/scripts/handoff_sdc.tcl``), and the copies name it for every corner.

.. list-table:: Reference registers of the SDC copies
   :header-rows: 1

   * - Copy
     - Clock
     - Reference register
   * - ``vqm_top.func.sdc``
     - ``core_clk``
     - ``u_desc_table/g_ring[78].g_used.alloc_q[1]``
   * - ``vqm_top.func.sdc``
     - ``ctl_clk``
     - ``u_axil.s_axil_rdata[8]``
   * - ``vqm_top.shift.sdc``
     - ``scan_clk``
     - ``u_reset.core_busy_ctl``

These are run 20's picks. In the arrival sessions of Insertion delay and
skew, the early and late nominal arrivals of both functional references
straddle sign-off's mean at every corner, and their midpoint lies within
0.7 ps of it. The shift reference arrives 33.6, 23.7 and 17.5 ps before the
mean at SS, TT and FF by the same measure, which is small against the
5,000 ps shift budgets. The model sessions, one corner each, picked other
registers (``_3291_`` and ``u_axil.req_wdata[10]`` at SS,
``u_desc_table/g_ring[10].g_used.alloc_q[1]`` and ``u_axil.w_in_data[0]``
at TT, ``u_desc_table/g_ring[10].g_used.freed_q[2]`` and
``u_axil.w_in_data[10]`` at FF), so the pick moves with the corner. An
integration that times the netlists with the copies must add:

* ``set_propagated_clock [all_clocks]`` once the netlist and SPEF are read.
  The copies have none, and every figure here was made with propagated
  clocks. Without it the clocks are ideal.
* the block's derates, 0.95 early and 1.05 late on cell and net delays, and
  0.90 and 1.10 on the cell delays of ``fakeram7_2048x39``,
  ``fakeregfile_128x64`` and ``fakeram_256x64``. The top's SDC derates only
  the first two memories, and the slices' banks take theirs from
  ``constraints/vqm_slice.func.sdc``.
* at each corner, a correction for the difference between each reference
  register's clock arrival and the mean in the clock arrival table, so that
  the budgets count from the mean as sign-off's do.

The timing models are written with the SDC's derates set, but
``write_timing_model`` sets them aside while it measures, so
``make handoff`` sets every arc to the derated figures of the model's own
session (Model check).

ctl_clk stays a generated clock on the block's internal gate output, so the
copies need the netlist. The timing models have no ctl_clk pin, and their
AXI4-Lite arcs are related to ``core_clk`` (above).

Supplies and clock pins
~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's ``write_timing_model`` writes no supply pins, and
``write_abstract_lef`` marks every signal pin ``USE SIGNAL``. Once the tool
sessions have ended, ``make handoff`` edits the delivered models and
abstracts of both levels with ``scripts/handoff_supplies.py``:

* each model gets a ``voltage_map`` for ``VDD`` and ``VSS``, the names of the
  abstract's power and ground pins, with ``VDD`` at the kit's nominal
  voltage of the model's corner and ``VSS`` at 0 V,
* the cell gets a ``pg_pin`` group for each (``primary_power`` and
  ``primary_ground``), and every signal pin names them in
  ``related_power_pin`` and ``related_ground_pin``,
* every pin that a model of the level marks as a clock (``core_clk`` at both
  levels) is changed to ``USE CLOCK`` in the level's abstract.

.. list-table:: Supply voltage of the models
   :header-rows: 1

   * - Corner
     - ``VDD`` (V)
   * - SS
     - 0.63
   * - TT
     - 0.70
   * - FF
     - 0.77

The voltage is read from the ``nom_voltage`` of the kit's standard-cell
libraries of that corner, which all agree, and must equal the model's own
``nom_voltage``. The script then reads every file back and fails on a model
without these entries or with another voltage, and on an abstract whose clock
pin is not ``USE CLOCK``, so that ``make handoff`` stops.
``make check-handoff-selftest`` shows the check failing on a model without
supplies (the sound model of ``tests/cases/liberty_model/``) and on an
abstract with ``core_clk`` as a signal
(``tests/cases/handoff_supplies/clock_as_signal.lef``), and passing on their
sound twins. The models have no power tables. The top's model sessions read
the slice's models before they are edited.

Model check
~~~~~~~~~~~

``make check-handoff`` compares each model with an OpenSTA session of the
same level's netlist and SPEF at the model's corner, under the SDC the model
was written with (``scripts/check_liberty_model.py``,
``flow/scripts/check_liberty_model.tcl``). At the top the four slices are
linked to the slice's netlist, with the slice's SPEF on each copy. The
session keeps the SDC's derates and computes each figure the way
``write_timing_model`` does:

* clock tree path: the least and greatest arrival at a register clock pin,
  rise and fall,
* setup and hold of each input, rise and fall: the data delay from the port
  at time 0, the capturing clock's latency and the check's own time, the
  worst over every endpoint of each clock,
* clock to output, rise and fall: the latest and the earliest arrival at the
  port from the launching clock edge, against the model's table read at the
  port's ``set_load`` plus the pin's own capacitance.

The tolerance is 5 ps, under the 8 ps hold uncertainty of every clock of the
block, so that a model error can't exceed the margin meant to cover it.
The slice is checked on every port. The top is checked on every scalar port
and on every 16th bit and the last bit of each bus. At the top a flat figure
on ctl_clk is compared with the model's arc on ``core_clk``, where the model
session put it (Hand-off views). A figure outside the
tolerance, an arc without a flat path, a flat path without an arc, a path
through the block, a driver with loads but no parasitics, an unreadable line
of the model or of the figures and a session that fails are all failures.
The earliest arrival at an output is reported and not judged (below).
``make check-handoff-selftest`` shows the comparison failing on the cases in
``tests/cases/liberty_model/`` (one arc moved by 12 ps, a port without its
arcs, a file cut short, a port load it cannot read) and passing on their
sound twin.

Derates
^^^^^^^

``write_timing_model`` measures every arc without the SDC's derates. In
OpenSTA's source (``MakeTimingModel``) the command moves the port delays, the
port loads and every derating factor (global, library cell, instance and
net) into a side copy of the SDC before it measures, and moves them back
once the model is written. No option of the command keeps them. We
confirmed this on run 14's slice at SS, in a separate OpenROAD session on
the final database with its SPEF and the slice's flow SDC:

* a model written with the derates set and one written after
  ``unset_timing_derate`` were identical but for the library name, both in a
  session that had not yet timed the design and in one that had,
* against flat timing of the same session without derates, that model's
  setup and hold agreed to 0.0 ps on every port compared (62 setup and 64
  hold figures). Against flat timing with the derates they missed by up to
  -46.3 and -41.0 ps, as in the check.

The clock-to-output tables also depend on the session. In a session that had
already timed the design, as the views session has, the model's input pins
kept the SDC's ``set_load`` in their capacitance (run 14's ``cfg_req_valid``
17.88 fF against 7.88 fF, the SDC setting 10 fF on every ``cfg_*`` port),
and its clock-to-output tables were about 27 ps later at SS than in a fresh
session. Run 20's delivered SS model gives ``cfg_req_valid`` 10.87 fF, and
no fresh session was compared with it. The delivered slice models therefore give the ``cfg_*`` inputs
10 fF more than the pins load, which is pessimistic for their drivers in
the top.

Each model session therefore takes the flat figures of every port before it
writes the model, with the derates and port delays in place, by the procedure
that the check uses (``flow/scripts/port_figures.tcl``). Once the session has
ended, ``scripts/derate_model.py`` sets each setup and hold value to its
figure and moves each clock-to-output table by a constant, so that the table
reads the latest arrival at the load where a timer reads it, the port's
``set_load`` plus the pin's own capacitance (the wire inside the block). The
slope of the table along its load axis stays the tool's. The script refuses
a model or figures it cannot read, an arc without a figure, a figure without
an arc, a path through the block and a driver without parasitics, and it
reads every value back from the file it writes.

* The slice's figures are written beside each view by
  ``make views-vqm_slice`` (``vqm_slice_<corner>.figures``), for a routed
  database only, and ``make handoff`` stops if a view has none. The views in
  ``build/vqm_slice/views`` stay nominal, because the top's flow applies the
  top's derates to the slice's delay arcs.
* The top's model sessions read the slice's derated models, and the top's
  derates are set to 1.0 on their cells there, because those arcs already
  carry the slice's. The figures are taken before ctl_clk is deleted, and
  each AXI4-Lite figure on ctl_clk is set on the model's arc on ``core_clk``.

A Liberty arc has one delay table, so a model cannot give both the latest
and the earliest arrival at an output. A second ``rising_edge`` group on the
same pin is no way out, because OpenSTA keeps only the first (tried on a test
cell with two). The delivered table is the latest arrival, which keeps setup
exact at a register that the output drives. Hold at that register is
optimistic by the spread between the latest and the earliest arrival, which
the check reports. Where the SDC cuts the setup to an output (every
``scan_out`` pin of the top), only hold is timed, so the table takes the
earliest arrival. Chip-level hold at the block's outputs must be timed with
the netlists and SPEF.

The check was changed in these ways, and the tolerance is unchanged:

* the earliest arrival of an output that has a latest one is reported in the
  summary and the report and is not judged, because no single table can
  meet both,
* an output whose setup the SDC cuts is judged against its earliest
  arrival, where it used to fail for want of a latest one,
* a table is read at the port's ``set_load`` plus the pin's own
  capacitance, and the ``set_load`` of a bus bit is read (Results, below).

Because the models' figures and the check's come from the same procedure, the
check now shows that the tables were set and read back correctly and that
the model session (OpenROAD on the database) and the check's session
(OpenSTA on the hand-off netlist and SPEF) agree. It no longer tests how
``write_timing_model`` measures. ``make check-handoff-selftest`` shows the
derate step setting a nominal model (``tests/cases/derate_model/nominal.lib``)
to the sound flat figures, after which the model passes the comparison, and
refusing figures with an unreadable line and figures without the path of an
arc.

Results on run 20
^^^^^^^^^^^^^^^^^

The slice's views were written again from ``s18d``'s final database for
the hand-off (Hand-off views), ``make handoff`` followed at commit 35b1150,
and ``make check-handoff`` then ran one check at a time on 2 threads. A
corner of the slice took about 6 min, and a corner of the top 18 to 20 min
with up to 4.8 GB.

Worst difference, model less flat, in ps. The rows "before" are the nominal
models as ``write_timing_model`` wrote them, taken as the negative of the
largest amount by which ``scripts/derate_model.py`` moved their arcs. That
holds for the slice because its delivered arcs agree with the check's flat
figures to 0.0 ps. The nominal models' tree path is already the derated one
of their sessions.

.. list-table:: Slice (run 20, ``s18d``), every port
   :header-rows: 1

   * - Corner
     - Models
     - Tree path
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest (reported)
   * - SS
     - before
     - 0.0
     - -50.7
     - -43.0
     - -36.1
     -
   * -
     - delivered
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - +117.8
   * - TT
     - before
     - 0.0
     - -39.4
     - -32.0
     - -27.1
     -
   * -
     - delivered
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - +84.3
   * - FF
     - before
     - 0.0
     - -34.5
     - -25.4
     - -22.0
     -
   * -
     - delivered
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - +65.7

The slice passes at every corner, with 1,252 figures judged and 474 earliest
arrivals reported on 439 ports. Its model session and the check's session
gave the same figure on every port. The largest spread between the latest
and the earliest arrival is at ``scan_out[2]`` at every corner. On run 14's
slice, OpenSTA reading the delivered SS model in a wrapper netlist, with
``set_load 10`` on ``spill_word_data[63]`` and the clock propagated, gave the
session's latest arrival for both the latest and the earliest, as a single
table must. This was not repeated on run 20.

The clock-to-output misses that the check reported on runs 14 and 15
before it was changed (-117.7, -79.7 and -59.1 ps) were partly its own. Its
pattern for ``set_load`` stopped at the bracket of a bus bit, so it read
every bus output's table at no load, and it left out the pin's own
capacitance, which a timer adds to the load. Both are corrected, and a
``set_load`` line that the check cannot read now fails it
(``tests/cases/liberty_model/unread_load.sdc``).

The top's models fail their check at every corner, with 128 setup, 136 hold
and 154 clock-to-output figures compared on 179 ports, and 47, 46 and 46 of
them outside the tolerance at SS, TT and FF. The first TT check was stopped
from outside before it wrote its report, and the figures given here are
those of its second run.

.. list-table:: Top (run 20, ``t20`` on ``s18d``), every scalar port and every 16th bit
   :header-rows: 1

   * - Corner
     - Tree path
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest at ``scan_out``
     - Clock to output, earliest elsewhere (reported)
   * - SS
     - -1.4
     - +2.3
     - -77.7
     - +123.1
     - +138.4
     - +265.2
   * - TT
     - -0.6
     - +1.4
     - -90.1
     - +93.4
     - +97.9
     - +196.6
   * - FF
     - -0.8
     - +1.1
     - -101.2
     - +80.3
     - +75.7
     - +161.1

Every judged figure of a port whose paths stay in the top agrees to 0.0 ps:
the AXI4 and AXI4-Lite ports, the alarms, the resets, the test pins and the
scan ports of chains 16 to 19. The tree path's least arrival counts through
the slice's model and is within the tolerance. Setup is within the
tolerance on every port. Every miss is on a fabric port or a scan port of
chains 0 to 15, whose paths enter or leave a slice:

* the latest clock to output of 42 fabric outputs, pessimistic, from
  +9.8 ps on ``deq_avail[96]`` to +123.1 ps on ``enq_ready[3]`` at SS, with
  ``enq_ready``, ``deq_ready`` and ``deq_rsp_data`` the largest,
* the hold of ``scan_in[0]``, optimistic (-77.7, -90.1 and -101.2 ps at SS,
  TT and FF), and at SS the hold of ``enq_data[208]`` (-6.3 ps),
* the earliest arrival at ``scan_out[0]``, pessimistic (+138.4 ps at SS).

There the top's model session times the slice through the slice's model,
and the check times it through the slice's netlist. The slice's arcs hold
only where its own session measured them. Its setup and hold are scalars
taken with no transition at the slice's pins, its clock pin included, and
each output has one table, so the top's session gives the latest arrival
through a slice output for the earliest as well (``scan_out[0]``). How much
of each miss comes from which of these was not measured.

On runs 14 and 15, of the first freeze, the slice's models also passed
everywhere, and the top's missed 84, 78 and 76 figures at SS, TT and FF, by
up to +18.4 ps in setup, -68.5 ps in hold and +31.6 ps in the latest clock
to output. Run 20's top models meet setup but miss further in hold and in
the latest clock to output.

The top's models are therefore not fit for sign-off. They fail their check
on the ports through a slice, by up to 101.2 ps in hold and 123.1 ps in
clock to output, and they cover the functional mode only. Chip-level timing
of the block must use the netlists and SPEF with the SDC copies. Setting
the top's arcs from flat timing of the whole hierarchy, as the check times
it, would remove the misses through the slices, but one corner takes about
an hour on every port at 2.35 s a port (run 15), and it was not tried.

Known limits
------------

* Neither level is signed off. The misses stand in ``signoff/pending`` with
  their figures, and the main ones are in the README's open items. Run 20's
  whole sign-off runs fail at both levels.
* The views are made from run 20's databases, synthesized from the RTL of
  5007ca0, while the RTL is now at c06499a. That commit changes the slice
  only, with no change in behaviour: the ``enq_ring`` pins' veto of a
  geometry write is applied ring by ring at the last gate, and the skid
  buffer's entries take a dequeue-ring register of their own. Sign-off's
  ``rtl`` check therefore fails on the delivered slice (491 of 9,771
  registers' next states differ, 24 RTL registers have no partner), and its
  ``equiv`` check against its own synthesized netlist passes. A slice of
  c06499a is not yet routed (run 21), and its views will differ in timing,
  flop names and chain order.
* The top's timing models fail their check on the outputs whose paths
  leave a slice (up to +123.1 ps on ``enq_ready[3]`` at SS) and on the hold
  of ``scan_in[0]`` (-77.7, -90.1 and -101.2 ps at SS, TT and FF), and they
  cover the functional mode only (Model check). They are not fit for
  sign-off. Their AXI4-Lite arcs are related to ``core_clk``, which times
  those pins in one ``core_clk`` period instead of two. The slice's models
  meet their check at every corner.
* The top's supply straps enter the slices' die margin. ``t20``'s grid was
  drawn on the slice's floorplan abstract, whose obstructions stopped at the
  core edge, and its M5 and M6 straps run up to 0.2 um inside the slices'
  outlines, where the slice's own detailed route has wires. Sign-off's
  ``routing`` check reports three shorts between the top's M6 straps and
  the slices' obstructions (``VSS`` at ``u_slice_0``, ``VDD`` at
  ``u_slice_1`` and ``u_slice_2``), ``lvs`` reports ``VDD`` shorted into
  ``u_slice_1`` and ``VSS`` into ``u_slice_0``, and ``drc`` reports one
  ``M5.AUX.3`` marker at (152.52, 127.61) um, where the top's ``VSS`` strap
  abuts the slice's M5 wire of net ``_1472_``. That contact is a real short
  in the delivered GDS. The delivered slice abstract now obstructs the
  whole outline (commit 141291c), so a top laid out on it keeps its grid
  outside, but no such top has been laid out.
* The delivered slice keeps one short left by its detailed route, ``VDD``
  to ``net9086`` on M3 at (33.928, 98.550) um, which sign-off's ``routing``
  and ``lvs`` checks report. The repair round on the routed slice that
  would have routed it again did not complete.
* The top's views are made from ``t20``. Its database still holds the
  floorplan abstract's library of the slice beside the routed one, so
  sign-off's ``macros`` check fails on it. ``t20r``, the same layout written
  again from its DEF with the routed abstract alone, passes ``macros`` (15
  of 15), but it loses the module hierarchy, and its SPEF does not annotate
  in OpenSTA. ``make handoff`` on it stopped when ``derate_model.py``
  refused the SS model session's figures, with 24,533 drivers without
  parasitics. It serves only the ``macros`` check.
* Timing of run 20 at its ports. The top misses setup by 56.6 ps at SS on
  the slices' ``enq_ring`` inputs seen through the slice's nominal model,
  and flat timing of both levels reads -128.1 ps on the same path. The
  slice misses setup by 99.2 ps at SS on 1,095 endpoints, its own
  ``enq_ring`` class. The top misses functional hold by 8.2, 7.8 and
  13.3 ps at SS, TT and FF (worst ``m_axi_wready`` into ``m_axi_wvalid``'s
  register at FF) and shift-mode hold by 28.6, 29.6 and 32.0 ps
  (``s_axil_arvalid`` into the pin register ``ar_in_valid``). Flat timing
  misses hold by 31.7 ps at SS and 31.8 ps at FF on spill data from
  ``u_slice_3`` into the top's ``u_spill_mux``. The slice misses hold by
  3.0 ps at FF on 8 scan inputs.
* At full load slice 0 takes 0.900 enqueues and dequeues a cycle while
  spill and fill stream to it, against 1.0 (bench ``full_load`` at
  9d86d8e), because its dequeue port is held not ready in 322 of 3,222
  cycles. Slices 1 to 3 reach 1.000 with rings picked in round robin and
  0.992 to 0.996 with rings picked at random.
* Sign-off's DRC and LVS ran within these bounds. DRC ran its deck on a
  sample of windows (292 of 1,458 at the top, 44 of 216 in
  the slice), so the rest of the die was not checked. On those windows the
  slice had no marker and the top the ``M5.AUX.3`` marker above. The kit
  has no LVS deck, so LVS traced metal and vias to the cells' pins without
  extracting devices, and at the top it traced the slice to its pins only.
  Both checks took the memories as black boxes, taken as their LEF pins.
* The memories are abstracts. Both GDS files reference their cells without
  defining them, because the kit has no layout for them, so a stream reader
  reports them undefined or makes an empty cell. The memory vendor's cells replace
  them at integration and must match the abstracts in footprint, pins and
  obstructions, and the models in timing (Hand-off views).
* Slew misses, from run 20's whole sign-off runs. At the top 7 pins are over
  the 320 ps limit at SS, the worst ``u_regs/_2214_/Y`` at 381.6 ps. In the
  slice 57 pins are over it at SS and 45 at TT and FF, the worst
  ``place8420/A`` at 421.3 ps. Delays read from the Liberty tables beyond
  these slews are extrapolated. The clock slew at TT is within 60 ps at
  both levels (54.4 ps in the slice, 39.3 ps at the top).
* One SPEF of each level serves every corner, since the flow extracts
  once with the kit's single rule set. Chip-level timing at SS and FF with
  these files has no RC corner of its own.
* The memories have typical Liberty views only and carry a 10% derate in
  every corner. Every timing, power and IR figure that rests on them is an
  estimate, the hand-off timing models included.
* The static drop of the two levels added together exceeds the 3% limit on
  both rails at 1.25 times full-load power (Static drop).
* Both dies are over their area targets (Outlines).
* The clock-to-output tables of both levels give the latest arrival, so hold
  at a register that a block output drives is optimistic by up to 117.8 ps
  at the slice's outputs and 265.2 ps at the top's, at SS. Chip-level hold
  at those registers must be timed with the netlists and SPEF.
* Sign-off's equivalence check compared the netlists with ``scan_en`` and
  ``test_mode`` at 0 only. The chains are covered by the project's scan shift
  simulation, and capture is not timed (Test mode and scan chains). The
  top's ``rtl`` check also fails, on bits that synthesis folds into one word
  and that the check does not pair. ``make module-equiv`` proves the
  synthesized fill engine and AXI4 manager of ``t20`` against the RTL in
  its place, and the spill engine is not covered.

Run 20's views follow the interface specification. The views delivered
earlier from runs 14 and 15, of the first freeze, differ from it as listed
below.

.. list-table:: Earlier views against run 20's views
   :header-rows: 1

   * - Item
     - Runs 14 and 15 (RTL of 252c5e4)
     - Run 20 and the interface specification (RTL of 5007ca0)
   * - Descriptor slots a ring (``SLOTS_PER_RING``)
     - 16
     - 32, the ring's even share of the 2048-entry table
   * - Segment number of a slot in the spill window
     - ``16*g + slot`` with ``g = 32*s + r``, so 1,024 of the window's
       2,048 segments are used
     - ``32*c + slot`` with ``c = 16*s + r``, every segment used
   * - ``PARAMS`` [15:8]
     - 16
     - 32
   * - Ring ``STATUS``
     - [15:11] segments, [16] fills stopped, [17] busy
     - [16:11] segments, [17] fills stopped, [18] busy
   * - AXI4 and AXI4-Lite inputs
     - reach counters and handshake logic before a flop
     - registered at the pin
   * - AXI4-Lite access behind the one in progress
     - not accepted until the first is answered
     - can be accepted and held, then served after the first is answered
   * - Spill and fill requests out in the engine
     - one of each
     - two of each, with staging segments and read IDs reserved at pick time

The ports and their names are the same. A testbench or driver written for
the interface specification will therefore read wrong ``PARAMS`` and
``STATUS`` fields from the earlier netlists and expect a different spill
window layout, and every physical figure of the earlier views (outline,
pins, bump map, chain lengths, clock arrivals) differs from run 20's.
