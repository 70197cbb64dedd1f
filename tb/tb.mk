# BENCH COVERAGE
# Line and branch coverage of the twelve runs at both levels, built with
# Verilator's line coverage at -O0 in build/tb_coverage. Fails below 90%.
TB_COVERAGE_DIR ?= build/tb_coverage

.PHONY: bench-coverage bench-coverage-report

bench-coverage:
	python3 tb/bench_coverage.py --out $(TB_COVERAGE_DIR)

bench-coverage-report:
	python3 tb/bench_coverage.py --out $(TB_COVERAGE_DIR) --report-only

# BENCH SELF-TEST
# The full-load run's word ledger must fail on a model that counts 6 words for each
# fill burst (tests/cases/bench_fill_count_cut.sed). The C++ is built at -O0, since the
# bench's largest file takes over 20 minutes at -O1 unless it is split as sign-off splits it.
TB_SELFTEST_DIR ?= build/tb_selftest
TB_SELFTEST_LIMIT ?= 3600
TB_THREADS ?= 3
TB_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
TB_VERILATOR_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module vqm_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 -Irtl

# The run's first error must be the ledger's, with the simulator's stop on the next line and
# its exit status 1. BENCH PASS anywhere, a time-out, another first error, or a log with no
# error at all (a crash) fails the self-test.
TB_LEDGER_ERROR = %Error: .* full_load cycle [0-9]+: slice [0-9] word counts do not add up:
selftest_judge = \
	log=$(1); first=$$(grep -m1 '%Error' $$log); \
	if grep -qx 'exit 124' $$log; then echo "bench_fill_count_cut: timed out"; exit 1; fi; \
	if grep -qx 'BENCH PASS' $$log; then echo "bench_fill_count_cut: BENCH PASS where the ledger must fail"; exit 1; fi; \
	if [ -z "$$first" ]; then echo "bench_fill_count_cut: no error and no verdict, ended with: $$(tail -1 $$log)"; exit 1; fi; \
	echo "$$first" | grep -qE -- '$(TB_LEDGER_ERROR)' \
	    || { echo "bench_fill_count_cut: the first error is not the ledger's: $$first"; exit 1; }; \
	grep -A1 -F -- "$$first" $$log | sed -n 2p | grep -q 'Verilog \$$stop' \
	    || { echo "bench_fill_count_cut: no stop after the ledger's error"; exit 1; }; \
	grep -qx 'exit 1' $$log || { echo "bench_fill_count_cut: ended with $$(grep '^exit' $$log)"; exit 1; }; \
	echo "bench_fill_count_cut: fails as it must: $$first"

.PHONY: bench-selftest bench-selftest-judge-check

