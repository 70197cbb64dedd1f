export PLATFORM         = asap7
export DESIGN_NAME      = vqm_top
export DESIGN_NICKNAME  = vqm_top

VQM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VQM_ROOT

# SOURCES
# The slices come in as the hardened block, by its Liberty view: none of the slice's RTL is read.
VQM_SLICE_PARTS = $(addprefix $(VQM_ROOT)/rtl/,vqm_slice.v vqm_slice_%.v vqm_ring_%.v vqm_enq_%.v vqm_deq_%.v \
    vqm_spill_seq.v vqm_fill_seq.v vqm_vis_delay.v vqm_sram_256x64.v vqm_bank_arbiter.v vqm_write_buffer.v)
export VERILOG_FILES = $(filter-out $(VQM_ROOT)/rtl/vqm_clock_gate.v $(VQM_SLICE_PARTS), $(wildcard $(VQM_ROOT)/rtl/vqm_*.v)) \
    $(VQM_ROOT)/flow/cells/vqm_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(VQM_ROOT)/rtl
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(VQM_ROOT)/flow/vqm_top/flow.sdc
export VQM_SDC              = $(SDC_FILE)

# HARDENED SLICE AND MACROS
VQM_SLICE_VIEWS ?= $(VQM_ROOT)/build/vqm_slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(VQM_SLICE_VIEWS)/vqm_slice.lef
VQM_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(VQM_MACRO_LIBS) $(VQM_SLICE_VIEWS)/vqm_slice_slow.lib

# SYNTHESIS
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export SYNTH_HIERARCHICAL  = 1
export SYNTH_ARGS          = -noabc
export ADDER_MAP_FILE      =
export SYNTH_SCRIPT        = $(VQM_ROOT)/flow/scripts/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(VQM_ROOT)/flow/scripts/rtl_commit.tcl
export CLOCK_GATE_MIN_FLOPS = 8
export POST_SYNTH_TCL      = $(VQM_ROOT)/flow/scripts/gate_scan_enable.tcl
# The AXI4-Lite subordinate's state keeps its RTL encoding (see flow/scripts/synth.tcl).
export VQM_SYNTH_NOFSM     = 1
# The small arrays of the spill and fill engines keep a register per word (see flow/scripts/synth.tcl).
export VQM_SYNTH_MAP_MEMORIES = vqm_engine_spill* vqm_engine_fill* vqm_engine_requests*

