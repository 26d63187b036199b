# HAND-OFF VIEWS
# Both revisions of the top, each with the stage, gathered from the layouts and their sign-off exports into
# build/handoff/REVISION. Sign-off's run of each level must have read the layouts that are there now: its netlist
# and parasitics are handed off. The constraints are written out plain, so that they read without the sign-off
# procedures that the mode files source.
HANDOFF_BUILD := build/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_REVISIONS := base strip
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_CORNER_SPEF := slow:SS typical:TT fast:FF
HANDOFF_KIT_LEF = $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
handoff_results = $(call layout_work,top)/results/asap7/mau_top/$(1)
handoff_views = $(LAYOUT_BUILD)/mau_top/views$(if $(filter-out base,$(1)),-$(1))
handoff_chains = $(LAYOUT_BUILD)/mau_top/scan_chains$(if $(filter-out base,$(1)),-$(1)).tsv
handoff_signoff = build/signoff/mau_top-$(subst _,-,$(1))
handoff_commit = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' (working tree dirty)')

# PLAIN CONSTRAINTS
# One session for each mode and corner sources the mode file on the routed netlist and parasitics and writes
# what the timer holds, and a second session reads that file back and must give the same slack and endpoint
# count. The port budgets name the register nearest the mean clock arrival at that corner, which differs
# between corners, so each corner gets its own file. The level's settings come from exported variables.
handoff_sdc_session = mode=$$0; corner=$${1%%:*}; spef=$${1\#\#*:}; \
  export SPEF=$$HANDOFF_PARASITICS/$$spef.spef STAGE_LIB=$(STAGE_VIEWS)/mau_stage_$$corner.lib CORNER=$$corner \
    MODE_SDC=constraints/$$LEVEL.$$mode.sdc FIGURES=$$HANDOFF_SDC_DIR/$$mode.$$corner.figures \
    WORK_DIR=$$HANDOFF_SDC_DIR; \
  sdc=$$HANDOFF_SDC_DIR/$$LEVEL.$$mode.$$corner.sdc; log=$$HANDOFF_SDC_DIR/$$mode.$$corner; \
  OUTPUT_SDC=$$sdc openroad -exit -no_splash -threads 1 scripts/handoff_sdc.tcl > $$log.write.log 2>&1 \
    && PLAIN_SDC=$$sdc openroad -exit -no_splash -threads 1 scripts/handoff_sdc.tcl > $$log.read.log 2>&1; \
  status=$$?; grep -h -E "^(ORIGINAL|PLAIN|MISMATCH|HANDOFF)" $$log.write.log $$log.read.log; exit $$status

handoff_sdc = rm -rf "$${HANDOFF_SDC_DIR:?}" && mkdir -p $$HANDOFF_SDC_DIR && \
  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNER_SPEF); do echo $$mode $$corner; done; done \
  | xargs -P $(HANDOFF_THREADS) -L 1 bash -c '$(handoff_sdc_session)'

# STAGE
# The same stage goes with both revisions. Its constraints are written once, here. Its view GDS is the
# signed-off GDS with the via cells renamed for the top's merge, so the top's GDS is checked against that one,
# and the stage is handed off as signed off.
handoff-stage-sdc: export LEVEL = mau_stage
handoff-stage-sdc: export NETLIST = $(STAGE_SIGNOFF)/layout/final.v
handoff-stage-sdc: export HANDOFF_PARASITICS = $(STAGE_SIGNOFF)/parasitics
handoff-stage-sdc: export HANDOFF_SDC_DIR = $(HANDOFF_WORK)/mau_stage
handoff-stage-sdc:
	$(PYTHON) scripts/handoff_manifest.py inputs --report $(STAGE_SIGNOFF)/report.json
	export COMMIT="$(handoff_commit)" \
	  LAYOUT_NAME="$(patsubst $(CURDIR)/%,%,$(call layout_results,stage))/6_final.def, signed off in $(STAGE_SIGNOFF)"; \
	  $(handoff_sdc)

# ONE REVISION
# The top's GDS is checked for the stage's layout at each stage instance of the routed DEF, and merged again
# in a scratch copy where it is not. The pin files come from the routed DEFs, checked against the flow's own.
define handoff_revision
handoff-$(1)-sdc: export LEVEL = mau_top
handoff-$(1)-sdc: export NETLIST = $(call handoff_signoff,$(1))/layout/final.v
handoff-$(1)-sdc: export HANDOFF_PARASITICS = $(call handoff_signoff,$(1))/parasitics
handoff-$(1)-sdc: export HANDOFF_SDC_DIR = $(HANDOFF_WORK)/$(1)/sdc
handoff-$(1)-sdc: export STAGE_LEF = $(STAGE_VIEWS)/mau_stage.lef
handoff-$(1)-sdc:
	$(PYTHON) scripts/handoff_manifest.py inputs --report $(call handoff_signoff,$(1))/report.json \
	  --same $(call handoff_results,$(1))/6_final.gds $(call handoff_views,$(1))/mau_top.gds \
	  --same $(call handoff_results,$(1))/6_final.v $(call handoff_views,$(1))/mau_top.v
	export COMMIT="$$(handoff_commit)" \
	  LAYOUT_NAME="$(patsubst $(CURDIR)/%,%,$(call handoff_results,$(1)))/6_final.def, signed off in $(call handoff_signoff,$(1))"; \
	  $$(handoff_sdc)