bench-selftest:
	rm -rf $(TB_SELFTEST_DIR)
	mkdir -p $(TB_SELFTEST_DIR)/tb
	cp tb/*.sv $(TB_SELFTEST_DIR)/tb/
	sed -f tests/cases/bench_fill_count_cut.sed tb/vqm_ref_model.sv > $(TB_SELFTEST_DIR)/tb/vqm_ref_model.sv
	! cmp -s tb/vqm_ref_model.sv $(TB_SELFTEST_DIR)/tb/vqm_ref_model.sv
	cat models/*.v > $(TB_SELFTEST_DIR)/models.sv
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_SELFTEST_DIR)/obj $(TB_SELFTEST_DIR)/models.sv \
	    $(patsubst tb/%,$(TB_SELFTEST_DIR)/tb/%,$(TB_SOURCES)) > $(TB_SELFTEST_DIR)/build.log 2>&1
	$(MAKE) -s -C $(TB_SELFTEST_DIR)/obj -f Vbench.mk -j $(TB_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	    >> $(TB_SELFTEST_DIR)/build.log 2>&1
	timeout $(TB_SELFTEST_LIMIT) $(TB_SELFTEST_DIR)/obj/bench +test=full_load +period_ns=0.937 \
	    > $(TB_SELFTEST_DIR)/full_load.log 2>&1; echo "exit $$?" >> $(TB_SELFTEST_DIR)/full_load.log
	@$(call selftest_judge,$(TB_SELFTEST_DIR)/full_load.log)

# The judgement on logs that must not pass: BENCH PASS after another error, another first
# error, and a run that ended with neither an error nor a verdict
TB_SELFTEST_BAD_LOGS = $(wildcard tests/cases/bench_selftest_*.txt)

bench-selftest-judge-check:
	@test -n "$(TB_SELFTEST_BAD_LOGS)"
	@for log in $(TB_SELFTEST_BAD_LOGS); do \
	    if ( $(call selftest_judge,$$log) ); then echo "$$log: judged as the expected failure"; exit 1; fi; \
	done; echo "bench-selftest-judge-check: every bad log is refused"

# ENABLE UPSETS
# One copy's segment-count and read-pointer gate enables are each cleared for one update in the
# full-load run (tests/cases/upset_enable_top.sv, bound into the bench), and alarm_pointer must rise.
# The bad input (tests/cases/upset_enable_shared_top.sed) has both copies take the second copy's
# enable flops, as one flop gated both before the enables were duplicated, and must give no alarm
# (the run then ends on the bound module's time-out or on the model's first wrong word).
UPSET_DIR ?= build/tb_upset

.PHONY: upset-top-check

upset_build = mkdir -p $(UPSET_DIR)/$(1) && cat models/*.v > $(UPSET_DIR)/models.sv && \
    verilator $(TB_VERILATOR_FLAGS) --Mdir $(UPSET_DIR)/$(1) $(UPSET_DIR)/models.sv $(2) \
    tests/cases/upset_enable_top.sv > $(UPSET_DIR)/$(1).log 2>&1 && \
    $(MAKE) -s -C $(UPSET_DIR)/$(1) -f Vbench.mk -j $(TB_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
    >> $(UPSET_DIR)/$(1).log 2>&1
upset_run = for t in seg rd; do $(UPSET_DIR)/$(1)/bench +test=full_load +upset=$$t +period_ns=0.937 \
    > $(UPSET_DIR)/$(1)_$$t.log 2>&1; $(2) grep -q "^PASS upset_enable $$t" $(UPSET_DIR)/$(1)_$$t.log \
    || { grep -m1 -E "upset_enable|Error" $(UPSET_DIR)/$(1)_$$t.log; exit 1; }; done

upset-top-check:
	rm -rf $(UPSET_DIR)
	$(call upset_build,copies,$(TB_SOURCES))
	$(call upset_run,copies,)
	sed -f tests/cases/upset_enable_shared_top.sed rtl/vqm_ring_state.v > $(UPSET_DIR)/vqm_ring_state.v
	! cmp -s rtl/vqm_ring_state.v $(UPSET_DIR)/vqm_ring_state.v
	$(call upset_build,shared,$(patsubst rtl/vqm_ring_state.v,$(UPSET_DIR)/vqm_ring_state.v,$(TB_SOURCES)))
	$(call upset_run,shared,!)
	@echo "upset-top-check: an enable upset in one copy raises alarm_pointer, and one flop for both copies hides it"

# REVIEW CASES ON BAD INPUTS
# Each entry is a sed file, the RTL file it changes, the run, the case whose start must come before
# the run's first error (- for any) and a pattern of that error, with dots for spaces. The engine's
# reservation cuts are those of its own check (make engine-check), and the arbiter's late-head cut
# that of make formal-cases.
REVIEW_DIR ?= build/tb_review
REVIEW_CASES = \
    axil_ready_in_ctl_reset:rtl/vqm_axil_sub.v:resets:-:ready.high.at.edge \
    axil_spare_stale_cut:rtl/vqm_axil_sub.v:resets:lite_spare_reset:the.second.must.be.SLVERR \
    engine_spill_no_reserve:rtl/vqm_engine_spill.v:directed:staging_and_read_limits:spill \
    engine_fill_no_reserve:rtl/vqm_engine_fill.v:directed:staging_and_read_limits:read \
    arbiter_late_slot_cut:rtl/vqm_bank_arbiter.v:latency:-:no.delayed.answer.4.or.5.cycles \
    exchange_lock_refused:rtl/vqm_ring_slow.v:directed:exchange_beside_spill:the.areas.had.to.exchange \
    slice_reset_late:rtl/vqm_reset.v:resets:-:ready.high.at.edge.4.of.a.core.reset

.PHONY: bench-review-check

bench-review-check:
	rm -rf $(REVIEW_DIR)
	for entry in $(REVIEW_CASES); do \
	    IFS=: read -r name file run case message <<< "$$entry"; dir=$(REVIEW_DIR)/$$name; mkdir -p $$dir; \
	    sed -f tests/cases/$$name.sed $$file > $$dir/$$(basename $$file); \
	    ! cmp -s $$file $$dir/$$(basename $$file) || { echo "$$name: the sed changed nothing"; exit 1; }; \
	    cat models/*.v > $$dir/models.sv; \
	    verilator $(TB_VERILATOR_FLAGS) --Mdir $$dir/obj $$dir/models.sv \
	        $$(echo $(TB_SOURCES) | sed "s|$$file|$$dir/$$(basename $$file)|") > $$dir/build.log 2>&1 && \
	    $(MAKE) -s -C $$dir/obj -f Vbench.mk -j $(TB_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	        >> $$dir/build.log 2>&1 || { echo "$$name: build failed"; exit 1; }; \
	    $$dir/obj/bench +test=$$run +period_ns=0.937 > $$dir/$$run.log 2>&1; \
	    if ! grep -q "%Error" $$dir/$$run.log; then echo "$$name: $$run passed where it must fail"; exit 1; fi; \
	    first=$$(grep -m1 "%Error" $$dir/$$run.log); \
	    [ "$$case" = - ] || sed -n "/CASE $$case START/,\$$p" $$dir/$$run.log | grep -qF -- "$$first" \
	        || { echo "$$name: $$run failed before $$case: $$first"; exit 1; }; \
	    echo "$$first" | grep -qiE "$$message" || { echo "$$name: $$run failed, but not with $$message: $$first"; exit 1; }; \
	    echo "$$name: $$run fails as it must: $$first"; \
	done
