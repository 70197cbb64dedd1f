# HAND-OFF VIEWS
# Both levels' views for integration, into build/handoff/, from the final databases that 'make signoff'
# leaves. Name the run that made them: 'make handoff HANDOFF_RUN=run16', or HANDOFF_SLICE_RUN and
# HANDOFF_TOP_RUN when the levels come from different runs. 'make check-handoff' then compares each
# Liberty model with flat timing of its database. build/handoff/ holds only what MANIFEST.csv lists;
# logs, session SDCs and check results go to build/handoff-work/.
VQM_HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VQM_HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_DIR       = $(VQM_HANDOFF_ROOT)/build/handoff
HANDOFF_WORK      = $(VQM_HANDOFF_ROOT)/build/handoff-work
HANDOFF_RUN       ?=
HANDOFF_SLICE_RUN ?= $(HANDOFF_RUN)
HANDOFF_TOP_RUN   ?= $(HANDOFF_RUN)
HANDOFF_THREADS   ?= 2
# The RTL commit of a database synthesized before its synthesis wrote rtl_commit.txt, e.g. 252c5e4
HANDOFF_SLICE_RTL_COMMIT ?=
HANDOFF_TOP_RTL_COMMIT   ?=
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift

HANDOFF_SLICE_RESULTS = $(VQM_HANDOFF_ROOT)/build/vqm_slice/results/asap7/vqm_slice/eco
HANDOFF_TOP_RESULTS   = $(VQM_HANDOFF_ROOT)/build/vqm_top/results/asap7/vqm_top/r1
HANDOFF_SLICE_VIEWS   = $(VQM_HANDOFF_ROOT)/build/vqm_slice/views
HANDOFF_LOGS          = $(HANDOFF_WORK)/logs
HANDOFF_OPENROAD      = timeout 3600 openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash
handoff_manifest      = $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_manifest.py \
    --slice-results $(HANDOFF_SLICE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
    $(if $(HANDOFF_SLICE_RTL_COMMIT),--slice-rtl $(HANDOFF_SLICE_RTL_COMMIT)) \
    $(if $(HANDOFF_TOP_RTL_COMMIT),--top-rtl $(HANDOFF_TOP_RTL_COMMIT))
handoff_supplies      = $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_supplies.py \
    --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM
derate_model          = $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/derate_model.py

.PHONY: handoff check-handoff check-handoff-selftest

handoff:
	@if [ -z "$(HANDOFF_SLICE_RUN)" ] || [ -z "$(HANDOFF_TOP_RUN)" ]; then \
	    echo "handoff: name the run that made the databases, e.g. make handoff HANDOFF_RUN=run16"; exit 1; \
	fi
	$(handoff_manifest) --checkout-only
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_DIR)/vqm_slice $(HANDOFF_DIR)/vqm_top $(HANDOFF_LOGS)
	# The slice's views as the top was built on them, each written in its own session without input drivers,
	# with the arcs set to that session's derated figures
	for corner in $(HANDOFF_CORNERS); do \
	    if grep -q set_driving_cell $(HANDOFF_SLICE_VIEWS)/vqm_slice_$$corner.sdc; then \
	        echo "handoff: the slice's $$corner view was written with a driving cell"; exit 1; \
	    fi; \
	    $(derate_model) --model $(HANDOFF_SLICE_VIEWS)/vqm_slice_$$corner.lib \
	        --figures $(HANDOFF_SLICE_VIEWS)/vqm_slice_$$corner.figures \
	        --model-sdc $(HANDOFF_SLICE_VIEWS)/vqm_slice_$$corner.sdc --out $(HANDOFF_DIR)/vqm_slice/vqm_slice_$$corner.lib \
	        || exit 1; \
	done
	cp $(HANDOFF_SLICE_VIEWS)/vqm_slice.lef $(HANDOFF_DIR)/vqm_slice/vqm_slice.lef
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/vqm_slice/vqm_slice.gds
	cp $(HANDOFF_SLICE_RESULTS)/6_final.spef $(HANDOFF_DIR)/vqm_slice/vqm_slice.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/vqm_top/vqm_top.spef
	$(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_TOP_RESULTS)/6_final.gds \
	    --out $(HANDOFF_DIR)/vqm_top/vqm_top.gds > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	# Netlists of both levels, and the top's abstract
	VQM_DB=$(HANDOFF_SLICE_RESULTS)/6_final.odb VQM_HANDOFF_NAME=vqm_slice VQM_HANDOFF_DIR=$(HANDOFF_DIR)/vqm_slice \
	    $(HANDOFF_OPENROAD) $(VQM_HANDOFF_ROOT)/flow/scripts/handoff_netlists.tcl > $(HANDOFF_LOGS)/netlists_vqm_slice.log 2>&1
	VQM_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb VQM_HANDOFF_NAME=vqm_top VQM_HANDOFF_DIR=$(HANDOFF_DIR)/vqm_top VQM_HANDOFF_LEF=1 \
	    $(HANDOFF_OPENROAD) $(VQM_HANDOFF_ROOT)/flow/scripts/handoff_netlists.tcl > $(HANDOFF_LOGS)/netlists_vqm_top.log 2>&1
	# The top's timing models, each corner in its own session
	for corner in $(HANDOFF_CORNERS); do \
	    VQM_ROOT=$(VQM_HANDOFF_ROOT) VQM_CORNER=$$corner VQM_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    VQM_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef VQM_SLICE_LIB=$(HANDOFF_DIR)/vqm_slice/vqm_slice_CORNER.lib \
	    VQM_HANDOFF_DIR=$(HANDOFF_DIR)/vqm_top VQM_HANDOFF_WORK=$(HANDOFF_LOGS) \
	    $(HANDOFF_OPENROAD) $(VQM_HANDOFF_ROOT)/flow/scripts/handoff_top_model.tcl \
	        > $(HANDOFF_LOGS)/model_vqm_top_$$corner.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/model_vqm_top_$$corner.log; exit 1; }; \
	    $(derate_model) --model $(HANDOFF_LOGS)/vqm_top_$$corner.lib --figures $(HANDOFF_LOGS)/vqm_top_$$corner.figures \
	        --model-sdc $(HANDOFF_LOGS)/vqm_top_$$corner.sdc --clock-pin ctl_clk=core_clk \
	        --out $(HANDOFF_DIR)/vqm_top/vqm_top_$$corner.lib || exit 1; \
	done
	# The top's mode SDCs at its pins
	for mode in $(HANDOFF_MODES); do \
	    VQM_ROOT=$(VQM_HANDOFF_ROOT) VQM_MODE=$$mode VQM_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    VQM_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef VQM_SLICE_LIB=$(HANDOFF_DIR)/vqm_slice/vqm_slice_CORNER.lib \
	    VQM_RESOLVED_SDC=$(HANDOFF_LOGS)/vqm_top.$$mode.resolved.sdc \
	    $(HANDOFF_OPENROAD) $(VQM_HANDOFF_ROOT)/flow/scripts/handoff_sdc.tcl \
	        > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	    $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_sdc.py --sdc $(VQM_HANDOFF_ROOT)/constraints/vqm_top.$$mode.sdc \
	        --resolved $(HANDOFF_LOGS)/vqm_top.$$mode.resolved.sdc --out $(HANDOFF_DIR)/vqm_top/vqm_top.$$mode.sdc || exit 1; \
	done
	# Supply pins in the models and the clock's use in the abstracts, which OpenROAD does not write
	for level in vqm_slice vqm_top; do \
	    $(handoff_supplies) --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	        $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(HANDOFF_DIR)/$$level/$${level}_$(corner).lib) || exit 1; \
	done
	$(handoff_manifest) --dir $(HANDOFF_DIR) --slice-run "$(HANDOFF_SLICE_RUN)" --top-run "$(HANDOFF_TOP_RUN)" \
	    --slice-views $(HANDOFF_SLICE_VIEWS)

