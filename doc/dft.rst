Scan and four-state checks
==========================

Every flop of both levels is a scan flop. The flow swaps each ``DFFHQN`` for
the ``SDFH`` of the same drive after the floorplan, and stitches the flops
into four chains a level by location, from the placement that comes before
the timing-driven global placement. ``SDFH`` has
only ``QN``, so every stage inverts the data it shifts. The slice's chains
use its own ``scan_in[3:0]`` and ``scan_out[3:0]``. At the top, the slices'
chains run through the top ports ``scan_in[15:0]`` and ``scan_out[15:0]``
(4 for each slice, in slice order), and the top's own flops form chains 16
to 19.

Shift mode holds ``scan_en`` and ``test_mode`` at 1. ``scan_en`` selects
``SI`` in every flop and opens every clock gate that synthesis inferred, and
``test_mode`` opens the ``ctl_clk`` gate, so the whole block shifts on
``core_clk``. The slice has no ``test_mode`` pin.

Shift-mode timing
-----------------

In the shift mode every scan flop and clock gate has its ``SE`` pin at 1, so a
scan flop loads ``SI`` whatever ``D`` holds and a clock gate passes the clock
whatever ``ENA`` holds. The library's hold checks at ``D`` keep one arc
without a condition, so sign-off times them in the shift mode too, and the
top's AXI4-Lite registers, whose ``D`` pins their ports feed straight, miss
hold there (run 14: -134.1 ps at SS). A cut of those checks, chosen by the
timer's constant at each ``SE`` pin, was tried in run 15: it took every
functional input port's last hold check in the shift mode, and sign-off
requires a clocked port to keep one (``constrained``: 214 ports timed for
setup with hold cut), so it was taken back. These misses stay listed. The
flow's own shift-mode repair session (``make build-top``, third session) found
no timed path to those pins (run 15), so it cannot mend them.

Sign-off does not trace the chains, so we flush them by simulation. A
four-state run checks what the outputs show after reset.

Scan shift
----------

``scripts/scan_shift.py`` reads the level's netlist (at the top, with the
slice's netlist below it) and traces each chain from ``scan_in[i]``. From
each stage it follows the net through buffers and inverters only, and it
must reach exactly one ``SI`` pin, a slice's ``scan_in`` pin or
``scan_out[i]``. Functional loads on the same nets are passed over. The
chain's length is the number of flops met, and its polarity is the parity of
the flops and inverters on the way. A chain that forks, stops or ends on
another ``scan_out``, a flop that lies on no chain, a sequential cell other
than a scan flop, or a slice pin whose width differs from the slice's port
fails the check.

The netlist then runs in Verilator with ``scan_en`` and ``test_mode`` at 1
and every other input at 0. A random pattern of the longest chain's length
plus 256 bits goes into every ``scan_in`` at once, one bit a cycle, and
``scan_out[i]`` must give back the bit that entered ``L`` cycles earlier,
inverted where the chain inverts, for every cycle from ``L`` on. The cell
models are Yosys's ``read_liberty`` translation of the ASAP7 Liberty files
(typical corner, all three threshold flavours). Yosys leaves out the
integrated clock gate, so ``scripts/sim_cells.py`` writes its model: a
latch open while ``CLK`` is low that holds ``ENA | SE``, and
``GCLK = CLK & latch``. The memories use the models in ``models/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
   * - ``make scan-shift-vqm_slice``
     - ``VQM_SLICE_FINAL_V``
     - 4 chains
   * - ``make scan-shift-vqm_top``
     - ``VQM_TOP_FINAL_V`` over ``VQM_SLICE_FINAL_V``
     - 20 chains
   * - ``make scan-shift-selftest``
     - ``tests/cases/scan_shift_small*.v``
     - the sound case passes; a stage with ``SE`` tied low, a clock gate
       whose ``SE`` is tied low, and a cut chain each fail

Both netlists default to ``6_final.v`` of the ``base`` variant. The chain
table, the pattern and the simulator's log are written under
``build/sim/scan/<level>/``.

The simulation itself takes under a second. The Verilator build does not:
4 minutes on two threads for the 16-ring placed slice (41,600 cells), and
32 minutes for a 32-ring placed top with its four slices (560,000 cells),
nearly all of it in Verilator's conversion. ``-fno-dfg`` (passed through
``VQM_SCAN_VERILATOR_ARGS``) cut that conversion to 6 minutes but wrote five
times the C++, so it is not the default.

Four-state simulation
---------------------

``scripts/sim4.py`` runs a short bench in Icarus Verilog and passes only on
the bench's own pass line. The top bench applies the power-up reset (both
resets low for 16 ``core_clk`` cycles), reads ``VERSION``, sets up ring 0 of
slice 0, enqueues four words and dequeues five. It then enables spill and
fill and enqueues 40 more words, so that ring 0 spills one segment through
the bench's AXI4 subordinate (which takes every address and beat at once
and answers each burst with OKAY), and dequeues on until the segment has
been filled back and all 44 words have come out. It fails unless exactly
one write burst and one read burst were seen. The slice
bench runs the first part (geometry, four enqueues, five dequeues) through
the slice's register port. Every payload input whose valid is low is driven unknown, and so is
``scan_in``. From the cycle in which the reset is released, each output is
sampled in the middle of every cycle.

