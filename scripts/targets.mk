# PROJECT TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Power ratios, clock gating, SLVT share, idle memories and outline, on the final views by default.
# Point them elsewhere with the variables below, e.g. at a placed run with its estimated parasitics:
#   make power-placed-views VQM_SLICE_DB=... VQM_TOP_DB=...
#   make check-power VQM_SLICE_NETLIST=build/power/placed/vqm_slice.v VQM_SLICE_SPEF=build/power/placed/vqm_slice.spef ...
VQM_TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VQM_TARGETS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

VQM_SLICE_FINAL_VARIANT ?= eco
VQM_TOP_FINAL_VARIANT   ?= r1
VQM_SLICE_FINAL   ?= $(VQM_TARGETS_ROOT)/build/vqm_slice/results/asap7/vqm_slice/$(VQM_SLICE_FINAL_VARIANT)/6_final
VQM_TOP_FINAL     ?= $(VQM_TARGETS_ROOT)/build/vqm_top/results/asap7/vqm_top/$(VQM_TOP_FINAL_VARIANT)/6_final
VQM_SLICE_DB      ?= $(VQM_SLICE_FINAL).odb
VQM_SLICE_SYNTH_DB ?= $(VQM_TARGETS_ROOT)/build/vqm_slice/results/asap7/vqm_slice/base/1_synth.odb
VQM_TOP_DB        ?= $(VQM_TOP_FINAL).odb
VQM_SLICE_NETLIST ?= $(VQM_SLICE_FINAL).v
VQM_TOP_NETLIST_FINAL ?= $(VQM_TOP_FINAL).v
VQM_SLICE_SPEF    ?= $(VQM_SLICE_FINAL).spef
VQM_TOP_SPEF      ?= $(VQM_TOP_FINAL).spef
VQM_PARASITICS    ?= extracted

.PHONY: check-targets check-power power-report power-selftest check-clock-gating check-slvt check-idle-srams \
    check-floorplan-final power-placed-views

check-targets:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-power check-clock-gating check-slvt check-idle-srams check-floorplan-final

# POWER BENCH
# The testbench with a waveform dump from a given time; optimisation is off because the traced model
# takes over twenty minutes to compile at -Os and runs only a few microseconds.
VQM_POWER_BENCH_DIR = $(VQM_TARGETS_ROOT)/build/power/bench
VQM_POWER_BENCH     = $(VQM_POWER_BENCH_DIR)/obj/bench
VQM_POWER_SOURCES   = $$($(VQM_TARGETS_PYTHON) -c "import json; d = json.load(open('design.json')); \
    print(' '.join(d['files'] + d['bench']['files']))")