handoff-$(1): handoff-stage-sdc handoff-$(1)-sdc
	rm -rf $(HANDOFF_BUILD)/$(1) && mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_WORK)/$(1)

	$(PYTHON) scripts/handoff_gds.py --top $(call handoff_results,$(1))/6_final.gds \
	  --stage $(STAGE_VIEWS)/mau_stage.gds --def $(call handoff_results,$(1))/6_final.def \
	  --work $(HANDOFF_WORK)/$(1)/mau_top_merged.gds --output $(HANDOFF_BUILD)/$(1)/mau_top.gds
	cp $(call layout_results,stage)/6_final.gds $(HANDOFF_BUILD)/$(1)/mau_stage.gds

	set -o pipefail; $(PYTHON) scripts/handoff_pins.py --def $(call handoff_results,$(1))/6_final.def \
	  --lef $(HANDOFF_KIT_LEF) --flow-pins $(call handoff_views,$(1))/mau_top_pins.tsv \
	  --output $(HANDOFF_BUILD)/$(1)/mau_top_pins.tsv | tee $(HANDOFF_WORK)/$(1)/mau_top_pins.log
	set -o pipefail; $(PYTHON) scripts/handoff_pins.py --def $(call layout_results,stage)/6_final.def \
	  --lef $(HANDOFF_KIT_LEF) --flow-pins $(STAGE_VIEWS)/mau_stage_pins.tsv \
	  --output $(HANDOFF_BUILD)/$(1)/mau_stage_pins.tsv | tee $(HANDOFF_WORK)/$(1)/mau_stage_pins.log

	cd $(call handoff_views,$(1)) && \
	  cp mau_top.lef mau_top_slow.lib mau_top_typical.lib mau_top_fast.lib $(CURDIR)/$(HANDOFF_BUILD)/$(1)/
	cd $(STAGE_VIEWS) && \
	  cp mau_stage.lef mau_stage_slow.lib mau_stage_typical.lib mau_stage_fast.lib mau_stage_scan_chains.tsv \
	  $(CURDIR)/$(HANDOFF_BUILD)/$(1)/
	cp $(call handoff_chains,$(1)) $(HANDOFF_BUILD)/$(1)/mau_top_scan_chains.tsv
	cp $(call handoff_signoff,$(1))/layout/final.v $(HANDOFF_BUILD)/$(1)/mau_top.v
	cp $(STAGE_SIGNOFF)/layout/final.v $(HANDOFF_BUILD)/$(1)/mau_stage.v
	for pair in $(HANDOFF_CORNER_SPEF); do corner=$$$${pair%%:*}; spef=$$$${pair##*:}.spef; \
	  cp $(call handoff_signoff,$(1))/parasitics/$$$$spef $(HANDOFF_BUILD)/$(1)/mau_top_$$$$corner.spef && \
	  cp $(STAGE_SIGNOFF)/parasitics/$$$$spef $(HANDOFF_BUILD)/$(1)/mau_stage_$$$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_WORK)/$(1)/sdc/*.sdc $(HANDOFF_WORK)/mau_stage/*.sdc $(HANDOFF_BUILD)/$(1)/

	$(PYTHON) scripts/handoff_manifest.py manifest $(HANDOFF_BUILD)/$(1)
	ls -l $(HANDOFF_BUILD)/$(1)

.PHONY: handoff-$(1) handoff-$(1)-sdc
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Each step runs its own sessions side by side, so make runs the steps one at a time even under -j.
.NOTPARALLEL: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

# PLAIN TIMING SESSION
# The top of each revision in OpenSTA from its hand-off folder alone and the kit's Liberty, each mode at the
# slow and fast corners, beside sign-off's figures for the same revision.
HANDOFF_TIMING_REVISIONS ?= $(HANDOFF_REVISIONS)

handoff-timing:
	for revision in $(HANDOFF_TIMING_REVISIONS); do for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  echo $$revision $$mode $$corner; done; done; done \
	| xargs -P $(HANDOFF_THREADS) -L 1 bash -c 'mkdir -p $(HANDOFF_WORK)/timing/$$0 && \
	  HANDOFF_DIR=$(HANDOFF_BUILD)/$$0 MODE=$$1 CORNER=$$2 WORK_DIR=$(HANDOFF_WORK)/timing/$$0 \
	  SIGNOFF_REPORT=build/signoff/mau_top-$${0//_/-}/report.json sta -no_splash -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/timing/$$0/$$1.$$2.log 2>&1; status=$$?; \
	  grep "^HANDOFF TIMING" $(HANDOFF_WORK)/timing/$$0/$$1.$$2.log | sed "s/^/$$0 /"; exit $$status'

.PHONY: handoff handoff-stage-sdc handoff-timing
