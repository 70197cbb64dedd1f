# PHYSICAL FLOW
# One ORFS run per level into build/<level>/, with a database after every stage in its results folder.
VQM_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT ?= base
NUM_CORES    ?= 6
OPENROAD     ?= openroad

# The platform's own list plus DFFHQx4, which has no scan twin; it must be given on the command line.
VQM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

vqm_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(VQM_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(VQM_ROOT)/build/$(1) \
    FLOW_VARIANT=$(2) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(VQM_DONT_USE)'

vqm_results = $(VQM_ROOT)/build/$(1)/results/asap7/$(1)/$(2)

# Sequential libraries whose clock gates pass the clock under any case analysis (flow/scripts/icg_libs.sh),
# which the levels' configurations name in place of the platform's for every OpenROAD session. They are
# written here, before any target runs, whenever the platform is on the machine.
VQM_LIB_DIR  := $(VQM_ROOT)/build/liberty
VQM_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
ifneq ($(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM),)
VQM_LIB_ERROR := $(shell sh $(VQM_ROOT)/flow/scripts/icg_libs.sh $(VQM_LIB_DIR) $(VQM_SEQ_LIBS) 2>&1 >/dev/null || echo failed)
ifneq ($(VQM_LIB_ERROR),)
$(error Sequential libraries with timed clock gates: $(VQM_LIB_ERROR))
endif
endif

# The synthesis record of the RTL commit (flow/scripts/rtl_commit.tcl) follows the netlist into a new variant
vqm_copy_rtl_commit = rm -f $(2)/rtl_commit.txt; if [ -f $(1)/rtl_commit.txt ]; then cp $(1)/rtl_commit.txt $(2)/; fi

VQM_LEVELS := vqm_slice vqm_top

.PHONY: $(addprefix synth-,$(VQM_LEVELS)) $(addprefix floorplan-,$(VQM_LEVELS)) $(addprefix place-,$(VQM_LEVELS))
.PHONY: $(addprefix cts-,$(VQM_LEVELS)) $(addprefix grt-,$(VQM_LEVELS)) $(addprefix route-,$(VQM_LEVELS)) $(addprefix route-resume-,$(VQM_LEVELS))
.PHONY: $(addprefix final-,$(VQM_LEVELS)) $(addprefix names-,$(VQM_LEVELS)) $(addprefix gds-,$(VQM_LEVELS)) $(addprefix image-,$(VQM_LEVELS)) views-vqm_slice grid-drop-vqm_top grid-drop-vqm_slice grid-drop-selftest icg-libs-selftest ci-place early floorplan-check

$(addprefix synth-,$(VQM_LEVELS)): synth-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) synth

# Each stage starts from the saved result of the one before, without remaking it.
$(addprefix floorplan-,$(VQM_LEVELS)): floorplan-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-floorplan

$(addprefix place-,$(VQM_LEVELS)): place-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-place

$(addprefix cts-,$(VQM_LEVELS)): cts-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-cts

# Global route alone, to judge the layer adjustments from its congestion report
$(addprefix grt-,$(VQM_LEVELS)): grt-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-5_1_grt

# Global route unless a newer one than the tree is saved, then detailed route and filler cells
# A route cut short for time keeps its markers and still gives a database (run 11):
#   make route-vqm_slice DETAILED_ROUTE_ARGS="-verbose 1 -droute_end_iter 0" SKIP_ANTENNA_REPAIR_POST_DRT=1 \
#       POST_DETAIL_ROUTE_TCL=$(VQM_ROOT)/flow/scripts/save_route.tcl
# VQM_ROUTE_SNAPSHOTS=1 (the default) keeps the router's database after each pass (flow/scripts/route_snapshots.tcl).
VQM_ROUTE_SNAPSHOTS ?= 1
$(addprefix route-,$(VQM_LEVELS)): route-%:
	if [ ! $(call vqm_results,$*,$(FLOW_VARIANT))/5_1_grt.odb -nt $(call vqm_results,$*,$(FLOW_VARIANT))/4_cts.odb ]; then \
	    $(call vqm_orfs,$*,$(FLOW_VARIANT)) do-5_1_grt; \
	fi
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    $(if $(filter 1,$(VQM_ROUTE_SNAPSHOTS)),PRE_DETAIL_ROUTE_TCL=$(VQM_ROOT)/flow/scripts/route_snapshots.tcl)

