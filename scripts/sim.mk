# SCAN SHIFT, FOUR-STATE SIMULATION AND FLAT TIMING
# Netlists and SPEF default to what the full flow writes; set the variables below to run on others.
VQM_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VQM_SIM_DIR  ?= $(VQM_SIM_ROOT)/build/sim
VQM_SIM_THREADS ?= 2
PYTHON3 ?= python3

# the variant that make signoff builds at each level
VQM_SLICE_FINAL_VARIANT ?= eco
VQM_TOP_FINAL_VARIANT   ?= r1
vqm_final = $(VQM_SIM_ROOT)/build/$(1)/results/asap7/$(1)/$(VQM_$(2)_FINAL_VARIANT)/$(3)
VQM_SLICE_FINAL_V    ?= $(call vqm_final,vqm_slice,SLICE,6_final.v)
VQM_TOP_FINAL_V      ?= $(call vqm_final,vqm_top,TOP,6_final.v)
VQM_SLICE_FINAL_SPEF ?= $(call vqm_final,vqm_slice,SLICE,6_final.spef)
VQM_TOP_FINAL_SPEF   ?= $(call vqm_final,vqm_top,TOP,6_final.spef)
VQM_SLICE_SYNTH_V    ?= $(call vqm_final,vqm_slice,SLICE,1_2_yosys.v)

.PHONY: sim-cells scan-shift scan-shift-vqm_slice scan-shift-vqm_top scan-shift-selftest
.PHONY: sim4 sim4-rtl sim4-slice sim4-selftest flat-timing flat-timing-selftest sim-selftest
.PHONY: sim-random-starts sim-random-starts-selftest gate-check gate-check-selftest module-equiv module-equiv-selftest

# CELL MODELS
VQM_SIM_CELLS = $(VQM_SIM_DIR)/cells

sim-cells: $(VQM_SIM_CELLS)/asap7_kinds.txt

$(VQM_SIM_CELLS)/asap7_kinds.txt: $(VQM_SIM_ROOT)/scripts/sim_cells.py
	$(PYTHON3) $(VQM_SIM_ROOT)/scripts/sim_cells.py --out $(VQM_SIM_CELLS)

# SCAN SHIFT
# Every chain of the level's netlist is traced and then flushed with a random pattern in Verilator.
# Verilator's conversion took 29 minutes for the 32-ring placed pair (560,000 cells); -fno-dfg cut it to
# 6 but gave five times the C++, so it is left to VQM_SCAN_VERILATOR_ARGS.
VQM_SCAN_VERILATOR_ARGS ?=
vqm_scan_shift = $(PYTHON3) $(VQM_SIM_ROOT)/scripts/scan_shift.py --cells $(VQM_SIM_CELLS) \
    --threads $(VQM_SIM_THREADS) --timeout 3600 $(addprefix --verilator-arg=,$(VQM_SCAN_VERILATOR_ARGS))

scan-shift-vqm_slice: sim-cells
	$(vqm_scan_shift) --top vqm_slice --netlist $(VQM_SLICE_FINAL_V) --work $(VQM_SIM_DIR)/scan/vqm_slice

scan-shift-vqm_top: sim-cells
	$(vqm_scan_shift) --top vqm_top --netlist $(VQM_TOP_FINAL_V) --netlist $(VQM_SLICE_FINAL_V) \
	    --work $(VQM_SIM_DIR)/scan/vqm_top

scan-shift: scan-shift-vqm_slice scan-shift-vqm_top

# A sound pair of chains passes; a stage whose enable is tied low, a closed clock gate and a cut chain fail.
VQM_SCAN_CASES = $(VQM_SIM_ROOT)/tests/cases
VQM_SELFTEST = $(VQM_SIM_DIR)/selftest

# $(call vqm_must_fail,name,log,reason,command): the command must fail, and for the reason given
vqm_must_fail = if $(4) > $(2) 2>&1; then echo "$(1): passed where it must fail"; exit 1; fi; \
    grep -q "$(3)" $(2) || { tail -5 $(2); echo "$(1): failed, but not for: $(3)"; exit 1; }; \
    echo "$(1): fails as it must ($(3))"

