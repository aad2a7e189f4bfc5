# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_SET_BYTES ?= 2147483648
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODEL_PASS := pwp_messages pwp_messages_reset pwp_messages_timeout pwp_pipeline
MODEL_FAIL := pwp_messages_early_hold pwp_messages_no_partial pwp_messages_core_reset pwp_pipeline_weak \
  pwp_pipeline_field_merge pwp_pipeline_completion_bank pwp_pipeline_no_full_priority pwp_pipeline_no_hazard_priority \
  pwp_pipeline_reset_buffer

# Variants differ from their model in one constant
MODEL_SOURCE_pwp_messages := pwp_messages
MODEL_EDIT_pwp_messages :=
MODEL_SOURCE_pwp_messages_reset := pwp_messages
MODEL_EDIT_pwp_messages_reset := s/^  CORE_RESET: false;/  CORE_RESET: true;/
MODEL_SOURCE_pwp_messages_timeout := pwp_messages
MODEL_EDIT_pwp_messages_timeout := s/^  IDLE_TIMEOUT: false;/  IDLE_TIMEOUT: true;/
MODEL_SOURCE_pwp_pipeline := pwp_pipeline
MODEL_EDIT_pwp_pipeline :=
MODEL_SOURCE_pwp_messages_early_hold := pwp_messages
MODEL_EDIT_pwp_messages_early_hold := s/^  HOLD_FOR_COMPLETIONS: true;/  HOLD_FOR_COMPLETIONS: false;/
MODEL_SOURCE_pwp_messages_no_partial := pwp_messages
MODEL_EDIT_pwp_messages_no_partial := s/^  PARTIAL_ON_BLOCKED: true;/  PARTIAL_ON_BLOCKED: false;/
MODEL_SOURCE_pwp_messages_core_reset := pwp_messages
MODEL_EDIT_pwp_messages_core_reset := s/^  CORE_RESET: false;/  CORE_RESET: true;/;s/^  RESET_BANKS: true;/  RESET_BANKS: false;/
MODEL_SOURCE_pwp_pipeline_weak := pwp_pipeline
MODEL_EDIT_pwp_pipeline_weak := s/^  WEAK_BYPASS: false;/  WEAK_BYPASS: true;/
MODEL_SOURCE_pwp_pipeline_field_merge := pwp_pipeline
MODEL_EDIT_pwp_pipeline_field_merge := s/^  FIELD_MERGE: false;/  FIELD_MERGE: true;/
MODEL_SOURCE_pwp_pipeline_completion_bank := pwp_pipeline
MODEL_EDIT_pwp_pipeline_completion_bank := s/^  COMPLETION_BANK_X4: false;/  COMPLETION_BANK_X4: true;/
MODEL_SOURCE_pwp_pipeline_no_full_priority := pwp_pipeline
MODEL_EDIT_pwp_pipeline_no_full_priority := s/^  NO_FULL_PRIORITY: false;/  NO_FULL_PRIORITY: true;/
MODEL_SOURCE_pwp_pipeline_no_hazard_priority := pwp_pipeline
MODEL_EDIT_pwp_pipeline_no_hazard_priority := s/^  NO_HAZARD_PRIORITY: false;/  NO_HAZARD_PRIORITY: true;/
MODEL_SOURCE_pwp_pipeline_reset_buffer := pwp_pipeline
MODEL_EDIT_pwp_pipeline_reset_buffer := s/^  RESET_KEEPS_BUFFER: false;/  RESET_KEEPS_BUFFER: true;/

# The pipeline model's cycle rule is always enabled, so a hang shows as a state that every rule leaves unchanged
MODEL_DEADLOCK = $(if $(filter pwp_pipeline,$(MODEL_SOURCE_$(1))),stuttering,stuck)

# Error each failing variant must report
MODEL_EXPECT_pwp_messages_early_hold := while bin N+2 is live
MODEL_EXPECT_pwp_messages_no_partial := deadlock
MODEL_EXPECT_pwp_messages_core_reset := credit returned that was never used
MODEL_EXPECT_pwp_pipeline_weak := quad issued while a covered pixel has a pending write
MODEL_EXPECT_pwp_pipeline_field_merge := scoreboard counts equal the pending writes
MODEL_EXPECT_pwp_pipeline_completion_bank := decrement of a zero count
MODEL_EXPECT_pwp_pipeline_no_full_priority := completion arrives at a full buffer
MODEL_EXPECT_pwp_pipeline_no_hazard_priority := deadlock
MODEL_EXPECT_pwp_pipeline_reset_buffer := decrement of a zero count

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@echo "model: all $(words $(MODEL_PASS)) models pass and all $(words $(MODEL_FAIL)) fault variants fail as expected"

.SECONDEXPANSION:

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/$$(MODEL_SOURCE_$$*).m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(MODEL_EDIT_$*)' $< > $@
	@if [ -n '$(MODEL_EDIT_$*)' ] && cmp -s $< $@; then echo "model: variant $* changed nothing"; rm -f $@; exit 1; fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(call MODEL_DEADLOCK,$*) --set-capacity $(MODEL_SET_BYTES) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model that must find no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A3 'State Space Explored' $(MODEL_BUILD)/$*.log | grep states || true; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	@touch $@

# Run a fault variant that must report its error
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	@echo "model: checking that $* fails"
	@rm -f $@
	@timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* did not report '$(MODEL_EXPECT_$*)', see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* reports '$(MODEL_EXPECT_$*)' as expected"
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
