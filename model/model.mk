# MODEL CHECKING
# The Murphi models of the issue pipeline and of the ring node with its crossings, run outside CI. rumur turns each
# model into a C verifier, which is compiled and run on two threads. A failed property, a cover that is never
# reached or a verifier that cannot be built fails the target.

RUMUR ?= rumur
MODEL_THREADS ?= 2
MODEL_BUILD := build/model
MODELS := issue_pipeline ring_crossing

# The ring model with the crossing of the frozen RTL, which two rules on the chip's reset sequence protected up to
# release 1.2.1. The model has no such rules, so this one must stop on an error.
FAILING_MODELS := ring_crossing_frozen

$(MODEL_BUILD)/ring_crossing_frozen.m: model/ring_crossing.m
	mkdir -p $(@D)
	sed 's/^  R28_FIX: true;/  R28_FIX: false;/' $< > $@
	grep -q '^  R28_FIX: false;' $@ || { rm -f $@; exit 1; }

$(addprefix $(MODEL_BUILD)/,issue_pipeline.c ring_crossing.c): $(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/ring_crossing_frozen.c: $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A failing model passes here only when its verifier stops on an error and prints the trace.
model: $(addprefix $(MODEL_BUILD)/,$(MODELS) $(FAILING_MODELS))
	@failed=0; \
	for name in $(MODELS); do \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$$name: $$verdict, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log)"; \
	  [ $$verdict = pass ] || grep -A3 'error trace for\|not hit\|violated' $(MODEL_BUILD)/$$name.log | head -20; \
	done; \
	for name in $(FAILING_MODELS); do \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then verdict='FAIL (no error found)'; failed=1; \
	  elif grep -q 'error trace for' $(MODEL_BUILD)/$$name.log; then verdict='error found as expected'; \
	  else verdict='FAIL (no trace)'; failed=1; fi; \
	  echo "$$name: $$verdict, $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done; \
	exit $$failed