scan-shift-selftest: sim-cells
	mkdir -p $(VQM_SELFTEST)
	$(vqm_scan_shift) --top scan_case --netlist $(VQM_SCAN_CASES)/scan_shift_small.v \
	    --extra-cycles 64 --work $(VQM_SELFTEST)/scan_good
	$(call vqm_must_fail,scan_shift_small_se_low,$(VQM_SELFTEST)/scan_se_low.log,bits wrong,\
	    $(vqm_scan_shift) --top scan_case --netlist $(VQM_SCAN_CASES)/scan_shift_small_se_low.v \
	    --extra-cycles 64 --work $(VQM_SELFTEST)/scan_se_low)
	$(call vqm_must_fail,scan_shift_small_gate_closed,$(VQM_SELFTEST)/scan_gate_closed.log,bits wrong,\
	    $(vqm_scan_shift) --top scan_case --netlist $(VQM_SCAN_CASES)/scan_shift_small_gate_closed.v \
	    --extra-cycles 64 --work $(VQM_SELFTEST)/scan_gate_closed)
	$(call vqm_must_fail,scan_shift_small_cut,$(VQM_SELFTEST)/scan_cut.log,reaches nothing,\
	    $(vqm_scan_shift) --top scan_case --netlist $(VQM_SCAN_CASES)/scan_shift_small_cut.v \
	    --extra-cycles 64 --work $(VQM_SELFTEST)/scan_cut)

# REGISTER SPLIT
# The flow's step splitreg (flow/scripts/split_register.tcl) on three small netlists of the kept write-strobe
# register: as synthesis writes it (bit 1 kept), as the repair steps can leave it (bit 2 kept, a buffer on
# the feedback, a two-level loop, hold delay cells on D and on the scan path), and with two registers kept
# for two halves (bits 1 and 3). The step is told only the ports. Each split netlist must give every port
# its own flip-flop (scripts/split_register_check.tcl), match the netlist before the split at every cycle
# of a random functional run, and keep every flip-flop on its scan chain (scripts/scan_shift.py); split
# again, it must stay as it is. A port driven from another register must be refused; the netlist not split
# must fail the flip-flop check, and a copy that does not hold its value and a scan stage that skips the
# copies the comparison and the scan trace.
VQM_SPLIT_DIR = $(VQM_SIM_DIR)/split
VQM_SPLIT_PORTS = m_axi_wstrb[0] m_axi_wstrb[1] m_axi_wstrb[2] m_axi_wstrb[3]
# the flip-flop that each port must reach after the split, * standing for the port's index
VQM_SPLIT_EXPECT = u_axi_manager/m_axi_wstrb[*]$$_DFFE_PP_
# $(call vqm_split,netlist,ports,folder): the split into $(VQM_SPLIT_DIR)/FOLDER. VQM_ECO_SPLIT_REG is
# taken out of the environment, so that a step still reading it fails here.
vqm_split = mkdir -p $(VQM_SPLIT_DIR)/$(3) && env -u VQM_ECO_SPLIT_REG VQM_ROOT=$(VQM_SIM_ROOT) \
    VQM_SPLIT_CASE=$(1) VQM_SPLIT_OUT=$(VQM_SPLIT_DIR)/$(3) VQM_ECO_SPLIT_PORTS='$(2)' \
    VQM_SPLIT_EXPECT='$(VQM_SPLIT_EXPECT)' \
    timeout 300 openroad -exit -no_init $(VQM_SIM_ROOT)/scripts/split_register_check.tcl