# Detailed route resumed on a route cut short for time (route-LEVEL with DETAILED_ROUTE_ARGS ending in
# -droute_end_iter N, SKIP_ANTENNA_REPAIR_POST_DRT=1 and POST_DETAIL_ROUTE_TCL=flow/scripts/save_route.tcl),
# then filler cells. The cut database is kept as 5_2_route_cut.odb; DETAILED_ROUTE_ARGS gives this part's
# passes (flow/scripts/route_resume.tcl). VQM_ROUTE_RESUME_FROM names another database to go on from, such as
# a snapshot of a route stopped with its session (drt_snapshots/drt_iterN.odb).
VQM_ROUTE_RESUME_FROM ?= $(call vqm_results,$*,$(FLOW_VARIANT))/5_2_route.odb
$(addprefix route-resume-,$(VQM_LEVELS)): route-resume-%:
	cp $(VQM_ROUTE_RESUME_FROM) $(call vqm_results,$*,$(FLOW_VARIANT))/5_2_route_cut.odb
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) run RUN_SCRIPT=$(VQM_ROOT)/flow/scripts/route_resume.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_resume
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-5_3_fillcell do-5_route do-5_route.sdc

# The route step of make signoff: when it goes on with the inputs of a route stopped with its machine session
# (VQM_STEP_RESUMED=1 from scripts/step.sh), the router starts again from that route's newest snapshot,
# else the route starts afresh. A resumed route's first three passes leave the wires as they were (the
# router's incremental mode), so their snapshots are passed over.
.PHONY: $(addprefix route-or-resume-,$(VQM_LEVELS))
$(addprefix route-or-resume-,$(VQM_LEVELS)): route-or-resume-%:
	snapshot=$$(ls -t $(call vqm_results,$*,$(FLOW_VARIANT))/drt_snapshots/drt_iter*.odb \
	    $(call vqm_results,$*,$(FLOW_VARIANT))/drt_snapshots/resumed*/drt_iter*.odb 2>/dev/null \
	    | grep -v '/resumed[0-9]*/drt_iter[012]\.odb$$' | head -n 1); \
	if [ "$${VQM_STEP_RESUMED:-0}" = 1 ] && [ -n "$$snapshot" ]; then \
	    echo "route-or-resume-$*: going on from $$snapshot"; \
	    $(MAKE) --no-print-directory route-resume-$* VQM_ROUTE_RESUME_FROM=$$snapshot; \
	else \
	    $(MAKE) --no-print-directory route-$*; \
	fi

$(addprefix final-,$(VQM_LEVELS)): final-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-final

# Nets that share an instance's name (flow/scripts/rename_clashes.tcl), renamed on the final database
$(addprefix names-,$(VQM_LEVELS)): names-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) run RUN_SCRIPT=$(VQM_ROOT)/flow/scripts/rename_clashes.tcl RUN_LOG_NAME_STEM=6_2_names

$(addprefix gds-,$(VQM_LEVELS)): gds-%:
	$(call vqm_orfs,$*,$(FLOW_VARIANT)) do-gds

