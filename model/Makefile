BUILD := ../build/model
THREADS ?= 4
RUMUR := rumur --quiet --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16
LIMIT ?= 900

# Each run must end with "No error found" within the limit
define check
	$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; echo "exit $$?" >> $(BUILD)/$(1).log
	grep -q '^	No error found' $(BUILD)/$(1).log && grep -q '^exit 0$$' $(BUILD)/$(1).log \
	  || { tail -20 $(BUILD)/$(1).log; echo "FAIL $(1)"; exit 1; }
	@grep -E 'states, .* rules fired' $(BUILD)/$(1).log | sed 's/^[[:space:]]*/PASS $(1): /'
endef

# Each negative run must report an error
define expect_error
	$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; echo "exit $$?" >> $(BUILD)/$(1).log
	grep -q 'error(s) found' $(BUILD)/$(1).log && ! grep -q '^exit 124$$' $(BUILD)/$(1).log \
	  || { tail -20 $(BUILD)/$(1).log; echo "FAIL $(1): no error reported"; exit 1; }
	@{ grep -A2 'error trace for the error' $(BUILD)/$(1).log | sed -n 3p; grep 'violated' $(BUILD)/$(1).log; } \
	  | head -1 | sed 's/^[[:space:]]*/FOUND $(1): /'
endef

.PHONY: all messages messages_no_geometry pipeline pipeline_one_bank pipeline_rings findings clean

all: messages messages_no_geometry pipeline pipeline_one_bank pipeline_rings

$(BUILD):
	mkdir -p $(BUILD)

messages: | $(BUILD)
	cp vqm_messages.m $(BUILD)/messages.m
	$(call check,messages)

# Without geometry writes the drain liveness cannot be met by discarding words
messages_no_geometry: | $(BUILD)
	sed 's/^  GEOMETRY : true;/  GEOMETRY : false;/' vqm_messages.m > $(BUILD)/messages_no_geometry.m
	grep -q '^  GEOMETRY : false;' $(BUILD)/messages_no_geometry.m
	$(call check,messages_no_geometry)

pipeline: | $(BUILD)
	cp vqm_pipeline.m $(BUILD)/pipeline.m
	$(call check,pipeline)

pipeline_one_bank: | $(BUILD)
	sed 's/^  BANKS : 2;/  BANKS : 1;/' vqm_pipeline.m > $(BUILD)/pipeline_one_bank.m
	grep -q '^  BANKS : 1;' $(BUILD)/pipeline_one_bank.m
	$(call check,pipeline_one_bank)

# Dequeues of other rings in the lookup queue, with one descriptor slot to keep the run short
RINGS_CONFIG := s/^  OTHER_RINGS : false;/  OTHER_RINGS : true;/; s/^  SLOTS : 2;/  SLOTS : 1;/; s/^  MAXSEQ : 8;/  MAXSEQ : 6;/

pipeline_rings: | $(BUILD)
	sed '$(RINGS_CONFIG)' vqm_pipeline.m > $(BUILD)/pipeline_rings.m
	test $$(grep -c '^  OTHER_RINGS : true;\|^  SLOTS : 1;\|^  MAXSEQ : 6;' $(BUILD)/pipeline_rings.m) = 3
	$(call check,pipeline_rings)

# The specification as written, and broken checks, must fail
findings: | $(BUILD)
	sed 's/^  BUSY_DELAY_LINE : true;/  BUSY_DELAY_LINE : false;/' vqm_messages.m > $(BUILD)/finding_delay_line.m
	grep -q 'BUSY_DELAY_LINE : false' $(BUILD)/finding_delay_line.m
	$(call expect_error,finding_delay_line)
	sed 's/^  BUSY_UNTIL_WRITE_RESPONSE : true;/  BUSY_UNTIL_WRITE_RESPONSE : false;/' vqm_messages.m > $(BUILD)/finding_spill_busy.m
	grep -q 'BUSY_UNTIL_WRITE_RESPONSE : false' $(BUILD)/finding_spill_busy.m
	$(call expect_error,finding_spill_busy)
	sed 's/^  GEOMETRY_STOPS_FILL : true;/  GEOMETRY_STOPS_FILL : false;/' vqm_messages.m > $(BUILD)/finding_fill_during_geometry.m
	grep -q 'GEOMETRY_STOPS_FILL : false' $(BUILD)/finding_fill_during_geometry.m
	$(call expect_error,finding_fill_during_geometry)
	sed 's/^  COUNT_COLLISION_IS_ERROR : false;/  COUNT_COLLISION_IS_ERROR : true;/' vqm_pipeline.m > $(BUILD)/finding_count_merge.m
	grep -q 'COUNT_COLLISION_IS_ERROR : true' $(BUILD)/finding_count_merge.m
	$(call expect_error,finding_count_merge)
	sed 's/^  BANKS : 2;/  BANKS : 1;/; s/^  VIS_STAGES : 4;/  VIS_STAGES : 2;/' vqm_pipeline.m > $(BUILD)/negative_short_delay.m
	grep -q 'VIS_STAGES : 2;' $(BUILD)/negative_short_delay.m
	$(call expect_error,negative_short_delay)
	sed 's/^       & ring\[r\]\.seg_total < SLOTS;/       \& true;/' vqm_messages.m > $(BUILD)/negative_share_overrun.m
	grep -q '^       & true;' $(BUILD)/negative_share_overrun.m
	$(call expect_error,negative_share_overrun)
	sed 's/^  GEOMETRY : true;/  GEOMETRY : false;/; s/& ring\[r\]\.seg_dram > 0;/\& ring[r].seg_dram > SLOTS;/' vqm_messages.m > $(BUILD)/negative_no_fill.m
	grep -q 'seg_dram > SLOTS;' $(BUILD)/negative_no_fill.m
	$(call expect_error,negative_no_fill)
	sed -f ../tests/cases/pipeline_late_head_cut.sed vqm_pipeline.m | sed '$(RINGS_CONFIG)' > $(BUILD)/negative_late_head_cut.m
	test $$(grep -c '^      spill_cand := spill_asks\[b\];\|^      fill_cand := fill_ok;' $(BUILD)/negative_late_head_cut.m) = 2
	$(call expect_error,negative_late_head_cut)
	grep -q 'invariant "dequeue answered within 6 cycles" failed' $(BUILD)/negative_late_head_cut.log

clean:
	rm -rf $(BUILD)