# $(call vqm_split_sim,folder,after netlist): the comparison, passing only on its PASS line
vqm_split_sim = sed 's/^module split_case /module split_case_before /' $(1)/before.v > $(1)/before_renamed.v && \
    timeout 600 verilator --binary --timing -j $(VQM_SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --top-module split_register_tb -Mdir $(1)/obj -o sim $(VQM_SIM_CELLS)/asap7_liberty.v $(1)/before_renamed.v \
    $(2) $(VQM_SCAN_CASES)/split_register_tb.v > $(1)/sim_build.log 2>&1 && \
    timeout 60 $(1)/obj/sim > $(1)/sim.log 2>&1 && cat $(1)/sim.log && grep -q '^PASS split_register' $(1)/sim.log
vqm_split_scan = $(vqm_scan_shift) --top split_case --netlist $(2) --extra-cycles 64 --work $(1)/scan
# $(call vqm_split_case,case): tests/cases/CASE.v split, compared and its scan chain traced
define vqm_split_case
	$(call vqm_split,$(VQM_SCAN_CASES)/$(1).v,$(VQM_SPLIT_PORTS),$(1)) > $(VQM_SPLIT_DIR)/$(1).log 2>&1 \
	    || { tail -5 $(VQM_SPLIT_DIR)/$(1).log; exit 1; }
	grep '^ECO:\|^split-check:' $(VQM_SPLIT_DIR)/$(1).log
	$(call vqm_split_sim,$(VQM_SPLIT_DIR)/$(1),$(VQM_SPLIT_DIR)/$(1)/after.v)
	$(call vqm_split_scan,$(VQM_SPLIT_DIR)/$(1),$(VQM_SPLIT_DIR)/$(1)/after.v)
endef

.PHONY: split-check
split-check: sim-cells
	rm -rf $(VQM_SPLIT_DIR)
	$(call vqm_split_case,split_reg_plain)
	$(call vqm_split_case,split_reg_repaired)
	$(call vqm_split_case,split_reg_two_kept)
	@# a split netlist split again
	$(call vqm_split,$(VQM_SPLIT_DIR)/split_reg_two_kept/after.v,$(VQM_SPLIT_PORTS),split_again) \
	    > $(VQM_SPLIT_DIR)/split_again.log 2>&1 || { tail -5 $(VQM_SPLIT_DIR)/split_again.log; exit 1; }
	grep '^ECO: no register split' $(VQM_SPLIT_DIR)/split_again.log
	cmp $(VQM_SPLIT_DIR)/split_again/before.v $(VQM_SPLIT_DIR)/split_again/after.v
	@# bad inputs
	$(call vqm_must_fail,split_port_elsewhere,$(VQM_SPLIT_DIR)/port_elsewhere.log,not driven through buffers and inverters,\
	    ($(call vqm_split,$(VQM_SCAN_CASES)/split_reg_plain.v,m_axi_wstrb[0] scan_out[0],port_elsewhere)))
	$(call vqm_must_fail,split_not_done,$(VQM_SPLIT_DIR)/not_done.log,not u_axi_manager/m_axi_wstrb\[0\],\
	    (export VQM_SPLIT_CHECK_ONLY=1; $(call vqm_split,$(VQM_SCAN_CASES)/split_reg_plain.v,$(VQM_SPLIT_PORTS),not_done)))
	mkdir -p $(VQM_SPLIT_DIR)/bad_d $(VQM_SPLIT_DIR)/bad_scan
	sed -f $(VQM_SCAN_CASES)/split_copy_d_from_value.sed $(VQM_SPLIT_DIR)/split_reg_repaired/after.v \
	    > $(VQM_SPLIT_DIR)/bad_d/after.v
	! cmp -s $(VQM_SPLIT_DIR)/split_reg_repaired/after.v $(VQM_SPLIT_DIR)/bad_d/after.v
	cp $(VQM_SPLIT_DIR)/split_reg_repaired/before.v $(VQM_SPLIT_DIR)/bad_d/
	$(call vqm_must_fail,split_copy_d_from_value,$(VQM_SPLIT_DIR)/bad_d.log,^FAIL split_register,\
	    ($(call vqm_split_sim,$(VQM_SPLIT_DIR)/bad_d,$(VQM_SPLIT_DIR)/bad_d/after.v)))
	sed -f $(VQM_SCAN_CASES)/split_scan_from_kept.sed $(VQM_SPLIT_DIR)/split_reg_repaired/after.v \
	    > $(VQM_SPLIT_DIR)/bad_scan/after.v
	! cmp -s $(VQM_SPLIT_DIR)/split_reg_repaired/after.v $(VQM_SPLIT_DIR)/bad_scan/after.v
	$(call vqm_must_fail,split_scan_from_kept,$(VQM_SPLIT_DIR)/bad_scan.log,reaches flop,\
	    $(call vqm_split_scan,$(VQM_SPLIT_DIR)/bad_scan,$(VQM_SPLIT_DIR)/bad_scan/after.v))
	@echo "split-check: three cases split without naming the kept registers (bit 1, bit 2 after repairs, bits 1" \
	    "and 3 for two halves), match their netlists before the split, keep their scan chains and need no second" \
	    "split; a port elsewhere, a netlist not split, a copy that does not hold and a chain past the copies fail"

# FOUR-STATE SIMULATION
vqm_sim4 = $(PYTHON3) $(VQM_SIM_ROOT)/scripts/sim4.py --timeout 1200

sim4-rtl:
	$(vqm_sim4) --bench $(VQM_SCAN_CASES)/sim4_top_tb.v --bench-top sim4_top_tb --rtl --work $(VQM_SIM_DIR)/sim4/rtl

sim4-slice: sim-cells
	$(vqm_sim4) --bench $(VQM_SCAN_CASES)/sim4_slice_tb.v --bench-top sim4_slice_tb \
	    --source $(VQM_SIM_CELLS)/asap7_liberty.v --source $(VQM_SIM_CELLS)/asap7_icg.v \
	    --source $(VQM_SLICE_SYNTH_V) --work $(VQM_SIM_DIR)/sim4/slice

sim4: sim4-rtl sim4-slice

# An alarm without its reset fails at RTL; a slice netlist whose reset pin reaches nothing fails too.
sim4-selftest: sim-cells
	mkdir -p $(VQM_SELFTEST)/sim4
	sed -f $(VQM_SCAN_CASES)/sim4_alarm_unreset.sed $(VQM_SIM_ROOT)/rtl/vqm_regs.v > $(VQM_SELFTEST)/sim4/vqm_regs.v
	! cmp -s $(VQM_SIM_ROOT)/rtl/vqm_regs.v $(VQM_SELFTEST)/sim4/vqm_regs.v
	$(call vqm_must_fail,sim4_alarm_unreset,$(VQM_SELFTEST)/sim4_alarm.log,alarm_bus_error\[0\] is x,\
	    $(vqm_sim4) --bench $(VQM_SCAN_CASES)/sim4_top_tb.v --bench-top sim4_top_tb --rtl \
	    --replace rtl/vqm_regs.v=$(VQM_SELFTEST)/sim4/vqm_regs.v --work $(VQM_SELFTEST)/sim4/alarm)
	sed -f $(VQM_SCAN_CASES)/sim4_slice_reset_cut.sed $(VQM_SLICE_SYNTH_V) > $(VQM_SELFTEST)/sim4/vqm_slice.v
	! cmp -s $(VQM_SLICE_SYNTH_V) $(VQM_SELFTEST)/sim4/vqm_slice.v
	$(call vqm_must_fail,sim4_slice_reset_cut,$(VQM_SELFTEST)/sim4_reset.log,enq_ready\[0\] is x,\
	    $(vqm_sim4) --bench $(VQM_SCAN_CASES)/sim4_slice_tb.v --bench-top sim4_slice_tb \
	    --source $(VQM_SIM_CELLS)/asap7_liberty.v --source $(VQM_SIM_CELLS)/asap7_icg.v \
	    --source $(VQM_SELFTEST)/sim4/vqm_slice.v --work $(VQM_SELFTEST)/sim4/reset)

# RANDOM STARTS
# The final top and its slices from a random start, one run a seed, on the four-state bench's sequence.
VQM_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
vqm_random_starts = $(PYTHON3) $(VQM_SIM_ROOT)/scripts/random_starts.py --threads $(VQM_SIM_THREADS) \
    --timeout 3600 --run-timeout 600 --bench-top random_starts_top_tb \
    --bench $(VQM_SCAN_CASES)/random_starts_top_tb.v --bench $(VQM_SCAN_CASES)/sim4_top_tb.v \
    --source $(VQM_SIM_CELLS)/asap7_liberty.v --source $(VQM_SIM_CELLS)/asap7_icg.v

sim-random-starts: sim-cells
	$(vqm_random_starts) $(addprefix --seed=,$(VQM_RANDOM_SEEDS)) \
	    --source $(VQM_TOP_FINAL_V) --source $(VQM_SLICE_FINAL_V) --work $(VQM_SIM_DIR)/random_starts

# A top netlist whose drain state reset is held high fails: the random drain state keeps the block in reset.
sim-random-starts-selftest: sim-cells
	mkdir -p $(VQM_SELFTEST)/random_starts
	sed -f $(VQM_SCAN_CASES)/random_starts_drain_cut.sed $(VQM_TOP_FINAL_V) > $(VQM_SELFTEST)/random_starts/vqm_top.v
	! cmp -s $(VQM_TOP_FINAL_V) $(VQM_SELFTEST)/random_starts/vqm_top.v
	$(call vqm_must_fail,random_starts_drain_cut,$(VQM_SELFTEST)/random_starts_drain.log,never left reset,\
	    $(vqm_random_starts) --seed 1 --seed 2 --source $(VQM_SELFTEST)/random_starts/vqm_top.v \
	    --source $(VQM_SLICE_FINAL_V) --work $(VQM_SELFTEST)/random_starts/drain)

# RING-STATE GATE CHECK
# The bench's twelve runs with tests/cases/vqm_gate_check.sv bound into every slice, so that in every
# cycle the registered gate enables equal the vis and segment strobes and cover the pointer strobes.
vqm_gate_check = $(PYTHON3) $(VQM_SIM_ROOT)/scripts/gate_check.py --threads $(VQM_SIM_THREADS)

gate-check:
	$(vqm_gate_check) --work $(VQM_SIM_DIR)/gate_check

# A vis gate that stays shut on a fill's done event fails.
gate-check-selftest:
	mkdir -p $(VQM_SELFTEST)/gate_check
	sed -f $(VQM_SCAN_CASES)/gate_check_vis_cut.sed $(VQM_SIM_ROOT)/rtl/vqm_ring_slow.v > $(VQM_SELFTEST)/gate_check/vqm_ring_slow.v
	! cmp -s $(VQM_SIM_ROOT)/rtl/vqm_ring_slow.v $(VQM_SELFTEST)/gate_check/vqm_ring_slow.v
	$(call vqm_must_fail,gate_check_vis_cut,$(VQM_SELFTEST)/gate_check.log,vis gate enable,\
	    $(vqm_gate_check) --replace rtl/vqm_ring_slow.v=$(VQM_SELFTEST)/gate_check/vqm_ring_slow.v \
	    --work $(VQM_SELFTEST)/gate_check/cut)

# SYNTHESIS NETLIST AGAINST THE RTL, BY MODULE
# The stock synthesis folded the two words of each two-entry array into one (memory_share, opt_mem_widen),
# and it keeps the 16 equal m_axi_wstrb registers as one. On run 20's top the rtl check paired neither all
# of the fill engine's second request nor those strobes, so both modules of the synthesis netlist are proved
# here. The top's synthesis now keeps a register per word (VQM_SYNTH_MAP_MEMORIES); older netlists are
# mapped back.
VQM_TOP_SYNTH_V ?= $(call vqm_final,vqm_top,TOP,1_2_yosys.v)
VQM_FILL_RTL = $(addprefix $(VQM_SIM_ROOT)/rtl/,vqm_rr_arbiter.v vqm_engine_requests.v vqm_engine_fill.v)
vqm_module_equiv = $(PYTHON3) $(VQM_SIM_ROOT)/scripts/module_equiv.py --cells $(VQM_SIM_CELLS) \
    --include $(VQM_SIM_ROOT)/rtl --netlist $(VQM_TOP_SYNTH_V) --timeout 900
vqm_fill_equiv = $(vqm_module_equiv) --module 'vqm_engine_fill$$vqm_top.u_engine_fill' --rtl-top vqm_engine_fill

module-equiv: sim-cells
	$(vqm_fill_equiv) --rtl $(VQM_FILL_RTL) --work $(VQM_SIM_DIR)/module_equiv/fill
	$(vqm_module_equiv) --module 'vqm_axi_manager$$vqm_top.u_axi_manager' --rtl-top vqm_axi_manager \
	    --rtl $(VQM_SIM_ROOT)/rtl/vqm_axi_manager.v --work $(VQM_SIM_DIR)/module_equiv/axi_manager

# The RTL with bit 0 of the second request's ring flipped on its way in fails against the same netlist.
module-equiv-selftest: sim-cells
	mkdir -p $(VQM_SELFTEST)/module_equiv
	sed -f $(VQM_SCAN_CASES)/engine_requests_second_flipped.sed $(VQM_SIM_ROOT)/rtl/vqm_engine_requests.v \
	    > $(VQM_SELFTEST)/module_equiv/vqm_engine_requests.v
	! cmp -s $(VQM_SIM_ROOT)/rtl/vqm_engine_requests.v $(VQM_SELFTEST)/module_equiv/vqm_engine_requests.v
	$(call vqm_must_fail,engine_requests_second_flipped,$(VQM_SELFTEST)/module_equiv.log,equivalence points unproven,\
	    $(vqm_fill_equiv) --rtl $(filter-out %/vqm_engine_requests.v,$(VQM_FILL_RTL)) \
	    $(VQM_SELFTEST)/module_equiv/vqm_engine_requests.v --work $(VQM_SELFTEST)/module_equiv/flipped)

# FLAT TIMING
# Both levels' final netlists and SPEF, each mode at each corner in a session of its own.
VQM_FLAT_DIR ?= $(VQM_SIM_ROOT)/build/flat
VQM_CLOCK_TREE_BUILT ?= 1
VQM_FLAT_MODES ?= func,shift
VQM_FLAT_CORNERS ?= slow,fast

vqm_flat_timing = $(PYTHON3) $(VQM_SIM_ROOT)/scripts/flat_timing.py --jobs $(VQM_SIM_THREADS) \
    --slice-netlist $(VQM_SLICE_FINAL_V) --top-netlist $(VQM_TOP_FINAL_V) --top-spef $(VQM_TOP_FINAL_SPEF) \
    --clock-tree-built $(VQM_CLOCK_TREE_BUILT)

flat-timing:
	$(vqm_flat_timing) --out $(VQM_FLAT_DIR) --slice-spef $(VQM_SLICE_FINAL_SPEF) \
	    --modes $(VQM_FLAT_MODES) --corners $(VQM_FLAT_CORNERS)

# A missing SPEF fails, and so does a slice SPEF cut short so that nets lose their annotation.
flat-timing-selftest:
	mkdir -p $(VQM_SELFTEST)/flat
	$(call vqm_must_fail,flat_timing_missing,$(VQM_SELFTEST)/flat_missing.log,missing.*none.spef,\
	    $(vqm_flat_timing) --out $(VQM_SELFTEST)/flat/missing --slice-spef $(VQM_SELFTEST)/flat/none.spef)
	awk '/^\*D_NET/ { nets++ } nets < 1000 { print }' $(VQM_SLICE_FINAL_SPEF) > $(VQM_SELFTEST)/flat/short.spef
	$(call vqm_must_fail,flat_timing_short,$(VQM_SELFTEST)/flat_short.log,drivers without SPEF,\
	    $(vqm_flat_timing) --out $(VQM_SELFTEST)/flat/short --slice-spef $(VQM_SELFTEST)/flat/short.spef \
	    --modes func --corners slow)

sim-selftest: scan-shift-selftest sim4-selftest sim-random-starts-selftest flat-timing-selftest gate-check-selftest \
    module-equiv-selftest