$(VQM_POWER_BENCH): $(wildcard $(addprefix $(VQM_TARGETS_ROOT)/,design.json rtl/*.v rtl/*.vh tb/*.sv models/*.v)) \
        $(VQM_TARGETS_ROOT)/scripts/power_dump.sv
	mkdir -p $(VQM_POWER_BENCH_DIR)
	cd $(VQM_TARGETS_ROOT) && sources=$(VQM_POWER_SOURCES) && [ -n "$$sources" ] && timeout 2700 verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	    -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-max-array 1024 --trace-max-width 4096 -j 2 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(VQM_POWER_BENCH_DIR)/obj -o bench \
	    -Irtl -Itb models/*.v $$sources scripts/power_dump.sv > $(VQM_POWER_BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(VQM_POWER_BENCH_DIR)/build.log; exit 1; }

# POWER RATIOS
VQM_POWER_RATIOS = $(VQM_TARGETS_PYTHON) $(VQM_TARGETS_ROOT)/scripts/power_ratios.py
VQM_POWER_RUNS = $(VQM_TARGETS_ROOT)/build/power/runs

check-power: $(VQM_POWER_BENCH)
	$(VQM_POWER_RATIOS) --bench $(VQM_POWER_BENCH) \
	    --slice-netlist $(VQM_SLICE_NETLIST) --slice-spef $(VQM_SLICE_SPEF) \
	    --top-netlist $(VQM_TOP_NETLIST_FINAL) --top-spef $(VQM_TOP_SPEF) \
	    --parasitics "$(VQM_PARASITICS)" --work $(VQM_POWER_RUNS) $(VQM_POWER_TABLE)

# The same runs with their figures by level in doc/power_figures.inc, under a line that names the runs
# that made the views, e.g. make power-report VQM_POWER_VIEWS="slice run 14, top run 15"
power-report:
	@[ -n "$(VQM_POWER_VIEWS)" ] || { echo "FAIL: VQM_POWER_VIEWS names no run"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power \
	    VQM_POWER_TABLE='--table $(VQM_TARGETS_ROOT)/doc/power_figures.inc --views "$(VQM_POWER_VIEWS)"'

# The logs of the last run read again, with the top's clock power cleared in the level breakdown and
# with that section gone: both must fail.
VQM_POWER_SELFTEST = $(VQM_TARGETS_ROOT)/build/power/selftest
VQM_POWER_CASES = $(VQM_TARGETS_ROOT)/tests/cases

power-selftest:
	for case in power_levels_clock_cleared power_levels_missing; do \
	    rm -rf $(VQM_POWER_SELFTEST)/$$case && mkdir -p $(VQM_POWER_SELFTEST)/$$case && \
	    cp $(VQM_POWER_RUNS)/*.window.log $(VQM_POWER_RUNS)/*.power.log $(VQM_POWER_SELFTEST)/$$case/ && \
	    sed -f $(VQM_POWER_CASES)/$$case.sed $(VQM_POWER_RUNS)/full_load.power.log \
	        > $(VQM_POWER_SELFTEST)/$$case/full_load.power.log || exit 1; \
	    ! cmp -s $(VQM_POWER_RUNS)/full_load.power.log $(VQM_POWER_SELFTEST)/$$case/full_load.power.log || exit 1; \
	done
	$(call vqm_must_fail,power_levels_clock_cleared,$(VQM_POWER_SELFTEST)/clock_cleared.log,Clock internal power summed,\
	    $(VQM_POWER_RATIOS) --logs $(VQM_POWER_SELFTEST)/power_levels_clock_cleared)
	$(call vqm_must_fail,power_levels_missing,$(VQM_POWER_SELFTEST)/missing.log,no POWER LEVELS section,\
	    $(VQM_POWER_RATIOS) --logs $(VQM_POWER_SELFTEST)/power_levels_missing)

# Netlists and placement-estimated SPEF from the databases, for work before routing
power-placed-views:
	mkdir -p $(VQM_TARGETS_ROOT)/build/power/placed
	for level in vqm_slice vqm_top; do \
	    db=$$([ $$level = vqm_slice ] && echo $(VQM_SLICE_DB) || echo $(VQM_TOP_DB)); \
	    VQM_ROOT=$(VQM_TARGETS_ROOT) VQM_DB=$$db \
	    VQM_SPEF=$(VQM_TARGETS_ROOT)/build/power/placed/$$level.spef \
	    VQM_NETLIST=$(VQM_TARGETS_ROOT)/build/power/placed/$$level.v \
	    timeout 1800 openroad -no_init -no_splash -threads 2 -exit \
	        $(VQM_TARGETS_ROOT)/flow/scripts/power_placed_views.tcl \
	        > $(VQM_TARGETS_ROOT)/build/power/placed/$$level.log 2>&1 || exit 1; \
	done

# CELL TARGETS
check-clock-gating:
	$(VQM_TARGETS_PYTHON) $(VQM_TARGETS_ROOT)/scripts/check_cells.py --check gating \
	    --slice-db $(VQM_SLICE_DB) --top-db $(VQM_TOP_DB)

check-slvt:
	$(VQM_TARGETS_PYTHON) $(VQM_TARGETS_ROOT)/scripts/check_cells.py --check slvt \
	    --slice-db $(VQM_SLICE_DB) --top-db $(VQM_TOP_DB)

# IDLE MEMORIES
check-idle-srams: $(VQM_POWER_BENCH)
	$(VQM_TARGETS_PYTHON) $(VQM_TARGETS_ROOT)/scripts/check_idle_srams.py --bench $(VQM_POWER_BENCH) \
	    --work $(VQM_TARGETS_ROOT)/build/srams

# OUTLINES, UTILIZATION AND CHANNELS
# Both levels, each judged even when the other misses.
check-floorplan-final:
	status=0; \
	$(VQM_TARGETS_PYTHON) $(VQM_TARGETS_ROOT)/scripts/check_floorplan.py --level vqm_slice \
	    --config $(VQM_TARGETS_ROOT)/flow/vqm_slice/config.mk --db $(VQM_SLICE_DB) \
	    --synth-db $(VQM_SLICE_SYNTH_DB) || status=1; \
	$(VQM_TARGETS_PYTHON) $(VQM_TARGETS_ROOT)/scripts/check_floorplan.py --level vqm_top \
	    --config $(VQM_TARGETS_ROOT)/flow/vqm_top/config.mk --db $(VQM_TOP_DB) || status=1; \
	exit $$status