# LIBERTY MODEL CHECKS
# One sta session per level and corner; 'make -k -j2 check-handoff HANDOFF_THREADS=1' runs two at a time.
# The top is checked on every 16th bit of each bus and its last bit, and on every scalar port. Its flat
# figures on ctl_clk stand for the model's arcs on the core_clk pin (handoff_top_model.tcl).
HANDOFF_CHECKS = $(foreach level,vqm_slice vqm_top,$(addprefix check-handoff-$(level)-,$(HANDOFF_CORNERS)))
HANDOFF_CHECK_DIR = $(HANDOFF_WORK)/check
.PHONY: $(HANDOFF_CHECKS)

check-handoff: $(HANDOFF_CHECKS)

handoff_check = $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/check_liberty_model.py --out $(HANDOFF_CHECK_DIR) \
    --threads $(HANDOFF_THREADS) --slice-netlist $(HANDOFF_DIR)/vqm_slice/vqm_slice.v \
    --slice-spef $(HANDOFF_DIR)/vqm_slice/vqm_slice.spef

$(addprefix check-handoff-vqm_slice-,$(HANDOFF_CORNERS)): check-handoff-vqm_slice-%:
	$(handoff_check) --level vqm_slice --corner $* --model $(HANDOFF_DIR)/vqm_slice/vqm_slice_$*.lib \
	    --model-sdc $(HANDOFF_SLICE_VIEWS)/vqm_slice_$*.sdc