# CORNERS
# The memories have a typical view only, so it stands in both lists; the slice has a view per corner.
export CORNERS        = slow fast
# The sequential libraries are the copies whose clock gates pass the clock under any case analysis
# (flow/scripts/icg_libs.sh, written by flow/flow.mk), so that the scan shift mode times gated registers.
vqm_timed_gates = $(foreach lib,$(1),$(if $(filter asap7sc7p5t_SEQ_%VT_SS_nldm_220123.lib asap7sc7p5t_SEQ_%VT_FF_nldm_220123.lib,$(notdir $(lib))),$(VQM_ROOT)/build/liberty/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call vqm_timed_gates,$(WC_NLDM_LIB_FILES)) $(VQM_MACRO_LIBS) $(VQM_SLICE_VIEWS)/vqm_slice_slow.lib
export FAST_LIB_FILES = $(call vqm_timed_gates,$(BC_NLDM_LIB_FILES)) $(VQM_MACRO_LIBS) $(VQM_SLICE_VIEWS)/vqm_slice_fast.lib

# FLOORPLAN
export FLOORPLAN_MARGIN      = 1.08
export TOP_CHANNEL           = 10.8
export TOP_TABLE_CHANNEL     = 16.2
export TOP_PORT_STRIP        = 4.32
export TOP_SOUTH_UTILIZATION = 50
export TOP_ASPECT            = 0.5
export PRE_FLOORPLAN_TCL     = $(VQM_ROOT)/flow/scripts/floorplan_top_size.tcl
export POST_FLOORPLAN_TCL    = $(VQM_ROOT)/flow/scripts/floorplan_top.tcl
export MACRO_PLACEMENT_TCL   = $(VQM_ROOT)/flow/scripts/macros_top.tcl
export VQM_RINGS_PER_SLICE  := $(shell sed -n 's/.*RINGS_PER_SLICE *= *\([0-9]*\).*/\1/p' $(VQM_ROOT)/rtl/vqm_config.vh | head -1)
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 5.4
export MACRO_ROWS_HALO_Y     = 1
export PDN_TCL               = $(VQM_ROOT)/flow/scripts/pdn_top.tcl
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL   = $(VQM_ROOT)/flow/scripts/pins_top.tcl
export PINS_NORTH             = enq_ deq_
export PINS_SOUTH             = m_axi_ s_axil_ alarm_ core_clk core_rst_n ctl_ test_mode scan_
export PRE_GLOBAL_PLACE_TCL   = $(VQM_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(VQM_ROOT)/flow/scripts/connect_supplies.tcl
export POST_RESIZE_TCL        = $(VQM_ROOT)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(VQM_ROOT)/flow/scripts/connect_supplies.tcl
export SCAN_CHAINS            = 4
export SCAN_FIRST_CHAIN       = 16

# CLOCK TREE AND REPAIR
# The ctl_clk gate sits at the clock root, so ctl_clk is a branch of the core_clk tree. The memories join
# the register tree; the slices stay on the macro tree, which the builder balances by the clock tree paths
# of their views.
export PRE_CTS_TCL            = $(VQM_ROOT)/flow/scripts/pre_cts.tcl
export VQM_CLOCK_PORT         = core_clk
# the slices' clock pin, for the routed ECO's useful skew (eco.tcl)
export VQM_SLICE_CLOCK_PIN    = core_clk
export VQM_ROOT_GATES         = *u_ctl_gate.u_icg
export VQM_MACRO_CLOCK_PINS   = clk wclk rclk
# Each memory clock pin (25 fF) gets its own buffer at the registers' depth (post_cts.tcl).
export VQM_MACRO_CLOCK_BUFFERS = 1
# The AXI4 read channel's registers are clocked about 48 ps (FF) ahead of the median (clock_balance.tcl):
# their hold budget counts from the mean arrival, and with the slow corner's setup there, delay cells
# could not mend their fast-corner hold (-33.7 ps, run 14). Their clock gate's enable also comes from a
# port (m_axi_rvalid) and loses setup as the gate moves earlier: on run 14's placement, 68 ps left the
# enable 22 ps short at SS and the data 31 ps short behind a hold cell; 48 ps splits the difference.
export VQM_EARLY_PORTS        = m_axi_r*
export VQM_EARLY_PS           = 48
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export VQM_CLOCK_WIRE_LENGTH  = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(VQM_ROOT)/flow/scripts/post_cts.tcl
# Setup repair works on the worst endpoint only and stops after a fixed number of moves, and hold repair
# after a share of new buffers, while the RTL and the tree are still being closed. Unbounded, hold repair
# after the slice's tree added 6,270 buffers in 5,440 moves (16 minutes) and stalled at -12.4 ns of TNS.
# Hold is repaired after the tree and again at global route, in its own hook.
export TNS_END_PERCENT        = 0
export VQM_SETUP_ITERATIONS   = 60
export VQM_HOLD_BUFFER_PERCENT = 5
# Hold repair ignores a bound on moves, and after the tree on the slice it took hold TNS from -64 ns to
# -0.6 ns within its first pass over the 7,194 failing endpoints (about 4,500 of them), then kept adding
# cells to the end of the pass with TNS unchanged, on scan inputs whose driver also feeds setup-critical
# logic. Two passes bound it; what they leave goes to the routed ECO.
export VQM_HOLD_PASSES        = 2
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(VQM_ROOT)/flow/scripts/post_grt.tcl
export HOLD_SLACK_MARGIN      = 15
export VQM_SCAN_HOLD_MARGIN   = 5
export SETUP_SLACK_MARGIN     = 0
export SKIP_REPORT_METRICS    = 1

# ROUTING
export MIN_CLK_ROUTING_LAYER  = M4
# A marker report after every pass, to see where the router struggles while it runs. The route stops
# after pass 6 with what markers are left: run 12 reached 0 at pass 6; run 13 stood at 5 after pass 5 and
# then stayed in the router's stubborn-tiles passes without writing a database.
export DETAILED_ROUTE_ARGS    = -verbose 1 -drc_report_iter_step 1 -droute_end_iter 6

# FINAL REPORT AND GDS
# M8 and M9 carry the bump mesh but have no resistance in the platform, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL   = $(VQM_ROOT)/flow/scripts/layer_rc_top.tcl
# The memories have no layout, and the slice comes in as its own GDS.
export GDS_ALLOW_EMPTY        = fake.*
VQM_SLICE_VARIANT ?= eco
VQM_SLICE_GDS ?= $(VQM_ROOT)/build/vqm_slice/results/asap7/vqm_slice/$(VQM_SLICE_VARIANT)/6_final.gds
export ADDITIONAL_GDS         = $(VQM_SLICE_GDS)

# FINAL TIMING
export POST_FINAL_REPORT_TCL  = $(VQM_ROOT)/flow/scripts/final_timing.tcl