# ECO ROUND
# On the routed database of FLOW_VARIANT into VQM_ECO_VARIANT, then the stock final report and GDS there.
# VQM_ECO_STEPS picks the repairs (sliceskew, skew, design, setup, hold, holdpins); VQM_ECO_SPEF_DIR may name
# signoff's parasitics. VQM_ECO_CORNERS limits the repair's session to one corner: at the top, with both
# corners loaded, the timer gives the generated ctl_clk the slow latency at the fast corner too, and hold
# repair then chases ctl_clk misses that a one-corner session does not have. Setup repair takes every
# failing endpoint here (TNS_END_PERCENT), not only the worst as in the flow's earlier stages.
VQM_ECO_VARIANT ?= eco1
VQM_ECO_STEPS   ?= design hold
VQM_ECO_CORNERS ?=
VQM_ECO_TNS_END_PERCENT ?= 100
.PHONY: $(addprefix eco-,$(VQM_LEVELS)) $(addprefix grt-eco-,$(VQM_LEVELS))

# The routed round's edits in several modes or corners can share one route: 'make eco-edit-LEVEL' makes
# the edits of one session without routing (6_0_edit.odb), and a later eco-edit- or eco- round with
# VQM_ECO_FROM_STAGE=6_0_edit and FLOW_VARIANT set to that variant goes on from them.
VQM_ECO_FROM_STAGE ?=
VQM_ECO_ROUTED_ENV = VQM_ECO_FROM=$(FLOW_VARIANT) VQM_ECO_STEPS='$(VQM_ECO_STEPS)' VQM_ECO_SPEF_DIR=$(VQM_ECO_SPEF_DIR) \
	VQM_ECO_HOLD_SKIP='$(VQM_ECO_HOLD_SKIP)' VQM_ECO_HOLD_SKIP_TO='$(VQM_ECO_HOLD_SKIP_TO)' \
	VQM_ECO_FROM_STAGE='$(VQM_ECO_FROM_STAGE)' VQM_ECO_MODE_SDC='$(VQM_ECO_MODE_SDC)' \
	VQM_HOLD_PIN_SETUP_FILE='$(VQM_HOLD_PIN_SETUP_FILE)' VQM_HOLD_PIN_CELL='$(VQM_HOLD_PIN_CELL)' \
	VQM_HOLD_PIN_ROUNDS='$(VQM_HOLD_PIN_ROUNDS)' VQM_HOLD_PIN_SLOW_DELAY='$(VQM_HOLD_PIN_SLOW_DELAY)' \
	VQM_ECO_SPLIT_PORTS='$(VQM_ECO_SPLIT_PORTS)'
# Step splitreg (flow/scripts/split_register.tcl): the output ports that each get a register of their own
VQM_ECO_SPLIT_PORTS ?=
.PHONY: $(addprefix eco-edit-,$(VQM_LEVELS))