$(addprefix check-handoff-vqm_top-,$(HANDOFF_CORNERS)): check-handoff-vqm_top-%:
	$(handoff_check) --level vqm_top --corner $* --model $(HANDOFF_DIR)/vqm_top/vqm_top_$*.lib \
	    --model-sdc $(HANDOFF_LOGS)/vqm_top_$*.sdc --stride 16 --clock-pin ctl_clk=core_clk \
	    --top-netlist $(HANDOFF_DIR)/vqm_top/vqm_top.v --top-spef $(HANDOFF_DIR)/vqm_top/vqm_top.spef

# The comparison alone, on small hand-written models: a sound one passes; one arc moved by 12 ps, a port
# without its arcs, a file cut short and a port load in a form it does not read fail. The SDC copy refuses a command it does not know, and the
# manifest a folder that holds a file it does not list (a hand-off folder of placeholder files), a database
# without its RTL record and one synthesized from modified RTL. The supply
# check passes a model and abstract with supplies and clock use, and fails the sound model without its
# supplies, a model that keeps VDD as a signal pin beside its pg_pin, and an abstract with core_clk as a signal. The derate step sets a nominal model to the sound flat
# figures, after which it passes the comparison, and refuses figures with an unreadable line or without the
# path of an arc.
HANDOFF_CASES = $(VQM_HANDOFF_ROOT)/tests/cases/liberty_model
DERATE_CASES = $(VQM_HANDOFF_ROOT)/tests/cases/derate_model
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_SUPPLY_CASES = $(VQM_HANDOFF_ROOT)/tests/cases/handoff_supplies
handoff_case = $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/check_liberty_model.py --level vqm_slice --corner slow \
    --model-sdc $(HANDOFF_CASES)/model.sdc --figures $(HANDOFF_CASES)/flat.figures --out $(HANDOFF_SELFTEST) --model

