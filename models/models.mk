# Murphi models of the ring access and the slice table pipeline

MODEL_DIR := build/model
MODEL_NAMES := ring_access table_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# The ring model proves progress with a liveness property, the pipeline model
# with the stuttering check (every run ends in a drained state).
MODEL_RUMUR_ring_access := --deadlock-detection off
MODEL_RUMUR_table_pipeline := --deadlock-detection stuttering

.PHONY: model model-selftest
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_NAMES)))

$(MODEL_DIR)/%.c: models/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_$*) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier and keep its log. An error or a run past the time limit fails.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	tail -n 4 $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAILED, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model: $* passed in $$seconds s" | tee $@

# Each design rule switched off must make its model fail.
MODEL_MUTANTS := \
  ring_access:CORE_CONFIRMS \
  ring_access:CORE_DROPS_ABANDONED \
  ring_access:RING_CONFIRMS \
  table_pipeline:ROW_SPACING \
  table_pipeline:S2_TAKES_OLDER \
  table_pipeline:S1_FORWARDS \
  table_pipeline:FAST_PATH_CHECKS_IN_FLIGHT \
  table_pipeline:FAST_PATH_ONE_PER_PATH \
  table_pipeline:PICK_NEEDS_EMPTY_SLOT

# Pipeline mutants start from the full queue 0 enqueues, which the
# one-per-path fast-path counterexample needs. A mutant stops at its first
# error, so the larger pipeline stays quick.
MODEL_SELFTEST_SED_table_pipeline := s/^  ENQUEUE_BUDGET_0 : 1;/  ENQUEUE_BUDGET_0 : 2;/

model-selftest:
	@mkdir -p $(MODEL_DIR)/selftest
	@failed=0; \
	for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; rule=$${mutant##*:}; base=$(MODEL_DIR)/selftest/$${name}_$$rule; \
	  echo "model-selftest: $$name with $$rule off"; \
	  repair='$(MODEL_SELFTEST_SED_ring_access)'; [ $$name = table_pipeline ] && repair='$(MODEL_SELFTEST_SED_table_pipeline)'; \
	  sed -e "s/^\(  $$rule : \)1;/\10;/" -e "$$repair" models/$$name.m > $$base.m; \
	  if ! grep -q "^  $$rule : 1;" models/$$name.m; then echo "model-selftest: no rule $$rule"; failed=1; continue; fi; \
	  flags="--deadlock-detection off"; [ $$name = table_pipeline ] && flags="--deadlock-detection stuttering"; \
	  rumur $$flags --threads $(MODEL_THREADS) --output $$base.c $$base.m > /dev/null && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "error trace" $$base.log; then \
	    echo "model-selftest: fails as expected: $$(grep -A2 'error trace for' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  else echo "model-selftest: $$name with $$rule off was not caught"; failed=1; fi; \
	done; \
	exit $$failed
