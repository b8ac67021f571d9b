# Murphi models of the update protocol, run outside CI

MURPHI_DIR := model
MURPHI_BUILD := build/model
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck
MURPHI_CC := cc -O2 -mcx16

MURPHI_NAMES := session_protocol commit_pipeline

# Each variant flips one design choice and must end in a counterexample
MURPHI_VARIANTS := \
  session_protocol:KEEP_COMMITTED \
  session_protocol:EARLY_RELEASE \
  session_protocol:REPORT_ORDER \
  session_protocol:NEWEST_COMMITTED \
  commit_pipeline:ORIGINAL_ORDER \
  commit_pipeline:STAGE_SNAPSHOT \
  commit_pipeline:SNAPSHOT_AT_ACCEPT \
  commit_pipeline:STALE_RECORD_REUSE

.PHONY: model model-counterexamples

model: $(MURPHI_NAMES:%=$(MURPHI_BUILD)/%.run)
	for name in $(MURPHI_NAMES); do \
	  echo "$$name"; \
	  $(MURPHI_BUILD)/$$name.run > $(MURPHI_BUILD)/$$name.log || { tail -n 60 $(MURPHI_BUILD)/$$name.log; exit 1; }; \
	  grep -E "cover|No error|states, " $(MURPHI_BUILD)/$$name.log | grep -v "thread"; \
	done

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.run: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

model-counterexamples:
	mkdir -p $(MURPHI_BUILD)/variants
	for variant in $(MURPHI_VARIANTS); do \
	  name=$${variant%%:*}; \
	  choice=$${variant#*:}; \
	  base=$(MURPHI_BUILD)/variants/$$name-$$choice; \
	  sed -E "s/^  $$choice: true;/  $$choice: FLIP;/; s/^  $$choice: false;/  $$choice: true;/; s/^  $$choice: FLIP;/  $$choice: false;/" \
	    $(MURPHI_DIR)/$$name.m > $$base.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m || exit 1; \
	  $(MURPHI_CC) -o $$base.run $$base.c -lpthread || exit 1; \
	  if $$base.run > $$base.log; then echo "$$name $$choice: no counterexample"; exit 1; fi; \
	  echo "$$name $$choice: $$(grep -A2 'for the error' $$base.log | tail -n 1 | tr -d '\t')"; \
	done