check-handoff-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	$(handoff_case) $(HANDOFF_CASES)/sound.lib > $(HANDOFF_SELFTEST)/sound.log 2>&1 || { cat $(HANDOFF_SELFTEST)/sound.log; exit 1; }
	echo "liberty_model_sound: passes as it must"
	$(call vqm_must_fail,liberty_model_moved_arc,$(HANDOFF_SELFTEST)/moved_arc.log,hold cfg_req_valid rise: model,\
	    $(handoff_case) $(HANDOFF_CASES)/moved_arc.lib)
	$(call vqm_must_fail,liberty_model_missing_arc,$(HANDOFF_SELFTEST)/missing_arc.log,the model has no arc,\
	    $(handoff_case) $(HANDOFF_CASES)/missing_arc.lib)
	$(call vqm_must_fail,liberty_model_cut_short,$(HANDOFF_SELFTEST)/cut_short.log,is not closed,\
	    $(handoff_case) $(HANDOFF_CASES)/cut_short.lib)
	$(call vqm_must_fail,liberty_model_unread_load,$(HANDOFF_SELFTEST)/unread_load.log,cannot read 'set_load,\
	    $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/check_liberty_model.py --level vqm_slice --corner slow \
	    --model-sdc $(HANDOFF_CASES)/unread_load.sdc --figures $(HANDOFF_CASES)/flat.figures --out $(HANDOFF_SELFTEST) \
	    --model $(HANDOFF_CASES)/sound.lib)
	$(derate_model) --model $(DERATE_CASES)/nominal.lib --figures $(HANDOFF_CASES)/flat.figures \
	    --model-sdc $(HANDOFF_CASES)/model.sdc --out $(HANDOFF_SELFTEST)/derated.lib > $(HANDOFF_SELFTEST)/derate_sound.log 2>&1 \
	    || { cat $(HANDOFF_SELFTEST)/derate_sound.log; exit 1; }
	$(handoff_case) $(HANDOFF_SELFTEST)/derated.lib > $(HANDOFF_SELFTEST)/derated_check.log 2>&1 \
	    || { cat $(HANDOFF_SELFTEST)/derated_check.log; exit 1; }
	echo "derate_model_sound: the derated model passes as it must"
	$(call vqm_must_fail,derate_model_no_path,$(HANDOFF_SELFTEST)/derate_no_path.log,flat timing has no path,\
	    $(derate_model) --model $(DERATE_CASES)/nominal.lib --figures $(DERATE_CASES)/no_path.figures \
	    --model-sdc $(HANDOFF_CASES)/model.sdc --out $(HANDOFF_SELFTEST)/no_path.lib)
	$(call vqm_must_fail,derate_model_unread_line,$(HANDOFF_SELFTEST)/derate_unread_line.log,cannot read 'setup cfg_req_valid rise core_clk',\
	    $(derate_model) --model $(DERATE_CASES)/nominal.lib --figures $(DERATE_CASES)/unread_line.figures \
	    --model-sdc $(HANDOFF_CASES)/model.sdc --out $(HANDOFF_SELFTEST)/unread_line.lib)
	$(call vqm_must_fail,handoff_sdc_unknown,$(HANDOFF_SELFTEST)/sdc_unknown.log,cannot place 'set_multicycle_path,\
	    $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_sdc.py \
	    --sdc $(VQM_HANDOFF_ROOT)/tests/cases/handoff_sdc/unknown_command.sdc \
	    --resolved $(VQM_HANDOFF_ROOT)/tests/cases/handoff_sdc/resolved.sdc --out $(HANDOFF_SELFTEST)/unknown.sdc)
	rm -rf $(HANDOFF_SELFTEST)/unlisted
	while read -r name; do \
	    mkdir -p $(HANDOFF_SELFTEST)/unlisted/$$(dirname $$name) && echo placeholder > $(HANDOFF_SELFTEST)/unlisted/$$name; \
	done < $(VQM_HANDOFF_ROOT)/tests/cases/handoff_manifest/unlisted.txt
	$(call vqm_must_fail,handoff_manifest_unlisted,$(HANDOFF_SELFTEST)/manifest_unlisted.log,does not list: logs/gds.log,\
	    $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_SELFTEST)/unlisted \
	    --slice-run case --top-run case)
	mkdir -p $(HANDOFF_SELFTEST)/no_record
	$(call vqm_must_fail,handoff_manifest_no_record,$(HANDOFF_SELFTEST)/manifest_no_record.log,vqm_slice: no rtl_commit.txt,\
	    $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_manifest.py --checkout-only \
	    --slice-results $(HANDOFF_SELFTEST)/no_record --top-results $(HANDOFF_SELFTEST)/no_record)
	$(call vqm_must_fail,handoff_manifest_rtl_modified,$(HANDOFF_SELFTEST)/manifest_rtl_modified.log,had uncommitted changes,\
	    $(VQM_HANDOFF_PYTHON) $(VQM_HANDOFF_ROOT)/scripts/handoff_manifest.py --checkout-only \
	    --slice-results $(VQM_HANDOFF_ROOT)/tests/cases/handoff_manifest/rtl_modified --top-results $(HANDOFF_SELFTEST)/no_record)
	$(handoff_supplies) --check --lef $(HANDOFF_SUPPLY_CASES)/sound.lef --model slow=$(HANDOFF_SUPPLY_CASES)/sound.lib \
	    > $(HANDOFF_SELFTEST)/supplies_sound.log 2>&1 || { cat $(HANDOFF_SELFTEST)/supplies_sound.log; exit 1; }
	echo "handoff_supplies_sound: passes as it must"
	$(call vqm_must_fail,handoff_supplies_missing,$(HANDOFF_SELFTEST)/supplies_missing.log,no pg_pin VDD,\
	    $(handoff_supplies) --check --lef $(HANDOFF_SUPPLY_CASES)/sound.lef --model slow=$(HANDOFF_CASES)/sound.lib)
	$(call vqm_must_fail,handoff_supplies_supply_as_signal,$(HANDOFF_SELFTEST)/supplies_as_signal.log,VDD also declared as signal pins,\
	    $(handoff_supplies) --check --lef $(HANDOFF_SUPPLY_CASES)/sound.lef --model slow=$(HANDOFF_SUPPLY_CASES)/supply_as_signal.lib)
	$(call vqm_must_fail,handoff_supplies_clock_as_signal,$(HANDOFF_SELFTEST)/supplies_clock.log,core_clk is USE SIGNAL,\
	    $(handoff_supplies) --check --lef $(HANDOFF_SUPPLY_CASES)/clock_as_signal.lef \
	    --model slow=$(HANDOFF_SUPPLY_CASES)/sound.lib)
