# MODEL CHECKING
# The Murphi models of the issue pipeline and of the ring node with its crossings, run outside CI. rumur turns each
# model into a C verifier, which is compiled and run on two threads. A failed property, a cover that is never
# reached or a verifier that cannot be built fails the target.

RUMUR ?= rumur
MODEL_THREADS ?= 2
MODEL_BUILD := build/model
MODELS := issue_pipeline ring_crossing

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@failed=0; \
	for name in $(MODELS); do \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$$name: $$verdict, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log)"; \
	  [ $$verdict = pass ] || grep -A3 'error trace for\|not hit\|violated' $(MODEL_BUILD)/$$name.log | head -20; \
	done; \
	exit $$failed