The control outputs must never be unknown. A data bus is checked only while
its valid is high.

.. list-table:: Top (``tests/cases/sim4_top_tb.v``)
   :header-rows: 1

   * - Always known
     - Known while
   * - ``enq_ready``, ``enq_full``, ``deq_ready``, ``deq_rsp_valid``,
       ``deq_avail``, ``scan_out``
     - ``deq_rsp_empty``, ``deq_rsp_ring``: ``deq_rsp_valid``;
       ``deq_rsp_data``: ``deq_rsp_valid`` and not ``deq_rsp_empty``
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``,
       ``m_axi_arvalid``, ``m_axi_rready``
     - ``m_axi_aw*``: ``m_axi_awvalid``; ``m_axi_wdata``, ``m_axi_wstrb``,
       ``m_axi_wlast``: ``m_axi_wvalid``; ``m_axi_ar*``: ``m_axi_arvalid``
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - ``s_axil_bresp``: ``s_axil_bvalid``; ``s_axil_rdata``,
       ``s_axil_rresp``: ``s_axil_rvalid``
   * - ``alarm_pointer``, ``alarm_ecc_corrected``,
       ``alarm_ecc_uncorrectable``, ``alarm_overflow``, ``alarm_bus_error``
     -

.. list-table:: Slice (``tests/cases/sim4_slice_tb.v``)
   :header-rows: 1

   * - Always known
     - Known while
   * - ``enq_ready``, ``enq_full``, ``deq_ready``, ``deq_rsp_valid``,
       ``deq_avail``, ``spill_wanted``, ``fill_wanted``, ``scan_out``
     - ``deq_rsp_empty``, ``deq_rsp_ring``, ``deq_rsp_data`` as at the top
   * - ``spill_ack_valid``, ``spill_word_valid``, ``fill_ack_valid``,
       ``fill_ready``, ``cfg_rsp_valid``
     - ``spill_ack_ok``: ``spill_ack_valid``; ``spill_word_index``,
       ``spill_word_data``: ``spill_word_valid``; ``fill_ack_ok``:
       ``fill_ack_valid``; ``cfg_rsp_error``, ``cfg_rsp_rdata``:
       ``cfg_rsp_valid``
   * - ``alarm_pointer``, ``alarm_overflow``
     -

``scan_out`` is held to the control rule although it carries no meaning in
functional mode. At RTL it is a constant. In a scan netlist it is the last
flop of a chain, which is known after reset only if that flop is reset or
loaded from known data.

``make sim4-rtl`` runs the top bench on the RTL of ``design.json``, and
``make sim4-slice`` the slice bench on the slice's synthesized netlist
(``VQM_SLICE_SYNTH_V``, by default ``1_2_yosys.v`` of the ``base`` variant)
with the same cell models as the scan check. ``make sim4-selftest`` shows
both failing: the RTL with the reset of ``alarm_bus_error`` removed
(``tests/cases/sim4_alarm_unreset.sed``), and a slice netlist whose reset pin
reaches none of its loads (``tests/cases/sim4_slice_reset_cut.sed``).

The benches are short. No fill runs (the top bench's ring 0 wanted none
within its 1,000 cycles), no alarm is raised and no core reset is applied
alone, so unknowns that only those paths bring out are not covered.

Random starts
-------------

Icarus gives every flop the same start (unknown), so the power-up reset is
also run from random values at gate level. ``make sim-random-starts`` builds
the final top and slice netlists in Verilator with every flop and memory
word drawn at random (``--x-initial unique``), and runs the top four-state
bench's sequence once a seed (16 seeds by default). Each run holds both
resets low for 16 cycles and passes only if:

- every ready and valid is low from the fifth edge of the reset to its
  release (the interface allows 4 cycles for the registered outputs);
- the AXI4 manager's valids stay low until the engine is enabled, and the
  AXI4-Lite response valids until the first request;
- ``enq_ready`` and ``deq_ready`` are high within 8 cycles of the release,
  no alarm is raised, ``VERSION`` reads its value, and ring 0's words come
  back in order through one spill and one fill;
- every seed shows the same outputs after the release (payloads masked
  while their valid is low, and ``scan_out`` masked, since on the final
  netlist it shows each chain's last flop, a data register with no reset),
  and the seeds differ during the reset, so the starts were really random.

``make sim-random-starts-selftest`` ties the drain state's reset flop to 1
(``tests/cases/random_starts_drain_cut.sed``); the block then never leaves
reset and the run fails. A two-state run sees an unknown only where seeds
disagree, so a dependence on the start that 16 draws happen to hide is not
caught, and a core reset alone (the drain with transactions outstanding) is
not run from a random start.