$(addprefix eco-,$(VQM_LEVELS)): eco-%:
	mkdir -p $(call vqm_results,$*,$(VQM_ECO_VARIANT))
	cp $(call vqm_results,$*,$(FLOW_VARIANT))/1_2_yosys.v $(call vqm_results,$*,$(VQM_ECO_VARIANT))/
	$(call vqm_copy_rtl_commit,$(call vqm_results,$*,$(FLOW_VARIANT)),$(call vqm_results,$*,$(VQM_ECO_VARIANT)))
	$(VQM_ECO_ROUTED_ENV) \
	$(call vqm_orfs,$*,$(VQM_ECO_VARIANT)) run RUN_SCRIPT=$(VQM_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    TNS_END_PERCENT=$(VQM_ECO_TNS_END_PERCENT) $(if $(VQM_ECO_CORNERS),CORNERS='$(VQM_ECO_CORNERS)')
	$(call vqm_orfs,$*,$(VQM_ECO_VARIANT)) do-6_report do-gds

$(addprefix eco-edit-,$(VQM_LEVELS)): eco-edit-%:
	mkdir -p $(call vqm_results,$*,$(VQM_ECO_VARIANT))
	cp $(call vqm_results,$*,$(FLOW_VARIANT))/1_2_yosys.v $(call vqm_results,$*,$(VQM_ECO_VARIANT))/
	$(call vqm_copy_rtl_commit,$(call vqm_results,$*,$(FLOW_VARIANT)),$(call vqm_results,$*,$(VQM_ECO_VARIANT)))
	$(VQM_ECO_ROUTED_ENV) VQM_ECO_ROUTE=0 \
	$(call vqm_orfs,$*,$(VQM_ECO_VARIANT)) run RUN_SCRIPT=$(VQM_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_edit \
	    TNS_END_PERCENT=$(VQM_ECO_TNS_END_PERCENT) $(if $(VQM_ECO_CORNERS),CORNERS='$(VQM_ECO_CORNERS)')

# ECO AT GLOBAL ROUTE
# The same repairs on the global-routed database of FLOW_VARIANT into VQM_ECO_VARIANT, with the global-route
# parasitics, before that variant's detailed route ('make route-LEVEL FLOW_VARIANT=VQM_ECO_VARIANT').
# Step setupdump writes the session's setup slacks to the variant's setup_slack.txt; a later session at
# another corner names that file in VQM_HOLD_PIN_SETUP_FILE, and its holdpins step keeps within them.
VQM_HOLD_PIN_SETUP_FILE ?=
VQM_ECO_MODE_SDC ?=
VQM_HOLD_PIN_CELL ?=
VQM_HOLD_PIN_ROUNDS ?=
VQM_HOLD_PIN_SLOW_DELAY ?=
# Step spread (flow/scripts/eco.tcl): boxes 'x0 y0 x1 y1 ...' (um) where the detailed route kept its markers
VQM_ECO_SPREAD ?=
VQM_ECO_SPREAD_PAD ?=
VQM_ECO_SPREAD_MARGIN ?=
$(addprefix grt-eco-,$(VQM_LEVELS)): grt-eco-%:
	mkdir -p $(call vqm_results,$*,$(VQM_ECO_VARIANT))
	cd $(call vqm_results,$*,$(FLOW_VARIANT)) && cp 1_2_yosys.v clock_period.txt $(call vqm_results,$*,$(VQM_ECO_VARIANT))/
	$(call vqm_copy_rtl_commit,$(call vqm_results,$*,$(FLOW_VARIANT)),$(call vqm_results,$*,$(VQM_ECO_VARIANT)))
	VQM_ECO_STAGE=grt VQM_ECO_FROM=$(FLOW_VARIANT) VQM_ECO_STEPS='$(VQM_ECO_STEPS)' \
	VQM_ECO_HOLD_SKIP='$(VQM_ECO_HOLD_SKIP)' VQM_ECO_HOLD_SKIP_TO='$(VQM_ECO_HOLD_SKIP_TO)' \
	VQM_HOLD_PIN_SETUP_FILE='$(VQM_HOLD_PIN_SETUP_FILE)' VQM_ECO_MODE_SDC='$(VQM_ECO_MODE_SDC)' \
	VQM_HOLD_PIN_CELL='$(VQM_HOLD_PIN_CELL)' VQM_HOLD_PIN_ROUNDS='$(VQM_HOLD_PIN_ROUNDS)' \
	VQM_HOLD_PIN_SLOW_DELAY='$(VQM_HOLD_PIN_SLOW_DELAY)' VQM_ECO_SPREAD='$(VQM_ECO_SPREAD)' \
	VQM_ECO_SPREAD_PAD='$(VQM_ECO_SPREAD_PAD)' VQM_ECO_SPREAD_MARGIN='$(VQM_ECO_SPREAD_MARGIN)' \
	VQM_ECO_SPLIT_PORTS='$(VQM_ECO_SPLIT_PORTS)' \
	$(call vqm_orfs,$*,$(VQM_ECO_VARIANT)) run RUN_SCRIPT=$(VQM_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_1_eco \
	    TNS_END_PERCENT=$(VQM_ECO_TNS_END_PERCENT) $(if $(VQM_ECO_CORNERS),CORNERS='$(VQM_ECO_CORNERS)')

# LAYOUT PICTURE
# 'make image-vqm_slice VQM_IMAGE_STAGE=6_final VQM_IMAGE=runs/images/NAME.png', and VQM_IMAGE_AREA='x0 y0 x1 y1'
# (um) for a part of the die
VQM_IMAGE_STAGE      ?= 6_final
VQM_IMAGE_RESOLUTION ?= 0.1
VQM_IMAGE_AREA       ?=

$(addprefix image-,$(VQM_LEVELS)): image-%:
	VQM_DB=$(call vqm_results,$*,$(FLOW_VARIANT))/$(VQM_IMAGE_STAGE).odb VQM_IMAGE=$(abspath $(VQM_IMAGE)) \
	VQM_IMAGE_RESOLUTION=$(VQM_IMAGE_RESOLUTION) VQM_IMAGE_AREA='$(VQM_IMAGE_AREA)' QT_QPA_PLATFORM=offscreen \
	timeout 600 $(OPENROAD) -exit -no_init $(VQM_ROOT)/flow/scripts/save_layout_image.tcl

# HARDENED SLICE VIEWS
# Abstract LEF and one Liberty view per corner, each corner in a session of its own.
VQM_VIEWS_DIR  = $(VQM_ROOT)/build/vqm_slice/views
VQM_VIEWS_FROM ?= 6_final

views-vqm_slice:
	mkdir -p $(VQM_VIEWS_DIR)
	for corner in slow typical fast; do \
	    VQM_ROOT=$(VQM_ROOT) VQM_CORNER=$$corner VQM_VIEWS=1 \
	    VQM_DB=$(call vqm_results,vqm_slice,$(FLOW_VARIANT))/$(VQM_VIEWS_FROM).odb \
	    VQM_VIEWS_DIR=$(VQM_VIEWS_DIR) \
	    timeout 1800 $(OPENROAD) -threads $(NUM_CORES) -exit -no_init $(VQM_ROOT)/flow/scripts/slice_views.tcl \
	        > $(VQM_VIEWS_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done

# PRE-ROUTE GRID DROP
# Full-load estimate: each slice from its placed power at 20% input activity with the clock gates open
# (30 mW) plus its banks at their specified 3.5 mW each, and the top's own logic by its cell count.
VQM_SLICE_MW     ?= 45
VQM_TOP_LOGIC_MW ?= 8

grid-drop-vqm_top:
	VQM_ROOT=$(VQM_ROOT) VQM_DB=$(call vqm_results,vqm_top,$(FLOW_VARIANT))/2_floorplan.odb \
	VQM_SLICE_MW=$(VQM_SLICE_MW) VQM_TOP_LOGIC_MW=$(VQM_TOP_LOGIC_MW) \
	VQM_REPORT=$(VQM_ROOT)/build/vqm_top/grid_drop.rpt \
	timeout 1800 $(OPENROAD) -threads $(NUM_CORES) -exit -no_init $(VQM_ROOT)/flow/scripts/grid_drop.tcl

# The slice on its floorplan: every bank at the 3.5 mW that sign-off gives it, and the cells at their
# placed power under the same activity (30 mW, run 14's sign-off full load of 43.3 mW less the banks'
# 14 mW) spread over the tap cells. On a database with its clock tree (VQM_GRID_STAGE=4_cts) the tree
# draws its own power and the other cells share the rest of the 30 mW. Fails over VQM_GRID_LIMIT_PCT on
# either rail or on an unconnected instance.
VQM_SLICE_CELL_MW  ?= 30
VQM_GRID_STAGE     ?= 2_floorplan
VQM_GRID_LIMIT_PCT ?= 0.3

grid-drop-vqm_slice:
	VQM_ROOT=$(VQM_ROOT) VQM_LEVEL=vqm_slice VQM_DB=$(call vqm_results,vqm_slice,$(FLOW_VARIANT))/$(VQM_GRID_STAGE).odb \
	VQM_SDC=$(VQM_ROOT)/flow/vqm_slice/flow.sdc VQM_SLICE_CELL_MW=$(VQM_SLICE_CELL_MW) \
	VQM_GRID_LIMIT_PCT=$(VQM_GRID_LIMIT_PCT) \
	VQM_REPORT=$(VQM_ROOT)/build/vqm_slice/reports/asap7/vqm_slice/$(FLOW_VARIANT)/grid_drop.rpt \
	timeout 1800 $(OPENROAD) -threads $(NUM_CORES) -exit -no_init $(VQM_ROOT)/flow/scripts/grid_drop.tcl

# The slice's grid check must fail on the banks' grid before run 16, on run 12's bank grid with M6 straps
# of its own, and on the current grid against a limit of 0.01%. Each bad grid is built on the tap-cell
# database of FLOW_VARIANT in a variant of its own.
VQM_GRID_CASES = $(VQM_ROOT)/tests/cases
vqm_grid_case = mkdir -p $(call vqm_results,vqm_slice,$(2)) && \
    cp $(call vqm_results,vqm_slice,$(FLOW_VARIANT))/{2_1_floorplan.sdc,2_3_floorplan_tapcell.odb} $(call vqm_results,vqm_slice,$(2))/ && \
    sed -f $(VQM_GRID_CASES)/$(1).sed $(VQM_ROOT)/flow/scripts/pdn_slice.tcl > $(call vqm_results,vqm_slice,$(2))/$(1).tcl && \
    ! cmp -s $(VQM_ROOT)/flow/scripts/pdn_slice.tcl $(call vqm_results,vqm_slice,$(2))/$(1).tcl && \
    $(call vqm_orfs,vqm_slice,$(2)) PDN_TCL=$(call vqm_results,vqm_slice,$(2))/$(1).tcl do-2_4_floorplan_pdn do-2_floorplan

grid-drop-selftest:
	$(call vqm_grid_case,pdn_slice_banks_rows_only,$(FLOW_VARIANT)-rows)
	$(call vqm_must_fail,pdn_slice_banks_rows_only,$(VQM_ROOT)/build/vqm_slice/grid_drop_rows.log,FLW-0988,\
	    $(MAKE) --no-print-directory grid-drop-vqm_slice FLOW_VARIANT=$(FLOW_VARIANT)-rows)
	$(call vqm_grid_case,pdn_slice_banks_own_m6,$(FLOW_VARIANT)-m6)
	$(call vqm_must_fail,pdn_slice_banks_own_m6,$(VQM_ROOT)/build/vqm_slice/grid_drop_m6.log,FLW-0987,\
	    $(MAKE) --no-print-directory grid-drop-vqm_slice FLOW_VARIANT=$(FLOW_VARIANT)-m6)
	$(call vqm_must_fail,grid_limit_0.01,$(VQM_ROOT)/build/vqm_slice/grid_drop_limit.log,FLW-0988,\
	    $(MAKE) --no-print-directory grid-drop-vqm_slice VQM_GRID_LIMIT_PCT=0.01)

# The timed clock-gate libraries' script refuses a library whose gates do not carry the ten conditions
VQM_ICG_CASE = $(VQM_ROOT)/build/icg-libs-selftest
icg-libs-selftest:
	rm -rf $(VQM_ICG_CASE) && mkdir -p $(VQM_ICG_CASE)/bad
	sed -f $(VQM_ROOT)/tests/cases/icg_condition_gone.sed $(firstword $(VQM_SEQ_LIBS)) \
	    > $(VQM_ICG_CASE)/bad/$(notdir $(firstword $(VQM_SEQ_LIBS)))
	! cmp -s $(firstword $(VQM_SEQ_LIBS)) $(VQM_ICG_CASE)/bad/$(notdir $(firstword $(VQM_SEQ_LIBS)))
	! sh $(VQM_ROOT)/flow/scripts/icg_libs.sh $(VQM_ICG_CASE)/out $(VQM_ICG_CASE)/bad/$(notdir $(firstword $(VQM_SEQ_LIBS))) \
	    2> $(VQM_ICG_CASE)/bad.log
	grep -q '^0 conditioned clock-gate arcs, expected 10' $(VQM_ICG_CASE)/bad.log
	test ! -e $(VQM_ICG_CASE)/out/$(notdir $(firstword $(VQM_SEQ_LIBS)))
	@echo "icg-libs-selftest: a library without the clock gates' conditions is refused"

# CI: SLICE THROUGH GLOBAL PLACEMENT
# Fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an
# unconnected supply.
ci-place:
	$(call vqm_orfs,vqm_slice,ci) $(call vqm_results,vqm_slice,ci)/3_3_place_gp.odb
	VQM_ROOT=$(VQM_ROOT) VQM_DB=$(call vqm_results,vqm_slice,ci)/3_3_place_gp.odb \
	VQM_SDC=$(VQM_ROOT)/flow/vqm_slice/flow.sdc VQM_LEVEL=vqm_slice \
	timeout 1200 $(OPENROAD) -threads $(NUM_CORES) -exit -no_init $(VQM_ROOT)/flow/scripts/ci_checks.tcl

# EARLY SIGN-OFF OF THE CONSTRAINTS
# The slice on the CI database; the top on its synthesized netlist when there is one.
VQM_TOP_NETLIST = $(call vqm_results,vqm_top,$(FLOW_VARIANT))/1_2_yosys.v

early:
	signoff run signoff/vqm_slice.toml --early $(call vqm_results,vqm_slice,ci)/3_3_place_gp.odb --out build/signoff/early-slice
	if [ -f $(VQM_TOP_NETLIST) ]; then \
	    signoff run signoff/vqm_top.toml --early $(VQM_TOP_NETLIST) --out build/signoff/early-top; \
	else \
	    echo "early: no top netlist at $(VQM_TOP_NETLIST), the top was not judged"; exit 1; \
	fi

# FLOORPLAN AND SCAN TARGETS
# By default on what CI builds; 'make floorplan-check VQM_CHECK_VARIANT=base VQM_CHECK_STAGE=3_place' for a full run.
VQM_CHECK_VARIANT ?= ci
VQM_CHECK_STAGE   ?= 3_3_place_gp
VQM_CHECK_SYNTH_VARIANT ?= $(VQM_CHECK_VARIANT)

floorplan-check:
	$(PYTHON_EXE) $(VQM_ROOT)/scripts/check_floorplan.py --level vqm_slice \
	    --config $(VQM_ROOT)/flow/vqm_slice/config.mk \
	    --db $(call vqm_results,vqm_slice,$(VQM_CHECK_VARIANT))/$(VQM_CHECK_STAGE).odb \
	    --synth-db $(call vqm_results,vqm_slice,$(VQM_CHECK_SYNTH_VARIANT))/1_synth.odb \
	    $(if $(filter 3_3_place_gp,$(VQM_CHECK_STAGE)),--global-placement)

# BUMP FEED POINTS
# Writes the top's sign-off feed points from its floorplan grid into signoff/vqm_top.toml.
bump-sources:
	mkdir -p $(VQM_ROOT)/build/vqm_top
	VQM_DB=$(call vqm_results,vqm_top,$(FLOW_VARIANT))/2_floorplan.odb VQM_SOURCES=$(VQM_ROOT)/build/vqm_top/bump_sources.toml \
	timeout 600 $(OPENROAD) -exit -no_init $(VQM_ROOT)/flow/scripts/bump_sources.tcl
	$(PYTHON_EXE) $(VQM_ROOT)/scripts/splice_block.py --target $(VQM_ROOT)/signoff/vqm_top.toml \
	    --block $(VQM_ROOT)/build/vqm_top/bump_sources.toml --marker "BUMP SOURCES"

# TURNED DESCRIPTOR TABLE: PIN-ACCESS TRIAL
# The fakeram7_2048x39 macro alone on a small die in each orientation (R0 and MY upright, as controls),
# every signal pin on a port (rtl/vqm_sram_2048x39.v), through pin access and a short detailed route, once
# for each set of router options (flow/trials/macro_access.tcl).
# Each case writes its log under build/trials/macro_access/; summary.txt holds one result line a case.
VQM_TRIAL_DIR     = $(VQM_ROOT)/build/trials/macro_access
VQM_TRIAL_ORIENTS ?= R0 MY R90 R270 MXR90 MYR90
VQM_TRIAL_ACCESS  ?= none pin44 pin45 via4 via4pin45
.PHONY: trial-macro-access

trial-macro-access:
	mkdir -p $(VQM_TRIAL_DIR)
	rm -f $(VQM_TRIAL_DIR)/summary.txt
	for orient in $(VQM_TRIAL_ORIENTS); do for access in $(VQM_TRIAL_ACCESS); do \
	    mkdir -p $(VQM_TRIAL_DIR)/$${orient}_$$access; \
	    VQM_ROOT=$(VQM_ROOT) VQM_TRIAL_ORIENT=$$orient VQM_TRIAL_ACCESS=$$access \
	    VQM_TRIAL_OUT=$(VQM_TRIAL_DIR)/$${orient}_$$access \
	    timeout 1200 $(OPENROAD) -threads $(NUM_CORES) -exit -no_init $(VQM_ROOT)/flow/trials/macro_access.tcl \
	        > $(VQM_TRIAL_DIR)/$${orient}_$$access/trial.log 2>&1; \
	    grep -h "RESULT\|#macro" $(VQM_TRIAL_DIR)/$${orient}_$$access/trial.log >> $(VQM_TRIAL_DIR)/summary.txt; \
	    grep -q "RESULT" $(VQM_TRIAL_DIR)/$${orient}_$$access/trial.log \
	        || echo "TRIAL $$orient $$access RESULT no result line (tool stopped, see trial.log)" >> $(VQM_TRIAL_DIR)/summary.txt; \
	done; done
	cat $(VQM_TRIAL_DIR)/summary.txt

# ROUTED ECO TRIAL
# On a copy of the routed database of FLOW_VARIANT: VQM_TRIAL_RESIZE inverters one size up and
# VQM_TRIAL_HOLD delay cells on flop data pins, then the routed ECO's own route (flow/scripts/eco_route.tcl).
VQM_TRIAL_RESIZE     ?= 20
VQM_TRIAL_HOLD       ?= 5
VQM_TRIAL_ROUTE_ARGS ?= -verbose 1
.PHONY: $(addprefix trial-routed-eco-,$(VQM_LEVELS))

$(addprefix trial-routed-eco-,$(VQM_LEVELS)): trial-routed-eco-%:
	mkdir -p $(VQM_ROOT)/build/trials/routed_eco/$*
	cp $(call vqm_results,$*,$(FLOW_VARIANT))/6_final.odb $(VQM_ROOT)/build/trials/routed_eco/$*/
	VQM_ROOT=$(VQM_ROOT) VQM_TRIAL_DB=$(VQM_ROOT)/build/trials/routed_eco/$*/6_final.odb \
	VQM_TRIAL_OUT=$(VQM_ROOT)/build/trials/routed_eco/$* VQM_TRIAL_RESIZE=$(VQM_TRIAL_RESIZE) \
	VQM_TRIAL_HOLD=$(VQM_TRIAL_HOLD) VQM_TRIAL_ROUTE_ARGS='$(VQM_TRIAL_ROUTE_ARGS)' \
	    $(OPENROAD) -threads $(NUM_CORES) -exit -no_init $(VQM_ROOT)/flow/trials/routed_eco.tcl \
	    > $(VQM_ROOT)/build/trials/routed_eco/$*/trial.log 2>&1
	grep "^NETS\|^TRIAL\|^ECO" $(VQM_ROOT)/build/trials/routed_eco/$*/trial.log
